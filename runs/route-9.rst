route-9: the layout with the saturation status and the reset mends
==================================================================

``make finish FLOW_VARIANT=base NUM_CORES=12`` in a fresh clone at commit
1713db4, with ``build/`` linked to an empty folder. The RTL is release 1.2's
with the saturation status folded in (ac2a5c0, formerly
``eco/saturation.patch``) and the five reset and configuration mends of rows
D1 to D5 in ``doc/design_review.rst`` (1713db4). Floorplan, pins, power grid
and flow settings are route-8's. The routing repair stage was added after
the run (commit ba070f0 and the next) and run on its saved routed database
with ``make route-repair NUM_CORES=12``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Minutes
   * - Synthesis
     - 105,346 cells, 17,766 um2 with the macros (route-8: 103,421)
     - 7
   * - Floorplan, placement
     - 52.7% effective utilisation at the floorplan, setup WNS -4.9 ps at
       1.111 ns after detailed placement; 9,352 flops swapped for scan flops,
       none kept
     - 25
   * - Clock tree and its repair
     - setup WNS -15.6 ps, TNS -32.4 ps at 1.111 ns
     - 17
   * - Global routing and its repair
     - no overflow; setup WNS -51.0 ps on the global routes' estimate, 157
       hold buffers
     - 52
   * - Detailed routing and the ECO stage
     - see below
     - 72
   * - Routing repair
     - 64 violations to 0 (see below)
     - 20

The reset synchronisers' four flops now have no asynchronous clear, so scan
swap took them too (route-8 kept four sequential cells out of the chains).

ECO stage
---------

The ECO stage (``flow/eco.tcl``) ran in the detailed-routing session, from
its own extraction at 1.111 ns::

    eco: figure                           before      after
    eco: setup WNS slow (ps)               -31.4       -0.0
    eco: hold WNS fast (ps)                  5.1        5.0
    eco: setup TNS (ps)                   -111.1       -0.0
    eco: failing setup endpoints              15          1
    eco: buffers added                         -         19
    eco: cells resized                         -        126
    eco: nets rerouted                         -        749
    eco: routing violations                    -         64

The skew step gave 15 registers 19 clock buffers, most of them in
``column[1].row[2]`` of the rotation array, whose ``overflow_seen`` and
``lower_held`` registers carried the worst paths. Route-8's ECO stage had
started from -26.1 ps and ended at +2.2 ps with no violation.

The ECO's detailed routing of its 749 nets had 3 violations after five
iterations (shorts of the skew buffers' clock nets against routed nets) and
64 after the last, because the router cannot move a neighbour that has no
guides. Two ways were tried:

- The same ECO stage run again from its saved start
  (``5_2_route_pre_eco.odb``) in a session of its own resized 127 cells, not
  126, and its routing stopped with DRT-1231 on
  ``u_input_ring/occupied[52]``'s SE pin, a pin that no new cell touches,
  and then routed every net again. It was stopped. The first try of that
  session also stopped in ``repair_design`` with RSZ-0074 until the global
  routes were loaded from the guides (``grt::have_routes``).
- ``flow/route_repair.tcl`` on the ECO stage's result: the 49 signal nets
  that the report named were given guides from their own wires and routed
  again. The router stopped once with DRT-1231 on the same SE pin, whose
  net was then routed again too, and the next run ended clean::

      route_repair: 64 violations in the router's last report
      route_repair: 49 nets named by 64 violations routed again (1 of 3)
      route_repair: DRT-1231 on u_input_ring\/occupied\[52\]$_SDFF_PP0_/SE, its net net26972 routed again too
      [INFO DRT-0199]   Number of violations = 277.
      [INFO DRT-0199]   Number of violations = 19.
      [INFO DRT-0199]   Number of violations = 6.
      [INFO DRT-0199]   Number of violations = 0.
      route_repair: 0 violations after retry 1

The SE pin has access points in the detailed-routing session and none in a
session that loads the routed database. The cause was not found.

Vt trim
-------

The first sign-off of the repaired layout passed at 850 MHz and missed at
900 MHz on one endpoint, the operand select of substitution lane 1::

    fail setup/func/SS: -3.4e-05 ns (at least 0), u_forward_subst/phase[0]$_SDFF_PP0_/QN to u_forward_subst/g_lane[1].u_lane/multiply_operand1[7]$_DFF_P_/D; 1 of 20057 endpoints miss, by 3.4e-05 ns in all

``flow/vt_trim.tcl`` (``make vt-trim``) timed the filled database at SS with
the final report's extraction, and swapped the slowest cell of that path to
SLVT, which keeps footprint and pins, so nothing was placed or routed again::

    vt_trim: place26513 BUFx2_ASAP7_75t_L to SLVT (112.3 ps on the path to u_forward_subst/g_lane[1].u_lane/multiply_operand1[7]$_DFF_P_/D at -0.03 ps)
    vt_trim: 1 cells swapped

Sign-off
--------

``signoff run --record`` of both configurations on the trimmed database, in
a clone at commit dbb7cfd (signoff-9)::

    SIGNOFF PASS sezana_mmse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sezana_mmse_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv``. The worst setup path at both grades
is now in back substitution, and hold at FF is a scan path in the rotation
array::

    setup/func/SS 0.071133 ns (850 MHz), 0.006133 ns (900 MHz), u_back_subst/g_lane[1].u_lane/multiply_coefficient1[1]$_DFF_P_/QN to u_back_subst/g_lane[1].u_lane/sum_high1[23]$_DFF_P_/D
    hold/func/FF 0.005785 ns, u_rotation_array/column[1].row[2].below.u_offdiagonal/rotator[1].lower_held[10]$_DFF_P_/QN to u_rotation_array/column[1].row[2].below.u_offdiagonal/rotator[1].lower_held[16]$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * - Figure
     - route-8 (signoff-8)
     - route-9 (signoff-9)
   * - Setup at SS, 850 MHz
     - +67.2 ps
     - +71.1 ps
   * - Setup at SS, 900 MHz
     - +2.2 ps
     - +6.1 ps
   * - Hold at FF
     - +1.5 ps
     - +5.8 ps
   * - Rotator loops at 1.111 ns, loop and into it
     - +52.7 ps, +9.5 ps
     - +44.1 ps, +9.3 ps
   * - Cells at synthesis, placed
     - 103,421, 109,960
     - 105,336, 111,955
   * - Clock slew at TT
     - 42.4 ps
     - 35.7 ps
   * - Power at TT, 850 and 900 MHz
     - 35.9 mW, 37.4 mW
     - 36.1 mW, 37.7 mW
   * - IR drop, 850 and 900 MHz
     - 1.03%, 1.09%
     - 1.05%, 1.11%

The project's own checks on the same database passed: the floorplan check
(after its scan_en trace was allowed 64 buffers, since slew repair had put 32
in a chain before some SE pins), the clock tree (core_clk 9,252 sinks,
insertion 237.7 to 320.5 ps and 82.8 ps of skew at SS; fabric_clk 137.4 ps
and 8.2 ps), the SLVT share (17.6%), the scan flush through nine chains, the
four-state reset check, the views' port check (within 5.0 ps of the block)
and the hand-off SDC's 2,680 port slacks. The loops at 1.111 ns keep
+44.1 ps and the paths into them +9.3 ps, at 1.176 ns +109.1 ps and +74.3 ps.

Four mutants survive at 850 MHz (the mutants check passes): the three of
release 1.2 and the test-mode reset stuck at 1 in the cone of
back-substitution lane 0, which only a test-mode capture would show.

Not done: a clean ``make signoff`` at one commit. The layout came from the
flow at 1713db4 and the two stages run on its saved databases, and the
sign-off ran on it from a clone at dbb7cfd. ``make finish`` at dbb7cfd runs
the same stages in the same order, but that run was not made.
