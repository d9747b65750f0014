Runs
====

Each run is named, and the table gives the commit it was made from. Timing
is at SS (0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty, with
wires estimated from placement and an ideal clock until the clock tree is
built. Figures that rest on the macros' typical-only Liberty are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - synth-1
     - 083618a
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,300 with macros (101,013 cells)
   * - place-1
     - 083618a
     - detailed placement
     - -3.9
     - -39.0
     - -15.8 (not repaired before the tree)
     - not routed
     - not routed
     - 18,734 (111,334 cells, 53%)

   * - place-2
     - 3815ce4
     - detailed placement
     - -103.5 (scan ports)
     - -1,039.6
     - -11.8 (not repaired before the tree)
     - not routed
     - not routed
     - 18,112 (99,641 cells, 52%)
   * - place-3
     - 7cef884
     - detailed placement
     - -5.9
     - -14.8
     - -11.5 (not repaired before the tree)
     - not routed
     - not routed
     - 18,088 (99,787 cells, 51.3%)

   * - cts-1
     - 7cef884
     - clock tree trials A to F on place-3
     - -138.9 before repair (trial E)
     - n/a
     - -55.3 before repair (trial E)
     - not routed
     - not routed
     - latency 207 to 328 ps at SS (trial E)
   * - route-1
     - 7cef884
     - global route; detailed route stopped
     - -49.1 (flow mode, reset bypass only)
     - -100.1 (flow mode)
     - met with 20 ps margin
     - 0
     - 28 (RECTONLY on the M5 trunk)
     - 114,212 cells
   * - route-2
     - 7cef884
     - GDS, full sign-off (signoff-1, signoff-2)
     - -27.1
     - -369.6
     - +12.9 (FF)
     - 0
     - 0 router; M6.W.2 in the deck
     - 14,220 without taps (114,212 cells with taps)

   * - place-4
     - 9de4224
     - detailed placement on the 53% outline (variant ``r2``)
     - -3.7
     - -10.9
     - -11.5 (not repaired before the tree)
     - not routed
     - not routed
     - 18,029 with macros, 53.1% at the floorplan
   * - cts-2
     - 9de4224
     - clock tree trials I to K on place-3, and the tree of place-4
     - -41.9 after repair (flow mode, reset bypass only)
     - -43.2 after repair (flow mode)
     - +11.4 after repair (flow mode)
     - not routed
     - not routed
     - 1,874 hold buffers after the tree (7,954 in route-2)
   * - route-3
     - 9084f75
     - clean ``make signoff``: GDS, views, own checks, sign-off (signoff-3)
     - -17.5
     - -113.1
     - +7.6 (FF)
     - 0
     - 0 router, 0 in the deck
     - 13,625 without macros (104,655 cells, 56.1%)
   * - route-4
     - 3ea5d04 (started at 0891203)
     - clean ``make signoff`` with the ECO stage: GDS, views, own checks, sign-off (signoff-4, SIGNOFF PASS)
     - +2.2
     - 0.0
     - +7.6 (FF)
     - 0
     - 0 router, 0 in the deck
     - 13,626 without macros (104,655 cells before the ECO, 6 buffers added by it)
   * - route-5
     - 92f0348
     - first layout for both grades, built at 1.111 ns: clean ``make signoff`` (signoff-5, SIGNOFF FAIL at both grades)
     - +60.8 at 1.176 ns, -4.2 at 1.111 ns
     - 0.0 at 1.176 ns, -4.2 at 1.111 ns
     - +4.2 (FF)
     - 0
     - 0 router, 0 in the deck
     - 14,347 without macros (110,335 cells, 58.2%)
   * - route-6
     - fb40b63 (started at f36fab8)
     - second layout for both grades, with the ECO clock slew step: ``make signoff`` to GDS, sign-off run beside it (signoff-6, SIGNOFF FAIL at both grades)
     - -10.1 at 1.111 ns
     - see signoff-6.rst
     - +5.3 (FF, ECO extraction)
     - 0
     - 0 router
     - see signoff-6.rst
   * - place-7b
     - feaeff9
     - placement of a build with the gain corrector's hierarchy kept, stopped there (finding C15)
     - -27.8 at 1.111 ns
     - -277.9 at 1.111 ns
     - n/a
     - n/a
     - n/a
     - 17,793 with macros (105,572 cells)
   * - route-7
     - be2d4a9
     - third layout for both grades, Kogge-Stone gain correctors: clean ``make signoff`` (signoff-7, SIGNOFF PASS at 850 MHz, FAIL at 900 MHz)
     - +56.4 at 1.176 ns, -8.6 at 1.111 ns
     - 0.0 at 1.176 ns, -29.6 at 1.111 ns (ECO extraction)
     - +1.5 (FF)
     - 0
     - 0 router, 0 in the deck
     - 14,277 without macros (103,421 cells at synthesis, 109,942 placed, 58.0%)
   * - route-8
     - 1f7492f
     - fourth layout for both grades, route-7 with the ECO clock skew step: clean ``make signoff`` (signoff-8, SIGNOFF PASS at 850 and 900 MHz; release 1.2)
     - +67.2 at 1.176 ns, +2.2 at 1.111 ns
     - 0.0 at both periods
     - +1.5 (FF)
     - 0
     - 0 router, 0 in the deck
     - 14,278 without macros (103,421 cells at synthesis, 109,960 placed, 58.0%)
   * - eco-1
     - a0ab6ba (route-8 rebuilt at 3d19821)
     - trial of the saturation-status ECO stage on route-8: the change routed, the repair round stopped (resumed to 7f41418)
     - -13.0 at 1.111 ns after the change, -3.0 after sizing (ECO extraction)
     - -410.6 at 1.111 ns after the change
     - -13.5 (FF) after the change, -2.9 after hold repair
     - not measured
     - 15 router markers after the change
     - not measured
   * - route-9
     - 1713db4 (routing repair and Vt trim to dbb7cfd)
     - the saturation status and the reset mends from synthesis: ECO stage, routing repair, Vt trim, sign-off (signoff-9, SIGNOFF PASS at 850 and 900 MHz)
     - +6.1 at 1.111 ns, +71.1 at 1.176 ns (signoff-9)
     - 0.0
     - +5.8 (FF)
     - none
     - 64 router violations after the ECO stage, 0 after the routing repair, 0 deck
     - 14,518 without macros (111,955 cells)
   * - route-10
     - f57bd99 (Vt trim's hold pass at 583a08b)
     - the handshake mend, one clean ``make signoff``: SIGNOFF FAIL at 850 MHz (hold -1.7 ps at FF) and 900 MHz (setup -33.0 ps); with the hold pass on its database, SIGNOFF PASS at 850 MHz (signoff-10)
     - +32.0 at 1.176 ns (signoff-10), -33.0 at 1.111 ns (clean run)
     - 0.0 at 1.176 ns, -88.4 at 1.111 ns (clean run)
     - +2.2 (FF, signoff-10), -1.7 (FF, clean run)
     - none
     - 334 router violations after the ECO stage, 0 after the routing repair, 0 deck
     - 14,758 without macros (116,189 cells)
   * - route-11
     - 9301b25
     - route-10's RTL with the widened skew step and both Vt trim passes, one clean ``make signoff``: SIGNOFF PASS at 850 and 900 MHz (signoff-11)
     - +71.2 at 1.176 ns, +6.2 at 1.111 ns
     - 0.0 at both periods
     - +2.2 (FF)
     - none
     - 103 router violations after the ECO stage, 0 after the routing repair, 0 deck
     - 14,759 without macros (116,203 cells)

Records:

- place-1.rst: first synthesis and placement of the full design, cell
  count and LANES setting.
- place-2.rst: prefix adders, stitched chains, the scan port paths and the
  unknown ``m_axis_tlast`` after reset.
- place-3.rst: the placed trial netlist with its named paths and checks.
- cts-1.rst: clock tree trials, split and upsized clock gates, insertion
  delay.
- route-1.rst: global routing, the flow mode's test-port and reset paths,
  the double-width trunk that detailed routing could not finish.
- route-2.rst: detailed routing, GDS, own checks and the full sign-off runs.
- cts-2.rst: where route-2's hold buffers sat, chains reordered by clock
  net, leaf clusters for the clock slew, the 53% outline.
- signoff-3.rst: the clean rebuild at commit 9084f75, before and after by
  class, the loop and direction-bit paths by name.
- signoff-4.rst: the clean rebuild with the ECO stage, SIGNOFF PASS, the
  ECO's before and after, the loop and direction-bit paths by name.
- speed-1.rst: route-4 timed at 1.111 ns, the failing endpoints by class
  and their causes, and the first fixes.
- signoff-5.rst: the first layout for both grades, the timing along the
  flow at 1.111 ns, the loops, and the three causes of its failures.
- signoff-6.rst: the second layout for both grades, the event registers'
  gates, the ECO clock slew step and the three causes of its failures.
- signoff-7.rst: the third layout for both grades, the Kogge-Stone gain
  corrector, why synthesis gave its depth back, and the withdrawn build
  with the corrector's hierarchy kept.
- signoff-8.rst: the fourth layout, the ECO clock skew step, SIGNOFF PASS
  at both grades, and the release runs of release 1.2.
- route-9.rst: the layout with the saturation status and the reset mends,
  the routing repair and Vt trim stages, SIGNOFF PASS at both grades
- route-10.rst: the handshake mend in one clean ``make signoff``, its
  hold and 900 MHz misses and their causes, and the Vt trim's hold pass
  that signs it off at 850 MHz
- route-11.rst: one clean ``make signoff`` of the same RTL with the
  widened skew step and both Vt trim passes, signed off at both grades
- eco-1.rst: the saturation-status ECO: the patch and its bench, the ECO
  stage, route-8 rebuilt, and the stage's trial on it with the causes of
  its stops.
- reset-3.rst: the reset runs with the framing sweep and the power-up runs,
  and the runs that each pending-event fault of the core reset fails (a
  bench run; the layout is not rebuilt).
