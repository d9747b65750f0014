#!/bin/bash
# Stream input gates, cadebe8 against its parent

set -uo pipefail

label=stream_input
here=$(cd "$(dirname "$0")" && pwd)
build=$(cd "$here/../../.." && pwd)/build/equiv/stream_input
source "$here/../common.sh"

rm -rf "$build"
mkdir -p "$build"
cd "$build"

# Extract both versions
say "extracting rtl/mmse_stream_in.sv at cadebe8 and at its parent"
extract cadebe8^ gen/old mmse_stream_in.sv
extract cadebe8 gen/new mmse_stream_in.sv mmse_clock_gate.sv
same_files cadebe8^ cadebe8 mmse_clock_gate.sv

# Open the update gate only outside a group, which misses a marked beat that
# aborts one group and starts the next
mkdir -p gen/broken
sed 's/^    \.enable      (ready),$/    .enable      (ready \& ~in_group),/' gen/new/mmse_stream_in.sv > gen/broken/mmse_stream_in.sv
one_line_change gen/new/mmse_stream_in.sv gen/broken/mmse_stream_in.sv

# Build the netlists with the gates as enables
for version in old new broken; do
  netlist "$version" mmse_stream_in gen/new/mmse_clock_gate.sv "gen/$version/mmse_stream_in.sv" ||
    give_up "no netlist for $version"
done

# Prove the ports and registers equal in mission mode, then show that shift
# mode breaks the equivalence and that the broken copy fails. The gates'
# enables are the change itself, so their nets stay unmatched.
gates="hide=u_update_gate.* hide=u_downdate_gate.* hide=u_beat_gate.*"
say "proving every port and register of cadebe8's stream input equal to its parent's, scan_en low"
say "also: the same with scan_en free (must fail: the old holding and beat registers load in every shift cycle)"
say "also: the broken copy with scan_en low (must fail)"
prove_equiv mission old new scan_low $gates &
prove_equiv shift_mode old new $gates &
prove_equiv broken old broken scan_low $gates &
wait

say "summary"
verdict mission PASS
verdict shift_mode FAIL
verdict broken FAIL
finish
