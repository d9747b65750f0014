# Sezana-MMSE timing constraints

# Mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# Clocks
# The flow mode times the functional clocks with scan_en and test_mode left
# free, so that placement and timing repair also see the shift paths (hold
# on every flop-to-flop scan connection). Sign-off uses func and shift only.
set functional [expr {$mode ne "shift"}]

# The core period in ps comes from CORE_PERIOD_PS, a Tcl or environment
# variable: each sign-off configuration sets it per mode (1176 for the
# 850 MHz grade, 1111 for 900 MHz) and the flow sets 1111 in flow/config.mk,
# so that one layout is built for the faster grade. Every bound of one core
# period (the crossings and the reset pins) follows it.
if {[info exists ::CORE_PERIOD_PS]} {
  set core_period_ps $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period_ps $::env(CORE_PERIOD_PS)
} else {
  error "CORE_PERIOD_PS is not set"
}
if {![string is integer -strict $core_period_ps] || $core_period_ps < 1000 || $core_period_ps > 1176} {
  error "CORE_PERIOD_PS must be a whole number of ps from 1000 to 1176, not '$core_period_ps'"
}

switch -- $mode {
  func - flow {
    set core_period $core_period_ps
    set fabric_period 2500
  }
  shift {
    set core_period 10000
    set fabric_period 10000
  }
  default {
    error "SIGNOFF_MODE must be func, shift or flow, not '$mode'"
  }
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the macros by 10%, since their Liberty has only a typical view
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Test controls
if {$mode eq "func"} {
  # Hold scan shift off in mission mode
  set_case_analysis 0 [get_ports scan_en]
  # Select the synchronised resets and the functional clock gating
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Hold scan shift on in shift mode
  set_case_analysis 1 [get_ports scan_en]
  # Take the resets from the pins and open the clock gates for shift
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Time the test ports for hold only in the flow mode. Their setup belongs
  # to shift mode and its 10 ns clock. At the functional period the 1,125 ps
  # port budget alone would fail every scan enable pin, and in func the scan
  # outputs are held at 0.
  set_false_path -setup -from [get_ports {scan_en test_mode scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
  # Leave out the reset pins' way to the outputs through test_mode's reset
  # bypass, a test path with no clock at either end. Sign-off does not time
  # it, and here it would hold a 51 ps budget that repair cannot meet.
  set_false_path -setup -from [get_ports {core_rst_n fabric_rst_n}] -to [all_outputs]
}

# Drivers and loads. The timing views for integration are written without
# the driving cell (SEZANA_NO_DRIVING_CELL), which the parent supplies.
if {![info exists ::env(SEZANA_NO_DRIVING_CELL)] || !$::env(SEZANA_NO_DRIVING_CELL)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

if {$functional} {
  set_load 4 [get_ports s_axis_tready]
  set_load 10 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
  set_load 5 [get_ports {hreadyout hresp hrdata[*] scan_out[*]}]
} else {
  set_load 5 [all_outputs]
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set fabric_ref [at_mean_arrival fabric_clk]

# core_clk: input stream
set budget [expr {$functional ? 470 : 1125}]
set stream_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_ref -max $budget $stream_in
set_input_delay {*}$core_ref -min 0 $stream_in
set_output_delay {*}$core_ref -max $budget [get_ports s_axis_tready]
set_output_delay {*}$core_ref -min 0 [get_ports s_axis_tready]

# core_clk: output stream
set budget [expr {$functional ? 590 : 1125}]
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$core_ref -max $budget $stream_out
set_output_delay {*}$core_ref -min 0 $stream_out
set_input_delay {*}$core_ref -max $budget [get_ports m_axis_tready]
set_input_delay {*}$core_ref -min 0 [get_ports m_axis_tready]

# core_clk: scan chains 0 to 7 and test controls
set core_test_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en test_mode}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_ref -max 1125 $core_test_in
set_input_delay {*}$core_ref -min 0 $core_test_in
set_output_delay {*}$core_ref -max 1125 $core_test_out
set_output_delay {*}$core_ref -min 0 $core_test_out

# fabric_clk: register port
set register_in [get_ports {hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*]}]
set register_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric_ref -max 1125 $register_in
set_input_delay {*}$fabric_ref -min 0 $register_in
set_output_delay {*}$fabric_ref -max 1125 $register_out
set_output_delay {*}$fabric_ref -min 0 $register_out

# fabric_clk: scan chain 8
set_input_delay {*}$fabric_ref -max 1125 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_ref -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_ref -max 1125 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_ref -min 0 [get_ports {scan_out[8]}]

# Resets
set resets [get_ports {core_rst_n fabric_rst_n}]

# Bound the asynchronous reset pins to one core period into the flops they
# reach: the synchronisers' first stages in func, and every reset flop in
# shift, where test_mode takes the resets past the synchronisers. In func a
# reset reaches the outputs only through its synchroniser.
set_max_delay $core_period_ps -ignore_clock_latency -from $resets -to [all_registers]
# Leave out hold on the reset pins, which the system holds for many cycles
set_false_path -hold -from $resets

# Clock-domain crossings

# Bound every core-to-fabric crossing to one core period. The receiving side
# synchronises or holds the data stable, so the hold check has no meaning.
set_max_delay $core_period_ps -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# No hold check on a synchronised or held crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Bound every fabric-to-core crossing to one core period, for the same reason
set_max_delay $core_period_ps -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# No hold check on a synchronised or held crossing
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
