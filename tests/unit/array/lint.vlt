`verilator_config
// The behavioural clock gate is a latch by design
lint_off -rule LATCH -file "*ICGx1_ASAP7_75t_R.v"
// The package holds constants for every unit, not only this one
lint_off -rule UNUSEDPARAM -file "*mmse_pkg.sv"
