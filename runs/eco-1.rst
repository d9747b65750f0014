eco-1: the saturation-status ECO on route-8
===========================================

Layout ``eco1`` (flow variant ``eco1``) is route-8's final database with the
functional ECO of ``eco/saturation.patch`` applied by
``flow/eco_saturation.tcl``. The ECO adds STATUS.SATURATED (bit 3, W1C),
STATUS.CONFIG_APPLIED (bit 10, read-only) and ID.REVISION = 1; the function
is in ``doc/interface.rst`` and ``doc/specification.rst``.

The ECO'd layout was not completed: the last run of the stage, with tap
buffers, ended in its repair round with 10 router markers beside the register
port, and no ECO'd layout was signed off. The change, with the reset and
configuration mends of rows D1 to D5 in ``doc/design_review.rst``, now comes
in the main sources, and the layout is built from them (route-9,
``runs/route-9.rst``). The ECO's files are under ``eco/`` and run at commit
7810077 (``eco/README.rst``). Paths below are as they stood at that commit.

.. contents::
   :local:

The patch and its bench
-----------------------

``make eco-source`` copies ``rtl``, ``model`` and ``tests`` to
``build/eco/source`` and applies ``eco/saturation.patch`` (RTL, reference
model, bench and vectors). ``make eco-synth`` synthesises the copy with the
flow's settings (flow variant ``eco1_synth``); that netlist is
``files.synth`` of ``signoff/sezana_mmse_eco1.toml`` and
``signoff/sezana_mmse_eco1_900.toml``, so that sign-off's ``equiv`` proves
the ECO'd layout against the patched RTL. Against release 1.2's, that
netlist has 16 more registers, the ones the ECO stage adds.

The bench in the patch differs from the release bench only where the
function changed:

- ``ID_VALUE`` reads REVISION 1 (0x53A7_0021).
- New operations 0x21 to 0x27 of the case format (``POLL_CHECK``,
  ``SET_LATENCY``, ``CLEAR_RACE``, ``RACE_VERDICT``, ``OUTPUT_LATENCY``,
  ``CORE_RESET_AT``, ``SHOW``), used only by the new cases.
- The case generator lists SATURATED among the events, reads CONFIG_APPLIED
  in the ``registers`` run, and the reset cases wait for CONFIG_APPLIED
  after a configuration.
- The new checks of SATURATED, CONFIG_APPLIED and REVISION are folded into
  the ``saturate`` and ``registers`` runs (``Case.restart()``), so that the
  bench keeps its twelve runs, and the vectors are regenerated.
- ``+cases=FOLDER`` names the vector folder, so that the ECO's design files
  read the patched vectors from ``build/eco/source/tests/cases``.

Sign-off's bench on the patched copy passed 16 of 16 runs
(``make signoff-ci-eco``, which CI runs), coverage passed (3 of 3) and
mutants passed (2 of 2, with 3 survivors outside the new logic; every
mutant in the new logic was caught), both through
``signoff/sezana_mmse_eco1.toml``.

One weakness was found on the way and is listed, not fixed: CORE_READY can
read 1 for a few cycles after a core reset before it reads 0 again (release
1.2 does the same, at case lines 0x300 and 0x301).

The ECO stage
-------------

``make eco-layout`` copies route-8's ``6_final.odb`` and its SDC into the
``eco1`` variant as ``5_eco_start``, maps the new logic alone
(``eco/saturation_cells.sv`` by ``eco/saturation_cells.tcl``: 168 cells for
each of the four lanes, 12 for the core side of the status transfer and 25
for the register port) and runs ``flow/eco_saturation.tcl`` in OpenROAD,
then the flow's final report and GDS. The stage:

1. Times the start database at 1.111 ns at SS and FF in both modes, with
   its own extraction (the "before" column below), and keeps every net's
   guides.
2. Adds the 16 registers of the patched netlist (SDFHx1, named as synthesis
   names them), the new logic cells with their port maps, and the rewiring:
   the loads of the core's ``needs_status`` level move to the new status
   reasons, and the output buffers of ``hrdata[0]``, ``hrdata[3]`` and
   ``hrdata[10]`` take the new read data (REVISION, SATURATED,
   CONFIG_APPLIED). Reset nets are found by their simulated values behind
   each reset synchroniser.
3. Places each new cell at the centre of the pins it connects (clock, reset
   and scan enable left out), clocks each register from the nearest leaf of
   its bank's clock (the core or fabric register tree, or the gated clock of
   its bank's clock gate) whose registers all have 10 ps of setup and hold
   slack, and stitches it into a chain of its own clock root ahead of the
   nearest register of that root.
4. Legalises the new cells alone: fill and decap cells are lifted, the start
   cells are locked, and fill goes back wherever no new cell stands.
5. Releases the wires of every net that runs over a new cell on M1 to M3 or
   in a via from M1 or M2, and routes the new, rewired and released nets
   (incremental global route, then detailed route with every other net's
   wires fixed). Violations left after 20 iterations release every routed
   net whose guides come within 2 um of one, and routing runs again, three
   times at most. The routed change is saved as ``5_eco1_routed.odb``.
6. Extracts and times the whole design at 1.111 ns at SS and FF and repairs
   every endpoint within 5 ps of setup (sizing in place, on cells whose nets
   have at most 16 pins, then the clock skew step of ``flow/eco_clock.tcl``
   on registers whose clock stays under 345 ps), and every endpoint within
   10 ps of hold (``ECO_HOLD_MARGIN``). A sizing that would need a moved
   neighbour is undone. The repair cells are legalised with every earlier
   cell locked, and their nets are routed as in step 5.
7. Fills the gaps, extracts and times the result, and writes
   ``6_1_fill.odb``.

Route-8 rebuilt
---------------

Route-8 was rebuilt for this run in a fresh clone at commit 3d19821 with
``build/`` linked to an empty folder (``make finish FLOW_VARIANT=base
NUM_CORES=10``, 2 hours 32 minutes). Its ``6_final.odb`` has the MD5 of
signoff-8's (7f51a0fe...), and its own ECO step reported the same figures:
1,124 nets routed, 0 violations, setup +2.2 ps at SS and hold +1.5 ps at FF
at 1.111 ns. No file that the base flow reads changed between 3d19821 and
the commits below. The ECO runs used the same clone, brought up to each
commit named.

Trial of the stage on route-8 (status: not complete)
----------------------------------------------------

``make eco-layout NUM_CORES=10`` at commit a0ab6ba. The figures are the
stage's own extraction and timing at 1.111 ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO (route-8)
     - After the change's routing
   * - Setup WNS, SS (ps)
     - +2.2
     - -13.0
   * - Setup TNS (ps)
     - 0.0
     - -410.6
   * - Failing setup endpoints
     - 0
     - 61
   * - Hold WNS, FF (ps)
     - +1.5
     - -13.5 (2 endpoints)
   * - Max slew, max capacitance violations
     - 0, 0
     - 222, 4
   * - Instances, fill included
     - 245,553
     - 245,368

The change itself ran as planned: 13 and 3 inverted reset nets found, the
16 registers on leaves with 10 ps of room and in chains of their own clock
root (fabric registers in the fabric chain), 168, 12 and 25 cells of new
logic, one ``needs_status`` load moved, 130,444 fill cells lifted and
129,534 put back, and 2,036 nets over the new cells released, for 3,027
nets to route. The router went from 11,710 violations to 3 and ended its
20 iterations at 15 (21 minutes). Releasing the 452 nets within 2 um of
those 15 and routing again gave 767 at the first iteration and the same 15
at the end, in each of three retries (16 minutes each): the 15 are
end-of-line keep-out and spacing markers on M2 and M3 at five places
between x = 104.9 and 108.7 um, y = 98.7 and 102.0 um, beside the register
port's logic (``u_ahb_regs``), on nets of start cells and on one new fabric
cell's neighbour.

The timing loss comes from the new loads. The worst setup endpoints are the
top bits (17 to 15) of the substitution lanes' ``imaginary_part`` work
registers, whose outputs now also feed the new row-sum fetch, and the
lanes' ``sum_row[0]`` outputs exceed their capacitance limit (68.5 fF
against 46.1) from the fetch's select inputs. The new cells' inputs behind
them see slews up to 689 ps against 320.

The repair round then stopped at its first step: ``repair_design``
reported RSZ-0074 (a global route of start net ``_087572_`` that reaches
one of its two load gcells). The net is not one the ECO touched; its
driver's input slew comes from the new loads. Restarts from the saved
``5_eco1_routed.odb`` (``make eco-layout-resume``) with route-8's guides
given back to every net (59ae4eb), with guides made from the routed wires
of the rerouted nets (58c8ac4) and of every net (2efe6ce) stopped at the
same place. Route-8's guides of that net were read and cover its three
pins, so the guides are not the cause.

The 15 markers are the ECO's. On route-8's database as built, with one
two-pin net near the south-west corner released and every other net's
wires fixed, the router's first iteration over the whole die found no
violation (``detailed_route -droute_end_iter 1``, 4 threads), so route-8 is
clean by the router's own rules and the markers come from the new cells and
the wires routed around them. The nets within 2 um were released and did
not clear them, so their likely cause is the density of new cells and pins
at that spot; this was not shown.

With ``repair_design``'s error reported and the round going on (7f41418,
resumed from ``5_eco1_routed.odb``), sizing in place took setup from
-13.0 ps to -3.0 ps (17 cells resized, 75 endpoints at first, 2 left), the
clock skew step gave two registers one buffer each, and hold repair added
37 buffers and ended at -2.9 ps on ``u_core_link/needs_config``'s scan
input (RSZ-0064). That register is the next one in the chain for three of
the new core registers, and the last of them is clocked from the status
bank's gated leaf while ``needs_config`` is on the register tree. Three
sizings were undone because the wider cell would have had to move. The
round's incremental global route then stopped with GRT-0116 (congestion),
with guides made from the wires of every net at that trial.

With route-8's guides kept and the incremental global route allowing
congestion (428aebf, resumed from the same ``5_eco1_routed.odb``), the
stage ran to its end, and ``make eco-layout-resume`` wrote the final
report, ``6_final.odb`` and the GDS. This trial layout is not a release
candidate: it keeps the change's 15 markers and the repair's misses. The
stage's own table, at 1.111 ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (route-8)
     - After the change
     - After the repair round
   * - Setup WNS, SS (ps)
     - +2.2
     - -13.0
     - +2.8
   * - Setup WNS, FF (ps)
     - +217.3
     - +217.3
     - +218.1
   * - Hold WNS, SS (ps)
     - +14.2
     - -12.0
     - +14.6
   * - Hold WNS, FF (ps)
     - +1.5
     - -17.5
     - -4.2 (2 endpoints)
   * - Setup TNS (ps)
     - 0.0
     - -410.6
     - 0.0
   * - Max slew, max capacitance violations
     - 0, 0
     - 222, 4
     - 4, 4
   * - Routing violations
     - 0
     - 15
     - 15 (the repair's own routing: 0)

Cells added 762 (fill not counted), resized 12, moved 0, removed 0; nets
rerouted 3,638. The hold at FF read -17.5 ps after the change in the resumed
runs and -13.5 ps in the first run of the stage on the same database; the
difference was not traced. The repair round's 420 nets routed with no
violation in one pass.

Sign-off's frozen check on the trial layout (``signoff run
signoff/sezana_mmse_eco1.toml --only frozen``, the layout copied to variant
``eco1_trial``) passed its five kept items (ports, pins, pin order,
outline, placement) with the figures cells added 762, removed 0, resized
12, moved 0 and nets rerouted 3,561. Its first run failed the
configuration's exception for the fill cells, which matched no change, so
that exception was taken out (81baf31). ``make signoff-ci-eco``
passed again after it.

Next
----

The fixes below follow from the trial and are committed; the section after
this one gives the run that tried the first two.

- Tap buffers (70491dc): each start register that a lane's new logic reads
  drives it through a buffer beside the register (BUFx4 for the row-sum
  fetch's selects, BUFx2 for the rest, 109 a lane), against the 13 ps lost
  to the direct loads and the capacitance misses on ``sum_row[0]``.
- Chain position (70491dc): a new register goes ahead of a register on its
  own clock leaf where the leaf has one, against the 2.9 ps shift-hold miss.
- Open, not yet addressed: the 15 markers beside the register port (the
  new cells' density there is the likely cause; spreading those cells is
  the next step to try), RSZ-0074 in ``repair_design`` (cause not found),
  hold at FF of at least +6 ps (the trial ended at -4.2 ps), and the
  ``nets_rerouted`` goal of the ECO configurations (3,000), which the
  trial's 3,638 exceeds; the goal is to be set from a run that passes.
- No attempt at 900 MHz on an ECO'd layout has been judged by sign-off yet,
  so none of the three attempts allowed before a 900 MHz miss is
  listed has been used.

Second run of the stage, with the tap buffers and chain positions
-----------------------------------------------------------------

``make eco-layout NUM_CORES=10`` at commit e7dfdf2, in the same clone. The
436 tap buffers went in, and the new status registers joined their chains
ahead of registers on their own leaves (``status_data[13]`` and ``[14]``
ahead of ``status_data[4]`` and ``[0]`` on the status bank's gated leaf).
2,782 nets over the new cells were released, for 4,141 nets to route. The
router ended at 10 markers, and one retry with the 423 nets within 2 um
released ended at the same 10, so the retries stopped there (4,458 nets
routed in all). The markers sit at two of the first run's places (x = 104.9
and 105.7 um, y = 102.0 and 101.4 um) and at one new one (108.6, 98.2),
beside start cells of the register port. That the same two places fail
with a different set of new cells points at the new cells' pin access
next to those start cells; one site of padding for new cells in the
legalisation is the next step to try.

The stage's timing after the change, at 1.111 ns, against the first run:

.. list-table::
   :header-rows: 1

   * - Figure
     - First run, after the change
     - Second run, after the change
   * - Setup WNS, SS (ps)
     - -13.0
     - -13.8
   * - Setup TNS (ps)
     - -410.6
     - -38.8
   * - Failing setup endpoints
     - 61
     - 5
   * - Hold WNS, FF (ps)
     - -13.5
     - +1.7 (none failing)
   * - Max slew, max capacitance violations
     - 222, 4
     - 0, 0

The work registers' top bits no longer fail, and the slew and capacitance
misses are gone. The five failing endpoints are the forward lanes'
``multiply_operand0`` registers (-13.8 ps at worst), the operand select
that carries the 900 MHz worst path, whose selects now also drive the tap
buffers. The run was still in its repair round when this record was
written; its end is not recorded here.
