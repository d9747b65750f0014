#!/bin/bash
# Diagonal cells' shift and mode copies, 92f0348 against its parent

set -uo pipefail

label=diagonal_copies
here=$(cd "$(dirname "$0")" && pwd)
build=$(cd "$here/../../.." && pwd)/build/equiv/diagonal_copies
source "$here/../common.sh"

rm -rf "$build"
mkdir -p "$build"
cd "$build"

# Extract the cell at 92f0348 and at its parent, and the array at 92f0348
say "extracting rtl/mmse_cordic_diag.sv at 92f0348 and at its parent, and the rotation array at 92f0348"
shared="mmse_pkg.sv mmse_clock_gate.sv mmse_prefix_adder.sv"
extract 92f0348^ gen/parent mmse_cordic_diag.sv
extract 92f0348 gen/copies mmse_cordic_diag.sv mmse_cordic_offdiag.sv mmse_reciprocal.sv mmse_rotation_array.sv $shared
same_files 92f0348^ 92f0348 $shared

# Open the corrector's mode gate for the magnitude correction only, and
# take the rotator's mode from the corrector's copy
mkdir -p gen/array_broken gen/cell_broken
sed 's/^      \.enable      (issue_correct_phase | issue_correct_magnitude),$/      .enable      (issue_correct_magnitude),/' \
  gen/copies/mmse_rotation_array.sv > gen/array_broken/mmse_rotation_array.sv
sed 's/^  assign x_subtract = y\[WIDTH-1\] ^ rotate_hyperbolic;$/  assign x_subtract = y[WIDTH-1] ^ correct_hyperbolic;/' \
  gen/copies/mmse_cordic_diag.sv > gen/cell_broken/mmse_cordic_diag.sv
one_line_change gen/copies/mmse_rotation_array.sv gen/array_broken/mmse_rotation_array.sv
one_line_change gen/copies/mmse_cordic_diag.sv gen/cell_broken/mmse_cordic_diag.sv

# Build the netlists with the gates as enables
say "building the netlists"
common="gen/copies/mmse_pkg.sv gen/copies/mmse_clock_gate.sv gen/copies/mmse_prefix_adder.sv"
cells="gen/copies/mmse_cordic_diag.sv gen/copies/mmse_cordic_offdiag.sv gen/copies/mmse_reciprocal.sv"
netlist array copy_check $common $cells gen/copies/mmse_rotation_array.sv "$here/copy_check.sv" &&
  netlist array_bad copy_check $common $cells gen/array_broken/mmse_rotation_array.sv "$here/copy_check.sv" &&
  netlist parent diagonal_cell $common gen/parent/mmse_cordic_diag.sv "$here/cell_parent.sv" &&
  netlist tied diagonal_cell $common gen/copies/mmse_cordic_diag.sv "$here/cell_copies.sv" ||
  give_up "a netlist could not be built"
cell="gen/copies/mmse_cordic_diag.sv $here/cell_copies.sv"
cell_bad="gen/cell_broken/mmse_cordic_diag.sv $here/cell_copies.sv"
netlist rotate_tied diagonal_cell -D CORRECTOR_FREE -D NO_ROTATE $common $cell &&
  netlist rotate_free diagonal_cell -D ROTATOR_FREE -D CORRECTOR_FREE -D NO_ROTATE $common $cell &&
  netlist correct_tied diagonal_cell -D NO_CORRECT $common $cell &&
  netlist correct_free diagonal_cell -D CORRECTOR_FREE -D NO_CORRECT $common $cell &&
  netlist correct_tied_bad diagonal_cell -D NO_CORRECT $common $cell_bad &&
  netlist correct_free_bad diagonal_cell -D CORRECTOR_FREE -D NO_CORRECT $common $cell_bad ||
  give_up "a netlist of the cell could not be built"

# Nets that carry a free copy stay unmatched in the idle parts
rotator_nets="hide=x_shift hide=y_shift hide=rotate_hyperbolic hide=u.x_shift hide=u.y_shift hide=u.rotate_hyperbolic
  hide=u.x_step hide=u.y_step hide=u.x_subtract hide=u.x_carry hide=u.y_carry hide=u.x_sum hide=u.y_sum
  hide=u.u_x_adder.* hide=u.u_y_adder.*"
corrector_nets="hide=correct_hyperbolic hide=u.correct_hyperbolic hide=u.corrected"

# The proof has four parts. The array part shows that each copy equals its
# source register in every step that reads it, from the second cycle on.
# The tied part shows the cell with each copy tied to its source equal to
# its parent. The two idle parts show that in a cycle without a rotation
# step the rotator's copies change nothing, and in a cycle without a
# correction step the corrector's copy changes nothing. Together they give
# the cell in the array equal to its parent at every port and register.
say "proving on 92f0348's rotation array that, with scan_en low, the diagonal shift copies equal shift and the rotator's"
say "  mode copy equals hyperbolic in every rotation step, and the corrector's mode copy equals hyperbolic in every"
say "  correction step, in every column from the second cycle on"
say "proving every port and register of 92f0348's diagonal cell, its copies tied to their sources, equal to its parent's"
say "proving that in a cycle without a rotation step the rotator's copies, and in a cycle without a correction step"
say "  the corrector's copy, change no port or register of the cell, scan_en low"
say "also: the corrector's copy with scan_en free (must fail: held loads the corrector's output in every shift cycle),"
say "  a broken array and a broken cell (must fail)"
prove_equiv tied parent tied scan_low &
check_netlist copies array prove 2 &
check_netlist copies_broken array_bad prove 2 &
wait_for_slot
prove_equiv rotate_idle rotate_tied rotate_free scan_low assumes $rotator_nets &
wait_for_slot
prove_equiv correct_idle correct_tied correct_free scan_low assumes $corrector_nets &
wait_for_slot
prove_equiv correct_idle_shift_mode correct_tied correct_free assumes $corrector_nets &
wait_for_slot
prove_equiv correct_idle_broken correct_tied_bad correct_free_bad scan_low assumes $corrector_nets &
wait

say "summary"
verdict copies PASS
verdict tied PASS
verdict rotate_idle PASS
verdict correct_idle PASS
verdict correct_idle_shift_mode FAIL
verdict copies_broken FAIL
verdict correct_idle_broken FAIL
finish
