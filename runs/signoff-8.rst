signoff-8: fourth layout for both grades, SIGNOFF PASS at 850 and 900 MHz
=========================================================================

``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record``, commit 1f7492f, in a
fresh clone with ``build/`` linked to an empty folder. It has the RTL of
signoff-7 (commit be2d4a9) and one more step in the ECO stage
(``flow/eco_clock.tcl``): after the sizing repair, each register D pin
within 5 ps of setup whose register launches and holds with room for the
added delay gets a chain of one to three BUFx2 on its clock pin, about 10 ps
each at SS, and hold repair follows. At 10 threads synthesis, placement, the
tree, global and detailed routing gave signoff-7's databases again (the same
slack and TNS at each stage, -26.1 ps before the ECO).

The step took the twelve registers that sizing left within the margin::

    eco: skew: u_rotation_array/column[2].row[3].below.u_offdiagonal/overflow_seen$_SDFF_PP1_/D at -13.1 ps gets 2 buffers, own launch 853.4 ps, hold 47.6 ps
    eco: skew: u_rotation_array/column[1].row[2].below.u_offdiagonal/overflow_seen$_SDFF_PP1_/D at -11.3 ps gets 2 buffers, own launch 850.7 ps, hold 42.5 ps
    eco: skew: u_rotation_array/column[2].row[3].below.u_offdiagonal/rotator[1].lower_held[18]$_DFF_P_/D at -8.8 ps gets 2 buffers, own launch 227.4 ps, hold 96.0 ps
    eco: skew: u_rotation_array/column[1].row[2].below.u_offdiagonal/rotator[1].lower_held[19]$_DFF_P_/D at -6.3 ps gets 2 buffers, own launch 310.1 ps, hold 61.6 ps
    eco: skew: u_back_subst/g_lane[0].u_lane/round_total1[30]$_DFF_P_/D at -3.5 ps gets 1 buffers, own launch 366.1 ps, hold 48.4 ps
    ...
    eco: skew: 16 clock buffers added on 12 registers

The ECO's before and after at 1.111 ns, from its own extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - signoff-7 after
     - signoff-8 after
   * - Setup WNS, SS (ps)
     - -26.1
     - -8.6
     - +2.2
   * - Setup TNS (ps)
     - -205.4
     - -29.6
     - 0.0
   * - Failing setup endpoints
     - 28
     - 5
     - 0
   * - Hold WNS, FF (ps)
     - +7.6
     - +1.5
     - +1.5
   * - Buffers added
     - 
     - 4
     - 22
   * - Nets rerouted, violations left
     - 
     - 1,031, 0
     - 1,124, 0

Sign-off
--------

The sign-off runs of the ``make signoff`` itself gave::

    SIGNOFF PASS sezana_mmse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sezana_mmse_900: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check has nothing to compare in a clone outside the project's
folder, and ``--record`` wrote the figures rather than compare them.

Beside it, from the project's folder on the same database, a ``signoff run
--record`` of each configuration wrote ``runs/signoff.csv``::

    SIGNOFF PASS sezana_mmse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sezana_mmse_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Then ``signoff run --release`` of each configuration, from the project's
folder, compared its figures with that record and passed::

    SIGNOFF PASS sezana_mmse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sezana_mmse_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``make signoff``'s own ``--record`` wrote a ``runs/signoff.csv`` equal
to the committed one, and its last line was ``signoff: every step passed``.

At 850 MHz the layout passes with setup +67.2 ps at SS, +219.1 ps at TT and
+289.3 ps at FF, hold +1.5 ps at FF, the worst clock slew 42.4 ps at TT,
35.9 mW at TT and 1.03% IR drop. At 900 MHz setup keeps +2.2 ps at SS::

    setup/func/SS 0.002217 ns (at least 0), u_forward_subst/phase[0]$_SDFF_PP0_/QN to u_forward_subst/g_lane[1].u_lane/multiply_operand0[7]$_DFF_P_/D

with +154.1 ps at TT and +224.3 ps at FF, 37.4 mW at TT and 1.09% IR drop.
The worst path is now a substitution lane's operand select, and the
correction and event registers that set signoff-7's figure pass.

The project's own checks in the ``make signoff`` passed: the floorplan
(54.54% at the floorplan, the frozen outline), the clock tree (334.7 ps
worst insertion and 89.0 ps skew at SS, 210.4 ps and 57.2 ps at FF, 9,351 of
9,351 sinks clocked), the SLVT share (19.3%), the scan flush of nine chains,
the four-state reset check, the views' port timing and the hand-off SDC's
2,680 port slacks. The skew buffers moved the worst insertion delay from
318.0 ps in route-7 to 334.7 ps, under the 350 ps limit.

The loops at 1.111 ns keep +52.7 ps and the paths into them +9.5 ps; at
1.176 ns +117.7 ps and +74.5 ps (``runs/route-8-loops-1111.txt`` and
``runs/route-8-loops-1176.txt``). The step moved no loop register.

Not checked: a trial of the step outside the flow, on signoff-7's database
before the ECO, stopped in ``repair_design`` (RSZ-0074) on a net whose
global route the trial had not rebuilt, and with that step left out its
detailed routing had not converged (12 to 66 violations) when it was
stopped. The trial's set-up, not the step, is the likely cause, since the
same step routed with no violation in the flow, but it was not shown.
