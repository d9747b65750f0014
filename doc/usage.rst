Using the Sezana-MMSE repository
================================

The repository holds the RTL of Sezana-MMSE with its model and testbenches,
the settings that harden it flat on ASAP7 with OpenROAD-flow-scripts, the
project's own checks, and the sign-off configurations of both speed grades.
Every command runs from the repository's root, and every result goes under
``build/``, which you can link to a folder elsewhere.

Tools
-----

You need the ``signoff`` command, whose verdict ``SIGNOFF PASS`` is the
sign-off of this block, OpenROAD-flow-scripts in ``$FLOW_HOME`` with the
ASAP7 platform, Yosys with ``read_slang``, Verilator, Icarus Verilog,
``tclsh``, ImageMagick (``convert``, for the layout picture only) and
Python 3. The equivalence proofs also need SymbiYosys.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make ci``
     - The test command, run by ``.ci/run``. It runs sign-off's source
       checks (lock, design, bench, mutants and coverage at 850 MHz, then
       design, bench and coverage at 900 MHz on the same RTL), the reset runs
       and their bad inputs, the gain corrector check, and the flow through
       global placement with its constraint and floorplan checks, side by
       side. Then it runs ``signoff run --early`` of both configurations
       on the placed database.
   * - ``make bench``, ``make bench-reset``
     - Every bench run on the RTL, and the reset runs with the transfer
       monitor. ``make bench-reset-bad`` must fail on each forced fault.
   * - ``make cases``, ``make reset-cases``
     - Regenerate the bench and reset vectors from the model.
   * - ``make synth``, ``make floorplan``, ``make place``, ``make cts``,
       ``make route``, ``make finish``
     - The flow stages to the routed database and GDS, with results under
       ``build/flow``. ``FLOW_VARIANT`` names the run. The routing stage ends
       with the ECO stage (``flow/eco.tcl``), which repairs what extraction
       of the routed wires shows and routes the changed nets again.
       ``make finish`` then runs ``make route-repair`` and ``make vt-trim``.
   * - ``make route-repair``
     - Routes again, in a session of its own, the signal nets that the
       router's last report names (``flow/route_repair.tcl``), with guides
       made from their own wires, up to three times while the count falls,
       and then the fill, the final report and the GDS again. A clean report
       leaves the database as it is.
   * - ``make vt-trim``
     - Swaps Vt flavours on the filled database, which keeps footprints and
       wires. The launch register of each hold path within 2 ps at FF
       (``flow/hold_trim.tcl``) gets the next slower flavour where it keeps
       40 ps of setup at SS. Then the slowest cell of each path within 5 ps
       of setup at 1.111 ns gets SLVT (``flow/vt_trim.tcl``), unless its
       output has less than 15 ps of hold at FF. The final report and the
       GDS are then written again.
   * - ``make signoff``
     - The layout from a clean checkout to GDS (``make finish``), then the
       hand-off views, the project's own checks, ``signoff run`` of
       ``signoff/sezana_mmse.toml`` (850 MHz) and of
       ``signoff/sezana_mmse_900.toml`` (900 MHz), and the loop path report
       at both periods. It fails if any of them fails.
       ``SIGNOFF_ARGS=--record`` records the figures. Release 1.2 is signed
       off by the same target at tag ``release-1.2``, and the
       saturation-status ECO on route-8 by ``make signoff`` at commit
       7810077 (``eco/README.rst``).
   * - ``make scan-chains-bad``
     - The chain trace on a database in which a fabric and a core register
       trade places, which it must reject for chains with two clock roots.
   * - ``make unit``
     - The array, control, substitution and corrector unit benches.
   * - ``make views``
     - The hand-off views under ``build/views``: GDS, LEF, Liberty at SS and
       at FF (each from its own session), scan netlist, SPEF and a
       stand-alone SDC. It then runs ``make views-ports``, which checks the
       models' port timing against the block's own, and ``make
       views-handoff``, which checks the SDC's port slacks against the
       project SDC's. ``make views-handoff-bad`` must fail. ``make
       views-handoff-both`` reports how far the SDC's registers for both
       corners move the port slacks of a one-corner session.
   * - ``make check-floorplan``
     - The floorplan and scan rules on the placed database. ``make
       check-floorplan-bad`` must reject the old outline.
   * - ``make check-clock-tree``, ``make check-vt``
     - Insertion delay and skew at every clock sink, macro pins included (SS
       and FF, func and shift, 350 ps), and the SLVT share (35%).
   * - ``make scan-flush``, ``make reset-check``
     - The scan flush and the four-state reset check on a placed or routed
       netlist (Icarus).
   * - ``make loop-paths CORE_PERIOD_PS=1111``
     - Every rotator loop and direction-bit path by name at SS, with launch
       and capture clock arrival, on the routed database with sign-off's
       extraction, at the given core period (1111 or 1176).
   * - ``make path-classes CORE_PERIOD_PS=1111``
     - Every failing setup endpoint at SS with sign-off's extraction, sorted
       into path classes.
   * - ``make designs``
     - Writes ``designs/sezana_mmse_900.json`` from ``design.json``. CI
       checks that the two agree.
   * - ``make corrector-check``
     - The CORDIC gain corrector on every 20-bit input in both modes against
       the product rounded half up, then on a copy with a broken carry tree,
       which must fail. It is part of ``make ci``.
   * - ``make equiv-cmac-lane``, ``make equiv-cordic-cells``
     - The equivalence proofs of the substitution lane's rounding change
       (finding C10) and of the CORDIC cells' corrector and sign test (C13,
       C14) against their parent commits, each with broken copies that must
       fail (SymbiYosys and Yosys, 5 and 13 minutes).
   * - ``make equiv-stream-input``, ``make equiv-offdiagonal-copies``,
       ``make equiv-column0-source``, ``make equiv-diagonal-lead``,
       ``make equiv-diagonal-copies``, ``make equiv-reciprocal``,
       ``make equiv-event-registers``
     - The equivalence proofs of design review rows C1 to C9
       (``tests/equiv/equiv.mk``), each against its parent commit and each
       with broken copies that must fail. The rows of ``doc/design_review.rst``
       name the target of each.
   * - ``make equiv``
     - Every equivalence proof above, with a verdict and time for each in
       ``build/equiv/verdicts.txt``; it fails if any proof fails.
   * - ``make report-paths``
     - The worst paths and the loops on a placed database.
   * - ``make unit-breakdown``
     - Cells and area by unit from a synthesis that keeps the hierarchy.
   * - ``make picture``
     - The README's layout picture, ``runs/routed.png``, from
       ``PICTURE_ODB`` (by default the routed database of the ``base``
       variant).

Layout picture
--------------

``make picture`` reads the database in OpenROAD, writes a cell map and a
macro drawing under ``build/picture``, and joins them with ImageMagick. It
takes about half a minute. Cells are coloured by the unit at the first
level of their instance name. Synthesis leaves most combinational cells
without a hierarchical name, so each of those takes the unit of the nearest
named cell through the netlist, across nets of at most 16 pins. Cells that
drive a clock net, and dummy loads on one, are the clock tree. Buffers that
the resizer named after its step (``hold12``, ``load_slew3``) are drawn
apart. The README's caption gives the colours, and they are set in
``scripts/layout_picture.tcl``.

To draw another database, give its path:

.. code-block:: sh

   make picture PICTURE_ODB=path/to/6_final.odb

Continuous integration
----------------------

``.ci/run`` checks the tools and runs ``make ci``. The source checks and the
reset runs run beside the flow through global placement, which takes most of
the time. The flow is kept in CI with its constraint and floorplan checks
and ``signoff run --early`` of both configurations on the placed database.

Each time below is for ``.ci/run`` on a clean clone with an empty ``HOME``
on the project's build machine (15 cores, 48 GB).

.. list-table::
   :header-rows: 1

   * - Commit
     - Time
     - Load beside it
   * - 0891203 (one configuration)
     - 14 min 30 s
     -
   * - d2bebe0
     - 19 min 29 s
     - a full ``make signoff`` on 6 threads
   * - 90f8a10
     - 27 min 31 s
     - two ``signoff run`` on 4 cores each
   * - d0c48ea
     - 35 min 11 s
     - two full ``make signoff`` runs and an ECO trial
   * - 92e12df
     - 24 min 41 s
     - two flows
