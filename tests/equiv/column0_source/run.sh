#!/bin/bash
# Column 0 source register, cadebe8 against its parent

set -uo pipefail

label=column0_source
here=$(cd "$(dirname "$0")" && pwd)
build=$(cd "$here/../../.." && pwd)/build/equiv/column0_source
source "$here/../common.sh"

rm -rf "$build"
mkdir -p "$build"
cd "$build"

# Extract the array at cadebe8 and at its parent, and the cells at cadebe8
say "extracting rtl/mmse_rotation_array.sv at cadebe8 and at its parent, with cadebe8's cells in both"
shared="mmse_pkg.sv mmse_clock_gate.sv mmse_prefix_adder.sv mmse_reciprocal.sv"
extract cadebe8^ gen/parent mmse_rotation_array.sv
extract cadebe8 gen/source mmse_rotation_array.sv mmse_cordic_diag.sv mmse_cordic_offdiag.sv $shared
same_files cadebe8^ cadebe8 $shared
sed -i 's/^module mmse_rotation_array$/module mmse_rotation_array_parent/' gen/parent/mmse_rotation_array.sv
grep -q '^module mmse_rotation_array_parent$' gen/parent/mmse_rotation_array.sv || give_up "the parent array could not be renamed"

# Load the imaginary operands from the real half of the held downdate
mkdir -p gen/broken
sed 's/^        source_imaginary\[lane\] <= downdate_imaginary_held\[lane\];$/        source_imaginary[lane] <= downdate_real_held[lane];/' \
  gen/source/mmse_rotation_array.sv > gen/broken/mmse_rotation_array.sv
one_line_change gen/source/mmse_rotation_array.sv gen/broken/mmse_rotation_array.sv

# Build the miters with the gates as enables
say "building the miters"
common=$(printf 'gen/source/%s ' mmse_pkg.sv mmse_clock_gate.sv mmse_prefix_adder.sv mmse_reciprocal.sv \
  mmse_cordic_diag.sv mmse_cordic_offdiag.sv)
parent=gen/parent/mmse_rotation_array.sv
miter=$here/source_miter.sv
netlist miter source_miter $common $parent gen/source/mmse_rotation_array.sv "$miter" &
netlist miter_bad source_miter $common $parent gen/broken/mmse_rotation_array.sv "$miter" &
netlist miter_cover source_miter -D COVER $common $parent gen/source/mmse_rotation_array.sv "$miter" &
wait
[ -f miter.il ] && [ -f miter_bad.il ] && [ -f miter_cover.il ] || give_up "a miter could not be built"

say "proving by k-induction, scan_en low, from any state in which both arrays agree followed by a core reset:"
say "  column 0's control and the off-diagonal cells' delayed steps are equal, the new held downdate equals the old"
say "  one scaled, the operands are equal while column 0 is busy and in every load step, and an off-diagonal cell"
say "  that took different operands never reads them before it reloads its pair"
say "covering a trace in which an off-diagonal cell of column 0 takes operands that differ between the arrays"
say "  (a core reset in the load step of the downdate), which no bench run reaches"
say "also: the broken copy, by bounded model check to depth 30 (must fail)"
check_netlist source miter prove 6 &
check_netlist source_broken miter_bad bmc 30 &
check_netlist reach miter_cover cover 50 &
wait

say "summary"
verdict source PASS
verdict reach PASS
verdict source_broken FAIL
finish
