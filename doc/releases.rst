Sezana-MMSE releases
====================

Each release of Sezana-MMSE is a tagged commit with a layout built by a
clean ``make signoff``. Release 1.2 is signed off at 850 MHz and at 900 MHz
on one layout, release 1.1 at 850 MHz only, and release 1.0 was not signed
off.
Every figure below names the run that made it, and the run records under
``runs/`` hold the reports behind them (``runs/README.rst`` lists every run
with its commit).

The current design carries STATUS.SATURATED, STATUS.CONFIG_APPLIED and
ID.REVISION = 1 (``doc/interface.rst``) and the reset and configuration mends
of rows D1 to D6 in ``doc/design_review.rst``. Its layout is route-11
(``runs/route-11.rst``), built by one clean ``make signoff`` and signed off
at 850 MHz and at 900 MHz. It is not tagged. The saturation status was first
planned as release 1.3, a functional ECO on route-8, whose layout was not
completed (``runs/eco-1.rst``). That ECO's files are under ``eco/`` and run
at commit 7810077.

Route-11
--------

Route-11 is built by one clean ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record`` at commit 9301b25, with route-10's RTL. It gives
SIGNOFF PASS at 850 MHz and at 900 MHz (signoff-11): setup +71.2 ps and
+6.2 ps at SS, hold +2.2 ps at FF. Every check of the project's own passed in
the same run. Up to detailed routing it repeats route-10. Three flow changes
since route-10 close its misses:

- The ECO's clock skew step gives a capture clock up to five buffers, with a
  hold room of one step a buffer at FF (commit 90bb50f). It delayed the
  capture clocks of ``sum_high1[23]`` and ``sum_high1[22]`` in
  back-substitution lane 1 and of ``overflow_seen`` in column 1, row 2.
- The Vt trim's hold pass (``flow/hold_trim.tcl``, commit 583a08b) gave the
  launch register of route-10's FF hold miss, and one more within 2 ps, the
  RVT flavour.
- The Vt trim's setup pass passes over an endpoint with no cell left to swap
  and leaves gates with less than 15 ps of hold at FF alone (commit
  9301b25). It gave SLVT to one LVT buffer on the path into
  ``multiply_operand1[10]``, the last endpoint under 0 at 1.111 ns.

Open items at route-11
~~~~~~~~~~~~~~~~~~~~~~

- Hold at FF is +2.2 ps (signoff-11), against the 4 to 6 ps that a top's
  flat timing can take from it. The worst path ends at a scan input, outside
  the hold pass's margin of 2 ps.
- The ECO stage, run again from its saved start in a session of its own,
  resized 127 cells where the detailed-routing session resized 126 in
  route-9, and its router then stopped with DRT-1231 on a pin that the
  routed session could reach. The cause was not found. Route-11 ran the
  stage in the detailed-routing session only.
- A group whose number was checked against the old GROUP_COUNT when its
  ``u`` arrived can be admitted after a change to a smaller GROUP_COUNT.
- Both clocks must run while a reset pin is low, since the synchronisers
  sample the pins. A domain's outputs are unknown after power-up until the
  second edge of its clock that samples its pin low.
- The STATUS bound of 10 ``fabric_clk`` cycles after an event has no cycle to
  spare on the fabric side.
- The discard times after a reset (15 core and 7 fabric cycles) are derived
  from the clock frequencies of both grades. They hold for a fabric clock
  from about 250 MHz up to the core clock.
- The handshake scenarios cover SCALE at several pin offsets and GROUP_COUNT
  at one, not INIT_DIAG, and sweep the core reset across the status transfer
  that reports the settled word only. ``status_core_reset`` passes on the RTL
  before the mend too, and the core reset sweep of run ``saturate`` is the
  run that shows the status side of the mend.
- Four mutants survive at 850 MHz (signoff-11), the same four as in
  signoff-9 and signoff-10. Three are release 1.2's, traced then as reaching
  no port (``rtl/mmse_back_subst.sv:312`` and the two overflow-fold
  conditions in ``rtl/mmse_rotation_array.sv``). The fourth is the test-mode
  reset stuck at 1 in the cone of back-substitution lane 0 alone, which shows
  only in a test-mode capture that no RTL bench run makes.
- The project's own OpenSTA scripts time little of shift mode, which
  sign-off times itself.
- The forward and back substitution modules share about 250 lines.

Route-10
--------

Route-10 is built by one clean ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record`` at commit f57bd99, the RTL with the handshake mend.
That run does not sign off. At 850 MHz it misses hold at FF by 1.7 ps on
one path (``start_late`` to ``overflow`` in the off-diagonal cell of column
1, row 2), and at 900 MHz it also misses setup by 33.0 ps on four endpoints.
Every other sign-off check and every check of the project's own passed in
that run.

The hold pass of the Vt trim (``flow/hold_trim.tcl``, commit 583a08b) was
then run with ``make vt-trim`` on a copy of route-10's database. It gave the
launch register of the one FF hold miss the RVT flavour, which the setup pass
leaves alone, and wrote the final report and GDS again. On that database
``signoff run --record`` of ``signoff/sezana_mmse.toml`` gives SIGNOFF PASS
at 850 MHz (signoff-10), with setup +32.0 ps at SS and hold +2.2 ps at FF.
The 900 MHz grade still misses setup by 33.0 ps in back-substitution lane 1.

Open items at route-10
~~~~~~~~~~~~~~~~~~~~~~

- No layout of the current RTL is signed off at 900 MHz. Route-10's four
  failing endpoints at 1.111 ns are in back-substitution lane 1 (-33.0 ps
  into ``sum_high1[23]``, -26.2 ps into ``sum_high1[22]``, -9.5 ps into
  ``multiply_operand1[10]``) and in the off-diagonal cell of column 1, row 2
  (-19.5 ps into ``overflow_seen``). The ECO's clock skew step now takes up
  to five buffers with a hold room of one step a buffer (commit 90bb50f),
  which the first three need. That change has not been run in a layout, and
  ``multiply_operand1[10]`` has too little launch room for it.
- The layout signed off at 850 MHz did not come from one clean
  ``make signoff``: the hold pass of the Vt trim was added after the clean
  run and run on its database. ``make signoff`` at the current commit runs
  every stage in order, but that run was not made.
- Hold at FF is +2.2 ps at 850 MHz (signoff-10), against the 4 to 6 ps that
  a top's flat timing can take from it.
- The ECO stage, run again from its saved start in a session of its own,
  resized 127 cells where the detailed-routing session resized 126 in
  route-9, and its router then stopped with DRT-1231 on a pin that the
  routed session could reach. The cause was not found. Route-10 ran the
  stage in the detailed-routing session only.
- A group whose number was checked against the old GROUP_COUNT when its
  ``u`` arrived can be admitted after a change to a smaller GROUP_COUNT.
- Both clocks must run while a reset pin is low, since the synchronisers
  sample the pins. A domain's outputs are unknown after power-up until the
  second edge of its clock that samples its pin low.
- The STATUS bound of 10 ``fabric_clk`` cycles after an event has no cycle to
  spare on the fabric side.
- The discard times after a reset (15 core and 7 fabric cycles) are derived
  from the clock frequencies of both grades. They hold for a fabric clock
  from about 250 MHz up to the core clock.
- The handshake scenarios cover SCALE at several pin offsets and GROUP_COUNT
  at one, not INIT_DIAG, and sweep the core reset across the status transfer
  that reports the settled word only. ``status_core_reset`` passes on the RTL
  before the mend too, and the core reset sweep of run ``saturate`` is the
  run that shows the status side of the mend.
- Four mutants survive at 850 MHz (signoff-10), the same four as in
  signoff-9. Three are release 1.2's, traced then as reaching no port
  (``rtl/mmse_back_subst.sv:312`` and the two overflow-fold conditions in
  ``rtl/mmse_rotation_array.sv``). The fourth is the test-mode reset stuck
  at 1 in the cone of back-substitution lane 0 alone, which shows only in a
  test-mode capture that no RTL bench run makes.
- The project's own OpenSTA scripts time little of shift mode, which
  sign-off times itself.
- The forward and back substitution modules share about 250 lines.

Route-9
-------

Route-9 is built by ``make finish FLOW_VARIANT=base NUM_CORES=12``: the flow
from synthesis to the ECO stage ran at commit 1713db4, and the routing repair
and Vt trim stages, added after it, ran on its saved databases (commits
ba070f0 to dbb7cfd). The flow's inputs did not change between those commits
except by the two new stages, but no clean ``make signoff`` has rebuilt the
layout in one run. The sign-off output is in ``runs/route-9.rst``.

Open items at route-9
~~~~~~~~~~~~~~~~~~~~~

These stood when route-9 was signed off. The handshake mend of route-10
closes the third.

- No clean ``make signoff`` at one commit has built and signed off route-9.
  The layout was made in three runs: the flow to the ECO stage, the routing
  repair and the Vt trim (``runs/route-9.rst``).
- The ECO stage, run again from its saved start in a session of its own,
  resized 127 cells where the detailed-routing session resized 126, and its
  router then stopped with DRT-1231 on a pin that the routed session could
  reach. The routing repair stage met the same DRT-1231 and routed that
  pin's net again. The cause was not found.
- A requester's own reset still ends its handshake at once: a fabric reset
  drops ``config_request``, and a core reset drops ``status_request``. If the
  other side had taken the word just before, its late acknowledge can be
  read as the acknowledge of the next word, which is then lost. The window
  is a few cycles, no bench run aims at it, and it was found by reasoning.
- A group whose number was checked against the old GROUP_COUNT when its
  ``u`` arrived can be admitted after a change to a smaller GROUP_COUNT.
- Both clocks must run while a reset pin is low, since the synchronisers
  sample the pins. A domain's outputs are unknown after power-up until the
  second edge of its clock that samples its pin low.
- The STATUS bound of 10 ``fabric_clk`` cycles after an event has no cycle to
  spare on the fabric side.
- Four mutants survive at 850 MHz (signoff-9). Three are release 1.2's,
  traced then as reaching no port (``rtl/mmse_back_subst.sv:312`` and the
  two overflow-fold conditions in ``rtl/mmse_rotation_array.sv``). The
  fourth is the test-mode reset stuck at 1 in the cone of back-substitution
  lane 0 alone, which shows only in a test-mode capture that no RTL bench
  run makes. Run ``core_reset``'s test-mode check (commit 2893dc9) fails on
  the same stuck-at over the whole reset, shown on a scratch copy, but not
  on this one.
- The project's own OpenSTA scripts time little of shift mode, which
  sign-off times itself.
- The forward and back substitution modules share about 250 lines.

Release 1.2
-----------

Release 1.2 is tagged ``release-1.2``. Its layout is route-8, built by the
clean ``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record`` of run signoff-8
at commit 1f7492f (flow variant ``base``). The commits after 1f7492f up to
the tag change only documents, run records, ``runs/signoff.csv``, the layout
picture, and the proof scripts under ``tests/equiv`` with their make
targets, none of which the flow or sign-off reads. The same database gives
SIGNOFF PASS for ``signoff/sezana_mmse.toml`` (850 MHz) and for
``signoff/sezana_mmse_900.toml`` (900 MHz), and ``signoff run --release``
passed on both configurations (29 checks each, lock and record included).
The sign-off output is in ``runs/signoff-8.rst``.

Figures
~~~~~~~

Figures are from the sign-off runs of signoff-8 on layout route-8 (recorded
in ``runs/signoff.csv``) and from the project's own checks in the same clean
``make signoff`` at commit 1f7492f. Macro timing and power rest on
typical-only Liberty views, so every timing and power figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured at 850 MHz
     - Measured at 900 MHz
     - Run
   * - Clock
     - ``core_clk`` 1.176 ns (850 MHz) or 1.111 ns (900 MHz) at SS, 35 ps
       uncertainty, 5% OCV
     - setup WNS +67.2 ps at SS, +219.1 ps at TT, +289.3 ps at FF; shift
       mode +437.9 ps at SS
     - setup WNS +2.2 ps at SS (``u_forward_subst/phase[0]`` to a
       multiplier operand of substitution lane 1), +154.1 ps at TT,
       +224.3 ps at FF; shift mode +372.9 ps at SS
     - signoff-8
   * - Rotator loops and direction bit
     - one cycle at SS
     - every loop +117.7 ps or better, every path into a loop register
       +74.5 ps or better; direction bit +855.8 ps into each copy and
       +121.4 ps from it
     - every loop +52.7 ps or better, every path into a loop register
       +9.5 ps or better; direction bit +790.8 ps into each copy and
       +56.4 ps from it
     - signoff-8, ``make loop-paths``
   * - Hold
     - no negative slack at SS, TT or FF, both modes
     - +1.5 ps at FF, +6.1 ps at TT, +14.2 ps at SS, both modes
     - the same (hold does not depend on the period)
     - signoff-8
   * - Throughput
     - at most 192 cycles a group
     - 192.00 on the RTL and the final netlist
     - 192.00
     - signoff-8 bench
   * - Size
     - about 99,500 cells at LANES = 2 (frozen netlist), 102,000 planned,
       sign-off's bound 1.5 times that
     - 103,421 cells at synthesis, 109,960 placed with taps, tree and
       buffers
     - same layout
     - signoff-8
   * - Outline
     - 3:2, frozen at RTL freeze, die at most 35,700 um2
     - core 225.720 x 150.390 um, die 230.040 x 154.710 um (35,589 um2),
       54.54% at the floorplan
     - same layout
     - signoff-8, ``make check-floorplan``
   * - Insertion delay
     - at most 350 ps to every sink
     - 334.7 ps worst, 89.0 ps skew at SS; 210.4 ps at FF; 16 macro pins
       247.3 to 277.7 ps at SS
     - same tree
     - route-8, ``make check-clock-tree``
   * - Clock slew
     - at most 60 ps at TT
     - 42.4 ps worst of 9,335 register clock pins
     - same tree
     - signoff-8
   * - Signal slew
     - at most 0.32 ns
     - 0.2913 ns worst at SS, 0.2929 ns at FF; no pin over
     - same
     - signoff-8
   * - SLVT share
     - at most 35% of cells
     - 19.3%
     - same layout
     - route-8, ``make check-vt``
   * - Power
     - workload activity at TT
     - 35.9 mW at TT
     - 37.4 mW at TT
     - signoff-8
   * - IR drop
     - at most 3% a rail
     - 1.03% (7.2 mV), static
     - 1.09% (7.6 mV), static
     - signoff-8
   * - Routing
     - signals M2 to M7, no violations
     - 0 router violations, 0 deck markers, 636,468 um of signal wire
     - same layout
     - signoff-8

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds the 900 MHz grade without a change to any cycle count (192
cycles a group at both grades). The section on the 900 MHz grade below gives
the causes and the attempts.

- The 900 MHz grade. ``core_clk`` runs at 1.111 ns in synthesis and the
  flow, and the SDC takes the period from ``CORE_PERIOD_PS``, which each
  configuration sets per mode (1176 and 1111). The second configuration has
  its own design file, so that the bench, the gate-level runs and the power
  workload run at 1.111 ns.
- RTL. The CORDIC cells' controls are copied onto gates beside their
  rotators, column 0 has a scaled source register, the stream input's gates
  open on registered conditions, the reciprocal unit's candidates are
  prepared ahead, the gain corrector has a Kogge-Stone carry tree, and the
  diagonal cell takes its sign test from its operands. Each change was
  reviewed and proved or checked as ``doc/design_review.rst`` lists (C1 to
  C15).
- Flow. Rotator pair gates are kept whole, each cell's gates sit on one
  leaf, and the rotator loop registers are in SLVT. Two ECO steps were
  added, one for clock pins over 55 ps of slew and one that gives registers
  within 5 ps of setup a later capture clock where their own launches and
  hold have room.
- Hand-off. The SDC is stand-alone, with named reference registers for each
  mode and corner, and the rotation array's assertions are guarded until the
  first reset (see below).

Integration at each grade
~~~~~~~~~~~~~~~~~~~~~~~~~

Use ``sezana_mmse.sdc`` with ``CORE_PERIOD_PS`` at 1176 or 1111 and
``SIGNOFF_MODE`` at ``func`` or ``shift``. Every other constraint, the port
budgets, the fabric clock and the scan mode are the same at both grades. The
Liberty models carry the block's arcs and no period, so a top at either
grade reads the same views. The notes in ``doc/integration.rst`` hold at
both grades. At this release their layout, clock-tree and reference-register
figures were route-4's, and route-8's clock figures are in the table above.
``make views`` on route-8 passed its port-timing and hand-off SDC checks.

Assertions before the first reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 the check ``assert (stage == IDLE)`` in the column loop of
``rtl/mmse_rotation_array.sv`` failed at the first core edge (588 ps) in the
bench that sign-off builds, which is ``tests/sezana_mmse_tb.sv`` without
``tests/reset_monitor.sv``. With ``+test=both_resets
+verilator+rand+reset+2 +verilator+seed+N +period_ns=1.176`` for N from 1 to
20 it failed at seeds 4, 5, 8, 11, 13, 15 and 17, in column 1, 2 or 3, and
with the same plusargs every other run failed at the same seeds.

No core reset had been applied by then. The bench holds ``core_rst_n`` high
from time 0 and first pulls it low at 6,644 ps. The core reset is the
inverted second stage of the two-flop synchroniser in
``rtl/mmse_reset_sync.sv``, which reaches the array with no register
between. When that stage starts at 1, reset is low from time 0 and the array
runs six edges from its random state. A random ``u_passed`` in the previous
column then raises ``u_go`` while the column's stage holds a value other
than IDLE. The reset monitor turns assertions off until ``core_rst_n`` first
falls, so with it all 20 seeds passed.

Every assertion in the array now also requires ``checks_armed``, a register
that starts at 0 and is set at any edge where reset is high (commit
cadebe8). With it, all 12 bench runs at seeds 1 to 20 end with BENCH PASS,
with and without the monitor. The check still works after reset. A scratch
copy with the admission spacing cut to 40 cycles fails it in column 0 at
284,004 ps in the ``workload`` run, and forcing column 0's ``u_go`` high for
one edge while the column is busy fails it at 261,660 ps.

Rebuilding release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Check out commit 1f7492f, link ``build/`` to an empty folder and run ``make
signoff NUM_CORES=10 SIGNOFF_ARGS=--record``. On the project's build machine
(15 cores, 48 GB) signoff-8 took 2 hours 39 minutes to GDS and 3 hours 16
minutes to the end of the project's own checks, with other runs beside it
for most of that time.


The 900 MHz grade
-----------------

The 900 MHz grade runs ``core_clk`` at 1.111 ns in the same outline, with
every other target of the 850 MHz grade, and is signed off at both grades on
one layout (route-8, release 1.2). ``signoff/sezana_mmse_900.toml`` judges a
layout against the 900 MHz limits with its own design file
(``designs/sezana_mmse_900.json``, written from ``design.json`` by
``scripts/grade_design.py``), so that the bench, the gate-level runs and the
power workload run at 1.111 ns. The SDC takes the core period from
``CORE_PERIOD_PS``, which each configuration sets per mode (1176 and 1111)
and which drives the clock, the crossings and the reset bounds. Synthesis
and the flow work at 1111, and ``make signoff`` runs sign-off for both
configurations on the one layout.

Causes and first fixes
~~~~~~~~~~~~~~~~~~~~~~

Timed at 1.111 ns, release 1.1's layout failed 1,058 endpoints, worst
-62.8 ps (``runs/speed-1.rst``). The causes were the derates on clock paths
that the launching and capturing registers do not share (the clock gates on
one tree, the ungated registers on another, and rotator pair gates split in
two), high-fanout control registers ahead of the rotators' shifters and
correctors, and the stream input's decisions at clock-gate enables. The
following fixes changed no cycle count:

- Copies of the shift, the pre-rotation steps, the hyperbolic mode and the
  correction selects for each adder or pair of a CORDIC cell, on gates of
  their own beside the pair gates.
- Column 0's operands from a scaled source register, the diagonal cells'
  leading-one registers and the off-diagonal cells' overflow event
  registers on gates beside their rotators, and the reciprocal unit's
  candidates prepared ahead of the cancel inputs. The diagonal cells' event
  registers went onto gates of their own in signoff-6 and are back on the
  ungated clock (finding C12).
- The stream input's gates opened by registered conditions, with the beat's
  decision at the data pins.
- In the flow, rotator pair gates kept whole, each cell's gates gathered
  onto one leaf, the rotator loop registers in SLVT, and an ECO step that
  puts a clock buffer beside any register clock pin whose slow-corner slew
  is over 55 ps.

Each change was reviewed for a port difference in any cycle, with
equivalence proofs (``doc/design_review.rst``, findings S1 to S7 and C1 to
C15).

Attempts
~~~~~~~~

Four layouts were built for the 900 MHz grade.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - 850 MHz
     - 900 MHz
     - Record
   * - signoff-5 (route-5)
     - 92f0348
     - SIGNOFF FAIL, clock slew at TT only (88.7 ps on 15 pins); setup
       +60.8 ps at SS, hold +4.2 ps at FF
     - SIGNOFF FAIL: setup -4.2 ps on one endpoint, clock slew, and the
       bench at 1 ps precision
     - ``runs/signoff-5.rst``
   * - signoff-6 (route-6)
     - fb40b63
     - FAIL. The two clock nets that the ECO added were named like their
       buffers, which stopped every check that reads the final netlist in
       Yosys and left them without parasitics, and three diagonal event
       registers were unclocked through their own gate. The timing, slew
       and clock checks passed on every constrained path.
     - FAIL: the same two, and setup -10.1 ps at SS on 6 endpoints
     - ``runs/signoff-6.rst``
   * - signoff-7 (route-7)
     - be2d4a9
     - SIGNOFF PASS: setup +56.4 ps at SS, hold +1.5 ps at FF
     - SIGNOFF FAIL: setup -8.6 ps at SS on 5 endpoints
     - ``runs/signoff-7.rst``
   * - signoff-8 (route-8)
     - 1f7492f
     - SIGNOFF PASS: setup +67.2 ps at SS, hold +1.5 ps at FF
     - SIGNOFF PASS: setup +2.2 ps at SS, hold +1.5 ps at FF
     - ``runs/signoff-8.rst``

After the first fixes the worst paths at 1.111 ns ran from the correction
controls of a CORDIC cell through its gain corrector into the lower-element,
element and overflow event registers, at -4.2 ps in signoff-5 and -10.1 ps
in signoff-6. The third and fourth attempts worked on that path.

- Attempt 3 (signoff-7, commit be2d4a9) adds the corrector's carry-save rows
  with a Kogge-Stone carry tree, one function for both cells in
  ``rtl/mmse_pkg.sv`` (finding C13, checked on every input by ``make
  corrector-check``), and takes the diagonal cell's indefinite test from its
  operands rather than the shared adder (C14). ABC's speed script maps every
  cone of the flat design only as fast as the design's deepest path needs,
  so the corrector kept about 30 cells of depth at placement, against 16
  when mapped alone. A build that kept the corrector's hierarchy (C15) was
  slower still at placement and was stopped there. Signoff-7 passed at
  850 MHz and missed 900 MHz by 8.6 ps on five endpoints at the ends of the
  correction path and of one substitution lane.
- Attempt 4 (signoff-8, commit 1f7492f) keeps that RTL and adds a step to
  the ECO stage (``flow/eco_clock.tcl``). Each register whose setup is still
  within 5 ps after the sizing repair, and whose own launches and hold have
  room, gets a chain of one to three BUFx2 on its clock pin, about 10 ps
  each at SS, before hold repair. Placement, the tree, global and detailed
  routing repeated signoff-7's at the same thread count, and the step took
  12 registers (16 buffers), among them the five that missed in signoff-7,
  which launch with 227 ps or more to spare. Signoff-8 passed at both
  grades, with +2.2 ps of setup at SS at 900 MHz and +67.2 ps at 850 MHz.

A trial of the clock skew step on signoff-7's database before the ECO,
outside the flow, stopped in ``repair_design`` (RSZ-0074) on a net whose
global route the trial had not rebuilt. With that step left out, its
detailed routing had not converged (12 to 66 violations) when it was
stopped. In the flow (signoff-8) the same step routed with 0 violations.

Rotator loops and direction bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make loop-paths CORE_PERIOD_PS=1111`` (or 1176) reports every rotator loop
and direction-bit path by name, with its launch and capture clock arrival,
on a routed database with sign-off's extraction. The worst of each kind at
SS:

.. list-table::
   :header-rows: 1

   * - Layout
     - Period
     - Loops
     - Into a loop register
     - Into a direction copy
     - From a direction copy
   * - route-4 (release 1.1)
     - 1.176 ns
     - +36.8 ps
     - +5.3 ps
     - +857.0 ps
     - +109.0 ps
   * - route-4 (release 1.1)
     - 1.111 ns
     - -28.2 ps
     - -59.7 ps
     - +792.0 ps
     - +44.0 ps
   * - route-5 (signoff-5)
     - 1.176 ns
     - +103.0 ps
     - +74.7 ps
     - +806.7 ps
     - +83.1 ps
   * - route-5 (signoff-5)
     - 1.111 ns
     - +38.0 ps
     - +9.7 ps
     - +741.7 ps
     - +18.1 ps
   * - route-6 (signoff-6)
     - 1.176 ns
     - +83.0 ps
     - +77.8 ps
     - +852.4 ps
     - +118.8 ps
   * - route-6 (signoff-6)
     - 1.111 ns
     - +18.0 ps
     - +12.8 ps
     - +787.4 ps
     - +53.8 ps
   * - route-7 (signoff-7)
     - 1.176 ns
     - +117.7 ps
     - +74.5 ps
     - +855.8 ps
     - +115.2 ps
   * - route-7 (signoff-7)
     - 1.111 ns
     - +52.7 ps
     - +9.5 ps
     - +790.8 ps
     - +50.2 ps
   * - route-8 (signoff-8, release 1.2)
     - 1.176 ns
     - +117.7 ps
     - +74.5 ps
     - +855.8 ps
     - +121.4 ps
   * - route-8 (signoff-8, release 1.2)
     - 1.111 ns
     - +52.7 ps
     - +9.5 ps
     - +790.8 ps
     - +56.4 ps

Every path, by name with its launch and capture arrival, is in
``runs/route-6-loops-1111.txt`` and ``runs/route-6-loops-1176.txt`` for
route-6, in ``runs/route-7-loops-1111.txt`` and
``runs/route-7-loops-1176.txt`` for route-7, and in
``runs/route-8-loops-1111.txt`` and ``runs/route-8-loops-1176.txt`` for
route-8. The worst loop at 1.111 ns is in the column 1 diagonal cell and the
worst path into a loop register in the column 1 row 2 off-diagonal cell
(``steps_late[0]`` to ``x_held[17]``, launched at 298.9 ps and captured at
256.1 ps).

Stand-alone hand-off SDC
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/views_sdc.tcl`` writes the hand-off SDC from the project's SDC
with the reference registers of the port budgets named for each mode and
corner (``SEZANA_CORNER``). A single value cannot serve both corners,
because the mean clock arrival moves from 258.9 ps at SS to 164.8 ps at FF
on route-4. The file keeps the mode switch and ``CORE_PERIOD_PS``, so one
file serves both grades. ``make views-handoff`` times the routed database
with both SDCs at SS and FF and both periods and fails on any port slack
that differs by more than 0.1 ps. On route-4 all 2,680 agreed to 0.001 ps
(``doc/integration.rst``).

Bench time precision
~~~~~~~~~~~~~~~~~~~~

The 900 MHz design file runs the bench at a time precision of 100 fs. At
1 ps the 0.5555 ns half period rounded to 0.556 ns and the bench's core
clock ran at 1.112 ns. After about 1,400 cycles the bench's own edge
arithmetic had drifted a whole period, so two reset runs asserted
``core_rst_n`` on a clock edge and failed on the race (signoff-5). The
locked bench is unchanged.


Release 1.1
-----------

Release 1.1 is commit e3634ab, tagged ``release-1.1``, with layout route-4.
It is signed off at 850 MHz only. Its figures come from the clean ``make signoff`` of run
signoff-4 (flow variant ``base``, commit 3ea5d04, started at 0891203). The
commits after 3ea5d04 up to the tag change only the README, the run
records, the layout picture, ``runs/signoff.csv`` (written by that run's
``--record``) and the integration notes. ``signoff run --release`` passed
on that run's database.

After the tag, the ``registers`` and ``downdate`` bench runs gained the
checks that catch two more mutants, and the specification's OVERFLOW rule
was corrected to what the RTL, the model and ``doc/interface.rst`` do.
``signoff run --only design,bench,coverage,mutants,gatesim`` on signoff-4's
database passed with them (mutants 29 of 30 and 17 of 20 caught, against 28
and 16 in signoff-4), and the gate-level runs on the synthesized and the
routed netlist passed.

To rebuild it, check out the commit, link ``build/`` to an empty folder and
run ``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record``. On the project's
build machine (15 cores, 48 GB) signoff-4 took 2 hours 17 minutes, with a
CI run beside it for its first 15 minutes.

.. list-table::
   :header-rows: 1

   * - Stage of signoff-4
     - Minutes
   * - Synthesis, floorplan and placement
     - 15
   * - Clock tree
     - 7
   * - Global routing
     - 27
   * - Detailed routing
     - 25
   * - ECO stage
     - 17
   * - Fill and the final report
     - 6
   * - Views and the project's own checks
     - 23
   * - ``signoff run``
     - 16
   * - Loop path report
     - 1

At 10 threads the stages up to detailed routing gave the same database as
signoff-3 (104,655 placed cells, the same hold buffer counts, -17.5 ps at
SS before the ECO).


Release 1.0
-----------

Release 1.0 is commit 0891203, tagged ``release-1.0``, from run signoff-3.
It was not signed off.


Limits of the hand-off
----------------------

These limits were stated with release 1.1 and still hold at release 1.2
except where noted.

- The SRAM macros have typical-only timing and power views. Their paths are
  derated by 10% at SS and FF, and every timing and power figure that rests
  on them is an estimate.
- The Liberty models carry only the late clock-to-output of each output.
  The earliest arrivals at SS and FF are given in ``doc/integration.rst``
  for the top's hold check, and ``make views-ports`` reports but does not
  judge them. Output hold at the top must use those earliest arrivals.
- The four-state reset check runs on the netlist, because Icarus Verilog 13
  stops while it elaborates the RTL with ``rtl/mmse_rotation_array.sv:481:
  assert: ../expr_synth.cc:106: failed assertion expr_width() >=
  rsig->vector_width()``.
- The scan chains are checked by the project's own flush (``make
  scan-flush``), since sign-off does not trace them. There is no ATPG
  pattern set.
- Release 1.1's hand-off SDC sources ``/opt/signoff/sdc.tcl``, which sets
  the port budgets against the block's mean clock arrival. A top that reads
  it needs that file or the budgets written out. From commit f36fab8 on,
  ``make views`` writes a stand-alone SDC instead.
- ``duplicates`` on the tree lists 164 pairs (run at commit 52c01e5). The
  pairs that stay are the forward and back substitution modules (about 250
  lines, kept as they are at RTL freeze), the three fakeram behavioural
  models, testbenches that repeat the top's port lists and the unit
  benches' driver tasks, and the lane miter of ``make equiv-cmac-lane``,
  which repeats the lane's ports. The gain-correction function, which the
  diagonal and off-diagonal CORDIC cells each held, is one function in
  ``rtl/mmse_pkg.sv`` from commit be2d4a9 on.


Open items at release 1.2
-------------------------

- The 900 MHz grade passes with +2.2 ps of setup at SS (signoff-8, commit
  1f7492f). It rests on the ECO stage's clock skew step, which gave 12
  correction, event and lane registers a later capture clock (16 buffers).
  Without it the same layout missed by 8.6 ps (signoff-7, commit be2d4a9).
  The corrector's depth is the cause, because ABC maps every cone of the
  flat design only as fast as the design's deepest path needs, and the
  Kogge-Stone tree's depth was given back at synthesis (finding C15 and
  ``runs/signoff-7.rst``). A corrector mapped for its own depth, without
  slower logic around it, would give the margin at its cause.
- The RTL changes after freeze (findings C1 to C15 in
  ``doc/design_review.rst``) were proved equivalent at the ports. C1 to C9
  were proved on a scratch copy, where the diagonal cells' shift and mode
  copies were argued and their proof did not finish. C10, C13 and C14 are
  proved by ``make equiv-cmac-lane`` and ``make equiv-cordic-cells``
  (commit d0c48ea).
- A restructuring of the substitution lanes' round and issue stages was
  proved equivalent on a scratch copy but not landed. In full-design
  synthesis the lanes' slack moved by about 50 ps with the order of the
  sources alone, more than the change gained.
- The forward and back substitution modules still share about 250 lines
  that one module could hold.
- Sign-off's mutant check passes with the same four survivors as in release
  1.1 (``rtl/mmse_sequencer.sv:540``, ``rtl/mmse_back_subst.sv:311`` and the
  two overflow-fold conditions in ``rtl/mmse_rotation_array.sv``), traced as
  reaching no port at LANES = 2 and not proved equivalent. Several of the
  new gate enables are supersets of their loads, so a mutant that widens
  one changes no port, and sign-off set one aside in its draw.
- The unit benches under ``tests/unit`` are not run by any make target
  except the corrector's. The array bench's lint step stops on four
  Verilator warnings that the timing changes brought (``checks_armed``'s
  initial value, the unused ``hyperbolic`` and ``shift`` of the column loop,
  and one bit of ``launch_smear``), and its simulation passes. ``make
  bench`` builds without ``--assert``, so the array's assertions run only in
  sign-off's bench and the array bench.
- The project's own OpenSTA scripts time little of shift mode. With
  ``test_mode`` high the clock gates' test enable is held at 1, and OpenSTA
  then passes no clock edge through them. Sign-off times shift mode itself.
- The ECO stage only warns when its detailed routing leaves violations (it
  left none in signoff-5 to signoff-8), and its DRT-1231 retry has never
  triggered.
- The integration notes' layout, clock-tree and reference-register figures
  are those of route-4 (release 1.1) and were not regenerated for route-8.
