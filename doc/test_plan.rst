Sezana-MMSE reset test plan
===========================

Sezana-MMSE has two reset pins, ``core_rst_n`` and ``fabric_rst_n``. Each is
asserted asynchronously and released through a two-flop synchroniser in its
own clock domain, and the two domains pass configuration and status to each
other in four-phase transfers with level requests. A reset of one domain can
therefore meet a transfer in any of its cycles, and the other domain must
never need to see the reset pulse. The rules are in the specification
(Clocks, resets and modes, and Configuration and status) and in the interface
description (Resets at the ports, and A reset of one domain during a
transfer). This plan lists the reset cases, the runs that cover them and what
each run checks. The review findings on resets (R2, R4, R5, N3 and N6) keep
their covering runs in ``doc/design_review.rst``.


Running the tests
-----------------

The reset runs use the top-level testbench ``tests/sezana_mmse_tb.sv`` with
the monitor ``tests/reset_monitor.sv`` bound into it. The monitor reads the
handshake levels inside the block, so it is compiled only into this build and
never into the sign-off bench or a netlist run.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make bench-reset``
     - Builds the bench with the monitor and runs the reset runs below. A
       run passes when it prints ``BENCH PASS`` and ``RESET MONITOR PASS``
       and no line with ``FAIL``.
   * - ``make bench-reset-bad``
     - Runs the reset checks on forced faults and wrong expectations. Each
       run must fail, and on the message of the check it aims at.
   * - ``make bench-reset RESET_LANES=3``
     - The same runs at LANES = 3.
   * - ``make reset-cases``
     - Regenerates the cases of ``reset_first``, ``reset_transfer``, the
       cold runs and the power-up runs from the model with
       ``tests/gen_reset_cases.py``.

``make bench-reset`` took 64 s from a clean build directory on 3 threads
(``RESET_JOBS``) in run reset-3, and ``make bench-reset-bad`` 15 s more on
the same build. The logs are in ``build/bench/reset-lanes2/logs``.

.. list-table::
   :header-rows: 1

   * - Run
     - Made by
     - Content
   * - ``core_reset``, ``fabric_reset``, ``both_resets``,
       ``reset_backpressure``
     - ``tests/gen_cases.py``
     - The bench's own reset runs, also part of ``make bench``.
   * - ``reset_first``
     - ``tests/gen_reset_cases.py``
     - Each reset in mid-traffic and with the block idle, with the first
       register access and the first input beat placed in the first cycles
       after the reset ends.
   * - ``reset_transfer``
     - ``tests/gen_reset_cases.py``
     - Each reset alone and both together, at the minimum length, started in
       every cycle of a configuration transfer and of a status transfer. The
       status transfer reports a group that fails the definiteness rule
       (KEPT alone). Its core resets are repeated twice more: on such a
       group followed 188 core cycles after its last beat by a beat outside
       any group, whose framing error enters the same status word (KEPT and
       FRAMING), and on a group kept for overflow alone (KEPT and OVERFLOW
       in one word).
   * - ``reset_cold_together``, ``reset_cold_core``, ``reset_cold_fabric``
     - ``tests/gen_reset_cases.py``
     - Both pins pulled low from a random start state after six core cycles
       with the clocks running, and released together, core first or fabric
       first. Each runs at seeds 1 to 4.
   * - ``reset_power_together``, ``reset_power_core``,
       ``reset_power_fabric``
     - ``tests/gen_reset_cases.py``
     - As the cold runs, with both pins pulled 50 ps after time zero, before
       the first edge of either clock, so that no part of the start state
       leaves the core before its reset. Each runs at seeds 1 to 8.

Five runs of ``make bench`` end with scenarios of the reset and configuration
rules, each after a reset of both domains. Their functions in
``tests/gen_cases.py`` carry the scenario's name.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Run
     - Content
   * - ``core_ready_reset``
     - ``core_reset``
     - STATUS read in every fabric cycle through core resets of 20 to 300
       cycles, with a group after each.
   * - ``reset_outputs``
     - ``core_reset``
     - ``core_rst_n`` pulled 400 ps after a core edge, with the input open and
       with an output beat waiting, and ``fabric_rst_n`` 900 ps after a fabric
       edge.
   * - Test-mode resets
     - ``core_reset``
     - Both pins pulled with ``test_mode`` = 1. Each domain's outputs must
       follow its pin at once, and the edge check rests in test mode.
   * - ``init_word_order``
     - ``registers``
     - An INIT word taken while the output is held, then an INIT_DIAG write
       during the drain. Later groups must start from the INIT word's
       INIT_DIAG.
   * - ``init_fabric_reset``
     - ``fabric_reset``
     - A fabric reset 1 to 48 fabric cycles after a write of CONTROL.INIT. A
       probe group must match the model swept with the word's INIT_DIAG or
       the unswept model.
   * - ``writes_core_reset``
     - ``both_resets``
     - SCALE then INIT_DIAG written back to back, then a core reset 1.55,
       4.05 or 6.55 ns after the second write's data phase (3 ns long), or
       0.5 to 1.5 ns after it (2.35 ns long), at eight clock phases. The sweep
       must use the new INIT_DIAG.
   * - ``partial_group_init``, ``partial_group_scale``
     - ``framing``
     - Only ``u`` of a group is in when the core takes an INIT or SCALE word,
       and the rest follows 3000 cycles later. The group must run under the
       new word.
   * - ``write_fabric_reset``
     - ``fabric_reset``
     - SCALE written while two groups of zeros stream through, with
       ``fabric_rst_n`` low for two fabric cycles from 0.3 ns before to 2.7 ns
       after the edge that takes the address phase, at four phases of the
       core clock. GROUP_COUNT is written the same way with the fall 1.5 ns
       into the data phase. Once CONFIG_APPLIED reads 1, the registers must
       read their reset values and the next group must match the model with
       them.
   * - ``status_core_reset``
     - ``core_reset``
     - SCALE written with the block idle, then ``core_rst_n`` low over two
       core edges 0 to 59.7 ns after the data phase in steps of 0.3 ns. This
       covers the configuration transfer and the status transfer that reports
       the settled word. CORE_READY and CONFIG_APPLIED must read 1 within 250
       core cycles of the release, and the next group must match the model.

Run ``saturate`` also pulls ``core_rst_n`` from 120 cycles before to 80
cycles after the first output beat of a group whose only clipped value is in
the last slot of its back pass. SATURATED must stay 0 when the internal reset
acts before the status word with the event is loaded (a pin fall six cycles
or more before the beat), and must read 1 from a fall five cycles before it,
because the word in flight is then always delivered.

``make bench-reset`` runs ``both_resets``, the cold runs and the power-up
runs with ``+verilator+rand+reset+2``, so that each flop and memory bit starts random.
You give the seed with ``+verilator+seed+N``.


Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Where
     - Fails when
   * - Stream handshakes in core reset
     - Bench
     - ``s_axis_tready`` or ``m_axis_tvalid`` is high at a core edge from the
       third after ``core_rst_n`` falls to the second after its release. A
       beat handed over at the first two edges belongs to a group that the
       reset loses, so it is reported and not compared.
   * - ``hreadyout`` in fabric reset
     - Bench
     - ``hreadyout`` is high at a fabric edge from the third after
       ``fabric_rst_n`` falls to the second after its release, or rises
       again while the pin is low. Low outside the reset fails as before. A
       read taken at one of the first two edges, whose data phase then waits
       out the reset, must return the value before the reset or 0.
   * - Outputs on their clock edge
     - Bench
     - ``s_axis_tready`` or ``m_axis_tvalid`` changes at a time other than a
       rising ``core_clk`` edge, or ``hreadyout`` at a time other than a
       rising ``fabric_clk`` edge. The run goes on and fails at its end, so
       that its other checks report first.
   * - CORE_READY through a core reset (``READY_THROUGH_RESET``)
     - Bench
     - With STATUS read in every fabric cycle, CORE_READY still reads 1 six
       fabric cycles after ``core_rst_n`` falls, reads 1 earlier than 139
       core cycles after the release (two synchroniser edges and the sweep),
       or reads 0 again before STATUS is back to CORE_READY and
       CONFIG_APPLIED.
   * - Two outcomes (``EITHER``)
     - Bench
     - A group whose settings depend on whether the core took a word in
       flight matches neither of the two model results, or switches from one
       to the other within the group.
   * - Outputs against the model
     - Bench
     - An output beat differs from the model, a beat of a group lost in a
       core reset appears, or a held beat changes before it is taken.
   * - Settings lost in a fabric reset (``STALE``)
     - Bench
     - A group that must run with the reset values after a fabric reset
       matches the model with the value written before it. The beat is
       reported as solved with the written settings.
   * - Status through a core reset (``STATUS_THROUGH_RESET``)
     - Bench
     - With STATUS read in every fabric cycle from a write, CONFIG_APPLIED
       reads 1 together with CONFIG_PENDING, an event bit reads 1 with no
       group sent, CORE_READY fails the timing of ``READY_THROUGH_RESET``, or
       STATUS is not back to CORE_READY and CONFIG_APPLIED within the bound.
   * - Registers
     - Bench
     - A read differs from the model's register values, ``hresp`` is not
       OKAY, or ``hrdata`` is not 0 outside a read data phase.
   * - First input beat (``FIRST_BEAT``)
     - Bench
     - After a core reset, the input opens fewer than 137 core cycles (the
       sweep) or more than 400 cycles after the internal reset ends, or its
       first open cycle does not take the marked beat that waited at the
       port through the reset.
   * - First register access (``ACCESS_AFTER``)
     - Bench
     - A write placed at a given fabric edge after a reset reads back wrong
       in the transfer right after it. At the second edge after the fabric
       release the write must be ignored, at the third it must be taken, and
       any edge after a core reset must take it. The bus is idle before the
       fabric reset, because a data phase of this port cut by the reset holds
       the next transfer with ``hreadyout`` until the third edge, where it is
       taken.
   * - Whole status word (``KEPT_WHOLE``)
     - Bench
     - After a reset that met the report of a kept group, KEPT is set while
       LAST_KEPT does not name that group, or KEPT is clear while LAST_KEPT
       is not its value before the report (core reset) or 0 (fabric reset or
       both). FRAMING or OVERFLOW differs from KEPT where that event shares
       the group's status word (the stray beat's framing error, the overflow
       of a group kept for overflow alone), or reads 1 where it does not.
   * - Reset length
     - Monitor
     - A reset pin is low for fewer than two rising edges of its own clock.
   * - Transfer cycles
     - Monitor, with ``+cover_config`` or ``+cover_status``
     - A cycle of the transfer was met by no reset of one kind (core, fabric
       or both).
   * - RTL assertions
     - ``rtl/mmse_rotation_array.sv``
     - Column spacing is broken. The monitor keeps assertions off until
       ``core_rst_n`` first falls (see Misses and limits).

Most resets are followed by a read-back of the settings and by groups that
use them, so a core that ends with settings other than the registers' fails
against the model.

A transfer starts at the edge that opens its load cycle (``config_load`` in
the fabric domain, ``status_load`` in the core domain) and ends at the edge
after which the request, the acknowledge and the four synchroniser stages are
all low. Its cycles are counted in periods of the resetting pin's clock from
that edge, in fabric periods when both pins fall together. Each cycle that
lies wholly inside the shortest undisturbed transfer of the run must be met
by at least one reset. A reset timed in cycles of its own clock meets each
cycle of a transfer that starts on an edge of the same clock exactly once.
Where the transfer starts on an edge of the other clock, the sweep steps the
reset in half periods (``OP_IDLE_TIME``), so that each cycle is met whatever
the phase between the clocks.


Plan and results
----------------

Results are from run reset-3: ``make bench-reset``, ``make bench-reset-bad``
and ``make bench-reset RESET_LANES=3`` on the RTL of commit 3f9ac10, with the
bench and cases of the commit that adds the framing sweep to
``reset_transfer`` and the power-up runs. The record is
``runs/reset-3.rst``.

.. list-table::
   :header-rows: 1
   :widths: 18 24 38 20

   * - Case
     - Runs
     - What is checked
     - Result
   * - Core reset alone, mid-traffic
     - ``core_reset`` (group cut at beat 13, groups in flight),
       ``reset_backpressure`` (output held in mid-group, pipeline full),
       ``reset_first`` (outputs of two groups in flight)
     - Handshakes low through the reset, no beat of a lost group, later
       groups against the model from the swept factor, registers unchanged
     - Pass at LANES 2 and 3
   * - Fabric reset alone, mid-traffic
     - ``fabric_reset`` (groups in flight, input running),
       ``reset_first`` (input running)
     - ``hreadyout`` low, register reset values, STATUS rebuilt, streams
       unaffected and against the model
     - Pass at LANES 2 and 3
   * - Both resets together, mid-traffic
     - ``both_resets``, ``reset_first``
     - As for each reset alone
     - Pass at LANES 2 and 3
   * - First input beat after a core reset
     - ``reset_first`` (core reset, and both resets)
     - Marked beat held at the port through the reset and taken in the first
       open cycle, 186 and 186 core cycles after the internal reset ended
       (185 and 187 at LANES 3), and its group against the model
     - Pass
   * - First register access after a core reset
     - ``reset_first``
     - GROUP_COUNT and SCALE written at the first fabric edge after the
       internal core reset ends, read back, and SCALE used by the next groups
     - Pass
   * - First register access after a fabric reset
     - ``reset_first``, the cold runs, ``fabric_reset`` (reads)
     - Write at the third edge after release taken and carried to the core,
       write at the second edge ignored, read at the second edge ignored and
       at the third returning the reset value
     - Pass
   * - Minimum length, each reset alone and both together
     - All runs, most of all ``reset_transfer``
     - Each reset pin low for at least two edges of its clock. In
       ``reset_transfer`` 149 of 150 ``core_rst_n`` and 70 of 71
       ``fabric_rst_n`` falls were at exactly two edges (114 core resets
       alone, 35 fabric alone, 36 together)
     - Pass
   * - Random start state
     - ``both_resets`` (default seed), ``reset_cold_together``,
       ``reset_cold_core``, ``reset_cold_fabric`` (seeds 1 to 4 each), the
       three power-up runs (seeds 1 to 8 each)
     - Register reset values, ID, STATUS (0x500 exactly) and LAST_KEPT (0),
       a write at the third fabric edge, then groups against the model from
       INIT_DIAG
     - Pass with the RTL assertions off until the first core reset
   * - Every cycle of a configuration transfer
     - ``reset_transfer`` (``+cover_config``), ``both_resets``
     - 14 of 14 core cycles, 7 of 7 fabric cycles alone and 7 of 7 together
       met. After each reset the core's settings equal the registers and the
       next group matches the model
     - Pass at LANES 2 and 3
   * - Every cycle of a status transfer
     - ``reset_transfer`` (``+cover_status``)
     - 14 of 14 core cycles, 6 of 6 fabric cycles alone and 6 of 6 together
       met. The kept group's word arrived whole in 19 of 24 core resets in
       each of the three core sweeps (KEPT alone, with FRAMING, with
       OVERFLOW), and not at all in the other 5, in the 24 fabric resets
       and in the 24 with both
     - Pass at LANES 2 and 3
   * - Events pending at a core reset
     - ``reset_transfer`` (the framing and overflow sweeps), the cold and
       power-up runs
     - An event not yet in a status word when the internal core reset acts
       is not reported: FRAMING and OVERFLOW drop with KEPT, and a pending
       bit set in the start state never reaches STATUS
     - Pass. Each of the four pending bits (KEPT, FRAMING, OVERFLOW,
       SATURATED), left out of the core reset in a copy of
       ``rtl/mmse_core_link.sv``, fails at least one run; the runs each
       fault fails are in ``runs/reset-3.rst``

The configuration transfer took 17.500 to 20.000 ns and the status transfer
16.464 to 25.872 ns in ``reset_transfer`` at LANES 2. The single sweep of
``both_resets`` meets every configuration cycle at LANES 2 but missed core
cycles 1 and 13 at LANES 3, which is why the coverage is judged on
``reset_transfer``.


Bad inputs
----------

``make bench-reset-bad`` gave these failures in reset-3.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Run
     - Bad input
     - First failure
   * - ``reset_first +mutant=hreadyout_slow``
     - ``hreadyout`` forced high for 100 ps after each ``fabric_rst_n`` fall
     - hreadyout stays high after fabric_rst_n falls
   * - ``reset_first +mutant=hreadyout_early``
     - ``hreadyout`` forced high for two edges after each release
     - hreadyout is high in the fabric reset (1 edges after release)
   * - ``reset_first +mutant=early_open``
     - Input admission forced open for 40 cycles after each core release
     - the input opens 5 core cycles after the core reset, before the sweep
       can have ended
   * - ``reset_first +mutant=stuck_column``
     - Column 0 of the array held busy from 600 cycles after the first reset
     - Assertion failed at ``mmse_rotation_array.sv:365``, so the assertions
       are back on after the first reset
   * - ``reset_first +cover_status``
     - A run without a status sweep asked for its coverage
     - core resets miss cycles of the status transfer
   * - ``reset_bad_beat``
     - ``FIRST_BEAT`` expects the beat after the marked one
     - the first open cycle after the core reset offers beat 104 ..., not the
       marked beat 105
   * - ``reset_bad_wait``
     - ``FIRST_BEAT`` allows 150 cycles
     - the input is still closed 150 core cycles after the core reset
   * - ``reset_bad_access``
     - The write at the second edge after the fabric release expected taken
     - register 00c reads 00000088 after a write of 0000026a at fabric edge
       2 after the fabric reset
   * - ``reset_bad_kept``
     - ``KEPT_WHOLE`` with its two outcomes swapped
     - STATUS reads 00000500 and LAST_KEPT 00000100, expected LAST_KEPT
       00000100 with KEPT and 00000101 without
   * - ``reset_bad_overflow``
     - ``KEPT_WHOLE`` of the overflow sweep expecting a group that fails the
       definiteness rule
     - STATUS reads 00000505 after a reset that met the report of a group
       kept by the definiteness rule, expected OVERFLOW 0
   * - ``reset_bad_framing``
     - ``KEPT_WHOLE`` of the framing sweep expecting no framing error in the
       group's word
     - STATUS reads 00000503 after a reset that met the report of a group
       kept by the definiteness rule, expected FRAMING 0
   * - ``reset_bad_length``
     - The first core reset of ``reset_first`` one cycle long
     - core reset pin low for 1 of its clock edges, below the minimum of 2

The bad cases are made by ``tests/gen_reset_cases.py --bad`` in the build
directory and never enter ``tests/cases``.

The bench lets the reset outputs fall just after one of the first two
edges, so ``hreadyout_slow`` holds ``hreadyout`` high up to the third fabric
edge after each ``fabric_rst_n`` fall. ``ready_slow`` and ``valid_slow`` do
the same for ``s_axis_tready`` and ``m_axis_tvalid`` over core edges. Each
must fail on "stays high after" its pin falls.


Misses and limits
-----------------

The assertions of ``rtl/mmse_rotation_array.sv`` act only after the array
has seen its reset (``checks_armed``), since the core's reset synchroniser
can come up released from a random start state before the bench pulls any
pin. ``both_resets`` with ``+verilator+rand+reset+2``, built with the flags
of ``make bench`` (the run listed for the sign-off bench in
``design.json``), passed in reset-3 at the default seed and at seeds 1 to
16. The reset bench still turns the assertions off until ``core_rst_n``
first falls, and ``stuck_column`` shows that they act after the first reset
(line 365). Behaviour before the first reset is not specified.

These were not run:

* Four-state (unknown) behaviour of the RTL. Icarus Verilog 13 stops on an
  internal assertion while it elaborates ``mmse_rotation_array.sv`` (line
  572). The four-state check of the netlist, ``make reset-check``, holds both
  pins low for 10 ns from an unknown state and looks at the control outputs
  only.
* The reset runs on the gate-level netlist.
* A release inside the synchroniser's setup and hold window. The bench keeps
  each pin change at least 8% of a period away from the edges of its clock.
* Resets in the shift mode, and clock periods other than the nominal ones.


Unit testbenches
----------------

The rotation array, the control path, the substitution units and the gain
corrector each have a testbench of their own under ``tests/unit``. You run
them with the targets of ``tests/unit/unit.mk``. Each target prints the
bench's progress, keeps its log in ``build/unit/logs`` and ends on a line
``unit-<name>: PASS`` or ``unit-<name>: FAIL``. A bench fails when its script
exits with an error, when its log lacks the closing line of a passing run, or
when it runs longer than ``UNIT_TIMEOUT`` (900 s). Every build uses at most 4
jobs.

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - Command
     - What it runs
     - Time
   * - ``make unit-array``
     - Lints ``mmse_rotation_array`` with ``-Wall`` and the waivers of
       ``tests/unit/array/lint.vlt``, then runs the groups of ``cases.hex``
       and the reciprocals of the initial diagonal
     - 19 s
   * - ``make unit-control``
     - Runs the stream ports, factor store and sequencer against models of
       the array and the substitution units at LANES = 2, 1 and 3
     - 39 s
   * - ``make unit-subst``
     - Lints the forward and back substitution and the ping-pong buffer, then
       runs the substitution vectors, at LANES = 2, 3 and 1
     - 24 s
   * - ``make unit-corrector``
     - Checks ``mmse_pkg::gain_correct`` on every input in both modes, then
       on a copy with a broken carry tree, which must fail (the script of
       ``make corrector-check``)
     - 14 s
   * - ``make unit``
     - All four in turn, and fails at the end if any of them failed
     - 96 s

The times are from empty build directories. Each bench failed, as it must,
on a scratch copy with one corrupted expected vector (array and substitution)
or one changed RTL line (control path and corrector).
