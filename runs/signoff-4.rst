signoff-4: clean rebuild with the ECO stage, SIGNOFF PASS
==========================================================

``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record``, started at commit
0891203 in a fresh clone with ``build/`` linked to an empty folder (flow
variant ``base``). Every stage ran from the committed scripts, from synthesis
through detailed routing, the ECO stage (``flow/eco.tcl`` as
``POST_DETAIL_ROUTE_TCL``), fill, the GDS, the hand-off views, the project's
own checks, ``signoff run`` and the loop path report. The layout of this run
is called route-4 in the other documents.

While the views were being written, the clone was moved to commit 3ea5d04,
which empties ``signoff/pending`` and changes the README and nothing else, so
that ``signoff run`` judged the database without the rows for the two misses
of signoff-3. No file that the flow, the views or the project's checks read
differs between the two commits. The run therefore stands for commit 3ea5d04.

The stages up to detailed routing ran the same scripts at the same thread
count as signoff-3 and gave the same database: 104,655 placed cells, 1,867
hold buffers after the tree and 170 after global routing, and the ECO's
extraction of the routed database gave signoff-3's -17.5 ps at SS. The whole
run took 2 hours 17 minutes; a CI run shared the machine for its first 15
minutes.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis, floorplan, placement
     - 15
   * - Clock tree and its repair
     - 7
   * - Global routing and its repair
     - 27
   * - Detailed routing (0 violations)
     - 25
   * - ECO: extraction, repair, rerouting of 680 nets, extraction
     - 17
   * - Fill, final report, GDS
     - 6
   * - Views and their port check, own checks
     - 23
   * - ``signoff run``
     - 16
   * - Loop path report
     - 1

Verdict::

    SIGNOFF PASS sezana_mmse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no locked files beside
it; ``signoff lock`` in the project's checkout gives LOCK PASS. ``record`` is
not compared in a ``--record`` run, which writes ``runs/signoff.csv``.

Every project check passed: the views and their port timing (within 5 ps
at SS and FF on every port, worst 2.6 ps at SS on ``m_axis_tdata[22]``), the
floorplan rules (53.11%), the clock tree (303.5 ps worst insertion at SS,
72.5 ps skew), the SLVT share (17.8%), the scan flush (1,359 cycles through
9 chains) and the four-state reset check.

The ECO stage
-------------

From the ECO's lines in ``5_2_route.log`` (its own extraction of the routed
database before and after, flow mode, both corners loaded)::

    eco: repair_design: 5 buffers and 0 other cells added, 0 resized, 0 moved, 175 rewired, 0 removed
    eco: 48843 cells on nets with more than 16 pins set dont_touch
    eco: repair_timing -setup: 0 buffers and 0 other cells added, 28 resized, 0 moved, 0 rewired, 0 removed
    eco: repair_timing -hold: 1 buffers and 0 other cells added, 0 resized, 0 moved, 1 rewired, 0 removed
    eco: detailed_placement: 0 buffers and 0 other cells added, 0 resized, 8 moved, 0 rewired, 0 removed
    eco: 680 nets routed in 1 attempts, 0 violations left
    eco: figure                           before      after
    eco: setup WNS slow (ps)               -17.5        5.2
    eco: setup WNS fast (ps)               206.1      242.4
    eco: hold WNS slow (ps)                 17.1       17.2
    eco: hold WNS fast (ps)                  2.5        2.6
    eco: setup TNS (ps)                    -41.5        0.0
    eco: failing setup endpoints               8          0
    eco: failing hold endpoints                0          0
    eco: max slew violations                   5          0
    eco: max cap violations                    0          0
    eco: instances                        109804     109810

The resizer's own estimate after sizing was -1.4 ps on one endpoint; the
extraction of the rerouted database read +5.2 ps, and sign-off's read
+2.2 ps. The DRT-1231 retry did not trigger.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - route-3 / signoff-3
     - route-4 / signoff-4
   * - Setup at SS
     - -17.5 ps, 16 endpoints
     - +2.2 ps (``s_axis_tuser[0]`` to a split gate enable of ``u_stream_in/u_update_gate``)
   * - Setup at TT, FF
     - +138.6 ps, +199.6 ps
     - +162.6 ps, +235.6 ps
   * - Hold, worst of both modes
     - +7.6 ps (FF)
     - +7.6 ps (FF), +18.2 ps (TT), +21.4 ps (SS)
   * - Hold buffers (tree, global route, ECO)
     - 1,867 and 170
     - 1,867, 170 and 1
   * - Core clock insertion at SS, max and skew
     - 303.5 ps, 72.7 ps
     - 303.5 ps, 72.5 ps
   * - Core clock insertion at FF, max and skew
     - 200.5 ps, 61.1 ps
     - 200.5 ps, 60.9 ps
   * - Macro clock pins at SS
     - 231 to 282 ps
     - 231.0 to 281.6 ps
   * - Clock slew at TT
     - 48.9 ps
     - 48.9 ps, none of 8,933 pins over 60 ps
   * - Signal slew at SS
     - 5 pins, 0.3239 ns
     - none over; worst 0.2822 ns
   * - Unbuffered ports
     - 0
     - 0
   * - DRC deck, router
     - 0, 0
     - 0, 0
   * - Static IR drop
     - 0.94% (VSS), 0.91% (VDD)
     - 0.94% (VSS), 0.91% (VDD)
   * - Die
     - 35,589 um2 (53.1%)
     - 35,589 um2 (53.1%)
   * - Signal wire
     - 632,747 um
     - 632,707 um
   * - Power at TT (macros an estimate)
     - 34.4 mW
     - 34.4 mW

Loop and direction-bit paths
----------------------------

From ``make loop-paths`` on ``6_final.odb`` with sign-off's SS extraction,
the functional mode, derates and 35 ps setup uncertainty in.

.. list-table:: Rotator loops at SS, route-4 with sign-off's extraction (slack, launch and capture clock arrival in ps)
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
     - 233.7
     - 7.6
     - ``column0_downdate$_SDFFE_PP0P_/QN``
   * - column[0].row[3] off-diagonal
     - 74.9
     - 280.6
     - 238.0
     - 5.7
     - ``uv_shift_held[0]$_DFF_P_/QN``
   * - column[0] diagonal
     - 100.7
     - 284.5
     - 242.6
     - 6.3
     - ``column[0].u_diagonal/total_lead_held[1]$_DFF_P_/QN``
   * - column[1].row[2] off-diagonal
     - 38.0
     - 292.0
     - 239.1
     - 20.2
     - ``column[1].row[2].below.u_offdiagonal/shift_late[4]$_DFF_P_/QN``
   * - column[1].row[3] off-diagonal
     - 72.7
     - 282.3
     - 226.0
     - 19.5
     - ``column[1].row[3].below.u_offdiagonal/steps_late[1]$_DFF_P_/QN``
   * - column[1] diagonal
     - 91.1
     - 299.7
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
     - 66.8
     - 285.4
     - 240.9
     - 22.4
     - ``column[2].u_diagonal/total_lead_held[1]$_DFF_P_/QN``
   * - column[3] diagonal
     - 89.7
     - 292.9
     - 233.1
     - 16.2
     - ``column[3].u_diagonal/difference_lead_held[3]$_DFF_P_/QN``

.. list-table:: Direction bit at SS, into each copy and from it into the adders (ps)
   :header-rows: 1

   * - Copy
     - Slack into it
     - Launch
     - Capture
     - Slack from it
   * - column[0].row[1] off-diagonal
     - 857.0
     - 284.4
     - 218.7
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
     - 299.0
     - 238.5
     - 111.4
   * - column[1].row[3] off-diagonal
     - 906.5
     - 299.0
     - 238.9
     - 109.0
   * - column[2].row[3] off-diagonal
     - 900.9
     - 282.0
     - 248.4
     - 161.6

Every loop closes with at least 36.8 ps, every path into a loop register
with at least 5.3 ps, the direction bit reaches each copy with 857.0 ps to
spare and leaves it with 109.0 ps. The step copy in column[1].row[2] that
missed by 8.8 ps in signoff-3 now meets with 20.2 ps after the ECO's
sizing. Launch and capture still sit on different gated branches for the
paths into the loop registers (up to 66 ps apart); they close by sizing, not
by a shared clock path, so the margin rests on the tree as built.

Not checked
-----------

The DRT-1231 retry of the ECO stage has never triggered in a run. The ECO
stage only warns when its detailed routing leaves violations; here it left
none, and sign-off's routing and DRC checks passed.
