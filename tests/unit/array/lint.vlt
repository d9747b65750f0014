`verilator_config
// The behavioural clock gate is a latch by design
lint_off -rule LATCH -file "*ICGx1_ASAP7_75t_R.v"
// The package holds constants for every unit, not only this one
lint_off -rule UNUSEDPARAM -file "*mmse_pkg.sv"

// The arming flag must start at 0 before any reset, so it keeps its declaration value
lint_off -rule PROCASSINIT -file "*mmse_rotation_array.sv" -match "*'checks_armed'*"
// Column 3 has no off-diagonal cells, so its copies of the mode and shift are never read
lint_off -rule UNUSEDSIGNAL -file "*mmse_rotation_array.sv" -match "*'hyperbolic'*"
lint_off -rule UNUSEDSIGNAL -file "*mmse_rotation_array.sv" -match "*'shift'*"
// The divider loads the smear shifted right by one, so bit 0 is dropped
lint_off -rule UNUSEDSIGNAL -file "*mmse_reciprocal.sv" -match "*'launch_smear'?0]"
