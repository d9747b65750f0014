# Sezana-MMSE

Sezana-MMSE is a Cholesky-update MMSE MIMO detector for a 5G base-station uplink. For each two-RB group and symbol it applies the channel tracker's rank-one update and downdate to the group's stored Cholesky factor with a triangular array of CORDIC cells, then solves the 24 matched-filter vectors by forward and back substitution. The block is hardened flat on ASAP7 as `sezana_mmse` with ten SRAM macros, and is handed to chip integration as GDS, LEF, Liberty (SS, FF), scan netlist, SPEF and SDC. One layout is signed off at two speed grades: 850 MHz and 900 MHz (SS, 0.63 V, 100 C).

![Layout of route-11, cells coloured by unit](runs/routed.png)

The routed layout route-11 (one clean `make signoff` at commit 9301b25), 230.0 x 154.7 um, drawn by `make picture` without wires. The factor store's four macros form a comb along the south edge with the array's columns in its channels, the input ring is south-west, the output buffer south-east and the forward results in the north-east corner. Light grey boxes are the SRAM macros, labelled by unit and half or column (`factor` is `u_factor_store`, `input` is `u_input_ring`, `output` is `u_output_buffer` and `forward` is `u_forward_results`). Cells are coloured by unit, and cells without a unit in their name take the unit of the nearest named cell ([doc/usage.rst](doc/usage.rst)).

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

Route-11 is signed off at 850 MHz and at 900 MHz. Every figure is from its one clean `make signoff` at commit 9301b25: sign-off figures from signoff-11, the sign-off runs inside it, and the rest from the project's own checks in the same run ([runs/route-11.rst](runs/route-11.rst), [runs/signoff.csv](runs/signoff.csv)). Macro timing and power rest on typical-only Liberty views, so they are estimates.

| Target | Specification | 850 MHz | 900 MHz | Run |
|---|---|---|---|---|
| Setup | `core_clk` 1.176 or 1.111 ns at SS, 35 ps uncertainty, 5% OCV | +71.2 ps | +6.2 ps | signoff-11 |
| Rotator loops | one cycle at SS | +95.1 ps, +73.0 ps into them | +30.1 ps, +8.0 ps into them | route-11, `make loop-paths` |
| Hold | no negative slack at SS, TT, FF | +2.2 ps at FF | +2.2 ps at FF | signoff-11 |
| Throughput | at most 192 cycles a group | 192.00 | 192.00 | signoff-11 |
| Size | 102,000 cells planned, bound 1.5 times that | 103,107 at synthesis, 116,203 placed | same | signoff-11 |
| Die | 3:2, at most 35,700 um2 | 230.040 x 154.710 um (35,589 um2) | same | signoff-11 |
| Insertion delay | at most 350 ps | 329.6 ps at SS | same | route-11, `make check-clock-tree` |
| Clock slew | at most 60 ps at TT | 42.3 ps | same | signoff-11 |
| Signal slew | at most 0.32 ns | 0.2944 ns at SS | same | signoff-11 |
| SLVT share | at most 35% of cells | 20.8% | same | route-11, `make check-vt` |
| Power | workload at TT | 36.5 mW | 38.1 mW | signoff-11 |
| IR drop | at most 3% a rail | 1.04% | 1.10% | signoff-11 |
| Routing | M2 to M7, no violations | 0 router, 0 deck | same | signoff-11 |

## Status

| Layout | Tag | Verdict | Record |
|---|---|---|---|
| route-11: route-10 with the widened skew step and both Vt trim passes | not tagged | one clean `make signoff` at 9301b25: SIGNOFF PASS at 850 and 900 MHz (signoff-11) | [runs/route-11.rst](runs/route-11.rst) |
| route-10: the handshake mend of D6 | not tagged | one clean `make signoff` at f57bd99: SIGNOFF FAIL at 850 MHz (hold -1.7 ps at FF) and at 900 MHz (setup -33.0 ps and the same hold); with the Vt trim's hold pass on its database (583a08b): SIGNOFF PASS at 850 MHz (signoff-10) | [runs/route-10.rst](runs/route-10.rst) |
| route-9: saturation status and the reset and configuration mends of D1 to D5 | not tagged | SIGNOFF PASS at 850 and 900 MHz (signoff-9), from three runs, not one clean `make signoff` | [runs/route-9.rst](runs/route-9.rst) |
| route-8 | `release-1.2` | SIGNOFF PASS at 850 and 900 MHz, `signoff run --release` passed | [runs/signoff-8.rst](runs/signoff-8.rst) |
| route-4 | `release-1.1` (e3634ab) | SIGNOFF PASS at 850 MHz | [runs/signoff-4.rst](runs/signoff-4.rst) |

Closed since release 1.2:

- STATUS.SATURATED, STATUS.CONFIG_APPLIED and ID.REVISION = 1 are in the main RTL, model and bench (ac2a5c0), no longer an ECO patch. The ECO on route-8 was not completed, and its files run at commit 7810077 ([eco/README.rst](eco/README.rst), [runs/eco-1.rst](runs/eco-1.rst)).
- Five reset and configuration defects are mended (1713db4, rows D1 to D5 of [doc/design_review.rst](doc/design_review.rst)): the reset synchronisers sample the pins in both directions, so `s_axis_tready`, `m_axis_tvalid` and `hreadyout` change only just after an edge of their own clock; CORE_READY reads 0 from a core reset until the sweep has ended; each configuration word is applied in order with its own command; groups are admitted only while the core runs; and a request that was up during a reset is acknowledged without its word. Each has a bench scenario that fails on the RTL before the mends.
- A sender's own reset no longer ends a handshake that the other side can still answer (f57bd99, row D6). A fabric reset during a configuration write lost the word with the reset values, so the core kept the written settings while the registers and CONFIG_APPLIED showed the reset values. The register port now keeps its configuration request, and the core its status request, through their own resets until the acknowledge arrives, and each receiver acknowledges every request without its word through its reset and for 15 core or 7 fabric cycles after it. Bench scenario `write_fabric_reset` and the core reset sweep of run `saturate` fail on the RTL before the mend.
- The documents give the mended behaviour and ten corrections (8cb5202, 56b8247).
- The equivalence proofs of findings C1 to C9 are make targets (78836fd), `make bench` builds with `--assert`, and `make unit` runs the unit benches.

Open, each described in [doc/releases.rst](doc/releases.rst):

- Hold at FF is +2.2 ps, against the 4 to 6 ps that a top's flat timing can take from it.
- Four mutants survive at 850 MHz: three of release 1.2's four and the test-mode reset stuck at 1 in the cone of back-substitution lane 0, which shows only in test-mode capture.

## Using the repository

You need the `signoff` command (its `SIGNOFF PASS` is the sign-off of this block), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, `tclsh`, ImageMagick and Python 3.

The test command is `make ci`, and `.ci/run` runs it. It takes 20 to 35 minutes with other runs beside it.

| Command | What it does |
|---|---|
| `make ci` | sign-off's source checks at both grades, the reset runs, the gain corrector check, the flow through global placement with its checks, then `signoff run --early` of both configurations |
| `make signoff` | the layout from a clean checkout to GDS (`make finish`: the flow, the ECO stage, the routing repair and the Vt trim), then the hand-off views, the project's own checks and `signoff run` of both configurations (`SIGNOFF_ARGS=--record` records the figures) |
| `make bench`, `make bench-reset` | every bench run on the RTL, and the reset runs |
| `make synth` to `make finish` | the flow stages, results under `build/flow` |
| `make views` | GDS, LEF, Liberty, scan netlist, SPEF and SDC under `build/views`, with their checks |
| `make check-floorplan`, `make check-clock-tree`, `make check-vt` | the project's floorplan, clock-tree and Vt checks |
| `make loop-paths CORE_PERIOD_PS=1111` | every rotator loop and direction-bit path by name |
| `make picture` | the layout picture above |

Every target is described in [doc/usage.rst](doc/usage.rst). The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst), the reset test plan in [doc/test_plan.rst](doc/test_plan.rst), the review findings in [doc/design_review.rst](doc/design_review.rst), and the runs in [runs/README.rst](runs/README.rst).
