Sezana-MMSE design review
=========================

Before design work the plan was reviewed against the requirements by working
concrete cases through it: ordinary traffic, limits, errors and mode changes,
and the area, timing, clock and power budgets. Findings R1 to R12 come from
that review. A second review of the plan added N1 to N6. Each row gives the
failing case, its severity, the fix now in the specification or the reason
for none, and the testbench run or script that covers it. Status reads open
until the covering run has passed on the design.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R1
     - The 18 hyperbolic micro-rotations converge only while
       ``|v_k| / L_kk`` is below 0.807. A downdate of ratio 0.9 on
       ``L00`` = 1.0 is still positive definite (new ``L00`` = 0.436), but
       the group was flagged and lost its update and downdate for good.
     - Serious
     - Exact pre-rotation by ``n ln 2`` ahead of the micro-rotations. A group
       is flagged only when ``|v_k| >= L_kk`` or a stored diagonal falls
       below 1.
     - downdate
     - passed on the RTL at LANES 2 and 3 (commit 7cef884)
   * - R2
     - Nothing initialised the factor store. After power-up, scan shift or a
       core reset, groups tracked random words for good.
     - Serious
     - INIT_DIAG register, sweep after every core reset and on the INIT
       command with the input held off, no macro write while ``test_mode``
       is 1.
     - core_reset, both_resets, registers
     - passed on the RTL at LANES 2 and 3 (commit 7cef884)
   * - R3
     - The input had no group marker. A core reset inside a group, or one
       early ``tlast``, shifted every later group's factor and label by one,
       and nothing realigned them.
     - Serious
     - Group number on ``s_axis_tuser[7:0]``, checked on every beat. After a
       reset or a framing error the port discards beats to the next group
       start and sets FRAMING.
     - framing
     - passed on the RTL at LANES 2 and 3 (commit 7cef884)
   * - R4
     - A synchronous reset behind a closed clock gate. With
       ``m_axis_tready`` low the output bank's gate stayed shut through the
       reset, and a stale beat left after release.
     - Serious
     - Synchronised reset ORed into every clock gate's enable,
       ``s_axis_tready`` and ``m_axis_tvalid`` forced low in reset, minimum
       reset length stated.
     - reset_backpressure
     - passed on the RTL at LANES 2 and 3 (commit 7cef884)
   * - R5
     - Toggle handshakes across a reset of one domain. After an even number
       of writes a core reset left the core on defaults while the registers
       read back the programmed values, and a write during core reset was
       lost.
     - Serious
     - Configuration kept in the fabric domain and copied whole by a
       four-phase handshake on every change and after either reset, with
       level requests that outlast a reset.
     - core_reset, fabric_reset, both_resets
     - passed on the RTL at LANES 2 and 3 (commit 7cef884)
   * - R6
     - One factor register handed from forward to back substitution. Back
       substitution could start only 4 to 5 cycles after forward's last
       operation, so a group cost 196 to 197 cycles at LANES = 2.
     - Serious
     - The factor store is the handoff. Registers A and B are loaded from
       the store when each pass starts.
     - workload (``group_cycles`` at most 192)
     - passed on the RTL at LANES 2 and 3 (commit 7cef884)
   * - R7
     - No admission rule. Back-to-back groups finished factors every 80
       cycles with nowhere to keep them, and at LANES = 3 the shared
       reciprocal got two requests in one cycle.
     - Serious
     - Admission rule with a spacing of 125 cycles, same-group interlock,
       result registers written back on the verdict, reciprocal request
       queue.
     - burst, and workload and burst built with LANES = 3
     - passed on the RTL at LANES 2 and 3 (commit 7cef884)
   * - R8
     - Each buffer pair was drawn side by side with pins on the same edge, so
       206 pins of one macro faced the other's back with no channel for hold
       buffers.
     - Serious
     - Pairs stacked with their pins toward the logic they serve, no pin
       edge facing a macro, a channel of at least 10 um at every pin edge.
     - ``make check-floorplan``
     - passed on place-3 and on route-2 (make check-floorplan)
   * - R9
     - Insertion delay. An LVT tree of about 300 ps plus a gate stage of
       43 ps and the 5% derate gives about 360 ps, over the 350 ps limit.
       The plan also counted 10 macro clock pins where there are 16.
     - Serious
     - SLVT clock buffers and gates, tree budgeted at 300 ps before derate
       (315 ps after), all 16 macro clock pins counted as sinks.
     - ``make check-clock-tree`` over every sink at SS and FF, both modes
     - passed on route-2: 314.7 ps worst insertion and 103.4 ps skew at SS,
       macro pins 211 to 277 ps
   * - R10
     - The locked cell ceiling of 102,000 lets the size check accept a
       synthesis far above the planned 51,000 cells.
     - Minor
     - None. The ceiling is twice the estimate because synthesis settings
       alone move the count by about half. LANES steers the size toward
       51,000 placed cells, and the README reports the placed count.
     - Placed cell count in the run table
     - recorded: 99,487 cells at synthesis, 114,212 placed with the tree,
       hold buffers and taps (route-2)
   * - R11
     - The macros' Liberty charges 1.345 pJ per clock edge, up to 2.3 mW per
       ungated clock pin, on top of the stated 0.5 to 1.4 mW per macro.
     - Minor
     - Macro clocks gated off in idle cycles. IR drop is judged with both
       parts.
     - Sign-off power and IR checks on the workload activity
     - passed on route-2 (34.0 mW with the workload's activity, an estimate
       because the macros have typical-only Liberty)
   * - R12
     - Not worked through in the plan. A full-scale update on a saturated
       factor might exceed the 20-bit datapath and wrap instead of
       saturating.
     - Not rated
     - Overflow detection on every result in every cell, a group with an
       overflow keeps its factor and sets OVERFLOW. The headroom for groups
       within range is derived in the specification.
     - saturate
     - passed on the RTL at LANES 2 and 3 (commit 7cef884)
   * - N1
     - The group was judged at column 3's definiteness check, before
       column 3's new diagonal existed. With ``L33`` = 1000 and
       ``|v3|`` = 990 the group passed and wrote columns 0 to 2, and then the
       new ``L33`` of 141 fell below the floor, so the store held new columns
       0 to 2 with the old column 3.
     - Serious
     - The verdict is raised after column 3's new diagonal has been checked,
       and nothing is written before it. The admission spacing is derived
       from that point (125 cycles).
     - downdate
     - passed on the RTL at LANES 2 and 3 (commit 7cef884)
   * - N2
     - A downdate that loses definiteness wrapped the datapath and was
       accepted. With ``L = 16384 I`` and ``v = (16380, 4096, 0, 0)`` the
       pre-rotation of row 1 reached ``-2^20``, which a 20-bit register holds
       as 0, and a wrong factor was stored unflagged.
     - Serious
     - Overflow detection in every cell (negation, micro-rotations,
       pre-rotation with 21-bit sums, gain correction). Any overflow keeps the
       group. The no-wrap bound is stated for accepted downdates only.
     - saturate, downdate
     - passed on the RTL at LANES 2 and 3 (commit 7cef884)
   * - N3
     - Discarding up to the next ``tlast`` after a reset threw away a
       complete good group. When the tracker and the block left reset
       together, group 0 was lost from the symbol and its change from every
       later symbol.
     - Serious
     - First-beat marker ``s_axis_tuser[8]`` on ``u``. After a reset or an
       error the port discards only until a marked beat and accepts that
       beat.
     - framing, core_reset
     - passed on the RTL at LANES 2 and 3 (commit 7cef884)
   * - N4
     - A framing error after the group had entered the array and the ring.
       With an early ``tlast`` at beat 20 the factor was still written, and
       forward substitution either hung waiting for 24 vectors or took the
       next group's.
     - Serious
     - The verdict waits for the group's 26th beat without error. On an
       abort the factor write is cancelled and the ring's write pointer
       returns to the group's first ``y``.
     - framing
     - passed on the RTL at LANES 2 and 3 (commit 7cef884)
   * - N5
     - An INIT command, or a SCALE change, applied under groups in flight.
       Back substitution solved with INIT_DIAG against a ``z`` formed with
       the old factor, and a group judged later overwrote the initial value.
     - Serious
     - On a configuration word or command the core stops new groups at a
       group boundary, drains the array and both substitution passes, and
       only then applies the word or sweeps.
     - registers
     - passed on the RTL at LANES 2 and 3 (commit 7cef884)
   * - N6
     - The sweep after a core reset started before the programmed INIT_DIAG
       reached the core, so some or all groups started from the reset value
       of 256.
     - Serious
     - After a core reset the sweep waits for the first configuration
       transfer, and the input stays closed until the sweep ends.
     - registers, core_reset
     - passed on the RTL at LANES 2 and 3 (commit 7cef884)

Speed grade review
------------------

The plan for a 900 MHz grade (core clock at 1.111 ns, one layout signed off
at both grades) was reviewed against the budgets with the signed-off run's
records. At 1.111 ns every single-cycle setup slack at SS falls by 65 ps,
and hold does not move. Findings S1 to S7 come from that review; the run
record ``runs/speed-1.rst`` gives the failing classes on route-4 at
1.111 ns that they rest on.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - S1
     - Paths into the loop registers: all ten cells miss by 43 to 60 ps at
       1.111 ns. Removing the launch-to-capture skew leaves them near zero,
       and feeders such as ``column0_downdate`` (ungated) and
       ``uv_shift_held`` (admission gate) cannot move onto a pair gate whose
       enable lacks their load condition.
     - Serious
     - Copies of the shift, steps, mode and correction selects on gates of
       their own beside the pair gates; column 0 operands from a scaled
       source register; the diagonal's leading-one registers on a gate that
       opens for the sum step; each cell's gates gathered onto one leaf;
       rotator loop registers in SLVT.
     - ``make loop-paths CORE_PERIOD_PS=1111``; sign-off at 900 MHz
     - open
   * - S2
     - The SDC fixed 1176 ps for the clock and every one-period bound, and
       synthesis used 1176, so the 900 MHz configuration would read a
       period and a longest max delay above its limits on a layout built at
       850 MHz.
     - Serious
     - ``CORE_PERIOD_PS`` set per mode by each configuration (1176 and
       1111), driving the clock, the crossings and the reset bounds;
       synthesis and the flow at 1111.
     - ``sdc`` and ``constrained`` of both configurations
     - open
   * - S3
     - One design file cannot serve both grades: at 1.111 ns the 850 MHz
       configuration misses its target, and at 1.176 ns the 900 MHz bench,
       gate-level runs and power run at the wrong clock.
     - Serious
     - ``designs/sezana_mmse_900.json``, written from ``design.json`` by
       ``scripts/grade_design.py`` and checked in CI.
     - bench, gatesim and power of the 900 MHz configuration
     - open
   * - S4
     - One more stage in a substitution lane stalls the slots that read the
       previous slot's result, about 204 cycles a group against 192.
     - Serious
     - No stage added; logic moves between the existing stages.
     - ``bench_group_cycles`` at most 192 at both grades
     - open
   * - S5
     - A single number cannot stand for the port budgets' reference in a
       stand-alone hand-off SDC. The mean arrival is 258.9 ps at SS and
       164.8 ps at FF, so the SS value at FF turns the ``m_axis`` output
       hold to about -44 ps, and the FF value at SS flatters input setup by
       94 ps.
     - Serious
     - A named port register near the mean at every corner as
       ``-reference_pin``, with its distance from the mean stated.
     - port slacks of the hand-off SDC against the project's, SS and FF
     - open
   * - S6
     - The stream-input fix must cover three gates, since ``s_axis_tvalid``,
       ``s_axis_tuser`` and ``s_axis_tlast`` decide the update, downdate and
       beat gate enables.
     - Minor
     - All three gates open on registered conditions, and the beat's
       decision selects at the data pins; ``s_axis_tready`` stays a register
       output timed against its 470 ps budget.
     - bench runs (unchanged); port timing at 1.111 ns
     - open
   * - S7
     - One leaf per cell is impossible: an off-diagonal cell has about 80
       loop registers behind two pair gates, and the 60 ps clock slew was
       met with 12-sink leaves.
     - Minor
     - The cell's gates share one leaf, and each pair gate's own subtree
       balances its 40 registers.
     - clock slew; loop path report
     - open

Timing changes after freeze
---------------------------

The RTL changes for the 900 MHz grade keep every cycle count and latency.
Each was read against the module it replaces by a reviewer who had no part
in it, looking for an input sequence after which a port differs in any cycle
(stalls, aborts, restarts inside a group, resets in the middle of a group,
back-to-back groups). The claims of rows C1 to C4, C6 to C10, C13 and C14
are also proved by the make targets that the rows name, and you can run them
all with ``make equiv``. Every target also runs broken copies that must
fail. The proofs of rows C1 to C9 take both versions from the commit
history, so they fail in a shallow clone, and model each clock gate as an
enable of the flops it clocks, which matches the latched gate at every
rising edge. They compare each commit with its parent, not with the current
RTL, whose later changes have rows of their own. A run among them that ends
undecided, or is stopped after 15 minutes, fails its target. Rows C1 to C5
cover commit cadebe8, the first of these changes, rows C6 to C11 commits
92f0348 and f36fab8, and rows C13 to C15 commits be2d4a9, d0a255d and
feaeff9 (the last two withdrawn). Every claim is for mission mode
(``scan_en`` low); in shift mode the state is arbitrary, and a reset of both
domains must follow, as the integration notes say.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - C1
     - Stream input gates. No port differs with ``scan_en`` low. With
       ``scan_en`` high the old RTL loaded the holding and beat registers in
       every cycle and the new one does not, which only a mode that the
       block does not list can see. The three gate enables stuck at 1, and
       the decisions at the data pins stuck at 1, change no port, so they
       may stay as mutant survivors.
     - None
     - None needed.
     - ``make equiv-stream-input``: Yosys ``equiv_induct`` of the module
       against 13dd043 with ``scan_en`` low (459 of 459 proven); with
       ``scan_en`` free it fails, and so does a copy whose update gate opens
       only outside a group; every bench run
     - passed
   * - C2
     - Off-diagonal copies of the shift, steps and correction selects. None
       found: each copy equals the register it copies in every cycle. The
       copy gates stuck at 1 change no port.
     - None
     - None needed.
     - ``make equiv-offdiagonal-copies``: Yosys ``equiv_induct`` with each
       copy matched to the register it replaces, ``scan_en`` free (2,549 of
       2,549 proven); a copy whose phase select loads the magnitude select
       fails; every bench run
     - passed
   * - C3
     - Column 0 source register. No port differs. After a core reset with
       ``column0_downdate`` high, the old operands return to the scaled
       update while the new ones keep the downdate until the next
       admission. A cell that loads them in that cycle overwrites them
       before any read. No bench run resets the core in that cycle. The
       term ``!column0_downdate`` in ``column0_switch`` can be dropped
       without a change at any port, so a mutant there survives.
     - None
     - None needed. Dropping the term, which the review proved equivalent,
       would remove the survivor at the cost of 19 more source loads a
       group; not done.
     - ``make equiv-column0-source``: k-induction to depth 6 (sby, Yices),
       from any state in which both arrays agree followed by a core reset,
       with cadebe8's cells in both, of the operands against the old ones
       whenever column 0 is busy or loads them, and of every off-diagonal
       cell of column 0 never reading operands that differ;
       a copy that loads the imaginary operands from the real downdate
       fails at step 24; every bench run
     - passed
   * - C4
     - Diagonal leading-one registers on a gate. No block port differs. The
       cell's own ``steps`` output now differs from the old one outside the
       apply step, which is the only cycle in which any cell reads it. The
       gate stuck at 1 is the old design, so that mutant survives.
     - None
     - None needed.
     - ``make equiv-diagonal-lead``: Yosys ``equiv_induct`` of the cell with
       ``steps`` compared in apply steps only and the apply step only in the
       cycle after a sum step (1,215 of 1,215 proven), and k-induction on
       cadebe8's array that every column keeps that order; a lead gate that
       opens for the apply step and an array that issues the apply step one
       count late both fail; every bench run
     - passed
   * - C5
     - Bench reach. The differential run of the old and new RTL side by
       side gave no port difference in any cycle of the twelve runs, but no
       run makes the new column 0 source differ from the old while a cell
       takes it.
     - Low
     - A directed core reset on column 0's load step would reach it; not
       added, since the bench is locked. The proof of C3 covers the case.
     - both RTL versions in one bench, every port in every cycle; the cover
       task of ``make equiv-column0-source`` reaches the case 45 cycles
       after a core reset
     - open
   * - C6
     - Diagonal cells' copies of the shift and mode. None found with
       ``scan_en`` low: ``rotate`` in a cycle implies ``issue_rotate`` and no
       reset in the cycle before, which is when the copies load, so they
       equal ``shift`` and ``hyperbolic`` in every rotation and correction
       step. With ``scan_en`` high, a core reset during the magnitude step
       clears ``hyperbolic`` but not its copy, and ``held`` then loads the
       other gain, which shift mode allows.
     - Low
     - None for function.
     - ``make equiv-diagonal-copies``: k-induction on 92f0348's array that
       each copy equals its source in every step that reads it, from the
       second cycle on; Yosys ``equiv_induct`` of the cell with its copies
       tied to their sources against its parent (1,289 of 1,289 proven),
       and of a cycle without a rotation step, or without a correction
       step, not depending on that step's copies (508 and 1,290 proven,
       ``scan_en`` low; the second fails with ``scan_en`` free); a mode
       gate that opens for the magnitude correction only and a rotator
       that reads the corrector's copy both fail; every bench run
     - passed
   * - C7
     - Off-diagonal cells' mode copies. None found: the copies share the
       follow gate's enable and so equal ``hyperbolic_late`` in every cycle.
     - None
     - None needed.
     - ``make equiv-offdiagonal-copies``: Yosys ``equiv_induct`` with each
       mode copy matched to ``hyperbolic_late``, ``scan_en`` free (2,577 of
       2,577 proven); a copy whose imaginary mode loads ``magnitude_step``
       fails
     - passed
   * - C8
     - Reciprocal unit's prepared candidates. None found: a combinational
       regrouping, with ``launch_job`` taking only the values 0 to 4.
     - None
     - None needed.
     - ``make equiv-reciprocal``: Yosys ``equiv_induct``, ``scan_en`` free
       (193 of 193 proven); a clamp without the zero test fails
     - passed
   * - C9
     - Overflow event registers on gates. None found. In an off-diagonal
       cell every port is equal and only ``overflow_seen`` differs, holding a
       1 while ``overflow`` is already 1 and ``start_late`` is low. In a
       diagonal cell ``overflow_seen`` equals the ungated register in every
       cycle. With ``| overflow_seen`` dropped from the diagonal's enable, a
       1 from a group's last correction would survive the next start, which
       only a run whose group overflows in that step can catch.
     - None
     - None needed.
     - ``make equiv-event-registers``: Yosys ``equiv_induct`` with
       ``scan_en`` free of the off-diagonal cell, ``overflow_seen``
       unmatched and the flag's next value compared instead (2,767 of 2,767
       proven), and of the diagonal cell (1,198 of 1,198); a diagonal
       enable without ``| overflow_seen`` and an off-diagonal flag on the
       follow gate both fail
     - passed; the diagonal's gate is withdrawn (C12)
   * - C10
     - Commit 92f0348 also changed ``rtl/mmse_cmac_lane.sv``, which its
       message does not list: the rounding constant and the sign mask of the
       saturation check are registered one stage ahead from the shift, and
       the saturated difference is formed beside the accumulator's adder.
       A proof shows ``result_data`` equal to the parent's in every cycle
       when both lanes start from the same shared state with ``sum_valid``
       and ``round_valid`` low, as any reset edge leaves them, and
       ``scan_en`` low; every other input is free. With ``round_valid`` or
       ``sum_valid`` high at power-up, or ``scan_en`` high, it finds
       differences, all from registers that no reset has loaded.
     - Medium
     - Listed here and in ``runs/signoff-5.rst``.
     - ``make equiv-cmac-lane`` (SymbiYosys PDR on a miter of both lanes,
       and Yosys ``sat -tempinduct`` with the gates as enables; a changed
       saturation constant and a changed mask comparison both fail); every
       bench run; sign-off's mutant check on 92f0348 and f36fab8
     - passed
   * - C11
     - The new gates of the copies and of the event registers leave the
       reset out of their enables. Their registers have no reset, so
       function is unaffected, but the specification's rule that every
       gated bank opens in reset holds only for banks with a reset.
     - Minor
     - The specification now gives the rule for banks with a reset only.
     - reading of the RTL
     - passed
   * - C12
     - The diagonal cell's event gate took ``overflow_seen`` into its own
       enable, which closes a loop from the register's clock pin through
       its output back to the gate. In signoff-6 sign-off found the three
       event registers of columns 0, 2 and 3 unclocked and their paths
       unconstrained in both modes; CI's constraint check on the placed
       database did not report them.
     - Serious
     - The diagonal's event register is back on the ungated clock, as in
       92f0348; the off-diagonal cells keep theirs on the follow gate, whose
       enable does not depend on it.
     - sign-off's ``constrained`` check on the next layout: passed in
       signoff-7 at both grades
     - passed
   * - C13
     - Gain corrector summed by a Kogge-Stone carry tree, in one function
       ``gain_correct`` in ``rtl/mmse_pkg.sv`` that replaces the two
       identical copies in the CORDIC cells. None found.
     - None
     - None needed.
     - ``make corrector-check`` (every 20-bit input in both modes against
       the product rounded half up, 2,097,152 inputs; fails on a tree with
       every other level); ``make equiv-cordic-cells``, Yosys
       ``equiv_simple`` on the off-diagonal cell, 2,603 of 2,603 proven
     - passed
   * - C14
     - The diagonal cell's sum-step test for a difference at or below zero
       compares ``held`` and ``magnitude`` instead of reading the shared
       adder. It differs from the old test only in a cycle where
       ``prerotate_sum`` and ``prerotate_apply`` are both high. The array
       never drives that after reset, since both decode one count register
       (``count == 0`` and ``count == 1`` in ``V_MAGNITUDE``) and reset
       together; before the first clock edge or after a scan load the state
       is arbitrary anyway.
     - Minor
     - An assertion in ``rtl/mmse_rotation_array.sv`` checks that the two
       never coincide. It runs in builds with assertions enabled (sign-off's
       bench and the array unit bench), not in ``make bench``.
     - ``make equiv-cordic-cells``: Yosys ``equiv_induct`` on the diagonal
       cell with the assumption
       that the two are never both high, 1,317 of 1,317 proven, and without
       it only ``indefinite`` unproven; a copy with ``<`` for ``<=`` fails;
       ``sat -seq 2`` on the rotation array found no state and input that
       raise both, in any column
     - passed
   * - C15
     - The corrector as a module of its own, ``mmse_gain_corrector``, whose
       hierarchy synthesis kept so that ABC would map it apart from the flat
       design. Function and cycles were unchanged. ABC then took the
       module's inputs and outputs for ports and mapped the correction
       select ahead of it and the overflow test behind it deep.
     - None
     - Withdrawn in 19e52cb after placement at 1.111 ns: -27.8 ps and
       -277.9 ps TNS, against -5.1 ps and -72.6 ps without it.
     - placement of the build at feaeff9
     - withdrawn

Saturation-status ECO (release 1.3)
-----------------------------------

Rows E1 to E5 are the review findings on the plan of the functional ECO on
route-8 (STATUS.SATURATED, STATUS.CONFIG_APPLIED and ID.REVISION), read
against the requirements and release 1.2's RTL and run records. Rows F1 to
F5 are findings on release 1.2 itself.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - E1
     - A flag taken from the round stage's two overflows sets on clean data
       and misses a clip. On a product slot the second overflow tests one
       partial product alone (Z_SHIFT = 8, L00 = 1000, L10 = 509 + j1229,
       y0 = 11480 + j27716: the product is -28218 + j28216, yet
       -1229 x 7095 shifted by 8 is -34,062). The row sum is clipped at the
       operand select, outside the round stage (X_SHIFT = 8, z2 = 30000,
       z3 = 1280, L22 = 16384, L32 = -1000, L33 = 256: the sum 35000 clips
       to 32767 and x2 reads 512 instead of 547).
     - Serious
     - Every clip that shapes a result counts, each only where it is used.
       A product slot counts its full sum (``overflow0``) only. A scaling
       slot counts both results and its row sum, whose real part is the
       copy that the sum stage already fetches into ``round_sum`` and whose
       imaginary part is tested on a fetch of its own in the sum stage
       (``round_sum_clipped``), away from the operand select. The model
       gives the flag by the same rule.
     - substitution unit bench with both examples; full-chip ``saturation``
       run
     - passed: ``make bench`` and sign-off's bench at both grades on the
       RTL, and SIGNOFF PASS on route-9, which carries the change from
       synthesis (signoff-9)
   * - E2
     - Across a drain the flag cannot be tied to a SCALE setting. After a
       change of Z_SHIFT and CONFIG_PENDING reading 0, groups admitted
       earlier still run at the old setting for up to about 600 core cycles
       and set SATURATED after software cleared it.
     - Serious
     - STATUS.CONFIG_APPLIED (read-only, bit 10) reads 1 once the core has
       applied the last word. The core reports it only after its side of
       the configuration handshake has ended, and the register port takes
       the report only after its own side has, so a report loaded before
       the core took the word is never taken. CONFIG_PENDING is unchanged.
       ``doc/interface.rst`` gives the sequence: write, wait for the bit,
       clear.
     - full-chip ``config_applied`` run (SCALE change in mid-symbol, clear
       after the bit)
     - passed: ``make bench`` and sign-off's bench at both grades on the
       RTL, and SIGNOFF PASS on route-9, which carries the change from
       synthesis (signoff-9)
   * - E3
     - Repair on touched nets only cannot hold +2.2 ps setup at 900 MHz or
       +1.5 ps hold at FF. A new sink on a leaf delays every sink there by
       about 1 ps, and the incremental router moves neighbouring wires, on
       endpoints that such a repair never looks at.
     - Serious
     - After the ECO route the whole design is extracted and timed at
       1.111 ns at SS and FF, and every endpoint within 5 ps of setup and
       within the hold margin is repaired wherever it is (sizing in place,
       the clock skew step, hold buffers). New sinks go only on leaves
       whose registers all have 10 ps of setup and hold slack.
     - sign-off at both grades on the ECO'd layout; the before-and-after
       table of ``runs/eco-1.rst``
     - superseded: the ECO on route-8 was not completed (``runs/eco-1.rst``).
       Route-9 carries the change from synthesis and passed at both grades
       (signoff-9: +6.1 ps setup at 900 MHz, +5.8 ps hold at FF)
   * - E4
     - Putting a new fabric register into the nearest chain puts it in a
       core chain. Shift hold on that hop misses by 50 to 100 ps at FF, the
       SDC's clock-to-clock false path hides it, and the zero-delay flush
       passes.
     - Serious
     - Each new register joins a chain of its own clock root, ahead of the
       nearest register of that root. ``scripts/scan_chains.tcl`` fails
       any chain with more than one clock root.
     - scan flush on the ECO'd layout; ``make scan-chains-bad`` (a fabric
       and a core register trade places, and the trace fails on two
       chains)
     - ``make scan-chains-bad`` passed. The ECO'd layout was not completed,
       and the scan flush passed through the nine chains of route-9,
       which the flow stitched, the new registers included (signoff-9)
   * - E5
     - A held flag reports again. If the last scaling slot before idle
       saturates, a flag loaded only on valid slots stays 1, the pending
       bit sets again in every cycle and undoes software's clear; without a
       reset it reports a lost group's event after a core reset.
     - Minor
     - Each lane's event is a one-cycle register with a synchronous reset,
       loaded in every cycle with the round stage's valid and its clip.
     - full-chip ``saturation`` run (saturate on the last slot, idle, clear,
       read 0; core reset with an event pending)
     - passed: ``make bench`` and sign-off's bench at both grades on the
       RTL, and SIGNOFF PASS on route-9, which carries the change from
       synthesis (signoff-9)
   * - F1
     - The integration notes' layout, clock-tree and reference-register
       figures were route-4's for a route-8 release, so a top integrating
       the block read another layout's numbers.
     - Serious
     - Every figure in ``doc/integration.rst`` is regenerated from the
       release's layout, with the run that made it named beside it.
     - ``make views`` and the clock check on the ECO'd layout
     - passed: the figures are regenerated from route-9 by
       ``scripts/view_tables.py`` and name signoff-9
   * - F2
     - The equivalence proofs of rows C1 to C9 ran only on a scratch copy,
       and the diagonal cells' shift and mode copies were argued, their
       proof undecided.
     - Minor
     - The proofs are make targets in the repository, each with a broken
       copy that must fail.
     - ``make equiv``
     - passed: ``make equiv``, all nine proofs and the two older ones
       (78836fd); rows C1 to C9
   * - F3
     - ``make bench`` built without ``--assert``, the unit benches ran from
       no make target but the corrector's, and the array bench's lint step
       stopped on four warnings.
     - Minor
     - ``make bench`` and ``make bench-lanes3`` build with ``--assert``
       (Verilator 5.046 enables assertions by default, so the generated
       model is the same; the flag keeps them on with older versions).
       ``make unit`` runs the array, control, substitution and corrector
       benches. The four warnings are in the frozen RTL and are waived by
       name in the array bench's lint file, each with its reason.
     - ``make bench``, ``make unit``, each bench seen to fail on a broken
       scratch copy
     - passed
   * - F4
     - The README was 28 KB, against a short README that opens with the
       design, one small picture and the targets table.
     - Minor
     - The README keeps the design, the picture, the targets, the status
       and the use of the repository. The release history, the 900 MHz
       attempts and the open items in full moved to
       ``doc/releases.rst``, the make targets and CI times to
       ``doc/usage.rst``.
     - README
     - passed
   * - F5
     - The layout picture showed M1 to M4 wires over everything, so the
       floorplan could not be read.
     - Minor
     - ``make picture`` draws no wires. The macros are outlined and
       named, the standard cells are coloured by unit, and the legend is in
       the caption.
     - ``runs/routed.png``
     - passed

Reset and configuration defects
-------------------------------

Rows D1 to D5 are defects found in the RTL that carries the saturation
status (``ac2a5c0``), each against a rule of ``doc/interface.rst`` or
``doc/specification.rst``. The mends are in commit 1713db4 and were first
laid out in route-9 (``runs/route-9.rst``). Row D6 is mended in f57bd99.
Route-11 (``runs/route-11.rst``) carries all six and is signed off at both
grades (signoff-11).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - D1
     - After a core reset of 20 to 300 cycles, CORE_READY read 1 for two
       fabric cycles before the sweep had ended, because the register
       port's copy of the ready bit kept its 1 through the reset and the
       fall of ``needs_config`` arrived ahead of the status word that
       cleared it.
     - Minor
     - The register port clears its ready bit while the core asks for a
       word.
     - ``core_ready_reset`` in run core_reset
     - passed on the RTL (38af68c); fails on ac2a5c0
   * - D2
     - A word taken while an INIT word waited for the drain replaced it, so
       the sweep used a later INIT_DIAG, or the fabric reset's 256 when a
       fabric reset followed the command.
     - Serious
     - The core takes no word while another waits to be applied, so each
       word is applied in order with its own command and values.
     - ``init_word_order`` in run registers, ``init_fabric_reset`` in run
       fabric_reset
     - passed on the RTL (38af68c); fail on ac2a5c0
   * - D3
     - A group whose ``u`` had arrived when the core took a word was
       admitted during the drain under the old settings, and the drain
       waited for the tracker to finish it.
     - Minor
     - Groups are admitted only while the core runs.
     - ``partial_group_init``, ``partial_group_scale`` in run framing
     - passed on the RTL (38af68c); fail on ac2a5c0
   * - D4
     - A core reset just after a SCALE and an INIT_DIAG write swept with the
       older INIT_DIAG, because the reset cleared the acknowledge but not the
       request synchroniser and the core took the word in flight after the
       reset. The same early end of a handshake could let a side take a word
       while the other side loaded the next one.
     - Serious
     - The acknowledge is kept through a reset until the request falls, and
       a request that was up during the reset is acknowledged without its
       word. The register port does the same for the status transfer across
       a fabric reset. A requester's own reset still dropped its request at
       once, which D6 mends.
     - ``writes_core_reset`` in run both_resets, ``reset_transfer`` of
       ``make bench-reset``
     - passed on the RTL (38af68c); fails on ac2a5c0
   * - D5
     - A reset pin's fall reached ``s_axis_tready``, ``m_axis_tvalid`` and
       ``hreadyout`` without a clock, so a neighbour could sample them
       inside its setup and hold window.
     - Serious
     - The reset synchronisers sample the pin in both directions, so each
       domain enters reset at an edge of its clock and the three outputs
       change only just after one.
     - edge check in every bench run, ``reset_outputs`` in run core_reset,
       ``make bench-reset-bad`` (``ready_slow``, ``valid_slow``,
       ``hreadyout_slow``)
     - passed on the RTL (38af68c); fails on ac2a5c0
   * - D6
     - A fabric reset of the minimum length during a configuration write
       cleared the request while the core could still take the word. The
       core's late acknowledge then ended the next transfer, which carried
       the reset values, so the core kept the written SCALE while the
       registers and CONFIG_APPLIED showed the reset values. A core reset
       ended a status transfer the same way.
     - Serious
     - A sender keeps its request through its own reset until it sees the
       acknowledge. A receiver acknowledges every request without its word
       through its own reset and for 15 core or 7 fabric cycles after it,
       which also settles the request levels at power-up.
     - ``write_fabric_reset`` in run fabric_reset, ``status_core_reset`` in
       run core_reset, the core reset sweep of run saturate, ``make
       bench-reset``, the four-state reset check
     - passed on the RTL (f57bd99); write_fabric_reset and the saturate
       sweep fail on 8f3c8bc, status_core_reset passes there; SIGNOFF PASS
       on route-11 at both grades, whose four-state reset check passed
       (signoff-11)
