# Sezana-MMSE sign-off configuration of the saturation-status ECO on route-8,
# 850 MHz grade

include = "signoff/sezana_mmse.limits.toml"
design = "designs/sezana_mmse_eco1.json"

# Twice the tools' time-outs, for about 110,000 placed cells
patience = 2

[vars]
variant = "eco1"

# The reference netlist is the patched RTL synthesised with the flow's
# settings, so that equivalence proves the ECO netlist against the new RTL
[files]
synth = "build/flow/results/asap7/sezana_mmse/eco1_synth/1_2_yosys.v"
odb = "build/flow/results/asap7/sezana_mmse/$variant/6_final.odb"
gds = "build/flow/results/asap7/sezana_mmse/$variant/6_final.gds"

# Route-8 is the start. The netlist, its logic and the clock tree change by
# design (new registers, their logic, their clock sinks and repair buffers),
# and so do the cells on the base layers, so those are not kept. The fill
# and decap cells that the ECO takes out where new cells stand are not
# counted by the check (the trial layout of runs/eco-1.rst read no change
# on them), so no exception is listed.
[frozen]
start = "build/flow/results/asap7/sezana_mmse/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO size: 725 cells of new logic and registers and 436 tap buffers
# (flow/eco_saturation.tcl), with room for the repair buffers of one round,
# and no start cell moved
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_moved"
max = 0

# The new cells' nets, those of the rewired read-data and status-load pins,
# and the repaired cells' nets
[[goal]]
figure = "nets_rerouted"
max = 3000

# Macros, each with the project's own behavioural model
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# The SDC takes the core period from CORE_PERIOD_PS: 1176 ps at this grade
[[mode]]
name = "func"
sdc = ["constraints/sezana_mmse.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/sezana_mmse.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

# Scan is stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through mmse_reset_sync in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.config_request", "u_ahb_regs.needs_status", "u_ahb_regs.status_ack", "u_core_link.config_ack", "u_core_link.needs_config", "u_core_link.status_request"]
reason = "request and acknowledge levels of the four-phase configuration and status handshakes, each into a two-flop mmse_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.config_data"]
to = ["u_core_link.config_word"]
reason = "configuration word held by the register port from request to acknowledge, taken by the core on its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_core_link.status_data"]
to = ["u_ahb_regs.status_word"]
reason = "status word held by the core from request to acknowledge, taken by the register port on its synchronised request"

# Register port bits without function
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every access is a whole word (haddr[1:0], hsize ignored), htrans[1] alone tells an active transfer, and no register has a writable bit above 14"

[[allow]]
what = "constant_output"
names = ["hresp", "hrdata[15]", "hrdata[19]", "hrdata[20]", "hrdata[22]", "hrdata[26]", "hrdata[27]", "hrdata[29]", "hrdata[31]"]
reason = "hresp is always OKAY, and these read-data bits are reserved in every register and read 0"
