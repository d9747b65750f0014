# Sezana-MMSE

Sezana-MMSE is a Cholesky-update MMSE MIMO detector for a 5G base-station uplink. For each two-RB group and symbol it applies the channel tracker's rank-one update and downdate to the group's stored Cholesky factor with a triangular array of CORDIC cells, then solves the 24 matched-filter vectors by forward and back substitution. The block is hardened flat on ASAP7 as `sezana_mmse` at 850 MHz (SS, 0.63 V, 100 C) with ten SRAM macros, and is handed to chip integration as GDS, LEF, Liberty (SS, FF), scan netlist, SPEF and SDC.

![Routed layout](runs/routed.png)

The picture is the routed database of run route-4 (the clean `make signoff` of run signoff-4, commit 3ea5d04), drawn on M1 to M4: the factor store as a comb along the south edge with the CORDIC columns in its channels, the input ring south-west, the output buffer south-east and the forward results against the north edge.

## Targets and measured results

Figures are from the sign-off run signoff-4 (recorded in [runs/signoff.csv](runs/signoff.csv)) and from the project's own checks, all made by one clean `make signoff` that started at commit 0891203 and ran its sign-off step at commit 3ea5d04, which differs only in the README and the emptied pending list ([runs/signoff-4.rst](runs/signoff-4.rst)). Macro timing and power rest on typical-only Liberty views, so every timing and power figure is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.176 ns at SS, 35 ps uncertainty, 5% OCV | setup WNS +2.2 ps at SS (`s_axis_tuser[0]` to a split gate enable of `u_stream_in/u_update_gate`), +162.6 ps at TT, +235.6 ps at FF; shift mode met (+545.9 ps at SS) | signoff-4 |
| Rotator loops and direction bit | one cycle at SS | every loop +36.8 ps or better and every path into a loop register +5.3 ps or better; direction bit +857.0 ps into each copy and +109.0 ps from it into the adders | signoff-4, `make loop-paths` |
| Hold | no negative slack at SS, TT or FF, both modes | +7.6 ps at FF, +18.2 ps at TT, +21.4 ps at SS | signoff-4 |
| Throughput | at most 192 cycles a group | 192.00 on the RTL and the final netlist | signoff-4 bench |
| Size | about 99,500 cells at LANES = 2 (frozen netlist; first estimate 51,000), ceiling 102,000 | 99,487 cells at synthesis; 104,655 placed with taps, tree and 2,037 hold buffers before the ECO, which added 6 buffers; 56.1% of the core with macros | signoff-4 |
| Outline | 3:2 at 53% starting utilisation, die at most 35,700 um2 | core 225.720 x 150.390 um, die 230.040 x 154.710 um (35,589 um2), 53.1% at the floorplan | signoff-4, `make check-floorplan` |
| Insertion delay | at most 350 ps to every sink | 303.5 ps worst, 72.5 ps skew at SS; 200.5 ps at FF; 16 macro pins 231.0 to 281.6 ps at SS | route-4, `make check-clock-tree` |
| Clock slew | at most 60 ps at TT | 48.9 ps worst of 8,933 register clock pins | signoff-4 |
| Signal slew | at most 0.32 ns | 0.2822 ns worst at SS, 0.2950 ns at FF; no pin over | signoff-4 |
| SLVT share | at most 35% of cells | 17.8% | route-4, `make check-vt` |
| Power | workload activity | 34.4 mW at TT | signoff-4 |
| IR drop | at most 3% a rail | 0.94% (6.58 mV) on VSS, 0.91% on VDD, static | signoff-4 |
| Routing | signals M2 to M7, no violations | 0 router violations, 0 deck markers, 632,707 um of signal wire | signoff-4 |

## Status

The block is signed off. The clean `make signoff` of run signoff-4 gives `SIGNOFF PASS sezana_mmse: 27 passed` (not applicable: lock, frozen, antenna, rebuilt, levels, faults, record), and every project check passes on its database. `signoff/pending` is empty. `signoff run --release` on the same database from the project's checkout, where the lock is compared and the run's figures are held to `runs/signoff.csv`, gives `SIGNOFF PASS sezana_mmse: 29 passed` with the release bars met.

The run started at commit 0891203 in a fresh clone with `build/` linked to an empty folder. While its views were written the clone moved to commit 3ea5d04, which empties the pending list and changes the README and nothing that the flow, the views or the checks read, so that `signoff run` judged the database without the rows for signoff-3's misses. The ECO stage after detailed routing (`flow/eco.tcl`) took setup at SS from -17.5 ps on 8 endpoints to +5.2 ps on its own extraction (+2.2 ps in sign-off) and the five slew pins to none, with 6 buffers, 28 resized cells, 680 rerouted nets and 0 routing violations ([runs/signoff-4.rst](runs/signoff-4.rst)).

RTL freeze is declared at commit 7cef884, and no RTL change followed it. The outline (derived in [doc/specification.rst](doc/specification.rst)) is the 53% outline on the frozen netlist.

Closed since route-2: setup at SS and the signal slew (the ECO stage), the 53% outline with its tighter floorplan check, the power grid's M6 width rule (M7 straps in place of the M5-to-M8 stacks), the clock slew at TT (leaf clusters of 12 sinks in 30 um), the scan outputs' buffers and every port buffer at its pin, hold buffers cut from 8,560 to 2,037 by reordering each scan chain by clock net ([runs/cts-2.rst](runs/cts-2.rst)), the hand-off models' port timing check, the reset test plan with the runs it lacked, and a cell breakdown by unit. The specification now asks for double spacing alone on the clock trunk, since double width broke RECTONLY in route-1.

Open:

- The setup margin at SS is small (+2.2 ps), and the paths into the rotator loop registers close by sizing (+5.3 ps worst), not by a shared clock path: their launch and capture registers sit behind different gates, up to 66 ps apart. Clocking the feeding registers through the loop register's gate is an RTL change after freeze and was not made.
- The forward and back substitution modules still share about 250 lines that one module could hold.
- Sign-off's mutant check passes with four survivors that no test kills: `rtl/mmse_sequencer.sv:540` (`load_bank == 1` stuck at 1, so a back-substitution load marks both output banks loaded), `rtl/mmse_back_subst.sv:311` (the lane's reset of `lane_valid` lost) and `rtl/mmse_rotation_array.sv:554` (`column_done[0]` and `column_done[2]` inverted in the overflow fold). Each was traced in simulation and none reaches a port at LANES = 2 with legal inputs: back starts and back loads alternate, so the other bank is never busy and unloaded at a load; a legal core reset (two cycles or more) gives the lane's gated clock at least four edges, which shift zeros through the three bits of `lane_valid` from `ahead_valid`; and the 126-cycle spacing of admissions holds each folded flag until the next column reads it, with two cycles to spare. Sign-off's proofs of the last two did not finish, so they are not proved equivalent. The `lane_valid` reset would matter at LANES = 3 or with a reset shorter than the specification allows; the benches run LANES = 2 only. Two earlier survivors are now caught, by the end of the `registers` run (a register rewritten with the value the core holds must not drain the input) and of the `downdate` run (groups whose column-1 magnitude wraps must set OVERFLOW).
- The RTL assertion at `rtl/mmse_rotation_array.sv:333` (`!pending_transfer[k]`) fires in simulation before the first reset, where the reset benches mask it, and in the `both_resets` run with Verilator's random initial values at seed 5 (column 3). Sign-off runs seed 1, and seeds 1, 2, 3, 7 and 9 pass. The cause has not been traced.
- The ECO stage only warns when its detailed routing leaves violations (it left none in signoff-4; sign-off's routing and DRC checks judge the result), and its DRT-1231 retry has never triggered.
- Output hold at the top must use the earliest clock-to-output given in the integration notes, since the Liberty models carry only the late one.

## Release 1.1

Release 1.1 is commit e3634ab, tagged `release-1.1`. Its figures come from the clean `make signoff` of run signoff-4 (flow variant `base`, commit 3ea5d04, started at 0891203); the commits after 3ea5d04 up to the tag change only the README, the run records, the layout picture, `runs/signoff.csv` (written by that run's `--record`) and the integration notes. `signoff run --release` passed on that run's database. After the tag, the `registers` and `downdate` bench runs gained the checks that catch two more mutants, and the specification's OVERFLOW rule was corrected to what the RTL, the model and `doc/interface.rst` do; `signoff run --only design,bench,coverage,mutants,gatesim` on signoff-4's database passed with them (mutants 29 of 30 and 17 of 20 caught, against 28 and 16 in signoff-4), and the gate-level runs on the synthesized and the routed netlist passed. Release 1.0 (commit 0891203, tag `release-1.0`, run signoff-3) was not signed off.

To rebuild it, check out the commit, link `build/` to an empty folder and run `make signoff NUM_CORES=10 SIGNOFF_ARGS=--record`. On this machine (15 cores, 48 GB) signoff-4 took 2 hours 17 minutes, with a CI run beside it for its first 15 minutes: synthesis, floorplan and placement 15 minutes, the clock tree 7, global routing 27, detailed routing 25, the ECO stage 17, fill and the final report 6, the views and the project's own checks 23, `signoff run` 16 and the loop path report 1. At 10 threads the stages up to detailed routing gave the same database as signoff-3 (104,655 placed cells, the same hold buffer counts, -17.5 ps at SS before the ECO).

Limits of the hand-off:

- The SRAM macros have typical-only timing and power views. Their paths are derated by 10% at SS and FF, and every timing and power figure that rests on them is an estimate.
- The Liberty models carry only the late clock-to-output of each output. The earliest arrivals at SS and FF are given in [doc/integration.rst](doc/integration.rst) for the top's hold check, and `make views-ports` reports but does not judge them.
- The four-state reset check runs on the netlist, because Icarus Verilog 13 stops while it elaborates the RTL: `rtl/mmse_rotation_array.sv:481: assert: ../expr_synth.cc:106: failed assertion expr_width() >= rsig->vector_width()`.
- The scan chains are checked by the project's own flush (`make scan-flush`), since sign-off does not trace them. There is no ATPG pattern set.
- The hand-off SDC counts the port budgets from registers of this layout that it names for each mode and corner (`SEZANA_CORNER`), so it holds only with the netlist and SPEF of the same run.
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
| `make views` | the hand-off views under `build/views`: GDS, LEF, Liberty at SS and at FF (each from its own session), scan netlist, SPEF and a stand-alone SDC, then `make views-ports`, which checks the models' port timing against the block's own, and `make views-handoff`, which checks the SDC's port slacks against the project SDC's (`make views-handoff-bad` must fail) |
| `make check-floorplan` | the floorplan and scan rules on the placed database (`make check-floorplan-bad` must reject the old outline) |
| `make check-clock-tree`, `make check-vt` | insertion delay and skew at every clock sink, macro pins included (SS and FF, func and shift, 350 ps), and the SLVT share (35%) |
| `make scan-flush`, `make reset-check` | the scan flush and the four-state reset check on a placed or routed netlist (Icarus) |
| `make loop-paths` | every rotator loop and direction-bit path by name at SS, with launch and capture clock arrival, on the routed database with sign-off's extraction |
| `make report-paths` | the worst paths and the loops on a placed database |
| `make unit-breakdown` | cells and area by unit from a synthesis that keeps the hierarchy |
| `make picture` | the layout picture above |

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst), the reset test plan in [doc/test_plan.rst](doc/test_plan.rst), and the review findings with their covering tests in [doc/design_review.rst](doc/design_review.rst).

`make ci` runs the source checks and the reset runs beside the flow through global placement. On a clean clone of commit 0891203, with an empty `HOME`, `.ci/run` passed in 14 minutes 30 seconds (870 s) on this machine while a full `make signoff` ran beside it on 10 threads; an earlier run at commit 1b1a936 took 43 minutes with two flow runs loading the machine. The flow through global placement is most of that time, and it is kept, with its constraint and floorplan checks and `signoff run --early` on the placed database.
