#!/bin/bash
# Off-diagonal control copies, cadebe8 and 92f0348 against their parents

set -uo pipefail

label=offdiagonal_copies
here=$(cd "$(dirname "$0")" && pwd)
build=$(cd "$here/../../.." && pwd)/build/equiv/offdiagonal_copies
source "$here/../common.sh"

rm -rf "$build"
mkdir -p "$build"
cd "$build"

# Extract the cell before cadebe8, at cadebe8 and at 92f0348
say "extracting rtl/mmse_cordic_offdiag.sv before cadebe8, at cadebe8 and at 92f0348"
shared="mmse_pkg.sv mmse_clock_gate.sv mmse_prefix_adder.sv"
extract cadebe8^ gen/parent mmse_cordic_offdiag.sv
extract cadebe8 gen/shift_copies mmse_cordic_offdiag.sv
extract 92f0348 gen/mode_copies mmse_cordic_offdiag.sv $shared
same_files cadebe8^ 92f0348 $shared

# Load the imaginary pair's phase select from the magnitude select, and the
# imaginary pair's mode copy from the magnitude step flag
mkdir -p gen/shift_copies_broken gen/mode_copies_broken
sed 's/^        correct_phase_copy <= correct_phase;$/        correct_phase_copy <= correct_magnitude;/' \
  gen/shift_copies/mmse_cordic_offdiag.sv > gen/shift_copies_broken/mmse_cordic_offdiag.sv
sed 's/^        imaginary_hyperbolic_copy <= hyperbolic;$/        imaginary_hyperbolic_copy <= magnitude_step;/' \
  gen/mode_copies/mmse_cordic_offdiag.sv > gen/mode_copies_broken/mmse_cordic_offdiag.sv
one_line_change gen/shift_copies/mmse_cordic_offdiag.sv gen/shift_copies_broken/mmse_cordic_offdiag.sv
one_line_change gen/mode_copies/mmse_cordic_offdiag.sv gen/mode_copies_broken/mmse_cordic_offdiag.sv

# Build the netlists with the gates as enables
say "building the netlists"
for version in parent shift_copies mode_copies shift_copies_broken mode_copies_broken; do
  netlist "$version" mmse_cordic_offdiag gen/mode_copies/mmse_pkg.sv gen/mode_copies/mmse_clock_gate.sv \
    gen/mode_copies/mmse_prefix_adder.sv "gen/$version/mmse_cordic_offdiag.sv" || give_up "no netlist for $version"
done

# Name each copy after the register it replaces
shift_copies="alias=shift_late:rotator[0].x_shift_late alias=shift_late:rotator[0].y_shift_late
  alias=shift_late:rotator[1].x_shift_late alias=shift_late:rotator[1].y_shift_late
  alias=steps_late:rotator[0].steps_late alias=steps_late:rotator[1].steps_late
  alias=correct_magnitude_late:correct_magnitude_real_copy
  alias=correct_magnitude_late:correct_magnitude_imaginary_copy
  alias=correct_phase_late:correct_phase_copy"
mode_copies="alias=hyperbolic_late:real_hyperbolic_copy alias=hyperbolic_late:imaginary_hyperbolic_copy"

# Both cells keep scan_en on the same follow gate, so the proofs leave it free
say "proving (C2) every port and register of cadebe8's cell equal to its parent's, each shift, steps and select copy equal to the register it replaces, scan_en free"
say "proving (C7) every port and register of 92f0348's cell equal to cadebe8's, each mode copy equal to hyperbolic_late, scan_en free"
say "also: a broken copy of each (must fail)"
wait_for_slot
prove_equiv shift_copies parent shift_copies $shift_copies &
wait_for_slot
prove_equiv mode_copies shift_copies mode_copies $mode_copies &
wait_for_slot
prove_equiv shift_copies_broken parent shift_copies_broken $shift_copies &
wait_for_slot
prove_equiv mode_copies_broken shift_copies mode_copies_broken $mode_copies &
wait

say "summary"
verdict shift_copies PASS
verdict mode_copies PASS
verdict shift_copies_broken FAIL
verdict mode_copies_broken FAIL
finish
