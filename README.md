# Sezana-MMSE

Sezana-MMSE is a Cholesky-update MMSE MIMO detector for a 5G base-station uplink. For each two-RB group and symbol it applies the channel tracker's rank-one update and downdate to the group's stored Cholesky factor with a triangular array of CORDIC cells, then solves the 24 matched-filter vectors by forward and back substitution. The block is hardened flat on ASAP7 as `sezana_mmse` with ten SRAM macros, and is handed to chip integration as GDS, LEF, Liberty (SS, FF), scan netlist, SPEF and SDC. One layout is signed off at two speed grades: 850 MHz and 900 MHz (SS, 0.63 V, 100 C).

![Layout of release 1.2, cells coloured by unit](runs/routed.png)

The routed layout of release 1.2 (route-8, commit 1f7492f), 230.0 x 154.7 um, drawn by `make picture` without wires. The factor store's four macros form a comb along the south edge with the array's columns in its channels, the input ring is south-west, the output buffer south-east and the forward results against the north edge. Light grey boxes are the SRAM macros, labelled by unit and half or column (`factor` is `u_factor_store`, `input` is `u_input_ring`, `output` is `u_output_buffer` and `forward` is `u_forward_results`). Cells are coloured by unit, and cells without a unit in their name take the unit of the nearest named cell ([doc/usage.rst](doc/usage.rst)).

| Colour | Cells |
|---|---|
| blue | CORDIC rotation array (`u_rotation_array`) |
| orange | forward substitution (`u_forward_subst`) |
| red | back substitution (`u_back_subst`) |
| teal | input stream (`u_stream_in`) |
| green | output stream (`u_stream_out`) |
| yellow | sequencer (`u_sequencer`) |
| purple | AHB registers (`u_ahb_regs`) |
| pink | clock-domain link (`u_core_link`) |
| brown | the memories' wrapper units |
| black | clock tree: buffers, clock gates, dummy loads |
| mid grey | hold, repair and port buffers |
| beige | reset synchronisers and other cells |
| white | fill, taps and free space |

## Targets and measured results

Release 1.2, at both grades. Figures are from the sign-off runs of signoff-8 on layout route-8 and from the project's own checks in the same clean `make signoff` at commit 1f7492f ([runs/signoff-8.rst](runs/signoff-8.rst), [runs/signoff.csv](runs/signoff.csv)). Macro timing and power rest on typical-only Liberty views, so they are estimates. The full table, with corners and worst paths, is in [doc/releases.rst](doc/releases.rst).

| Target | Specification | 850 MHz | 900 MHz | Run |
|---|---|---|---|---|
| Setup | `core_clk` 1.176 or 1.111 ns at SS, 35 ps uncertainty, 5% OCV | +67.2 ps | +2.2 ps | signoff-8 |
| Rotator loops | one cycle at SS | +117.7 ps, +74.5 ps into them | +52.7 ps, +9.5 ps into them | signoff-8, `make loop-paths` |
| Hold | no negative slack at SS, TT, FF | +1.5 ps at FF | +1.5 ps at FF | signoff-8 |
| Throughput | at most 192 cycles a group | 192.00 | 192.00 | signoff-8 |
| Size | 102,000 cells planned, bound 1.5 times that | 103,421 at synthesis, 109,960 placed | same | signoff-8 |
| Die | 3:2, at most 35,700 um2 | 230.040 x 154.710 um (35,589 um2) | same | signoff-8 |
| Insertion delay | at most 350 ps | 334.7 ps at SS | same | route-8 |
| Clock slew | at most 60 ps at TT | 42.4 ps | same | signoff-8 |
| Signal slew | at most 0.32 ns | 0.2929 ns at FF | same | signoff-8 |
| SLVT share | at most 35% of cells | 19.3% | same | route-8 |
| Power | workload at TT | 35.9 mW | 37.4 mW | signoff-8 |
| IR drop | at most 3% a rail | 1.03% | 1.09% | signoff-8 |
| Routing | M2 to M7, no violations | 0 router, 0 deck | same | signoff-8 |

## Status

| Release | Tag | Layout | Verdict | Record |
|---|---|---|---|---|
| 1.3 | not tagged | eco1, the saturation-status ECO on route-8 | not signed off: the ECO stage's trial ended in its repair round | [runs/eco-1.rst](runs/eco-1.rst) |
| 1.2 | `release-1.2` | route-8 (signoff-8 at 1f7492f) | SIGNOFF PASS at 850 and 900 MHz, `signoff run --release` passed | [runs/signoff-8.rst](runs/signoff-8.rst) |
| 1.1 | `release-1.1` (e3634ab) | route-4 (signoff-4 at 3ea5d04) | SIGNOFF PASS at 850 MHz | [runs/signoff-4.rst](runs/signoff-4.rst) |

Closed at release 1.2:

- The 900 MHz grade passes with +2.2 ps of setup at SS (signoff-8 at 1f7492f), after signoff-5 to signoff-7 missed it ([doc/releases.rst](doc/releases.rst)).
- The ECO's clock nets are named apart from their buffers (c4c00ec) and the diagonal event registers are back on the ungated clock (1e6db25). Signoff-6 failed on both, and neither recurs in signoff-7 or signoff-8.
- The rotation array's assertions wait for the first reset (`checks_armed`, cadebe8), and sign-off's bench passes with them (signoff-8).
- The hand-off SDC is stand-alone (f36fab8), and its 2,680 port slacks agree with the project SDC's on route-8 (signoff-8).

Open at release 1.2, each described in [doc/releases.rst](doc/releases.rst):

- The 900 MHz setup margin rests on the ECO stage's clock skew step. Without it the same layout missed by 8.6 ps (signoff-7 at be2d4a9), because synthesis gave back the gain corrector's depth.
- Four mutants survive, traced as reaching no port (signoff-8 at 1f7492f).
- The project's own OpenSTA scripts time little of shift mode, which sign-off times itself.
- The ECO stage only warns when its detailed routing leaves violations (none in signoff-5 to signoff-8).
- The forward and back substitution modules share about 250 lines, and a lane restructuring proved on a scratch copy was not landed.

Release 1.3 adds STATUS.SATURATED, STATUS.CONFIG_APPLIED and ID.REVISION = 1 as a functional ECO on route-8 (`eco/saturation.patch`, `flow/eco_saturation.tcl`, `make eco`, configurations `signoff/sezana_mmse_eco1.toml` and `signoff/sezana_mmse_eco1_900.toml`). Done so far:

- The patched RTL, model, bench and vectors pass sign-off's lock, design and bench checks at both grades (`make signoff-ci-eco`, in CI), and coverage and mutants through the 850 MHz ECO configuration.
- Route-8 rebuilds from a clean clone with the same database (MD5 equal to signoff-8's).
- The ECO stage adds the 16 registers and the new logic, clocks and chains them, legalises and routes the change ([runs/eco-1.rst](runs/eco-1.rst)).

Open for release 1.3, each in [runs/eco-1.rst](runs/eco-1.rst): the change's routing leaves 10 to 15 router markers beside the register port; with tap buffers on the new logic's inputs the change costs 13.8 ps of setup at 900 MHz on five operand-select endpoints before repair (61 endpoints, -410.6 ps TNS without them); `repair_design` stopped with RSZ-0074 in the first trial; hold at FF is not yet back to +6 ps. No ECO'd layout is signed off.

Closed since release 1.2:

- The equivalence proofs of findings C1 to C9 are make targets with broken copies that must fail, and `make equiv` passed all nine and the two older ones (78836fd).
- `make bench` builds with `--assert`, `make unit` runs the unit benches, and the array bench's lint waives its four warnings with reasons.
- The integration notes' figures are written by `scripts/view_tables.py` from route-8's views and checks, and name their run.

## Using the repository

You need the `signoff` command (its `SIGNOFF PASS` is the sign-off of this block), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, `tclsh`, ImageMagick and Python 3.

The test command is `make ci`, and `.ci/run` runs it. It takes 20 to 35 minutes with other runs beside it.

| Command | What it does |
|---|---|
| `make ci` | sign-off's source checks at both grades, the reset runs, the gain corrector check, the flow through global placement with its checks, then `signoff run --early` of both configurations |
| `make signoff` | release 1.3's sign-off: route-8 rebuilt to GDS, the ECO on it, then the hand-off views, the project's own checks and `signoff run` of both ECO configurations (`SIGNOFF_ARGS=--record` records the figures); it does not pass yet, since the ECO stage stops in its repair round |
| `make signoff-1.2` | release 1.2's sign-off on route-8 under its own two configurations |
| `make bench`, `make bench-reset` | every bench run on the RTL, and the reset runs |
| `make synth` to `make finish` | the flow stages, results under `build/flow` |
| `make views` | GDS, LEF, Liberty, scan netlist, SPEF and SDC under `build/views`, with their checks |
| `make check-floorplan`, `make check-clock-tree`, `make check-vt` | the project's floorplan, clock-tree and Vt checks |
| `make loop-paths CORE_PERIOD_PS=1111` | every rotator loop and direction-bit path by name |
| `make picture` | the layout picture above |

Every target is described in [doc/usage.rst](doc/usage.rst). The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst), the reset test plan in [doc/test_plan.rst](doc/test_plan.rst), the review findings in [doc/design_review.rst](doc/design_review.rst), and the runs in [runs/README.rst](runs/README.rst).
