#!/bin/bash
# Reciprocal unit's prepared candidates, 92f0348 against its parent

set -uo pipefail

label=reciprocal
here=$(cd "$(dirname "$0")" && pwd)
build=$(cd "$here/../../.." && pwd)/build/equiv/reciprocal
source "$here/../common.sh"

rm -rf "$build"
mkdir -p "$build"
cd "$build"

# Extract both versions
say "extracting rtl/mmse_reciprocal.sv at 92f0348 and at its parent"
extract 92f0348^ gen/parent mmse_reciprocal.sv
extract 92f0348 gen/candidates mmse_reciprocal.sv mmse_clock_gate.sv
same_files 92f0348^ 92f0348 mmse_clock_gate.sv

# Drop the zero test from the divisor clamp, so a zero operand divides by zero
mkdir -p gen/broken
sed "s/^    return (operand\[15\] || operand == 16'd0) ? 16'd1 : operand;\$/    return operand[15] ? 16'd1 : operand;/" \
  gen/candidates/mmse_reciprocal.sv > gen/broken/mmse_reciprocal.sv
one_line_change gen/candidates/mmse_reciprocal.sv gen/broken/mmse_reciprocal.sv

# Build the netlists with the gates as enables
say "building the netlists"
for version in parent candidates broken; do
  netlist "$version" mmse_reciprocal gen/candidates/mmse_clock_gate.sv "gen/$version/mmse_reciprocal.sv" ||
    give_up "no netlist for $version"
done

# Both versions keep the same gates, so the proof leaves scan_en free
say "proving every port and register of 92f0348's reciprocal unit equal to its parent's, scan_en free"
say "also: the broken copy (must fail)"
prove_equiv candidates parent candidates &
prove_equiv broken parent broken &
wait

say "summary"
verdict candidates PASS
verdict broken FAIL
finish
