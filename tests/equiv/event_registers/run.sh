#!/bin/bash
# Overflow event registers on gates, f36fab8 against its parent

set -uo pipefail

label=event_registers
here=$(cd "$(dirname "$0")" && pwd)
build=$(cd "$here/../../.." && pwd)/build/equiv/event_registers
source "$here/../common.sh"

rm -rf "$build"
mkdir -p "$build"
cd "$build"

# Extract both cells at f36fab8 and at its parent
say "extracting rtl/mmse_cordic_diag.sv and rtl/mmse_cordic_offdiag.sv at f36fab8 and at its parent"
shared="mmse_pkg.sv mmse_clock_gate.sv mmse_prefix_adder.sv"
extract f36fab8^ gen/parent mmse_cordic_diag.sv mmse_cordic_offdiag.sv
extract f36fab8 gen/event_gates mmse_cordic_diag.sv mmse_cordic_offdiag.sv $shared
same_files f36fab8^ f36fab8 $shared

# Drop the diagonal register's own value from its gate enable, and move the
# off-diagonal flag onto the follow gate with its event register
mkdir -p gen/diagonal_broken gen/offdiagonal_broken
sed 's/^  assign event_enable = \(.*\) | overflow_seen;$/  assign event_enable = \1;/' \
  gen/event_gates/mmse_cordic_diag.sv > gen/diagonal_broken/mmse_cordic_diag.sv
sed '/^    overflow_seen <= overflow_event;$/,/^    overflow <= /s/^  always_ff @(posedge clk) begin$/  always_ff @(posedge follow_clk) begin/' \
  gen/event_gates/mmse_cordic_offdiag.sv > gen/offdiagonal_broken/mmse_cordic_offdiag.sv
one_line_change gen/event_gates/mmse_cordic_diag.sv gen/diagonal_broken/mmse_cordic_diag.sv
one_line_change gen/event_gates/mmse_cordic_offdiag.sv gen/offdiagonal_broken/mmse_cordic_offdiag.sv

# Build the netlists with the gates as enables
say "building the netlists"
common="gen/event_gates/mmse_pkg.sv gen/event_gates/mmse_clock_gate.sv gen/event_gates/mmse_prefix_adder.sv"
netlist diagonal_parent mmse_cordic_diag $common gen/parent/mmse_cordic_diag.sv &&
  netlist diagonal_gated mmse_cordic_diag $common gen/event_gates/mmse_cordic_diag.sv &&
  netlist diagonal_bad mmse_cordic_diag $common gen/diagonal_broken/mmse_cordic_diag.sv &&
  netlist offdiagonal_parent flag_next $common gen/parent/mmse_cordic_offdiag.sv "$here/flag_next.sv" &&
  netlist offdiagonal_gated flag_next $common gen/event_gates/mmse_cordic_offdiag.sv "$here/flag_next.sv" &&
  netlist offdiagonal_bad flag_next $common gen/offdiagonal_broken/mmse_cordic_offdiag.sv "$here/flag_next.sv" ||
  give_up "a netlist could not be built"

say "proving every port and register of f36fab8's diagonal cell equal to its parent's, overflow_seen included, scan_en free"
say "proving every port and register of f36fab8's off-diagonal cell equal to its parent's except overflow_seen,"
say "  and the overflow flag's next value equal, scan_en free"
say "also: a broken copy of each (must fail)"
prove_equiv diagonal diagonal_parent diagonal_gated &
prove_equiv offdiagonal offdiagonal_parent offdiagonal_gated hide=u.overflow_seen &
prove_equiv offdiagonal_broken offdiagonal_parent offdiagonal_bad hide=u.overflow_seen &
wait_for_slot
prove_equiv diagonal_broken diagonal_parent diagonal_bad &
wait

say "summary"
verdict diagonal PASS
verdict offdiagonal PASS
verdict diagonal_broken FAIL
verdict offdiagonal_broken FAIL
finish
