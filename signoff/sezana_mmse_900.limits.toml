# Sezana-MMSE block limits at the 900 MHz speed grade: the block
# implementation specification's limits with the core clock at 1.111 ns

kind = "block"
kit = "asap7"

# Planned size, near the trial synthesis at LANES = 2 (99,497 cells), which
# replaced the first estimate of 51,000
cells = 102000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 1.4
fakeram_256x64 = 0.9
fakeram7_256x32 = 0.6
fakeregfile_64x64 = 0.5

[timing]
max_delay_ns = 1.111

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift clocks at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Input stream, tracker abutting on the west
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Output stream, demapper across a channel on the east
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# AHB-Lite register port, north edge
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift, scan ports with the register port's budget
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan, clock and reset ports in the functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained throughput from the workload run
[[goal]]
figure = "bench_group_cycles"
max = 192

# Outline fixed at RTL freeze: 53% starting utilisation of 12,764 um2 of cells
# and taps with 5,267 um2 of macros gives a 3:2 core of 225.9 x 150.6 um, and
# a die of 230.2 x 154.9 um with the 2.16 um margin
[[goal]]
figure = "die_area_um2"
max = 35700
