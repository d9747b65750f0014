`verilator_config

// The clock gate model is a latch by design
lint_off -rule LATCH -file "*/ICGx1_ASAP7_75t_R.v"

// Units alone leave the constants of other units unused
lint_off -rule UNUSEDPARAM -file "*/mmse_pkg.sv"
