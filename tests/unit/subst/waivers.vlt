`verilator_config

// The clock gate model is a latch by design
lint_off -rule LATCH -file "*/ICGx1_ASAP7_75t_R.v"

// Units alone leave the constants of other units unused
lint_off -rule UNUSEDPARAM -file "*/mmse_pkg.sv"

// A single lane is inlined into its parent, whose shift port the lane's function arguments then appear to hide
lint_off -rule VARHIDDEN -file "*/mmse_cmac_lane.sv" -match "*'shift'*"
