place-3: the placed trial netlist
=================================

RTL of commit 7cef884, flow of commit 045eeb2 (scan ports gated with
``test_mode``), flow variant ``place3``, 6 threads. This is the run that the
README quotes.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
     - place-3
   * - Cells after synthesis
     - 101,013
     - 100,538
     - 99,497
   * - Placed cells (no taps, no macros)
     - 111,334 (8,800 scan ties)
     - 99,641
     - 99,787
   * - Utilisation after placement
     - 53%
     - 52%
     - 51.3%
   * - Setup WNS at SS (ps)
     - -3.9
     - -103.5 (scan ports)
     - -5.9
   * - Setup TNS at SS (ps)
     - -39.0
     - -1,039.6
     - -14.8
   * - Hold WNS before the tree (ps)
     - -15.8
     - -11.8
     - -11.5
   * - SLVT share of cells
     - 13.2%
     - not read
     - 14.2%

Timing is with estimated wires, ideal clocks, 5% OCV and 35 ps uncertainty.
The worst endpoint is within 0.5% of the period::

    u_rotation_array/column[1].row[2].below.u_offdiagonal/overflow_seen/D   1110.61 1116.54   -5.93 (VIOLATED)
    u_rotation_array/column[1].row[3].below.u_offdiagonal/rotator[1].lower_held[13]/D  -1.93 (VIOLATED)

Named paths (make report-paths):

.. list-table::
   :header-rows: 1

   * - Path
     - Worst start and end
     - Slack (ps)
   * - Diagonal cell loop (160 register inputs)
     - ``column[3].u_diagonal/total_lead_held[2]`` to ``column[3].u_diagonal/x[17]``
     - 5.3
   * - Off-diagonal cell loop (492 register inputs)
     - ``column[0].row[3]...steps_late[0]`` to ``column[0].row[3]...rotator[1].y_held[16]``
     - 8.2
   * - Direction bit into each of the six copies
     - ``column[2].u_diagonal/y[19]`` to ``column[2].row[3]...direction_late``
     - 931.1
   * - From the copies into the off-diagonal adders
     - ``column[1].row[2]...direction_late`` to ``...overflow_seen``
     - 97.8

Both loops and the broadcast close in one cycle at this stage. The worst
loop paths start at the pre-rotation registers (n and the leading-one
count) rather than at the micro-rotation itself.

Checks on this database
-----------------------

- ``signoff run --early``: lock, placement (taps), exceptions, constrained
  and sdc pass in both modes (SIGNOFF PARTIAL).
- ``make check-floorplan``: FLOORPLAN CHECK PASS (3:2 core of 229.6 x
  153.1 um, 51.3% utilisation, macros and pin edges, nine chains). On a copy
  with ``u_factor_store/u_col1/u_ram`` moved 23 um west and turned to R0 it
  failed on macro_edges, pin_facing, macro_keepout and macro_blockages.
- ``make reset-check``: RESET CHECK PASS (no control output unknown in the
  400 core cycles after reset).
- ``make scan-flush``: passed on this run's stitched database before
  repair (``3_2_place_iop.odb``); see place-2 for the failing case.

Not done in this run: clock tree, hold repair, routing, extraction.
