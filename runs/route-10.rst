route-10: the layout with the handshake mend
============================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in a fresh clone at
commit f57bd99, with an empty ``build/``. The RTL is route-9's with the
handshake mend of row D6 in ``doc/design_review.rst``: a sender keeps its
request through its own reset until it sees the acknowledge, and a receiver
acknowledges every request without its word through its own reset and for
15 core or 7 fabric cycles after it. Floorplan, pins, power grid and flow
settings are route-9's. This is the first layout since release 1.2 that one
clean ``make signoff`` has built from synthesis.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Minutes
   * - Synthesis
     - 103,117 cells, 17,497 um2 with the macros (route-9: 105,336)
     - 6
   * - Floorplan, placement
     - 51.9% effective utilisation at the floorplan, setup WNS -6.6 ps at
       1.111 ns after detailed placement; 9,357 flops swapped for scan flops
     - 34
   * - Clock tree and its repair
     - setup WNS -53.5 ps, TNS -510.0 ps at 1.111 ns (route-9: -15.6 ps),
       1,537 hold buffers
     - 29
   * - Global routing and its repair
     - no overflow; setup WNS -66.4 ps on the global routes' estimate
       (route-9: -51.0 ps), 224 hold buffers
     - 55
   * - Detailed routing and the ECO stage
     - see below
     - 56
   * - Routing repair
     - 334 violations to 0 in one retry (165 nets)
     - 5
   * - Vt trim
     - no cell swapped (every cell on the worst path is SLVT already)
     - 3

From the clock tree on, one path class sets the worst slack: back
substitution lane 1, from the multiplier's coefficient and operand
registers to the ``sum_high1`` and ``sum_low1`` registers. Its logic is
about 1,040 ps at SS, against 1,050 ps that the 1.111 ns period leaves after
uncertainty and setup. After the tree its launch clock arrived 72 ps after
its capture clock::

    launch  clkbuf_2_3_0 -> delaybuf_5 -> delaybuf_4 -> clkbuf_leaf_20 (17 sinks, 39 ps slew) -> u_multiply_gate   204.9 ps at the register
    capture clkbuf_2_3_0 -> clkbuf_leaf_15 -> u_sum_gate                                                          132.9 ps at the register

The two delay buffers come from the tree builder's balancing. In route-9 the
same class ended at +6.1 ps at 1.111 ns.

ECO stage
---------

The ECO stage (``flow/eco.tcl``) ran in the detailed-routing session, from
its own extraction at 1.111 ns::

    eco: figure                           before      after
    eco: setup WNS slow (ps)               -34.8      -33.0
    eco: hold WNS fast (ps)                  3.7       -1.7
    eco: setup TNS (ps)                   -296.9      -88.2
    eco: failing setup endpoints              26          4
    eco: failing hold endpoints                0          1
    eco: buffers added                         -         39
    eco: cells resized                         -        410
    eco: nets rerouted                         -       1979
    eco: routing violations                    -        334

Sizing left four endpoints. The clock skew step gave 22 registers 33
buffers, and left the worst two because each needed more than three
buffers, although their room was large::

    eco: skew: u_back_subst/g_lane[1].u_lane/sum_high1[23]$_DFF_P_/D at -32.7 ps needs more than three buffers, left
    eco: skew: u_back_subst/g_lane[1].u_lane/sum_high1[22]$_DFF_P_/D at -26.3 ps needs more than three buffers, left
    eco: skew: u_rotation_array/column[1].row[2].below.u_offdiagonal/overflow_seen$_SDFF_PP1_/D at -20.8 ps left, own launch 853.0 ps, hold 42.9 ps
    eco: skew: u_back_subst/g_lane[1].u_lane/multiply_operand1[10]$_DFF_P_/D at -13.0 ps left, own launch 20.1 ps, hold 114.9 ps

On the final database (one corner a session, the final report's
extraction) the four endpoints have this room:

.. list-table::
   :header-rows: 1

   * - Register
     - Setup at SS, 1.111 ns (ps)
     - Hold at its D at FF (ps)
     - Setup from its output at SS (ps)
   * - ``sum_high1[23]``
     - -33.0
     - +126.5
     - +622.6
   * - ``sum_high1[22]``
     - -26.2
     - +131.8
     - +437.5
   * - ``overflow_seen``, column 1, row 2
     - -19.5
     - +43.1
     - +870.5
   * - ``multiply_operand1[10]``
     - -9.5
     - +114.0
     - +19.3

The first three could take the capture delay that they need. The fourth
cannot, because its own output is the launch of the multiplier path.

The one hold miss at FF is a path of two RVT gates (``INVx1``,
``OAI21x1``) from ``start_late`` to ``overflow`` in the off-diagonal cell
of column 1, row 2, whose capture clock comes through five of the tree's
delay buffers. Before the ECO the worst hold at FF was +3.7 ps. The ECO's
hold repair works on estimated routes of the nets it changes, with a margin
of 5 ps, and the miss appears only in the extraction after the ECO's
routing.

Sign-off
--------

The clean run's ``signoff run --record`` of both configurations, inside
``make signoff``, failed::

    SIGNOFF FAIL sezana_mmse: 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    fail hold/func/FF: -0.001717 ns (at least 0), u_rotation_array/column[1].row[2].below.u_offdiagonal/start_late$_DFF_P_/QN to u_rotation_array/column[1].row[2].below.u_offdiagonal/overflow$_DFF_P_/D; 1 of 19990 endpoints miss
    SIGNOFF FAIL sezana_mmse_900: 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.033014 ns (at least 0), u_back_subst/g_lane[1].u_lane/multiply_coefficient1[5]$_DFF_P_/QN to u_back_subst/g_lane[1].u_lane/sum_high1[23]$_DFF_P_/D; 4 of 20046 endpoints miss, by 0.08836 ns in all
    fail hold/func/FF: -0.001717 ns (at least 0), the same hold path

Every other check passed at both grades, and so did the project's own
checks on the same database: the floorplan check, the clock tree (core_clk
9,255 sinks, insertion 234.8 to 329.9 ps and 95.2 ps of skew at SS; 209.6 ps
and 68.1 ps at FF; fabric_clk 135.4 ps and 7.7 ps), the SLVT share (20.8%),
the scan flush through nine chains, the four-state reset check, the views'
port check (within 5.0 ps of the block) and the hand-off SDC's 2,680 port
slacks. The loops at 1.176 ns keep +95.1 ps and the paths into them
+73.0 ps, at 1.111 ns +30.1 ps and +8.0 ps.

The sign-off check ``lock`` reads N/A in a clone outside the project's
folder. ``signoff lock`` in the project passed.

Hold pass of the Vt trim
------------------------

``flow/hold_trim.tcl`` (commit 583a08b) lists, at FF in a session of its
own, the launch registers of the hold paths within 2 ps, and ``make
vt-trim`` gives each the next slower flavour where its input and output keep
40 ps of setup at SS. A flavour swap keeps footprint and pins, so nothing is
placed or routed again. It ran in a clone at 583a08b on a copy of the clean
run's ``build/flow``::

    hold_trim: u_rotation_array/column[1].row[2].below.u_offdiagonal/start_late$_DFF_P_ (SDFHx1_ASAP7_75t_L) launches the path to u_rotation_array/column[1].row[2].below.u_offdiagonal/overflow$_DFF_P_/D at -1.72 ps
    vt_trim: u_rotation_array/column[1].row[2].below.u_offdiagonal/start_late$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for hold (-1.72 ps at FF, 719.2 ps of setup at SS)
    vt_trim: WARNING no cell left to swap on the path to u_back_subst/g_lane[1].u_lane/sum_high1[23]$_DFF_P_/D at -33.01 ps

``signoff run --record`` of ``signoff/sezana_mmse.toml`` on that database,
in the same clone (signoff-10)::

    SIGNOFF PASS sezana_mmse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS 0.031986 ns, u_back_subst/g_lane[1].u_lane/multiply_coefficient1[5]$_DFF_P_/QN to u_back_subst/g_lane[1].u_lane/sum_high1[23]$_DFF_P_/D
    hold/func/FF 0.002227 ns, u_forward_subst/next_lower[117]$_DFF_P_/QN to u_rotation_array/column[1].row[2].below.u_offdiagonal/overflow$_DFF_P_/SI

The four mutants that survive are signoff-9's four. The project's own checks
and the loop report were not run again on the trimmed database. The swap
changes one register's flavour, which none of them judges except the SLVT
share, and that register was LVT.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-9 (signoff-9)
     - route-10 (signoff-10, and the clean run at 900 MHz)
   * - Setup at SS, 850 MHz
     - +71.1 ps
     - +32.0 ps
   * - Setup at SS, 900 MHz
     - +6.1 ps
     - -33.0 ps
   * - Hold at FF
     - +5.8 ps
     - +2.2 ps (-1.7 ps before the hold pass)
   * - Cells at synthesis, placed
     - 105,336, 111,955
     - 103,107, 116,189
   * - Clock slew at TT
     - 35.7 ps
     - 42.3 ps
   * - Signal slew at SS
     - 0.3022 ns
     - 0.2944 ns
   * - Power at TT, 850 and 900 MHz
     - 36.1 mW, 37.7 mW
     - 36.5 mW, 38.1 mW
   * - IR drop, 850 and 900 MHz
     - 1.05%, 1.11%
     - 1.04%, 1.10%

``runs/signoff.csv`` holds signoff-10's figures for ``sezana_mmse``. Its
``sezana_mmse_900`` rows are still signoff-9's, since no sign-off of
route-10 passed at 900 MHz.

The earlier ``signoff run`` without ``--record`` on the same database passed
every check but ``record``, which compared its figures with route-9's in
``runs/signoff.csv`` (setup slack, synthesised cells and excepted
endpoints had moved).

Not done
--------

- No clean ``make signoff`` has built a layout of this RTL that passes. The
  hold pass was added after the clean run and run on its database, and the
  900 MHz grade was not run on the trimmed database, because its setup miss
  does not depend on the swap.
- The widened clock skew step of the ECO stage (commit 90bb50f) has not been
  run.
