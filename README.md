# Sezana-MMSE

Sezana-MMSE is a Cholesky-update MMSE MIMO detector for a 5G base-station uplink. For each two-RB group and symbol it applies the channel tracker's rank-one update and downdate to the group's stored Cholesky factor with a triangular array of CORDIC cells, then solves the 24 matched-filter vectors by forward and back substitution. The block is hardened flat on ASAP7 as `sezana_mmse` at 850 MHz (SS, 0.63 V, 100 C) with ten SRAM macros, and is handed to chip integration as GDS, LEF, Liberty (SS, FF), scan netlist, SPEF and SDC.

![Routed layout](runs/routed.png)

The picture is the routed database of run route-3 (the clean `make signoff` at commit 9084f75), drawn on M1 to M4: the factor store as a comb along the south edge with the CORDIC columns in its channels, the input ring south-west, the output buffer south-east and the forward results against the north edge.

## Targets and measured results

Figures are from the sign-off run signoff-3 (recorded in [runs/signoff.csv](runs/signoff.csv)) and from the project's own checks, all made by one clean `make signoff` at commit 9084f75 ([runs/signoff-3.rst](runs/signoff-3.rst)). Macro timing and power rest on typical-only Liberty views, so every timing and power figure is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.176 ns at SS, 35 ps uncertainty, 5% OCV | setup WNS -17.5 ps, TNS -113.1 ps at SS (16 of 19,151 endpoints: 4 in the rotation array, 12 clock-gate enables behind `s_axis_tuser[4]`); +138.6 ps at TT, +199.6 ps at FF; shift mode met | signoff-3 |
| Rotator loops and direction bit | one cycle at SS | every loop +22.8 ps or better; direction bit +856.9 ps into each copy and +109.0 ps from it into the adders; the misses into the loop registers come from the `column0_downdate` fan-out (-17.5 ps) and one off-diagonal cell's step copy (-8.8 ps) | signoff-3, `make loop-paths` |
| Hold | no negative slack at SS, TT or FF, both modes | +7.6 ps at FF, +16.0 ps at TT, +21.8 ps at SS | signoff-3 |
| Throughput | at most 192 cycles a group | 192.00 on the RTL and the final netlist | signoff-3 bench |
| Size | about 99,500 cells at LANES = 2 (frozen netlist; first estimate 51,000), ceiling 102,000 | 99,487 cells at synthesis; 104,655 placed with taps, tree and 2,037 hold buffers, 56.1% of the core with macros | signoff-3 |
| Outline | 3:2 at 53% starting utilisation, die at most 35,700 um2 | core 225.720 x 150.390 um, die 230.040 x 154.710 um (35,589 um2), 53.1% at the floorplan | signoff-3, `make check-floorplan` |
| Insertion delay | at most 350 ps to every sink | 303.5 ps worst, 72.7 ps skew at SS; 200.5 ps at FF; 16 macro pins 231 to 282 ps at SS | route-3, `make check-clock-tree` |
| Clock slew | at most 60 ps at TT | 48.9 ps worst of 8,933 register clock pins | signoff-3 |
| Signal slew | at most 0.32 ns | 5 pins up to 0.3239 ns at SS; TT and FF met | signoff-3 |
| SLVT share | at most 35% of cells | 17.7% | route-3, `make check-vt` |
| Power | workload activity | 34.4 mW at TT, 12.2 mW of it in the macros | signoff-3 |
| IR drop | at most 3% a rail | 0.94% (6.58 mV) on VSS, 0.91% on VDD, static | signoff-3 |
| Routing | signals M2 to M7, no violations | 0 router violations, 0 deck markers, 632,747 um of signal wire | signoff-3 |

## Status

The design is not signed off. The clean `make signoff` at commit 9084f75 gives SIGNOFF FAIL with two checks open, both listed in `signoff/pending`: setup at SS by 17.5 ps on 16 endpoints (four rotator inputs, fed by the control register `column0_downdate` and by the step copy of one off-diagonal cell, and twelve enables of the split `u_stream_in/u_downdate_gate` copies behind the input `s_axis_tuser[4]`, by up to 8.8 ps), and the slew of five pins at SS (0.3239 ns against 0.32 ns). The other 25 checks pass, among them hold in both modes at every corner, clock slew, DRC, LVS, IR drop, equivalence, the gate-level bench and crossings, and so do the project's own checks. The rotator loops themselves (register to register within a cell) and the direction-bit paths close in one cycle with the derate and uncertainty in.

Both misses are of the kind that the scripted ECO after detailed routing (`flow/eco.tcl`) cleared on the previous layout's database (-27.1 ps to +5.4 ps, six slew pins to none). That stage was finished while the clean run went on, and from commit 83df105 it runs inside `make signoff` as `POST_DETAIL_ROUTE_TCL`; a `make signoff` with it has not been run yet.

RTL freeze is declared at commit 7cef884, and no RTL change followed it. The outline (derived in [doc/specification.rst](doc/specification.rst)) is the 53% outline on the frozen netlist.

Closed since route-2: the 53% outline with its tighter floorplan check, the power grid's M6 width rule (M7 straps in place of the M5-to-M8 stacks), the clock slew at TT (leaf clusters of 12 sinks in 30 um), the scan outputs' buffers and every port buffer at its pin, hold buffers cut from 8,560 to 2,037 by reordering each scan chain by clock net ([runs/cts-2.rst](runs/cts-2.rst)), the hand-off models' port timing check, the reset test plan with the runs it lacked, and a cell breakdown by unit. The specification now asks for double spacing alone on the clock trunk, since double width broke RECTONLY in route-1.

Open: the two misses above; the forward and back substitution modules still share about 250 lines that one module could hold; output hold at the top must use the earliest clock-to-output given in the integration notes, since the Liberty models carry only the late one.

## Release 1.0

Release 1.0 is the commit tagged `release-1.0`. Its figures come from the clean `make signoff` at commit 9084f75 (run signoff-3, flow variant `base`). The commits after it add the ECO stage after detailed routing, the clock check's report of the port registers, documents and the CI fix; only the ECO stage changes what `make signoff` builds, and a rebuild with it has not run yet. `signoff run --release` was not run: the pending rows for setup and slew at SS stop it.

To rebuild it, check out the commit, link `build/` to an empty folder and run `make signoff NUM_CORES=10 SIGNOFF_ARGS=--record`. On this machine (15 cores, 48 GB) signoff-3 took 4 hours 4 minutes with other jobs running beside it: synthesis 10 minutes, floorplan 3, placement 22, the clock tree 18, global routing 72, detailed routing 61, fill and the final report 8, the views and the project's own checks 22, `signoff run` 23 and the loop path report 4. The ECO stage adds about an hour where it has work to do (67 minutes on 4 threads on route-2's database).

Limits of the hand-off:

- The SRAM macros have typical-only timing and power views. Their paths are derated by 10% at SS and FF, and every timing and power figure that rests on them is an estimate.
- The Liberty models carry only the late clock-to-output of each output. The earliest arrivals at SS and FF are given in [doc/integration.rst](doc/integration.rst) for the top's hold check, and `make views-ports` reports but does not judge them.
- The four-state reset check runs on the netlist, because Icarus Verilog 13 stops while it elaborates the RTL: `rtl/mmse_rotation_array.sv:481: assert: ../expr_synth.cc:106: failed assertion expr_width() >= rsig->vector_width()`.
- The scan chains are checked by the project's own flush (`make scan-flush`), since sign-off does not trace them. There is no ATPG pattern set.
- The hand-off SDC sources `/opt/signoff/sdc.tcl`, which sets the port budgets against the block's mean clock arrival; a top that reads the SDC needs that file or the budgets written out.
- `duplicates` on the tree lists 156 pairs. Those that stay: the forward and back substitution modules (about 250 lines, kept as they are at RTL freeze), the gain-correction function in the diagonal and off-diagonal CORDIC cells, the three fakeram behavioural models, and testbenches that repeat the top's port lists and the unit benches' driver tasks.

## Using the repository

You need the `signoff` command (sign-off of this block is its verdict, `SIGNOFF PASS`), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, `tclsh`, ImageMagick (`convert`, for the picture only) and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: sign-off's source checks (lock, design, bench, mutants, coverage), the reset runs and their bad inputs, and the flow through global placement with its constraint and floorplan checks, side by side; then `signoff run --early` on the placed database |
| `make bench`, `make bench-reset` | every bench run on the RTL; the reset runs with the transfer monitor (`make bench-reset-bad` must fail on each forced fault) |
| `make cases`, `make reset-cases` | regenerate the bench and reset vectors from the model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages to the routed database and GDS, results under `build/flow` (`FLOW_VARIANT` names the run) |
| `make signoff` | the whole flow to GDS, the hand-off views, the project's own checks, `signoff run` and the loop path report; fails if any of them fails (`SIGNOFF_ARGS=--record` records the figures) |
| `make views` | the hand-off views under `build/views`: GDS, LEF, Liberty at SS and at FF (each from its own session), scan netlist, SPEF and SDC, then `make views-ports`, which checks the models' port timing against the block's own |
| `make check-floorplan` | the floorplan and scan rules on the placed database (`make check-floorplan-bad` must reject the old outline) |
| `make check-clock-tree`, `make check-vt` | insertion delay and skew at every clock sink, macro pins included (SS and FF, func and shift, 350 ps), and the SLVT share (35%) |
| `make scan-flush`, `make reset-check` | the scan flush and the four-state reset check on a placed or routed netlist (Icarus) |
| `make loop-paths` | every rotator loop and direction-bit path by name at SS, with launch and capture clock arrival, on the routed database with sign-off's extraction |
| `make report-paths` | the worst paths and the loops on a placed database |
| `make unit-breakdown` | cells and area by unit from a synthesis that keeps the hierarchy |
| `make picture` | the layout picture above |

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst), the reset test plan in [doc/test_plan.rst](doc/test_plan.rst), and the review findings with their covering tests in [doc/design_review.rst](doc/design_review.rst).

`make ci` runs the source checks and the reset runs beside the flow through global placement. On a clean clone of commit 0891203, with an empty `HOME`, `.ci/run` passed in 14 minutes 30 seconds (870 s) on this machine while a full `make signoff` ran beside it on 10 threads; an earlier run at commit 1b1a936 took 43 minutes with two flow runs loading the machine. The flow through global placement is most of that time, and it is kept, with its constraint and floorplan checks and `signoff run --early` on the placed database.
