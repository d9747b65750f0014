# Sezana-MMSE

Sezana-MMSE is a Cholesky-update MMSE MIMO detector for a 5G base-station uplink. For each two-RB group and symbol it applies the channel tracker's rank-one update and downdate to the group's stored Cholesky factor with a triangular array of CORDIC cells, then solves the 24 matched-filter vectors by forward and back substitution. The block is hardened flat on ASAP7 as `sezana_mmse` at 850 MHz (SS, 0.63 V, 100 C) with ten SRAM macros, and is handed to chip integration as GDS, LEF, Liberty (SS, FF), scan netlist, SPEF and SDC.

![Placed layout](runs/placed.png)

The picture is the placed database of run `place-1` (factor store along the south edge, input ring south-west, output buffer south-east, forward results against the north edge).

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.176 ns at SS, 35 ps uncertainty, 5% OCV | placed WNS -3.9 ps, TNS -39 ps (estimated wires, ideal clock) | place-1 |
| Throughput | at most 192 cycles a group | 192.00 (128.00 at LANES = 3) | bench workload |
| Size | about 51,000 placed cells, ceiling 102,000 | 101,013 cells at first synthesis, 111,334 placed | synth-1, place-1 |
| Outline | 3:2 at 53% starting utilisation | 233.9 x 157.4 um die, 53% after placement | place-1 |
| Hold (FF) | no negative slack | not repaired yet (-15.8 ps before the clock tree) | place-1 |
| Insertion delay | at most 350 ps | no clock tree yet | |
| SLVT share | at most 35% of cells | not measured yet | |
| IR drop | at most 3% a rail | not run | |
| Routing | signals M1 to M7 | no routing yet | |

Run names are defined in [runs/README.rst](runs/README.rst), with the commit each was made from.

## Status

Closed: the full-size RTL (LANES = 2), the bit-exact model, the testbench (eleven runs, all passing at LANES 2 and 3), the constraints for both modes, and the flow through detailed placement on the designed floorplan. `signoff run --early` passes on the placed database.

Open: the clock tree, routing, GDS, hand-off views and the full sign-off run; scan chain stitching; RTL freeze. The design is not signed off. Every open item of the sign-off command stands in `signoff/pending`.

## Using the repository

You need the `signoff` command (sign-off of this block is its verdict, `SIGNOFF PASS`), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's source checks (lock, design, bench, mutants), the flow through global placement with its constraint, macro and supply checks, `signoff run --early` and the floorplan rule check |
| `make bench` | every bench run on the RTL |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place` | the flow stages, results under `build/flow` |
| `make check-floorplan` | the floorplan and scan rules on the placed database |
| `make picture` | the layout picture above |

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review findings with their covering tests are in [doc/design_review.rst](doc/design_review.rst).
