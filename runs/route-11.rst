route-11: the layout with the handshake mend, signed off at both grades
=======================================================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in a fresh clone at
commit 9301b25, with an empty ``build/``. RTL, floorplan, pins, power grid
and flow settings up to detailed routing are route-10's. Three flow changes
are new since route-10, and this is the first layout that runs them:

- the ECO's clock skew step gives a capture clock up to five buffers, with a
  hold room of one step a buffer at FF (90bb50f);
- the Vt trim's hold pass gives the launch register of each hold path within
  2 ps at FF the next slower flavour (583a08b);
- the Vt trim's setup pass passes over an endpoint whose worst path has no
  cell left to swap, and leaves gates with less than 15 ps of hold at FF on
  an output alone (9301b25).

Stages
------

Synthesis, placement, the clock tree and global routing gave route-10's
figures, since their inputs did not change and the thread count was the
same. The run had the machine to itself except for one CI run of 17
minutes during the clock tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Minutes
   * - Synthesis
     - 103,117 cells, 17,497 um2 with the macros
     - 4
   * - Floorplan, placement
     - 51.5% utilisation in global placement, setup WNS -6.6 ps at 1.111 ns
       after detailed placement; 9,357 flops swapped for scan flops
     - 20
   * - Clock tree and its repair
     - setup WNS -53.5 ps, TNS -510.0 ps at 1.111 ns, 1,537 hold buffers
     - 20
   * - Global routing and its repair
     - no overflow; setup WNS -66.4 ps on the global routes' estimate,
       224 hold buffers
     - 33
   * - Detailed routing and the ECO stage
     - see below
     - 40
   * - Routing repair
     - 103 violations to 0 in one retry (54 nets)
     - 14
   * - Fill, final report, GDS, Vt trim, final report and GDS again
     - see below
     - 7

ECO stage
---------

The ECO stage (``flow/eco.tcl``) ran in the detailed-routing session, from
its own extraction at 1.111 ns::

    eco: figure                           before      after
    eco: setup WNS slow (ps)               -34.8       -9.2
    eco: hold WNS fast (ps)                  3.7       -1.7
    eco: setup TNS (ps)                   -296.9       -9.2
    eco: failing setup endpoints              26          1
    eco: failing hold endpoints                0          1
    eco: buffers added                         -         53
    eco: cells resized                         -        410
    eco: nets rerouted                         -       2033
    eco: routing violations                    -        103

Sizing resized 410 cells, as in route-10. The clock skew step then
gave 25 registers 44 buffers, among them the three endpoints that route-10
left::

    eco: skew: u_back_subst/g_lane[1].u_lane/sum_high1[23]$_DFF_P_/D at -32.7 ps gets 4 buffers, own launch 622.6 ps, hold 127.8 ps
    eco: skew: u_back_subst/g_lane[1].u_lane/sum_high1[22]$_DFF_P_/D at -26.3 ps gets 4 buffers, own launch 437.6 ps, hold 131.2 ps
    eco: skew: u_rotation_array/column[1].row[2].below.u_offdiagonal/overflow_seen$_SDFF_PP1_/D at -20.8 ps gets 3 buffers, own launch 853.0 ps, hold 42.9 ps
    eco: skew: u_back_subst/g_lane[1].u_lane/multiply_operand1[10]$_DFF_P_/D at -13.0 ps left, own launch 20.1 ps, hold 114.9 ps

The endpoint left over, ``multiply_operand1[10]``, launches the multiplier
path itself and has no room for a later capture clock. The one hold miss at
FF is route-10's path from ``start_late`` to ``overflow`` in the
off-diagonal cell of column 1, row 2.

Vt trim
-------

On the filled database, with the final report's extraction::

    hold_trim: u_rotation_array/column[1].row[2].below.u_offdiagonal/start_late$_DFF_P_ (SDFHx1_ASAP7_75t_L) launches the path to u_rotation_array/column[1].row[2].below.u_offdiagonal/overflow$_DFF_P_/D at -1.69 ps
    hold_trim: u_back_subst/g_lane[1].u_lane/sum_high1[15]$_DFF_P_ (SDFHx1_ASAP7_75t_L) launches the path to u_back_subst/g_lane[1].u_lane/sum_high1[22]$_DFF_P_/SI at 1.10 ps
    hold_trim: 2 launch registers and 1566 gates within 15 ps listed
    vt_trim: u_rotation_array/column[1].row[2].below.u_offdiagonal/start_late$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for hold (-1.69 ps at FF, 717.6 ps of setup at SS)
    vt_trim: u_back_subst/g_lane[1].u_lane/sum_high1[15]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for hold (1.10 ps at FF, 239.2 ps of setup at SS)
    vt_trim: place34791 BUFx5_ASAP7_75t_L to SLVT (101.0 ps on the path to u_back_subst/g_lane[1].u_lane/multiply_operand1[10]$_DFF_P_/D at -9.25 ps)
    vt_trim: 1 cells swapped
    worst slack max 6.20

The second hold entry ends at the scan input of ``sum_high1[22]``, one of
the registers that the skew step gave four buffers. The swapped buffer drives the
multiplier's operand bit 10 in back-substitution lane 1. The setup pass
found no other path within 5 ps of setup at 1.111 ns.

Sign-off
--------

``signoff run --record`` of both configurations, inside ``make signoff``
(signoff-11)::

    SIGNOFF PASS sezana_mmse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS 0.071198 ns, u_forward_subst/g_lane[1].u_lane/sum_low1[0]$_DFF_P_/QN to u_forward_subst/g_lane[1].u_lane/round_total1[31]$_DFF_P_/D
    hold/func/FF 0.002226 ns, u_forward_subst/next_lower[117]$_DFF_P_/QN to u_rotation_array/column[1].row[2].below.u_offdiagonal/overflow$_DFF_P_/SI
    SIGNOFF PASS sezana_mmse_900: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS 0.006198 ns, the same path as at 850 MHz
    hold/func/FF 0.002226 ns, the same path as at 850 MHz

The project's own checks in the same run passed on the same database: the
floorplan check; the clock tree (core_clk 9,255 sinks, insertion 234.8 to
329.6 ps and 94.8 ps of skew at SS, 141.4 to 209.6 ps and 68.1 ps at FF;
fabric_clk 135.4 ps and 7.8 ps at SS); the SLVT share (20.8%); the scan
flush through nine chains; the four-state reset check; the views' port check
(within 5.0 ps of the block at SS and FF) and the hand-off SDC's 2,680 port
slacks (within 0.1 ps). The loops at 1.176 ns keep +95.1 ps and the paths
into them +73.0 ps, at 1.111 ns +30.1 ps and +8.0 ps.

The sign-off check ``lock`` reads N/A in a clone outside the project's
folder. ``signoff lock`` in the project passed. The four mutants that
survive are signoff-10's four.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-10 (signoff-10, and its clean run at 900 MHz)
     - route-11 (signoff-11)
   * - Setup at SS, 850 MHz
     - +32.0 ps
     - +71.2 ps
   * - Setup at SS, 900 MHz
     - -33.0 ps
     - +6.2 ps
   * - Hold at FF
     - +2.2 ps (-1.7 ps in the clean run)
     - +2.2 ps
   * - Cells at synthesis, placed
     - 103,107, 116,189
     - 103,107, 116,203
   * - Clock slew at TT
     - 42.3 ps
     - 42.3 ps
   * - Signal slew at SS
     - 0.2944 ns
     - 0.2944 ns
   * - Power at TT, 850 and 900 MHz (estimates)
     - 36.5 mW, 38.1 mW
     - 36.5 mW, 38.1 mW
   * - IR drop, 850 and 900 MHz (estimates)
     - 1.04%, 1.10%
     - 1.04%, 1.10%

``runs/signoff.csv`` holds signoff-11's figures for both configurations.

Not done
--------

- Hold at FF is +2.2 ps, on a scan-input path that no trim pass reaches
  (the hold pass takes paths within 2 ps). A top's flat timing can take 4 to
  6 ps of hold from a block.
- The ECO stage ran in the detailed-routing session only. Its rerun from
  the saved start in a session of its own, which differed from the routed
  session in route-9, was not tried again.
