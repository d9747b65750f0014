# Sezana-MMSE

Sezana-MMSE is a Cholesky-update MMSE MIMO detector for a 5G base-station uplink. For each two-RB group and symbol it applies the channel tracker's rank-one update and downdate to the group's stored Cholesky factor with a triangular array of CORDIC cells, then solves the 24 matched-filter vectors by forward and back substitution. The block is hardened flat on ASAP7 as `sezana_mmse` with ten SRAM macros, and is handed to chip integration as GDS, LEF, Liberty (SS, FF), scan netlist, SPEF and SDC. One layout is signed off at two speed grades: 850 MHz and 900 MHz (SS, 0.63 V, 100 C).

![Routed layout](runs/routed.png)

The picture is the routed database of run route-8 (the clean `make signoff` of run signoff-8, commit 1f7492f), drawn on M1 to M4: the factor store as a comb along the south edge with the CORDIC columns in its channels, the input ring south-west, the output buffer south-east and the forward results against the north edge.

## Targets and measured results

These are release 1.2's figures, at both grades. Figures are from the sign-off runs of signoff-8 on layout route-8 (recorded in [runs/signoff.csv](runs/signoff.csv)) and from the project's own checks in the same clean `make signoff` at commit 1f7492f ([runs/signoff-8.rst](runs/signoff-8.rst)). Macro timing and power rest on typical-only Liberty views, so every timing and power figure is an estimate.

| Target | Specification | Measured at 850 MHz | Measured at 900 MHz | Run |
|---|---|---|---|---|
| Clock | `core_clk` 1.176 ns (850 MHz) or 1.111 ns (900 MHz) at SS, 35 ps uncertainty, 5% OCV | setup WNS +67.2 ps at SS, +219.1 ps at TT, +289.3 ps at FF; shift mode +437.9 ps at SS | setup WNS +2.2 ps at SS (`u_forward_subst/phase[0]` to a multiplier operand of substitution lane 1), +154.1 ps at TT, +224.3 ps at FF; shift mode +372.9 ps at SS | signoff-8 |
| Rotator loops and direction bit | one cycle at SS | every loop +117.7 ps or better, every path into a loop register +74.5 ps or better; direction bit +855.8 ps into each copy and +121.4 ps from it | every loop +52.7 ps or better, every path into a loop register +9.5 ps or better; direction bit +790.8 ps into each copy and +56.4 ps from it | signoff-8, `make loop-paths` |
| Hold | no negative slack at SS, TT or FF, both modes | +1.5 ps at FF, +6.1 ps at TT, +14.2 ps at SS, both modes | the same (hold does not depend on the period) | signoff-8 |
| Throughput | at most 192 cycles a group | 192.00 on the RTL and the final netlist | 192.00 | signoff-8 bench |
| Size | about 99,500 cells at LANES = 2 (frozen netlist), 102,000 planned, sign-off's bound 1.5 times that | 103,421 cells at synthesis, 109,960 placed with taps, tree and buffers | same layout | signoff-8 |
| Outline | 3:2, frozen at RTL freeze, die at most 35,700 um2 | core 225.720 x 150.390 um, die 230.040 x 154.710 um (35,589 um2), 54.54% at the floorplan | same layout | signoff-8, `make check-floorplan` |
| Insertion delay | at most 350 ps to every sink | 334.7 ps worst, 89.0 ps skew at SS; 210.4 ps at FF; 16 macro pins 247.3 to 277.7 ps at SS | same tree | route-8, `make check-clock-tree` |
| Clock slew | at most 60 ps at TT | 42.4 ps worst of 9,335 register clock pins | same tree | signoff-8 |
| Signal slew | at most 0.32 ns | 0.2913 ns worst at SS, 0.2929 ns at FF; no pin over | same | signoff-8 |
| SLVT share | at most 35% of cells | 19.3% | same layout | route-8, `make check-vt` |
| Power | workload activity at TT | 35.9 mW at TT | 37.4 mW at TT | signoff-8 |
| IR drop | at most 3% a rail | 1.03% (7.2 mV), static | 1.09% (7.6 mV), static | signoff-8 |
| Routing | signals M2 to M7, no violations | 0 router violations, 0 deck markers, 636,468 um of signal wire | same layout | signoff-8 |

## Status

Release 1.2 (layout route-8, run signoff-8) is signed off at 850 MHz and at 900 MHz; its figures are in the table above and its sign-off in [Release 1.2](#release-12). Release 1.1 (commit e3634ab, layout route-4) was signed off at 850 MHz only.

The layouts built for the 900 MHz grade:

| Run | Commit | 850 MHz | 900 MHz | Record |
|---|---|---|---|---|
| signoff-5 (route-5) | 92f0348 | SIGNOFF FAIL, clock slew at TT only (88.7 ps on 15 pins); setup +60.8 ps at SS, hold +4.2 ps at FF | SIGNOFF FAIL: setup -4.2 ps on one endpoint, clock slew, and the bench at 1 ps precision | [runs/signoff-5.rst](runs/signoff-5.rst) |
| signoff-6 (route-6) | fb40b63 | FAIL: the two clock nets that the ECO added were named like their buffers, which stopped every check that reads the final netlist in Yosys and left them without parasitics, and three diagonal event registers were unclocked through their own gate; the timing, slew and clock checks passed on every constrained path | FAIL: the same two, and setup -10.1 ps at SS on 6 endpoints | [runs/signoff-6.rst](runs/signoff-6.rst) |
| signoff-7 (route-7) | be2d4a9 | SIGNOFF PASS: setup +56.4 ps at SS, hold +1.5 ps at FF | SIGNOFF FAIL: setup -8.6 ps at SS on 5 endpoints | [runs/signoff-7.rst](runs/signoff-7.rst) |
| signoff-8 (route-8) | 1f7492f | SIGNOFF PASS: setup +67.2 ps at SS, hold +1.5 ps at FF | SIGNOFF PASS: setup +2.2 ps at SS, hold +1.5 ps at FF | [runs/signoff-8.rst](runs/signoff-8.rst) |

Open:

- The 900 MHz grade passes with +2.2 ps of setup at SS. It rests on the ECO stage's clock skew step, which gave 12 correction, event and lane registers a later capture clock (16 buffers); without it the same layout missed by 8.6 ps (signoff-7). The corrector's depth is the cause: ABC maps every cone of the flat design only as fast as the design's deepest path needs, so the Kogge-Stone tree's depth was given back at synthesis (finding C15 and [runs/signoff-7.rst](runs/signoff-7.rst)). A corrector mapped for its own depth, without slower logic around it, would give the margin at its cause.
- A trial of the clock skew step on signoff-7's database before the ECO, outside the flow, stopped in `repair_design` (RSZ-0074) on a net whose global route the trial had not rebuilt; with that step left out, its detailed routing had not converged (12 to 66 violations) when it was stopped. In the flow (signoff-8) the same step routed with 0 violations.
- The RTL changes after freeze (findings C1 to C15 in [doc/design_review.rst](doc/design_review.rst)) were proved equivalent at the ports, C1 to C9 on a scratch copy (the diagonal cells' shift and mode copies argued, the proof did not finish), C10, C13 and C14 by `make equiv-cmac-lane` and `make equiv-cordic-cells`.
- A restructuring of the substitution lanes' round and issue stages was proved equivalent on a scratch copy but not landed: in full-design synthesis the lanes' slack moved by about 50 ps with the order of the sources alone, more than the change gained.
- The forward and back substitution modules still share about 250 lines that one module could hold.
- Sign-off's mutant check passes with the same four survivors as in release 1.1 (`rtl/mmse_sequencer.sv:540`, `rtl/mmse_back_subst.sv:311` and the two overflow-fold conditions in `rtl/mmse_rotation_array.sv`), traced as reaching no port at LANES = 2 and not proved equivalent. Several of the new gate enables are supersets of their loads, so a mutant that widens one changes no port; sign-off set one aside in its draw.
- The unit benches under `tests/unit` are not run by any make target except the corrector's. The array bench's lint step stops on four Verilator warnings that the timing changes brought (`checks_armed`'s initial value, the unused `hyperbolic` and `shift` of the column loop, and one bit of `launch_smear`); its simulation passes. `make bench` builds without `--assert`, so the array's assertions run only in sign-off's bench and the array bench.
- The project's own OpenSTA scripts time little of shift mode: with `test_mode` high the clock gates' test enable is held at 1, and OpenSTA then passes no clock edge through them. Sign-off times shift mode itself.
- The ECO stage only warns when its detailed routing leaves violations (it left none in signoff-5 to signoff-8), and its DRT-1231 retry has never triggered.
- Output hold at the top must use the earliest clock-to-output given in the integration notes, since the Liberty models carry only the late one.
- The integration notes' layout, clock-tree and reference-register figures are those of route-4 (release 1.1) and were not regenerated for route-8; `make views` on route-8 passed its port-timing and hand-off SDC checks.

## 900 MHz grade

The 900 MHz grade runs `core_clk` at 1.111 ns in the same outline, with every other target of the 850 MHz grade, and is signed off at both grades on one layout (route-8, release 1.2). `signoff/sezana_mmse_900.toml` judges a layout against the 900 MHz limits, with its own design file (`designs/sezana_mmse_900.json`, written from `design.json` by `scripts/grade_design.py`), so that the bench, the gate-level runs and the power workload run at 1.111 ns. The SDC takes the core period from `CORE_PERIOD_PS`, which each configuration sets per mode (1176 and 1111) and which drives the clock, the crossings and the reset bounds. Synthesis and the flow work at 1111, and `make signoff` runs sign-off for both configurations on the one layout.

Timed at 1.111 ns, release 1.1's layout failed 1,058 endpoints, worst -62.8 ps ([runs/speed-1.rst](runs/speed-1.rst)). The causes were the derates on clock paths that the launching and capturing registers do not share (the clock gates on one tree, the ungated registers on another, and rotator pair gates split in two), high-fanout control registers ahead of the rotators' shifters and correctors, and the stream input's decisions at clock-gate enables. The fixes, all without a change to any cycle count:

- Copies of the shift, the pre-rotation steps, the hyperbolic mode and the correction selects for each adder or pair of a CORDIC cell, on gates of their own beside the pair gates.
- Column 0's operands from a scaled source register, the diagonal cells' leading-one registers and the off-diagonal cells' overflow event registers on gates beside their rotators, and the reciprocal unit's candidates prepared ahead of the cancel inputs. The diagonal cells' event registers went onto gates of their own in signoff-6 and are back on the ungated clock (finding C12).
- The stream input's gates opened by registered conditions, with the beat's decision at the data pins.
- In the flow, rotator pair gates kept whole, each cell's gates gathered onto one leaf, the rotator loop registers in SLVT, and an ECO step that puts a clock buffer beside any register clock pin whose slow-corner slew is over 55 ps.

Each change was reviewed for a port difference in any cycle, with equivalence proofs ([doc/design_review.rst](doc/design_review.rst), findings S1 to S7 and C1 to C15).

After those fixes the worst paths at 1.111 ns ran from the correction controls of a CORDIC cell through its gain corrector into the lower-element, element and overflow event registers: -4.2 ps in signoff-5 and -10.1 ps in signoff-6. The later attempts worked on that path:

- Attempt 3 (signoff-7, commit be2d4a9) adds the corrector's carry-save rows with a Kogge-Stone carry tree, one function for both cells in `rtl/mmse_pkg.sv` (finding C13, checked on every input by `make corrector-check`), and takes the diagonal cell's indefinite test from its operands rather than the shared adder (C14). ABC's speed script maps every cone of the flat design only as fast as the design's deepest path needs, so the corrector kept about 30 cells of depth at placement, against 16 when mapped alone. A build that kept the corrector's hierarchy (C15) was slower still at placement and was stopped there. Signoff-7 passed at 850 MHz and missed 900 MHz by 8.6 ps on five endpoints at the ends of the correction path and of one substitution lane.
- Attempt 4 (signoff-8, commit 1f7492f) keeps that RTL and adds a step to the ECO stage (`flow/eco_clock.tcl`): each register whose setup is still within 5 ps after the sizing repair, and whose own launches and hold have room, gets a chain of one to three BUFx2 on its clock pin, about 10 ps each at SS, before hold repair. Placement, the tree, global and detailed routing repeated signoff-7's at the same thread count, and the step took 12 registers (16 buffers), among them the five that missed in signoff-7, which launch with 227 ps or more to spare. Signoff-8 passed at both grades, with +2.2 ps of setup at SS at 900 MHz and +67.2 ps at 850 MHz.

Every rotator loop and direction-bit path is reported by name, with its launch and capture clock arrival, by `make loop-paths CORE_PERIOD_PS=1111` (or 1176) on a routed database with sign-off's extraction. The worst of each kind at SS:

| Layout | Period | Loops | Into a loop register | Into a direction copy | From a direction copy |
|---|---|---|---|---|---|
| route-4 (release 1.1) | 1.176 ns | +36.8 ps | +5.3 ps | +857.0 ps | +109.0 ps |
| route-4 (release 1.1) | 1.111 ns | -28.2 ps | -59.7 ps | +792.0 ps | +44.0 ps |
| route-5 (signoff-5) | 1.176 ns | +103.0 ps | +74.7 ps | +806.7 ps | +83.1 ps |
| route-5 (signoff-5) | 1.111 ns | +38.0 ps | +9.7 ps | +741.7 ps | +18.1 ps |
| route-6 (signoff-6) | 1.176 ns | +83.0 ps | +77.8 ps | +852.4 ps | +118.8 ps |
| route-6 (signoff-6) | 1.111 ns | +18.0 ps | +12.8 ps | +787.4 ps | +53.8 ps |
| route-7 (signoff-7) | 1.176 ns | +117.7 ps | +74.5 ps | +855.8 ps | +115.2 ps |
| route-7 (signoff-7) | 1.111 ns | +52.7 ps | +9.5 ps | +790.8 ps | +50.2 ps |
| route-8 (signoff-8, release 1.2) | 1.176 ns | +117.7 ps | +74.5 ps | +855.8 ps | +121.4 ps |
| route-8 (signoff-8, release 1.2) | 1.111 ns | +52.7 ps | +9.5 ps | +790.8 ps | +56.4 ps |

Every path, by name with its launch and capture arrival, is in [runs/route-6-loops-1111.txt](runs/route-6-loops-1111.txt) and [runs/route-6-loops-1176.txt](runs/route-6-loops-1176.txt) for route-6, in [runs/route-7-loops-1111.txt](runs/route-7-loops-1111.txt) and [runs/route-7-loops-1176.txt](runs/route-7-loops-1176.txt) for route-7, and in [runs/route-8-loops-1111.txt](runs/route-8-loops-1111.txt) and [runs/route-8-loops-1176.txt](runs/route-8-loops-1176.txt) for route-8. The worst loop at 1.111 ns is in the column 1 diagonal cell and the worst path into a loop register in the column 1 row 2 off-diagonal cell (`steps_late[0]` to `x_held[17]`, launched at 298.9 ps and captured at 256.1 ps).

The hand-off SDC is now stand-alone. `scripts/views_sdc.tcl` writes it from the project's SDC with the reference registers of the port budgets named for each mode and corner (`SEZANA_CORNER`), since the mean clock arrival moves from 258.9 ps at SS to 164.8 ps at FF on route-4 and no single value serves both. It keeps the mode switch and `CORE_PERIOD_PS`, so one file serves both grades. `make views-handoff` times the routed database with both SDCs at SS and FF and both periods and fails on any port slack that differs by more than 0.1 ps; on route-4 all 2,680 agreed to 0.001 ps ([doc/integration.rst](doc/integration.rst)).

The 900 MHz design file runs the bench at a time precision of 100 fs. At 1 ps the 0.5555 ns half period rounded to 0.556 ns, the bench's core clock ran at 1.112 ns, and after about 1,400 cycles its own edge arithmetic had drifted a whole period, so two reset runs asserted `core_rst_n` on a clock edge and failed on the race (signoff-5). The locked bench is unchanged.

## Release 1.2

Release 1.2 is tagged `release-1.2`. Its layout is route-8, built by the clean `make signoff NUM_CORES=10 SIGNOFF_ARGS=--record` of run signoff-8 at commit 1f7492f (flow variant `base`); the commits after 1f7492f up to the tag change only documents, run records, `runs/signoff.csv`, the layout picture, and the proof scripts under `tests/equiv` with their make targets, none of which the flow or sign-off reads. The same database gives SIGNOFF PASS for `signoff/sezana_mmse.toml` (850 MHz) and for `signoff/sezana_mmse_900.toml` (900 MHz), and `signoff run --release` passed on both configurations (29 checks each, lock and record included; see [runs/signoff-8.rst](runs/signoff-8.rst)).

What changed since release 1.1, and why:

- The 900 MHz grade. `core_clk` runs at 1.111 ns in synthesis and the flow, and the SDC takes the period from `CORE_PERIOD_PS`, which each configuration sets per mode (1176 and 1111). The second configuration has its own design file, so that the bench, the gate-level runs and the power workload run at 1.111 ns.
- RTL, with no cycle count changed (192 cycles a group at both grades): copies of the CORDIC cells' controls on gates beside their rotators, column 0's scaled source register, the stream input's gates opened by registered conditions, the reciprocal unit's candidates prepared ahead, the Kogge-Stone gain corrector and the diagonal cell's sign test from its operands. Each was reviewed and proved or checked as [doc/design_review.rst](doc/design_review.rst) lists (C1 to C15).
- Flow: rotator pair gates kept whole, each cell's gates on one leaf, the rotator loop registers in SLVT, and two ECO steps, one for clock pins over 55 ps of slew and one that gives registers within 5 ps of setup a later capture clock where their own launches and hold have room.
- Hand-off: a stand-alone SDC with named reference registers for each mode and corner (see [900 MHz grade](#900-mhz-grade)), and the rotation array's assertions guarded until the first reset (see [Assertion before the first reset](#assertion-before-the-first-reset)).

Integration at each grade: use `sezana_mmse.sdc` with `CORE_PERIOD_PS` at 1176 or 1111 and `SIGNOFF_MODE` at `func` or `shift`; every other constraint, the port budgets, the fabric clock and the scan mode are the same at both grades. The Liberty models carry the block's arcs and no period, so a top at either grade reads the same views. The notes in [doc/integration.rst](doc/integration.rst) hold at both grades; their layout, clock-tree and reference-register figures are route-4's, as they say, and route-8's clock figures are in the table above.

To rebuild it, check out commit 1f7492f, link `build/` to an empty folder and run `make signoff NUM_CORES=10 SIGNOFF_ARGS=--record`. On this machine (15 cores, 48 GB) signoff-8 took 2 hours 39 minutes to GDS and 3 hours 16 minutes to the end of the project's own checks, with other runs beside it for most of that time.

## Release 1.1

Release 1.1 is commit e3634ab, tagged `release-1.1`. Its figures come from the clean `make signoff` of run signoff-4 (flow variant `base`, commit 3ea5d04, started at 0891203); the commits after 3ea5d04 up to the tag change only the README, the run records, the layout picture, `runs/signoff.csv` (written by that run's `--record`) and the integration notes. `signoff run --release` passed on that run's database. After the tag, the `registers` and `downdate` bench runs gained the checks that catch two more mutants, and the specification's OVERFLOW rule was corrected to what the RTL, the model and `doc/interface.rst` do; `signoff run --only design,bench,coverage,mutants,gatesim` on signoff-4's database passed with them (mutants 29 of 30 and 17 of 20 caught, against 28 and 16 in signoff-4), and the gate-level runs on the synthesized and the routed netlist passed. Release 1.0 (commit 0891203, tag `release-1.0`, run signoff-3) was not signed off.

To rebuild it, check out the commit, link `build/` to an empty folder and run `make signoff NUM_CORES=10 SIGNOFF_ARGS=--record`. On this machine (15 cores, 48 GB) signoff-4 took 2 hours 17 minutes, with a CI run beside it for its first 15 minutes: synthesis, floorplan and placement 15 minutes, the clock tree 7, global routing 27, detailed routing 25, the ECO stage 17, fill and the final report 6, the views and the project's own checks 23, `signoff run` 16 and the loop path report 1. At 10 threads the stages up to detailed routing gave the same database as signoff-3 (104,655 placed cells, the same hold buffer counts, -17.5 ps at SS before the ECO).

Limits of the hand-off:

- The SRAM macros have typical-only timing and power views. Their paths are derated by 10% at SS and FF, and every timing and power figure that rests on them is an estimate.
- The Liberty models carry only the late clock-to-output of each output. The earliest arrivals at SS and FF are given in [doc/integration.rst](doc/integration.rst) for the top's hold check, and `make views-ports` reports but does not judge them.
- The four-state reset check runs on the netlist, because Icarus Verilog 13 stops while it elaborates the RTL: `rtl/mmse_rotation_array.sv:481: assert: ../expr_synth.cc:106: failed assertion expr_width() >= rsig->vector_width()`.
- The scan chains are checked by the project's own flush (`make scan-flush`), since sign-off does not trace them. There is no ATPG pattern set.
- Release 1.1's hand-off SDC sources `/opt/signoff/sdc.tcl`, which sets the port budgets against the block's mean clock arrival; a top that reads it needs that file or the budgets written out. From commit f36fab8 on, `make views` writes a stand-alone SDC instead (see [900 MHz grade](#900-mhz-grade)).
- `duplicates` on the tree lists 164 pairs (run at commit 52c01e5). Those that stay: the forward and back substitution modules (about 250 lines, kept as they are at RTL freeze), the three fakeram behavioural models, testbenches that repeat the top's port lists and the unit benches' driver tasks, and the lane miter of `make equiv-cmac-lane`, which repeats the lane's ports. The gain-correction function, which the diagonal and off-diagonal CORDIC cells each held, is one function in `rtl/mmse_pkg.sv` from commit be2d4a9 on.

## Assertion before the first reset

In release 1.1 the check `assert (stage == IDLE)` in the column loop of `rtl/mmse_rotation_array.sv` failed at the first core edge (588 ps) in the bench that sign-off builds, which is `tests/sezana_mmse_tb.sv` without `tests/reset_monitor.sv`. With `+test=both_resets +verilator+rand+reset+2 +verilator+seed+N +period_ns=1.176` for N from 1 to 20 it failed at seeds 4, 5, 8, 11, 13, 15 and 17, in column 1, 2 or 3, and with the same plusargs every other run failed at the same seeds. No core reset had been applied by then: the bench holds `core_rst_n` high from time 0 and first pulls it low at 6,644 ps. The core reset is the inverted second stage of the two-flop synchroniser in `rtl/mmse_reset_sync.sv`, which reaches the array with no register between. When that stage starts at 1, reset is low from time 0 and the array runs six edges from its random state, and a random `u_passed` in the previous column then raises `u_go` while the column's stage holds a value other than IDLE. The reset monitor turns assertions off until `core_rst_n` first falls, so with it all 20 seeds passed.

Every assertion in the array now also requires `checks_armed`, a register that starts at 0 and is set at any edge where reset is high. With it, all 12 bench runs at seeds 1 to 20 end with BENCH PASS, with and without the monitor. The check still works after reset: a scratch copy with the admission spacing cut to 40 cycles fails it in column 0 at 284,004 ps in the `workload` run, and forcing column 0's `u_go` high for one edge while the column is busy fails it at 261,660 ps.

## Using the repository

You need the `signoff` command (sign-off of this block is its verdict, `SIGNOFF PASS`), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, `tclsh`, ImageMagick (`convert`, for the picture only) and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: sign-off's source checks (lock, design, bench, mutants, coverage at 850 MHz; design, bench, coverage at 900 MHz, on the same RTL), the reset runs and their bad inputs, the gain corrector check, and the flow through global placement with its constraint and floorplan checks, side by side; then `signoff run --early` of both configurations on the placed database |
| `make bench`, `make bench-reset` | every bench run on the RTL; the reset runs with the transfer monitor (`make bench-reset-bad` must fail on each forced fault) |
| `make cases`, `make reset-cases` | regenerate the bench and reset vectors from the model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages to the routed database and GDS, results under `build/flow` (`FLOW_VARIANT` names the run) |
| `make signoff` | the whole flow to GDS (built at 1.111 ns), the hand-off views, the project's own checks, `signoff run` of `signoff/sezana_mmse.toml` (850 MHz) and of `signoff/sezana_mmse_900.toml` (900 MHz) on the one layout, and the loop path report at both periods; fails if any of them fails (`SIGNOFF_ARGS=--record` records the figures) |
| `make views` | the hand-off views under `build/views`: GDS, LEF, Liberty at SS and at FF (each from its own session), scan netlist, SPEF and a stand-alone SDC, then `make views-ports`, which checks the models' port timing against the block's own, and `make views-handoff`, which checks the SDC's port slacks against the project SDC's (`make views-handoff-bad` must fail) |
| `make check-floorplan` | the floorplan and scan rules on the placed database (`make check-floorplan-bad` must reject the old outline) |
| `make check-clock-tree`, `make check-vt` | insertion delay and skew at every clock sink, macro pins included (SS and FF, func and shift, 350 ps), and the SLVT share (35%) |
| `make scan-flush`, `make reset-check` | the scan flush and the four-state reset check on a placed or routed netlist (Icarus) |
| `make loop-paths CORE_PERIOD_PS=1111` | every rotator loop and direction-bit path by name at SS, with launch and capture clock arrival, on the routed database with sign-off's extraction, at the given core period (1111 or 1176) |
| `make path-classes CORE_PERIOD_PS=1111` | every failing setup endpoint at SS with sign-off's extraction, sorted into path classes |
| `make designs` | write `designs/sezana_mmse_900.json` from `design.json` (CI checks that they agree) |
| `make corrector-check` | the CORDIC gain corrector on every 20-bit input in both modes against the product rounded half up, then on a copy with a broken carry tree, which must fail (part of `make ci`) |
| `make equiv-cmac-lane`, `make equiv-cordic-cells` | the equivalence proofs of the substitution lane's rounding change (finding C10) and of the CORDIC cells' corrector and sign test (C13, C14) against their parent commits, each with broken copies that must fail (SymbiYosys and Yosys, 5 and 13 minutes) |
| `make report-paths` | the worst paths and the loops on a placed database |
| `make unit-breakdown` | cells and area by unit from a synthesis that keeps the hierarchy |
| `make picture` | the layout picture above |

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst), the reset test plan in [doc/test_plan.rst](doc/test_plan.rst), and the review findings with their covering tests in [doc/design_review.rst](doc/design_review.rst).

`make ci` runs the source checks and the reset runs beside the flow through global placement. On a clean clone of commit d0c48ea, with an empty `HOME`, `.ci/run` passed in 35 minutes 11 seconds while two full `make signoff` runs and an ECO trial shared the machine, and at 92e12df in 24 minutes 41 seconds beside two flows. On a clean clone of commit d2bebe0, with an empty `HOME`, `.ci/run` passed in 19 minutes 29 seconds on this machine while a full `make signoff` ran beside it on 6 threads, and at commit 90f8a10 in 27 minutes 31 seconds beside two `signoff run`s on 4 cores each; at commit 0891203, with one configuration, it took 14 minutes 30 seconds. The flow through global placement is most of that time, and it is kept, with its constraint and floorplan checks and `signoff run --early` of both configurations on the placed database.
