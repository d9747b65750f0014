signoff-3: clean rebuild and sign-off on the 53% outline
========================================================

``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record`` at commit 9084f75, in a
fresh clone with ``build/`` linked to an empty folder (flow variant
``base``). Every stage ran from the committed scripts, from synthesis to the
GDS, the hand-off views, the project's own checks and ``signoff run``. The
layout of this run is called route-3 in the other documents. The whole run
took 4 hours 4 minutes; a trial flow, a CI run and an ECO test shared the
machine for most of it, so the times are longer than on a quiet machine.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis, floorplan, placement
     - 35
   * - Clock tree and its repair
     - 18
   * - Global routing and its repair
     - 72
   * - Detailed routing (0 violations after 6 passes)
     - 61
   * - Fill, final report, GDS
     - 8
   * - Views and their port check, own checks
     - 22
   * - ``signoff run``
     - 23
   * - Loop path report
     - 4

Verdict::

    SIGNOFF FAIL sezana_mmse (not signed off): 25 passed; failed: slack, electrical

Every project check passed: the views and their port timing (within 5 ps
at SS and FF on every port), the floorplan rules (53.1%), the clock tree,
the SLVT share (17.7%), the scan flush and the four-state reset check.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - route-2 / signoff-2
     - route-3 / signoff-3
   * - Setup at SS
     - -27.1 ps, 36 endpoints
     - -17.5 ps, 16 endpoints (4 rotator inputs, 12 gate enables)
   * - Hold, worst of both modes
     - +12.9 ps (FF)
     - +7.6 ps (FF)
   * - Hold buffers (tree, global route)
     - 7,954 and 606
     - 1,867 and 170
   * - Core clock insertion at SS, max and skew
     - 314.7 ps, 103.4 ps
     - 303.5 ps, 72.7 ps
   * - Core clock insertion at FF, max and skew
     - 218.4 ps, 94.1 ps
     - 200.5 ps, 61.1 ps
   * - Macro clock pins at SS
     - 211 to 277 ps
     - 231 to 282 ps
   * - Clock slew at TT
     - 130.3 ps, 30 pins over 60 ps
     - 48.9 ps, none over
   * - Signal slew at SS
     - 6 pins, 0.3295 ns
     - 5 pins, 0.3239 ns
   * - Unbuffered ports
     - 9 (scan_out)
     - 0
   * - DRC deck
     - 143 M6.W.2 markers
     - 0
   * - Static IR drop
     - 1.19%
     - 0.94% (VSS), 0.91% (VDD)
   * - Die
     - 36,822 um2 (51.3%)
     - 35,589 um2 (53.1%)
   * - Placed cells, wire
     - 114,212, 621,517 um
     - 104,655, 632,747 um
   * - Power at TT (macros an estimate)
     - 34.0 mW
     - 34.4 mW (12.2 mW macros)

Four of the 16 setup misses are rotator inputs and twelve are the enables
of the split ``u_stream_in/u_downdate_gate`` copies, reached from the input
``s_axis_tuser[4]`` within its 470 ps budget (up to -8.8 ps); the gate split
over 50 um gave that enable twelve loads. The worst is the path that limited
route-2: ``column0_downdate``, an ungated
control register whose QN fans out through two buffers to the 78 rotator
inputs of column 0, launched on the register branch at 299.5 ps and
captured behind a rotator gate at 233.3 ps::

    fail setup/func/SS: -0.017463 ns (at least 0), u_rotation_array/column0_downdate$_SDFFE_PP0P_/QN
      to u_rotation_array/column[0].row[2].below.u_offdiagonal/rotator[0].x_held[16]$_DFF_P_/D;
      16 of 19151 endpoints miss, by 0.1131 ns in all
    fail slew/func/SS: 5 pins over; worst _157208_/A2 0.3239 ns (at most 0.32)

Within each cell every rotator loop closes with at least 22.8 ps, and the
direction bit reaches each copy with 856.9 ps to spare and leaves it with
109.0 ps. One failing rotator input in column 1 is launched by the cell's
step copy (``steps_late``, -8.8 ps). The copy and the rotator sit behind two
different gates of the cell, so that path rests on the skew between two
branches. The RTL was not changed after freeze in this pass: the path is
8.8 ps short, the ECO stage is built to recover it, and clocking the copies
through the rotator's gate would put a hold multiplexer into the loop and
need the whole rebuild again.

The remaining misses (these rotator inputs, the gate enables and the slew
of five pins) are of the kind that the ECO after detailed routing
(``flow/eco.tcl``) cleared on route-2's database: there setup went from
-27.1 ps on 36 endpoints to +5.4 ps and the six slew misses to none, with 5
buffers added, 24 cells resized, 306 nets routed again and 0 routing
violations, in 67 minutes on 4 threads. That stage was written while this
run went on and is set as ``POST_DETAIL_ROUTE_TCL`` from commit 83df105, so
it was not part of signoff-3.

Loop and direction-bit paths
----------------------------

From ``make loop-paths`` on ``6_final.odb`` with sign-off's SS extraction,
the functional mode, derates and 35 ps setup uncertainty in.

.. list-table:: Rotator loops at SS, route-3 with sign-off's extraction (slack, launch and capture clock arrival in ps)
   :header-rows: 1

   * - Cell
     - Loop slack
     - Launch
     - Capture
     - Worst slack into the loop registers
     - Its startpoint
   * - column[0].row[1] off-diagonal
     - 55.0
     - 279.7
     - 233.9
     - 21.3
     - ``column0_downdate$_SDFFE_PP0P_/QN``
   * - column[0].row[2] off-diagonal
     - 83.5
     - 271.6
     - 233.6
     - -17.5
     - ``column0_downdate$_SDFFE_PP0P_/QN``
   * - column[0].row[3] off-diagonal
     - 74.9
     - 280.6
     - 237.9
     - 5.3
     - ``uv_shift_held[0]$_DFF_P_/QN``
   * - column[0] diagonal
     - 99.4
     - 284.5
     - 242.6
     - 6.4
     - ``column[0].u_diagonal/total_lead_held[1]$_DFF_P_/QN``
   * - column[1].row[2] off-diagonal
     - 22.8
     - 291.9
     - 240.7
     - -8.8
     - ``column[1].row[2].below.u_offdiagonal/steps_late[0]$_DFF_P_/QN``
   * - column[1].row[3] off-diagonal
     - 72.6
     - 282.4
     - 226.0
     - 19.6
     - ``column[1].row[3].below.u_offdiagonal/steps_late[1]$_DFF_P_/QN``
   * - column[1] diagonal
     - 91.1
     - 299.6
     - 255.5
     - 5.3
     - ``column[1].u_diagonal/difference_lead_held[1]$_DFF_P_/QN``
   * - column[2].row[3] off-diagonal
     - 36.8
     - 285.8
     - 233.0
     - 6.7
     - ``column[2].row[3].below.u_offdiagonal/shift_late[1]$_DFF_P_/QN``
   * - column[2] diagonal
     - 66.7
     - 285.4
     - 240.9
     - 22.5
     - ``column[2].u_diagonal/total_lead_held[1]$_DFF_P_/QN``
   * - column[3] diagonal
     - 89.7
     - 292.9
     - 233.1
     - 16.3
     - ``column[3].u_diagonal/difference_lead_held[3]$_DFF_P_/QN``

.. list-table:: Direction bit at SS, into each copy and from it into the adders (ps)
   :header-rows: 1

   * - Copy
     - Slack into it
     - Launch
     - Capture
     - Slack from it
   * - column[0].row[1] off-diagonal
     - 856.9
     - 284.4
     - 218.6
     - 168.4
   * - column[0].row[2] off-diagonal
     - 857.8
     - 284.4
     - 240.7
     - 143.3
   * - column[0].row[3] off-diagonal
     - 862.0
     - 284.4
     - 243.3
     - 127.7
   * - column[1].row[2] off-diagonal
     - 907.2
     - 298.9
     - 238.4
     - 110.9
   * - column[1].row[3] off-diagonal
     - 906.5
     - 298.9
     - 238.8
     - 109.0
   * - column[2].row[3] off-diagonal
     - 900.6
     - 282.0
     - 248.4
     - 161.6

Not checked
-----------

The ECO stage has not run inside a full ``make signoff``, and its retry on
DRT-1231 has never triggered. ``signoff run --release`` was not run, since
the verdict already fails.
