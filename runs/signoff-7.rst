signoff-7: third layout for both grades, SIGNOFF PASS at 850 MHz
================================================================

``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record``, commit be2d4a9, in a
fresh clone with ``build/`` linked to an empty folder. Against signoff-6 it
carries the fixes of the two faults that stopped signoff-6 outside setup
(the ECO clock nets named apart from their buffers, c4c00ec, and the
diagonal event register back on the ungated clock, 1e6db25), and two RTL
changes aimed at signoff-6's worst paths at 1.111 ns:

- The gain corrector's two carry-save rows are added by a Kogge-Stone carry
  tree, in one function ``gain_correct`` in ``rtl/mmse_pkg.sv`` that replaces
  the identical copies of both CORDIC cells (finding C13).
- The diagonal cell's indefinite test compares ``held`` and ``magnitude``
  instead of reading the adder that the apply step shares, which had put
  the shifter behind ``difference_lead_held`` on the path into
  ``indefinite_flag`` (finding C14).

Synthesis gave 103,421 cells (17,558 um2 with the macros), 1,666 more than
signoff-6.
The whole run took about 3 hours 45 minutes on 10 threads. The withdrawn
build of finding C15, the fourth attempt's flow, two CI runs and an ECO
trial shared the machine for most of it.

Timing at 1.111 ns along the flow, SS, flow mode:

.. list-table::
   :header-rows: 1

   * - Stage
     - signoff-6 (ps)
     - signoff-7 (ps)
   * - Placement
     - -5.9
     - -5.1 (TNS -72.6)
   * - Clock tree, after repair
     - -24.8
     - -15.5 (TNS -67.7)
   * - Global routing, after repair
     - -39.9 (55 endpoints)
     - -42.4 (27 endpoints)
   * - Detailed routing, before the ECO
     - -20.9 (106 endpoints)
     - -26.1 (28 endpoints)
   * - After the ECO
     - -10.1 (9 endpoints)
     - -8.6 (5 endpoints)

The Kogge-Stone tree did not shorten the corrector as much as its depth
promised. At placement the path from ``real_hyperbolic_copy`` to
``overflow_seen`` still took about 30 cells, against 16 for the same
function mapped on its own: ABC's speed script recovers area on every cone
of the flat design up to the design's deepest path, so the tree's depth was
given back. Keeping the corrector's hierarchy (commits d0a255d and feaeff9)
let ABC map it in 20 cells, but the correction select ahead of it and the
overflow test behind it were then mapped deep, and placement fell to -27.8
ps; that build was stopped after placement and withdrawn (finding C15).

The ECO stage gave four registers over 55 ps of clock slew a clock buffer
each, resized 184 cells and rerouted 1,031 nets with no violations:

.. list-table::
   :header-rows: 1

   * - Figure at 1.111 ns
     - Before the ECO
     - After
   * - Setup WNS, SS (ps)
     - -26.1
     - -8.6
   * - Setup TNS (ps)
     - -205.4
     - -29.6
   * - Failing setup endpoints
     - 28
     - 5
   * - Hold WNS, FF (ps)
     - +7.6
     - +1.5
   * - Clock pins over 55 ps
     - 4
     - 0

Sign-off
--------

Verdicts of the run's own ``signoff run``::

    SIGNOFF PASS sezana_mmse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL sezana_mmse_900 (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check has nothing to compare in a clone outside the project's
folder, and ``--record`` wrote the figures rather than compare them. At
850 MHz the layout passes with setup +56.4 ps at SS, hold +1.5 ps at FF,
the worst clock slew 42.4 ps at TT, 35.9 mW at TT and 1.03% IR drop. The
900 MHz grade misses setup at SS::

    setup/func/SS -0.008553 ns (at least 0), u_rotation_array/column[1].row[2].below.u_offdiagonal/rotator[0].x_held[4]$_DFF_P_/QN to u_rotation_array/column[1].row[2].below.u_offdiagonal/overflow_seen$_SDFF_PP1_/D; 5 of 19995 endpoints miss, by 0.02961 ns in all

The five endpoints are the event register and a lower-element register of
the off-diagonal cells in column 1 row 2 and column 2 row 3, and one
rounding register of a back-substitution lane, all ends of the correction
path or of the lanes' accumulators. Every other check passed at both grades.

The project's own checks in the same run passed: the floorplan (54.54% at the
floorplan, the frozen outline), the clock tree (318.0 ps worst insertion and
72.3 ps skew at SS, 209.2 ps at FF, 9,351 of 9,351 sinks clocked), the SLVT
share (19.2%), the scan flush of nine chains, the four-state reset check,
the views' port timing and the hand-off SDC's 2,680 port slacks.

The loops at 1.111 ns keep +52.7 ps and the paths into them +9.5 ps; at
1.176 ns +117.7 ps and +74.5 ps (``runs/route-7-loops-1111.txt`` and
``runs/route-7-loops-1176.txt``).
