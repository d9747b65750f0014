speed-1: route-4 timed at 1.111 ns
==================================

The routed database of signoff-4 (route-4, built at 1.176 ns) was timed at
the 900 MHz grade's period with sign-off's extraction (``SS.spef`` of that
run), SS only, the ``func`` mode, 5% OCV and 35 ps setup uncertainty. The
failing endpoints come from ``make path-classes CORE_PERIOD_PS=1111``
(``scripts/failing_endpoints.tcl``, then ``scripts/path_classes.py``), the
loops from ``make loop-paths CORE_PERIOD_PS=1111``, both at commit cadebe8
on route-4's database.

At 1.111 ns every single-cycle setup check loses 65 ps against 850 MHz, so
1,058 endpoints fail. Hold does not move. No path into or out of the SRAM
macros fails, and neither does any path of the register port.

.. list-table:: Failing endpoints by class
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Worst path
   * - Port into a ``u_stream_in`` gate enable
     - 34
     - -62.8
     - ``s_axis_tuser[0]`` to ``u_update_gate/u_icg_split14/ENA``
   * - Rotation array, into the correction, element and lower registers
     - 255
     - -59.8
     - ``correct_phase_late`` to ``rotator[1].lower_held[18]``, column 1 row 3
   * - Into a rotator loop register
     - 160
     - -59.7
     - ``difference_lead_held[1]`` to ``x[19]``, column 1 diagonal
   * - Forward substitution lanes
     - 383
     - -45.8
     - ``round_shift[0]`` to ``g_vector[3].g_element[0].real_part[17]``, lane 0
   * - Back substitution lanes
     - 212
     - -45.0
     - ``round_shift[0]`` to ``g_vector[0].g_element[0].imaginary_part[13]``, lane 0
   * - Sequencer into the reciprocal unit
     - 14
     - -43.7
     - ``u_sequencer/head`` to ``u_reciprocal/divisor[14]``

The loop report gives each rotator loop on its own, which the class table
hides behind the worse paths into the same registers:

.. list-table:: Rotator loops and the worst path into each (ps)
   :header-rows: 1

   * - Cell
     - Loop
     - Into
   * - column 0 diagonal
     - 35.7
     - -58.7
   * - column 0 row 1
     - -10.0
     - -43.7
   * - column 0 row 2
     - 18.5
     - -57.4
   * - column 0 row 3
     - 9.9
     - -59.3
   * - column 1 diagonal
     - 26.1
     - -59.7
   * - column 1 row 2
     - -27.0
     - -44.8
   * - column 1 row 3
     - 7.7
     - -45.5
   * - column 2 diagonal
     - 1.8
     - -42.6
   * - column 2 row 3
     - -28.2
     - -58.3
   * - column 3 diagonal
     - 24.7
     - -48.8

The direction bit keeps at least +792.0 ps into every copy and +44.0 ps out
of it.

Causes
------

The launch and capture arrivals in the loop report are the late and early
arrivals of two clock paths, and sign-off takes the common part's
pessimism back (clock reconvergence pessimism), so the printed gap is not
skew. What is lost is the 10% that the derates take on the part of the two
clock paths that is not shared. Three structures make that part long:

- The tree builder puts the clock gates on one tree (``core_clk``, 469
  sinks) and the ungated registers on another (``core_clk_regs``, 478
  sinks) that shares nothing with it below the clock port. A path from an
  ungated register into a gated one, such as ``difference_lead_held`` or
  ``column0_downdate`` into a rotator, gets no credit on about 280 ps of
  clock path.
- ``flow/cts_pre.tcl`` split every gate with more than 24 sinks, so each
  rotator pair gate (40 loop registers) became two gates on different
  leaves. The worst loop, ``x_held[7]`` to ``y_held[19]`` in column 2 row 3,
  crosses from one copy to the other. Its clock paths part at
  ``clkbuf_2_2_0_core_clk`` (148 ps), and only 19.3 ps of pessimism come
  back.
- The cell's own gates (follow, pair, element, lower) hang on different
  leaves, so a path from the follow registers into the rotator parts at the
  second tree level as well.

The logic adds to this. ``shift_late[1]`` drives 86 multiplexer inputs
through one BUFx10 and its wire, 177 ps before the first adder gate, where
the loop's own operand takes 173 ps from the clock. ``column0_downdate``
drives 160 operand multiplexers through two BUFx6f levels, ahead of the
scaler and the negation. The stream input's ``starts`` decision reaches the
update gate's enable, whose required time is one clock-gate insertion
earlier than a register's.

Fixes in commit cadebe8
-----------------------

- Stream input: the update, downdate and beat gates open on registered
  conditions that cover every cycle in which their beat can arrive, and the
  decision from ``s_axis_tvalid``, ``s_axis_tuser`` and ``s_axis_tlast``
  selects at the data pins. What the block takes, and when, is unchanged.
- Off-diagonal cells: a copy of the delayed shift for each adder, of the
  pre-rotation steps for each pair and of the correction selects for each
  corrector input, on two gates per pair with the follow gate's enable.
- Column 0: the operands come from a scaled source register, loaded with
  the update at admission and with the downdate (scaled at admission) when
  column 0 enters its magnitude step.
- Diagonal cells: the leading-one registers move from the ungated tree onto
  a gate that opens for the sum step, the only cycle whose result the apply
  step reads.
- Flow: a rotator pair gate keeps up to 48 sinks, and the rotator loop
  registers and shift copies are SLVT.

Not addressed in this commit: the hyperbolic-mode select into the
correction multipliers, the step-control registers of each column (ungated,
into the diagonal cells), the substitution lanes, and the sequencer's
cancel into the reciprocal unit's launch.
