#!/bin/bash
# Diagonal leading-one registers on a gate, cadebe8 against its parent

set -uo pipefail

label=diagonal_lead
here=$(cd "$(dirname "$0")" && pwd)
build=$(cd "$here/../../.." && pwd)/build/equiv/diagonal_lead
source "$here/../common.sh"

rm -rf "$build"
mkdir -p "$build"
cd "$build"

# Extract the cell at cadebe8 and at its parent, and the array at cadebe8
say "extracting rtl/mmse_cordic_diag.sv at cadebe8 and at its parent, and the rotation array at cadebe8"
shared="mmse_pkg.sv mmse_clock_gate.sv mmse_prefix_adder.sv"
array="mmse_cordic_offdiag.sv mmse_reciprocal.sv mmse_rotation_array.sv"
extract cadebe8^ gen/parent mmse_cordic_diag.sv
extract cadebe8 gen/lead_gate mmse_cordic_diag.sv $shared $array
same_files cadebe8^ cadebe8 $shared

# Open the lead gate for the apply step instead of the sum step, and issue
# the apply step one count late in the array
mkdir -p gen/broken gen/array_broken
sed 's/^    \.enable      (prerotate_sum),$/    .enable      (prerotate_apply),/' \
  gen/lead_gate/mmse_cordic_diag.sv > gen/broken/mmse_cordic_diag.sv
sed "s/^          issue_prerotate_apply = count == 5'd1;\$/          issue_prerotate_apply = count == 5'd2;/" \
  gen/lead_gate/mmse_rotation_array.sv > gen/array_broken/mmse_rotation_array.sv
one_line_change gen/lead_gate/mmse_cordic_diag.sv gen/broken/mmse_cordic_diag.sv
one_line_change gen/lead_gate/mmse_rotation_array.sv gen/array_broken/mmse_rotation_array.sv

# Build the netlists with the gates as enables
say "building the netlists"
common="gen/lead_gate/mmse_pkg.sv gen/lead_gate/mmse_clock_gate.sv gen/lead_gate/mmse_prefix_adder.sv"
for version in parent lead_gate broken; do
  netlist "$version" lead_order $common "gen/$version/mmse_cordic_diag.sv" "$here/lead_order.sv" ||
    give_up "no netlist for $version"
done
for version in lead_gate array_broken; do
  netlist "order_$version" apply_order $common gen/lead_gate/mmse_cordic_diag.sv gen/lead_gate/mmse_cordic_offdiag.sv \
    gen/lead_gate/mmse_reciprocal.sv "gen/$version/mmse_rotation_array.sv" "$here/apply_order.sv" ||
    give_up "no netlist for the array, $version"
done

# The leading ones and the steps they give differ outside the apply step
# by design, so those nets stay unmatched
unmatched="hide=u.total_lead_held hide=u.difference_lead_held hide=u.both_positive_held hide=u.lead_gap
  hide=u.steps hide=steps hide=u.total_shifted hide=u.difference_shifted hide=u.difference_spill"

say "proving every port and register of cadebe8's diagonal cell equal to its parent's, steps in apply steps only,"
say "  with apply only in the cycle after a sum step, scan_en free"
say "proving on cadebe8's rotation array that prerotate_apply is high only in the cycle after prerotate_sum, in every column"
say "also: the broken cell and the broken array (must fail)"
prove_equiv lead_gate parent lead_gate seq=3 $unmatched &
prove_equiv broken parent broken seq=3 $unmatched &
check_netlist apply_order order_lead_gate prove 3
check_netlist apply_order_broken order_array_broken prove 3
wait

say "summary"
verdict lead_gate PASS
verdict apply_order PASS
verdict broken FAIL
verdict apply_order_broken FAIL
finish
