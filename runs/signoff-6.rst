signoff-6: second layout for both grades
========================================

``make signoff NUM_CORES=6 SIGNOFF_ARGS=--record``, started at commit
f36fab8 in a fresh clone with ``build/`` linked to an empty folder, beside
signoff-5 for its first 1 hour 29 minutes. While global routing ran, the
clone moved to commit fb40b63: the ECO stage's clock slew step
(``flow/eco_clock.tcl``), the 900 MHz design file with the bench at 100 fs,
and the floorplan check's frozen outline, all read after that point. No file
that synthesis, placement, the tree or global routing read differs between
the two commits, so the run stands for commit fb40b63. Against signoff-5 it
moves the CORDIC cells' overflow event registers onto gates beside their
rotators, since they were signoff-5's worst endpoints at 1.111 ns.

Timing at 1.111 ns along the flow, SS, flow mode:

.. list-table::
   :header-rows: 1

   * - Stage
     - signoff-5 (ps)
     - signoff-6 (ps)
   * - Placement
     - -4.3
     - -5.9
   * - Clock tree, after repair
     - -25.2
     - -24.8
   * - Global routing, after repair
     - -30.1 (11 endpoints)
     - -39.9 (55 endpoints)
   * - Detailed routing, before the ECO
     - -10.1 (6 endpoints)
     - -20.9 (106 endpoints)
   * - After the ECO
     - -4.2 (1 endpoint)
     - -10.1 (9 endpoints)

Moving the event registers did not help. After global routing the worst
endpoints were again the event and correction registers of column 0 row 1,
now on the same gate as their launching registers, and global routing's
repair stopped at -39.9 ps. The placement of the cell sets the figure more
than the change did: signoff-5 and signoff-6 differ by 10 ps on the same
class of path.

The ECO stage found two register clock pins over 55 ps and gave each a
clock buffer; after it no pin was over. Its ``global_connect`` rewired 6,945
cells, whose 10,611 nets lost their wires and were routed again with 0
violations. The step now joins the buffers' supplies by name (commit
cf7d18f).

The loops at 1.111 ns keep +18.0 ps and the paths into them +12.8 ps; at
1.176 ns +83.0 ps and +77.8 ps (``runs/route-6-loops-1111.txt`` and
``runs/route-6-loops-1176.txt``).

Sign-off
--------

``signoff run`` of both configurations ran on route-6's database from the
clone at fb40b63, four cores each, beside the ``make signoff`` whose views
and own checks were still running; that run was stopped before its own
sign-off step. Verdicts::

    SIGNOFF FAIL sezana_mmse (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, constrained, record
    SIGNOFF FAIL sezana_mmse_900 (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, slack, constrained, record

They come from three causes. Every check that reads the final netlist
(gatesim, equiv, rtl, structure, crossings, power, ir) stopped in Yosys on
the first, and ``record`` then missed the power figure:

- ``parasitics``: the two clock nets that the ECO step added were named
  like their buffers (``clkbuf_eco_0`` and ``clkbuf_eco_1``). They are
  routed, but sign-off found no parasitics on them, and Yosys stopped on
  the final netlist (``Cannot add cell \clkbuf_eco_0 because a signal with
  the same name was already created``). With the two nets renamed on a copy of
  the database, ``signoff run --only parasitics`` passes. The step now names
  them ``clknet_eco_N`` (commit c4c00ec).
- ``constrained``: the diagonal cells' new event gate took
  ``overflow_seen`` into its own enable, a loop through the clock gate, and
  the event registers of columns 0, 2 and 3 had no clock in either mode
  (12 endpoints unconstrained). The register is back on the ungated clock
  (commit 1e6db25). CI's constraint check on the placed database did not
  report it.
- ``slack`` at 900 MHz: -10.1 ps at SS on 6 endpoints, worst
  ``real_hyperbolic_copy`` to ``overflow_seen`` in column 0 row 3, the
  corrector's overflow into the event register.

At 850 MHz the timing, slew and clock checks passed on every constrained
path: setup, hold, the clock slew at TT (no pin over 60 ps after the ECO
step) and the port skew. The 12 unconstrained endpoints of the unclocked
event registers are not judged by them. ``drc``, ``lvs``, ``routing`` and ``mutants`` passed at both grades.

The project's own checks in the ``make signoff`` run found the same two
faults: the clock tree check failed on two clock nets without parasitics
and on 3 of 9,351 sinks without a rising-edge arrival. The floorplan check
passed (the frozen outline, 53.85% starting utilisation), and ``make views-handoff``
compared 2,680 port slacks of the stand-alone SDC with the project SDC's and
found them equal.
