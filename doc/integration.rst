Sezana-MMSE integration
=======================

Sezana-MMSE (``sezana_mmse``) is a flat ASAP7 block with ten SRAM macros. It
takes the channel tracker's vectors on a 128-bit stream, returns the layer
estimates to the demapper on a second stream, and is programmed over an
AHB-Lite port. The streams run on ``core_clk`` at 850 MHz and the register
port on ``fabric_clk`` at 400 MHz, and the two clocks are asynchronous. This
guide gives what you need to place, connect, time and start the block in the
SoC top. The ports, registers and framing rules are in
``doc/interface.rst`` and the design behind them is in
``doc/specification.rst``.

Each figure names the run that made it. Layout, clock-tree and model figures
come from run route-4, the routed database of release 1.1 that ``make
signoff`` built from a clean checkout (commit 3ea5d04, started at 0891203;
flow variant ``base``), with the scripted ECO after detailed routing, and
from the views that ``make views`` wrote from it. Sign-off figures come from
run signoff-4 on the same database, which gives SIGNOFF PASS at 850 MHz.

Release 1.2 (route-8, run signoff-8, commit 1f7492f) keeps the outline, the
macro placement, the pins and the power grid of route-4,
and is signed off at 850 MHz and at 900 MHz. Its own figures are in the
README and in ``runs/signoff-8.rst``: the clock tree reaches its sinks in
245.7 to 334.7 ps at SS (89.0 ps skew) and 153.3 to 210.4 ps at FF, against
route-4's 303.5 ps worst. The route-4 figures below were not regenerated
for route-8; ``make views`` on route-8 passed the models' port-timing check
and the stand-alone SDC's 2,680 port slacks. At 900 MHz set
``CORE_PERIOD_PS`` to 1111; nothing else in this guide changes with the
grade.


Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the routed database.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Run
   * - ``sezana_mmse.gds``
     - Layout. The macros are empty cells, because the kit's fakeram and
       fakeregfile macros have no layout.
     - route-4
   * - ``sezana_mmse.lef``
     - Abstract with the signal pins, the M9 supply pins and the
       obstructions
     - route-4
   * - ``sezana_mmse_ss.lib``, ``sezana_mmse_ff.lib``
     - Timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), functional
       mode, from the extracted parasitics
     - route-4
   * - ``sezana_mmse.v``
     - Scan netlist without fill, taps and decaps
     - route-4
   * - ``sezana_mmse.spef``
     - Extracted parasitics, nominal RC
     - route-4
   * - ``sezana_mmse.sdc``
     - Stand-alone constraints for the modes ``func`` and ``shift`` at both
       speed grades, with the reference registers of the port budgets named
     - route-4

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

``sezana_mmse.sdc`` needs no file beside the views. It is
``constraints/sezana_mmse.sdc`` with the port budgets counted from named
register clock pins, where the project SDC has the sign-off tool measure the
mean clock arrival. ``scripts/views_sdc.tcl`` writes it from the registers
that the tool picks on the routed database, each mode and corner timed in an
OpenROAD session of its own. The first line names the script and the
database.

Set ``SIGNOFF_MODE`` to ``func`` or ``shift`` and ``CORE_PERIOD_PS`` to 1176
for the 850 MHz grade or 1111 for 900 MHz, as for the project SDC. The file
stops if the period is missing. In a session with one corner, also set
``SEZANA_CORNER`` to ``slow`` or ``fast``, which takes the register nearest
that corner's mean. Without it the budgets count from the register nearest
the means of both corners, for a session that times both. On route-4 that
register moves the port slacks of a one-corner session by up to 0.42 ps at SS
and 0.26 ps at FF against the project SDC, more than its distance from the
mean, because setup counts from its late arrival and hold from its early one.
Read the file once in a session, because OpenSTA can crash after an input
delay with a reference pin is replaced.

The mean moves with the corner, on ``core_clk`` from 258.9 ps at SS to
164.8 ps at FF, so no fixed latency can stand in for it. The table gives the
func-mode registers of route-4, which the hand-off SPEF and sign-off's SPEF
both give. The shift-mode
registers, which the file also names, lie within 0.09 ps of their corner's
mean, and the shift register for both corners within 0.29 ps of either.

.. list-table:: Reference registers in func mode, route-4
   :header-rows: 1

   * - Clock
     - ``SEZANA_CORNER``
     - Register clock pin
     - From the SS mean (ps)
     - From the FF mean (ps)
   * - ``core_clk``
     - ``slow``
     - ``u_forward_subst/g_lane[0].u_lane/g_vector[0].g_element[2].real_part[5]$_DFF_P_/CLK``
     - -0.003 (mean 258.927)
     -
   * - ``core_clk``
     - ``fast``
     - ``u_back_subst/g_lane[1].u_lane/round_total1[26]$_DFF_P_/CLK``
     -
     - -0.002 (mean 164.752)
   * - ``core_clk``
     - not set
     - ``u_back_subst/factor_exponent[7]$_DFF_P_/CLK``
     - -0.039
     - -0.041
   * - ``fabric_clk``
     - ``slow``
     - ``u_ahb_regs/last_kept_group[0]$_SDFF_PP0_/CLK``
     - +0.004 (mean 119.383)
     -
   * - ``fabric_clk``
     - ``fast``
     - ``u_ahb_regs/config_data[13]$_DFF_P_/CLK``
     -
     - +0.001 (mean 75.476)
   * - ``fabric_clk``
     - not set
     - ``u_ahb_regs/status_word[7]$_DFF_P_/CLK``
     - +0.221
     - -0.237

``make views-handoff`` times the routed database in func mode at both grades
and both corners, once with each SDC, and fails on any port whose worst setup
or hold slack differs by more than 0.1 ps. For route-4 all 2,680 timed port
slacks agree to 0.001 ps. ``make views-handoff-bad`` shows that the check
rejects an SDC that counts from the latest register of each clock, 25.3 ps
after the mean of ``core_clk`` at SS.


Outline and pins
----------------

Outline
~~~~~~~

The outline is set in ``flow/config.mk`` by ``CORE_WIDTH``, ``CORE_HEIGHT``
and ``CORE_MARGIN_UM``. The die adds the margin on every side, and its origin
is the lower-left corner.

.. list-table::
   :header-rows: 1

   * - Source
     - Core (um)
     - Core origin (um)
     - Die (um)
   * - ``flow/config.mk``
     - 225.720 x 150.390
     - (2.16, 2.16)
     - 230.040 x 154.710
   * - route-4 (its floorplan check, DEF rows and LEF)
     - 225.720 x 150.390
     - (2.16, 2.16)
     - 230.040 x 154.710

Placement
~~~~~~~~~

Place the block in R0. The LEF has no ``SYMMETRY`` statement, and every
figure in this guide refers to R0. Put its origin at a multiple of 2.16 um in
x and y from the origin of the top's tracks. The M4 and M5 tracks
(0.048 um), the M9 tracks (0.08 um), the rows (0.27 um) and the sites
(0.054 um) all repeat every 2.16 um, so the pins and supply straps then sit
on the top's grid as they sit on the block's.

Pins
~~~~

Signal pins sit on M4 on the west and east edges and on M5 on the north and
south edges, as ``flow/io.tcl`` places them. The position of each port is
listed in the appendix. Both tables are generated by
``scripts/port_table.py`` from the LEF.

.. begin generated: pin-summary

.. Generated by scripts/port_table.py from /var/cache/sezana/clean5_build/views/sezana_mmse.lef of run route-4. Do not edit by hand.

Run route-4: outline 230.040 x 154.710 um, 390 signal ports.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position along the edge (um)
     - Ports on it
   * - West
     - M4
     - 140
     - 62.172 to 91.740
     - s_axis_tdata[127:0], s_axis_tlast, s_axis_tready, s_axis_tuser[8:0], s_axis_tvalid
   * - North
     - M5
     - 108
     - 13.116 to 225.948
     - fabric_clk, fabric_rst_n, haddr[11:0], hrdata[31:0], hready, hreadyout, hresp, hsel, hsize[2:0], htrans[1:0], hwdata[31:0], hwrite, scan_en, scan_in[8:0], scan_out[8:0], test_mode
   * - East
     - M4
     - 140
     - 62.172 to 82.620
     - m_axis_tdata[127:0], m_axis_tlast, m_axis_tready, m_axis_tuser[8:0], m_axis_tvalid
   * - South
     - M5
     - 2
     - 115.020 to 134.940
     - core_clk, core_rst_n

Every pin centre lies on a routing track of the platform's make_tracks.tcl.

.. end generated: pin-summary

``core_clk`` is placed by location at the middle of the south edge and is
0.4 um long, twice the other pins. On this outline its centre falls on an M5
track.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

Signals inside the block use M2 to M7, M1 carries the cell rails, and M8 and
M9 carry only the power mesh. The abstract is written with
``write_abstract_lef -bloat_occupied_layers``, so every layer in use is
blocked over the whole outline.

.. begin generated: obstructions

.. Generated by scripts/port_table.py from /var/cache/sezana/clean5_build/views/sezana_mmse.lef of run route-4. Do not edit by hand.

.. list-table::
   :header-rows: 1

   * - Layers
     - Obstruction (um)
   * - LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, M1, M2, M3, M4, M5, M6, M7, M8, M9
     - (0.000, 0.000) to (230.040, 154.710)

.. end generated: obstructions

No layer is free over the block, M8 and M9 included. Route the top's signals
around it.


Power grid
----------

The grid is defined in ``flow/pdn.tcl``. M1 and M2 carry the rails and M5 and
M6 the lower straps, a pair every 5.4 um. M7 carries vertical straps 0.288 um
wide in VDD and VSS pairs every 10.8 um, which take the M6 grid up to M8, so
that no via stack runs straight from M5 to M8 and leaves pads on M6 wider
than the layer allows. M8 carries horizontal straps 1.6 um wide in pairs
every 21.6 um. None of these are pins. M9 carries vertical straps 1.6 um wide
with 1.6 um between VSS and VDD, a pair every 21.6 um, and these are the
block's supply pins. Each M9 strap runs from the south edge to the north
edge, and the LEF adds a 0.04 um stub at each end where your straps abut.

.. begin generated: supply-straps

.. Generated by scripts/port_table.py from /var/cache/sezana/clean5_build/views/sezana_mmse.lef of run route-4. Do not edit by hand.

===  =====  =======  =======  ======  =======
Net  Layer  x from   x to     y from  y to
===  =====  =======  =======  ======  =======
VDD  M9     8.560    10.160   0.000   154.710
VDD  M9     30.160   31.760   0.000   154.710
VDD  M9     51.760   53.360   0.000   154.710
VDD  M9     73.360   74.960   0.000   154.710
VDD  M9     94.960   96.560   0.000   154.710
VDD  M9     116.560  118.160  0.000   154.710
VDD  M9     138.160  139.760  0.000   154.710
VDD  M9     159.760  161.360  0.000   154.710
VDD  M9     181.360  182.960  0.000   154.710
VDD  M9     202.960  204.560  0.000   154.710
VDD  M9     224.560  226.160  0.000   154.710
VSS  M9     5.360    6.960    0.000   154.710
VSS  M9     26.960   28.560   0.000   154.710
VSS  M9     48.560   50.160   0.000   154.710
VSS  M9     70.160   71.760   0.000   154.710
VSS  M9     91.760   93.360   0.000   154.710
VSS  M9     113.360  114.960  0.000   154.710
VSS  M9     134.960  136.560  0.000   154.710
VSS  M9     156.560  158.160  0.000   154.710
VSS  M9     178.160  179.760  0.000   154.710
VSS  M9     199.760  201.360  0.000   154.710
VSS  M9     221.360  222.960  0.000   154.710
===  =====  =======  =======  ======  =======

.. end generated: supply-straps

Connect your M9 mesh to these straps. Run your M9 straps in line with the
block's, with the same width, and join them at the north and south edges.
Your mesh must therefore have the block's pitch of 21.6 um and line up with
the strap positions in the table. The block has no supply pin on any other
layer.


Clocks
------

The ``core_clk`` tree starts at the south pin and the ``fabric_clk`` tree at
the north pin. The top balances the block against the tracker and the
demapper, which share ``core_clk`` with the block without synchronisers, so
the insertion delay to the port registers of each stream is what your tree
must match.

``make check-clock-tree`` (``scripts/clock_tree.tcl``) measures the late
arrival of the rising edge at every sink, with the extracted SPEF, the SDC's
5% derate and the SDC's driving cell on the clock pin. Func and shift give
the same figures, and the port-register rows are reported in func only.

.. list-table:: Insertion delay (ps), route-4, ``make check-clock-tree``
   :header-rows: 1

   * - Sinks
     - SS min
     - SS mean
     - SS max
     - FF min
     - FF mean
     - FF max
   * - All ``core_clk`` sinks (8,822 register and 16 macro clock pins)
     - 231.0
     - 279.3
     - 303.5
     - 139.6
     - 177.2
     - 200.5
   * - Macro clock pins (16)
     - 231.0
     - 265.5
     - 281.6
     - 139.6
     - 163.6
     - 178.0
   * - Register clock pins (8,822)
     - 239.8
     - 279.4
     - 303.5
     - 149.2
     - 177.3
     - 200.5
   * - Input stream port registers (411)
     - 239.8
     - 279.0
     - 299.6
     - 149.2
     - 175.7
     - 198.2
   * - Output stream port registers (141)
     - 272.7
     - 282.8
     - 293.2
     - 172.2
     - 180.3
     - 189.9
   * - ``fabric_clk`` sinks (111 register clock pins)
     - 123.9
     - 129.5
     - 132.9
     - 78.8
     - 81.4
     - 83.7
   * - Register port registers (57, ``fabric_clk``)
     - 123.9
     - 129.1
     - 132.9
     - 78.8
     - 81.2
     - 83.7

A port register is found by a walk over the netlist from the ports, through
logic, that stops at registers and macros. The input stream rows count the
registers that ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``,
``s_axis_tlast`` and ``m_axis_tready`` reach and those that drive
``s_axis_tready``. The output stream rows count those that drive the
``m_axis`` outputs and ``s_axis_tready``, so the registers behind
``s_axis_tready`` are in both. The register port row counts those of the
``h`` ports. The macro mean is taken over the 16 pin figures that the check
prints to 0.1 ps.

Sign-off measures the tree in its own way, at the midpoint of early and late
arrival, and the SDC counts the port budgets from the mean of these arrivals
over all registers of a clock. Sign-off holds every port register to within
5% of the period of that mean, 58.8 ps on ``core_clk`` and 125 ps on
``fabric_clk``.

.. list-table:: Port registers (ps), signoff-4, mode func
   :header-rows: 1

   * - Clock
     - Port registers
     - Mean arrival SS
     - Mean arrival TT
     - Mean arrival FF
     - Largest distance of a port register from the mean (SS, TT, FF)
   * - ``core_clk``
     - 548
     - 258.9
     - 196.6
     - 164.8
     - 35.6, 28.6, 25.5
   * - ``fabric_clk``
     - 57
     - 119.4
     - 90.2
     - 75.5
     - 4.1, 2.7, 2.0

The Liberty models state the tree as clock-tree paths on the clock pins,
measured without the driving cell and without derate, which is why they read
lower than the insertion delays above. Use them if your clock-tree tool balances to the
model.

.. list-table:: Clock-tree paths in the Liberty models (ps, rising edge), route-4
   :header-rows: 1

   * - Clock
     - SS min
     - SS max
     - FF min
     - FF max
   * - ``core_clk``
     - 188.3
     - 255.9
     - 124.8
     - 178.5
   * - ``fabric_clk``
     - 88.0
     - 100.6
     - 61.8
     - 69.2

In the route-4 models the ``core_clk`` pin loads your tree with 14.2 fF at SS
and 15.2 fF at FF, and ``fabric_clk`` with 9.9 fF and 10.9 fF.


Port timing
-----------

The models count from the edge at the block's clock pin and include the
block's insertion delay. The budgets in ``doc/interface.rst`` (Ports) give
the external share of each cycle and count from the mean clock arrival at the
block's registers, which is where your tree must put the edge at the
tracker's and the demapper's registers. Time the top with the models, or with
the netlist and SPEF. The bound columns give the largest setup or
clock-to-output that meets the budget with any port-register insertion that
the models' clock-tree paths allow. An input meets it when its setup is at
most ``T - U - E - max path``, and an output when its clock-to-output is at
most ``T - U - E + min path``, with the period ``T``, the setup uncertainty
``U`` and the external share ``E``. The bounds leave out the derates, which
the models do not carry, so a group that comes close to its bound must be
timed with derates at the top.

``make views`` checks the models against the block's own timing of the same
database and SPEF (``make views-ports``). In route-4 every setup, hold and
late clock-to-output arc of both models is within 5 ps of the block, the
worst by 2.6 ps at SS and 1.8 ps at FF (``m_axis_tdata[22]``).

.. list-table:: Inputs (ps), route-4 models
   :header-rows: 1

   * - Ports
     - Clock
     - External share
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Setup bound SS, FF
   * - ``s_axis_tdata``
     - ``core_clk``
     - 470
     - -3.2
     - 144.4
     - -40.5
     - 110.1
     - 415.1, 492.5
   * - ``s_axis_tuser``, ``s_axis_tvalid``, ``s_axis_tlast``
     - ``core_clk``
     - 470
     - 376.5
     - 163.1
     - 245.3
     - 103.6
     - 415.1, 492.5
   * - ``m_axis_tready``
     - ``core_clk``
     - 590
     - 145.2
     - 108.4
     - 85.6
     - 98.4
     - 295.1, 372.5
   * - ``hsel``, ``hwrite``, ``hready``, ``haddr``, ``htrans``, ``hwdata``
     - ``fabric_clk``
     - 1,125
     - 217.0
     - 34.3
     - 88.7
     - 35.3
     - 1,199.4, 1,230.8

.. list-table:: Outputs (ps), route-4 models, at the SDC's loads
   :header-rows: 1

   * - Ports
     - Clock
     - Load (fF)
     - External share
     - Clock-to-output SS
     - Clock-to-output FF
     - Bound SS, FF
   * - ``s_axis_tready``
     - ``core_clk``
     - 4
     - 470
     - 634.7 to 646.6
     - 365.8 to 370.8
     - 859.3, 795.8
   * - ``m_axis_tdata``
     - ``core_clk``
     - 10
     - 590
     - 354.8 to 499.7
     - 219.8 to 286.0
     - 739.3, 675.8
   * - ``m_axis_tuser``, ``m_axis_tvalid``, ``m_axis_tlast``
     - ``core_clk``
     - 10
     - 590
     - 407.2 to 610.7
     - 245.7 to 350.4
     - 739.3, 675.8
   * - ``hrdata``, ``hreadyout``
     - ``fabric_clk``
     - 5
     - 1,125
     - 315.6 to 517.9
     - 172.8 to 289.1
     - 1,388.0, 1,361.8

Sign-off times the ports with the SDC's derates. In signoff-4 every port
path meets setup and hold at SS, TT and FF. The closest is
``s_axis_tuser[0]`` into a split clock-gate enable of
``u_stream_in/u_update_gate``, with 2.2 ps to spare at SS against its 470 ps
share, although its model setup of 376.5 ps is 38.6 ps inside the bound
before derates: time the ``s_axis_tuser`` group at the top with the
derates. (In signoff-3, before the ECO, ``s_axis_tuser[4]`` missed by
8.2 ps on the same kind of path.)

The hold figures of the inputs are how long after the edge at ``core_clk`` the
data must stay, up to 163.1 ps at SS on ``s_axis_tuser[3]`` and 110.1 ps at FF
on ``s_axis_tdata[50]``. Clocked together with the block's port registers,
which the models place no earlier than 188.3 ps at SS and 124.8 ps at FF, the
tracker's registers change their outputs after that. If your tree clocks them
earlier, add the difference as delay on the stream.

The models carry only the late clock-to-output. Each output arc has a single
delay, which the model also gives for the early case, so the models cannot
check hold at the demapper or at the bus master. Use the block's earliest
clock-to-output from ``make views-ports`` for that check. It counts from the
edge at the block's clock pin, at the SDC's load, and carries no derate or
uncertainty, so apply the SDC's 5% early derate and 8 ps hold uncertainty as
for the models. The models' single delay is up to 217.4 ps later than these
arrivals (``hrdata[2]`` at SS).

.. list-table:: Earliest clock-to-output (ps), route-4, ``make views-ports``
   :header-rows: 1

   * - Ports
     - Clock
     - SS
     - FF
     - Earliest port (SS, FF)
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid``, ``m_axis_tlast``
     - ``core_clk``
     - 337.3
     - 210.1
     - ``m_axis_tdata[122]``, ``m_axis_tdata[1]``
   * - ``s_axis_tready``
     - ``core_clk``
     - 491.9
     - 295.8
     - ``s_axis_tready``
   * - ``hrdata``, ``hreadyout``
     - ``fabric_clk``
     - 253.2
     - 144.1
     - ``hrdata[14]``

In signoff-4 the outputs meet hold against a zero external delay by 102.3 ps
at SS and 50.1 ps at FF, both on ``m_axis_tdata``.

Some inputs have no arc because they reach no register: ``haddr[1:0]``,
``hsize``, ``htrans[0]`` and ``hwdata[31:15]``. ``hresp`` and the reserved
read-data bits of ``hrdata`` are constant 0. The resets are asynchronous.
The SDC bounds each reset pin to 1,176 ps into the registers it
reaches, which the models state as setups of -190.9 ps (``core_rst_n``) and
-93.1 ps (``fabric_rst_n``) at SS. The scan ports and the test controls have
no arcs in the models, because ``test_mode`` is 0 in the functional mode.
Time them in shift mode from the netlist with the SDC.

What the top supplies
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - The block was closed with
     - What you provide
   * - Input drive
     - ``BUFx4_ASAP7_75t_R`` on every input, clock pins included
     - A driver at least that strong on each input. The models carry no
       driver. Apart from the clock pins, the largest input pin is
       ``test_mode`` at 8.4 fF (route-4, FF model).
   * - Output load
     - 4 fF on ``s_axis_tready``, 10 fF on the ``m_axis`` outputs, 5 fF on
       ``hreadyout``, ``hresp``, ``hrdata`` and ``scan_out``, 5 fF on every
       output in shift
     - Loads within these, or a check with the models' load tables
   * - Clock uncertainty
     - 35 ps setup on ``core_clk``, 75 ps setup on ``fabric_clk``, 8 ps hold
       on both
     - At least these on the interface paths
   * - Derates
     - 5% early and late on cells and nets, 10% on the macros
     - The same when you time the block from its netlist
   * - Clock relation
     - ``core_clk`` and ``fabric_clk`` asynchronous, every crossing bounded
       to 1,176 ps inside the block
     - The two clocks declared asynchronous
   * - Test controls
     - ``scan_en`` = 0 and ``test_mode`` = 0 in mission mode
     - Both held at 0 outside test


Resets and start-up
-------------------

Each reset is active low, asserted asynchronously and released through a
two-flop synchroniser in its own domain (``doc/specification.rst``, Resets,
and ``doc/interface.rst``, Resets at the ports).

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum assertion
     - After release
   * - ``core_rst_n``
     - ``core_clk``
     - 2 cycles, 2.35 ns at 850 MHz
     - Internal reset ends at the second rising edge. The core then waits
       for its configuration, sweeps the factor store and raises
       ``s_axis_tready``.
   * - ``fabric_rst_n``
     - ``fabric_clk``
     - 2 cycles, 5 ns at 400 MHz
     - ``hreadyout`` is 0 until the second rising edge. The first transfer is
       taken at the third.

Keep both clocks running while a reset is asserted and release each pin away
from its clock edge, because a release inside the synchroniser's window can
add a cycle. After power-up, do the following.

#. Hold ``scan_en`` and ``test_mode`` at 0.
#. Assert both resets for at least their minimum length with the clocks
   running.
#. Release them in either order. The handshakes between the domains are
   levels that stay set until a transfer completes, so the core waits for the
   fabric side whichever comes first.

Register programming
~~~~~~~~~~~~~~~~~~~~

The core applies the registers' reset values by itself (GROUP_COUNT 137,
Z_SHIFT and X_SHIFT 8, UV_SHIFT 0, INIT_DIAG 256). To program other values,
follow this sequence.

#. Read ID (0x000) and check 0x53A7_0020.
#. Poll STATUS (0x014) until CORE_READY reads 1.
#. Write GROUP_COUNT (0x008), SCALE (0x00C) and INIT_DIAG (0x010).
#. Write 1 to CONTROL.INIT (0x004), so that the store is swept again with the
   new INIT_DIAG.
#. Poll STATUS until CONFIG_PENDING reads 0.
#. Send the first group. The block takes it once the sweep is done.

A write made while ``core_rst_n`` is low may reach the core only after the
sweep that follows the reset, which is why INIT is written again in step 4. A
change in mid-traffic acts at a group boundary after a drain
(``doc/interface.rst``, Configuration changes).

Status that software reads
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bit
     - Read it
   * - STATUS.CORE_READY
     - 8
     - After any reset, before you send traffic. It is 1 once the core has its
       configuration and has swept the store.
   * - STATUS.CONFIG_PENDING
     - 9
     - After register writes. It is 0 once the core has taken them.
   * - STATUS.KEPT
     - 0
     - A group kept its previous factor. Write 1 to clear.
   * - STATUS.OVERFLOW
     - 2
     - The kept group overflowed in the rotation array, which points at the
       scaling. Write 1 to clear.
   * - STATUS.FRAMING
     - 1
     - The input port aborted a group or discarded beats. Write 1 to clear.
   * - LAST_KEPT.VALID, LAST_KEPT.GROUP
     - 8, 7:0
     - The group number of the most recent kept group.


Scan
----

The block has full scan with nine chains, stitched by location after
placement. The four flops of the reset synchronisers are not on a chain.
ASAP7's scan flop has only an inverting output, so a chain with an odd number
of flops inverts. On route-4 ``make scan-flush`` traced the chains below and
flushed a pattern through each of them in simulation of the routed netlist.

.. list-table:: Scan chains, route-4, ``make scan-flush``
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops
     - Polarity
   * - 0, 2, 4, 6
     - ``scan_in[n]`` to ``scan_out[n]``
     - ``core_clk``
     - 1,102 each
     - Non-inverting
   * - 1, 3, 5, 7
     - ``scan_in[n]`` to ``scan_out[n]``
     - ``core_clk``
     - 1,103 each
     - Inverting
   * - 8
     - ``scan_in[8]`` to ``scan_out[8]``
     - ``fabric_clk``
     - 109
     - Inverting

Shift runs at 100 MHz on both clocks, the period that the ``shift`` mode is
signed off at. In signoff-4 shift met setup by 545.9 ps at SS and hold by
7.6 ps at FF. A full load takes 1,103 shift cycles. Use this sequence.

#. Hold ``core_rst_n`` and ``fabric_rst_n`` at 1, as ``make scan-flush``
   does. In ``test_mode`` a low pin resets the block directly.
#. Raise ``test_mode``, then ``scan_en``. ``test_mode`` blocks every macro
   write and takes the resets from the pins, so no macro is written while
   you shift.
#. Shift at 100 MHz on both clocks.
#. For capture, lower ``scan_en`` with ``test_mode`` still 1.
#. To leave test, lower ``scan_en``, then ``test_mode``, and reset both
   domains before mission use. Scan leaves the control state arbitrary, and
   the core reset sweeps the factor store.

Change ``scan_en`` and ``test_mode`` only at the shift rate or with the clocks
stopped, because the functional mode holds them constant and does not time
them. Capture (``test_mode`` = 1, ``scan_en`` = 0) has no mode of its own in
the SDC and was not timed.


Power and IR drop
-----------------

Sign-off computes power at TT (0.7 V) with the activity of the testbench's
workload run, ``core_clk`` at 1.176 ns and ``fabric_clk`` at 2.5 ns. The
macros have typical-only Liberty, so their share is an estimate.

.. list-table:: Power, signoff-4
   :header-rows: 1

   * - Part
     - mW
   * - Whole block
     - 34.4
   * - SRAM macros, an estimate (7.3 mW of stated macro power and 4.9 mW
       that their Liberty charges for the workload's activity)
     - 12.2
   * - Standard cells
     - 22.2
   * - Leakage, included above
     - 1.6

The activity comes from a simulation without cell delays, so glitch power is
left out.

The static IR drop of signoff-4 assumes ideal supplies at the 11 M9 straps of
each rail (33 shapes in the LEF). The SRAM macros' current in it is the
estimate above.

.. list-table:: Static IR drop, signoff-4, against 3% of 0.7 V
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where (um)
   * - VDD
     - 6.36 mV (0.91%)
     - (139.374, 37.53), a ``core_clk`` leaf buffer
   * - VSS
     - 6.58 mV (0.94%)
     - (23.328, 36.18), a ``core_clk`` leaf buffer

Your grid's own drop to the M9 straps adds to these figures. If the chip
holds the cells to 3% in all, your grid may lose at most 14.6 mV on VDD and
14.4 mV on VSS up to the block's straps at this power. The flow's final
report of route-4 prints 9.28% on VDD and 9.60% on VSS, at SS with its own
estimate of 240 mW, which is not the sign-off figure.


Estimates and open items
------------------------

These figures rest on estimates.

* The SRAM macros have only a typical Liberty view. Sign-off derates them by
  10% at SS and FF, and every timing figure through a macro, the macros'
  power and the IR drop that it feeds are estimates.
* The GDS holds the macros as empty cells and LVS traced metal to the LEF
  pins only, because the kit has no macro layout and no LVS deck.
* One set of RC rules serves the slow and the fast corner.

These items are open or were not checked.

* ``make signoff`` ran from a clean checkout (started at commit 0891203,
  sign-off step at 3ea5d04) and every step passed: ``signoff run`` gives
  SIGNOFF PASS, and the views, floorplan, clock-tree, Vt, scan-flush and
  reset checks passed. ``signoff run --release`` on the same database passed.
* Setup at SS closes with 2.2 ps (``s_axis_tuser[0]`` into a split clock-gate
  enable of ``u_stream_in/u_update_gate``), after the scripted ECO that took
  the routed database from -17.5 ps to that figure. The margin is small, so
  time the ``s_axis_tuser`` inputs at the top with the derates.
* The DRC deck ran on 77 of the die's 384 windows, and the 25,224 markers in
  16 rules that stock blocks also break were not judged.
* The hand-off SDC names registers of the route-4 layout, so it holds only
  with the netlist and SPEF of the same run. Its port slacks were compared
  with the project SDC in func mode only.
* The models cover the functional mode only, state one delay per output arc
  and carry no derate and no driver.
* Capture in test mode was not timed.


Regenerating the layout figures
-------------------------------

After the next routed run, write its views and regenerate the tables in this
guide, naming the run. For route-4 the same commands were pointed at the
build of the clean sign-off checkout (``FLOW_WORK``, ``CLOCK_ODB`` and
``CHECK_WORK`` set on the command line).

.. code-block:: sh

   make views FLOW_VARIANT=<variant>
   python3 scripts/port_table.py build/views/sezana_mmse.lef --run <run> --update doc/integration.rst
   make check-clock-tree FLOW_VARIANT=<variant> \
     CLOCK_SPEF_SLOW=build/views/sezana_mmse.spef \
     CLOCK_SPEF_FAST=build/views/sezana_mmse.spef

The script replaces the text between the ``begin generated`` and
``end generated`` comments and fails if any pair is missing. Update the
Outline table and the figures that name a run by hand, from the clock check's
log, the models, ``build/views_ports/views_ports_ss.rpt`` and ``_ff.rpt``,
the scan flush and the sign-off report.


Appendix: port positions
------------------------

Each port's centre in block coordinates, from the LEF of the run named
below, generated by ``scripts/port_table.py``.

.. begin generated: port-positions

.. Generated by scripts/port_table.py from /var/cache/sezana/clean5_build/views/sezana_mmse.lef of run route-4. Do not edit by hand.

=================  =========  =====  =====  =======  =======  =============
Port               Direction  Edge   Layer  x (um)   y (um)   Size (um)
=================  =========  =====  =====  =======  =======  =============
core_clk           input      south  M5     115.020  0.200    0.024 x 0.400
core_rst_n         input      south  M5     134.940  0.042    0.024 x 0.084
fabric_clk         input      north  M5     149.148  154.668  0.024 x 0.084
fabric_rst_n       input      north  M5     136.668  154.668  0.024 x 0.084
haddr[0]           input      north  M5     225.948  154.668  0.024 x 0.084
haddr[1]           input      north  M5     225.852  154.668  0.024 x 0.084
haddr[2]           input      north  M5     141.852  154.668  0.024 x 0.084
haddr[3]           input      north  M5     142.620  154.668  0.024 x 0.084
haddr[4]           input      north  M5     142.812  154.668  0.024 x 0.084
haddr[5]           input      north  M5     138.396  154.668  0.024 x 0.084
haddr[6]           input      north  M5     137.052  154.668  0.024 x 0.084
haddr[7]           input      north  M5     138.012  154.668  0.024 x 0.084
haddr[8]           input      north  M5     137.916  154.668  0.024 x 0.084
haddr[9]           input      north  M5     137.724  154.668  0.024 x 0.084
haddr[10]          input      north  M5     138.108  154.668  0.024 x 0.084
haddr[11]          input      north  M5     138.492  154.668  0.024 x 0.084
hrdata[0]          output     north  M5     146.556  154.668  0.024 x 0.084
hrdata[1]          output     north  M5     147.132  154.668  0.024 x 0.084
hrdata[2]          output     north  M5     147.228  154.668  0.024 x 0.084
hrdata[3]          output     north  M5     145.692  154.668  0.024 x 0.084
hrdata[4]          output     north  M5     146.652  154.668  0.024 x 0.084
hrdata[5]          output     north  M5     146.076  154.668  0.024 x 0.084
hrdata[6]          output     north  M5     145.884  154.668  0.024 x 0.084
hrdata[7]          output     north  M5     145.788  154.668  0.024 x 0.084
hrdata[8]          output     north  M5     147.036  154.668  0.024 x 0.084
hrdata[9]          output     north  M5     145.500  154.668  0.024 x 0.084
hrdata[10]         output     north  M5     137.148  154.668  0.024 x 0.084
hrdata[11]         output     north  M5     137.340  154.668  0.024 x 0.084
hrdata[12]         output     north  M5     137.436  154.668  0.024 x 0.084
hrdata[13]         output     north  M5     137.244  154.668  0.024 x 0.084
hrdata[14]         output     north  M5     138.588  154.668  0.024 x 0.084
hrdata[15]         output     north  M5     13.404   154.668  0.024 x 0.084
hrdata[16]         output     north  M5     144.252  154.668  0.024 x 0.084
hrdata[17]         output     north  M5     144.636  154.668  0.024 x 0.084
hrdata[18]         output     north  M5     144.540  154.668  0.024 x 0.084
hrdata[19]         output     north  M5     19.932   154.668  0.024 x 0.084
hrdata[20]         output     north  M5     13.116   154.668  0.024 x 0.084
hrdata[21]         output     north  M5     144.444  154.668  0.024 x 0.084
hrdata[22]         output     north  M5     24.156   154.668  0.024 x 0.084
hrdata[23]         output     north  M5     144.828  154.668  0.024 x 0.084
hrdata[24]         output     north  M5     144.348  154.668  0.024 x 0.084
hrdata[25]         output     north  M5     144.924  154.668  0.024 x 0.084
hrdata[26]         output     north  M5     28.572   154.668  0.024 x 0.084
hrdata[27]         output     north  M5     13.500   154.668  0.024 x 0.084
hrdata[28]         output     north  M5     144.732  154.668  0.024 x 0.084
hrdata[29]         output     north  M5     13.212   154.668  0.024 x 0.084
hrdata[30]         output     north  M5     145.020  154.668  0.024 x 0.084
hrdata[31]         output     north  M5     14.748   154.668  0.024 x 0.084
hready             input      north  M5     138.204  154.668  0.024 x 0.084
hreadyout          output     north  M5     149.052  154.668  0.024 x 0.084
hresp              output     north  M5     27.036   154.668  0.024 x 0.084
hsel               input      north  M5     137.628  154.668  0.024 x 0.084
hsize[0]           input      north  M5     225.756  154.668  0.024 x 0.084
hsize[1]           input      north  M5     225.660  154.668  0.024 x 0.084
hsize[2]           input      north  M5     225.564  154.668  0.024 x 0.084
htrans[0]          input      north  M5     225.468  154.668  0.024 x 0.084
htrans[1]          input      north  M5     137.820  154.668  0.024 x 0.084
hwdata[0]          input      north  M5     148.380  154.668  0.024 x 0.084
hwdata[1]          input      north  M5     148.284  154.668  0.024 x 0.084
hwdata[2]          input      north  M5     148.188  154.668  0.024 x 0.084
hwdata[3]          input      north  M5     140.604  154.668  0.024 x 0.084
hwdata[4]          input      north  M5     141.564  154.668  0.024 x 0.084
hwdata[5]          input      north  M5     142.236  154.668  0.024 x 0.084
hwdata[6]          input      north  M5     141.468  154.668  0.024 x 0.084
hwdata[7]          input      north  M5     140.988  154.668  0.024 x 0.084
hwdata[8]          input      north  M5     139.644  154.668  0.024 x 0.084
hwdata[9]          input      north  M5     138.300  154.668  0.024 x 0.084
hwdata[10]         input      north  M5     134.556  154.668  0.024 x 0.084
hwdata[11]         input      north  M5     134.652  154.668  0.024 x 0.084
hwdata[12]         input      north  M5     136.188  154.668  0.024 x 0.084
hwdata[13]         input      north  M5     134.748  154.668  0.024 x 0.084
hwdata[14]         input      north  M5     137.532  154.668  0.024 x 0.084
hwdata[15]         input      north  M5     225.372  154.668  0.024 x 0.084
hwdata[16]         input      north  M5     225.276  154.668  0.024 x 0.084
hwdata[17]         input      north  M5     225.180  154.668  0.024 x 0.084
hwdata[18]         input      north  M5     225.084  154.668  0.024 x 0.084
hwdata[19]         input      north  M5     224.988  154.668  0.024 x 0.084
hwdata[20]         input      north  M5     224.892  154.668  0.024 x 0.084
hwdata[21]         input      north  M5     224.796  154.668  0.024 x 0.084
hwdata[22]         input      north  M5     224.700  154.668  0.024 x 0.084
hwdata[23]         input      north  M5     224.604  154.668  0.024 x 0.084
hwdata[24]         input      north  M5     224.508  154.668  0.024 x 0.084
hwdata[25]         input      north  M5     224.412  154.668  0.024 x 0.084
hwdata[26]         input      north  M5     224.316  154.668  0.024 x 0.084
hwdata[27]         input      north  M5     224.220  154.668  0.024 x 0.084
hwdata[28]         input      north  M5     224.124  154.668  0.024 x 0.084
hwdata[29]         input      north  M5     224.028  154.668  0.024 x 0.084
hwdata[30]         input      north  M5     223.932  154.668  0.024 x 0.084
hwdata[31]         input      north  M5     223.836  154.668  0.024 x 0.084
hwrite             input      north  M5     138.972  154.668  0.024 x 0.084
m_axis_tdata[0]    output     east   M4     229.998  74.364   0.084 x 0.024
m_axis_tdata[1]    output     east   M4     229.998  63.996   0.084 x 0.024
m_axis_tdata[2]    output     east   M4     229.998  73.788   0.084 x 0.024
m_axis_tdata[3]    output     east   M4     229.998  67.740   0.084 x 0.024
m_axis_tdata[4]    output     east   M4     229.998  62.748   0.084 x 0.024
m_axis_tdata[5]    output     east   M4     229.998  66.108   0.084 x 0.024
m_axis_tdata[6]    output     east   M4     229.998  73.980   0.084 x 0.024
m_axis_tdata[7]    output     east   M4     229.998  71.388   0.084 x 0.024
m_axis_tdata[8]    output     east   M4     229.998  63.612   0.084 x 0.024
m_axis_tdata[9]    output     east   M4     229.998  74.268   0.084 x 0.024
m_axis_tdata[10]   output     east   M4     229.998  72.156   0.084 x 0.024
m_axis_tdata[11]   output     east   M4     229.998  66.972   0.084 x 0.024
m_axis_tdata[12]   output     east   M4     229.998  66.780   0.084 x 0.024
m_axis_tdata[13]   output     east   M4     229.998  69.276   0.084 x 0.024
m_axis_tdata[14]   output     east   M4     229.998  63.708   0.084 x 0.024
m_axis_tdata[15]   output     east   M4     229.998  72.636   0.084 x 0.024
m_axis_tdata[16]   output     east   M4     229.998  69.372   0.084 x 0.024
m_axis_tdata[17]   output     east   M4     229.998  64.956   0.084 x 0.024
m_axis_tdata[18]   output     east   M4     229.998  68.220   0.084 x 0.024
m_axis_tdata[19]   output     east   M4     229.998  72.732   0.084 x 0.024
m_axis_tdata[20]   output     east   M4     229.998  66.012   0.084 x 0.024
m_axis_tdata[21]   output     east   M4     229.998  69.564   0.084 x 0.024
m_axis_tdata[22]   output     east   M4     229.998  62.844   0.084 x 0.024
m_axis_tdata[23]   output     east   M4     229.998  67.164   0.084 x 0.024
m_axis_tdata[24]   output     east   M4     229.998  72.828   0.084 x 0.024
m_axis_tdata[25]   output     east   M4     229.998  64.860   0.084 x 0.024
m_axis_tdata[26]   output     east   M4     229.998  65.724   0.084 x 0.024
m_axis_tdata[27]   output     east   M4     229.998  69.756   0.084 x 0.024
m_axis_tdata[28]   output     east   M4     229.998  63.516   0.084 x 0.024
m_axis_tdata[29]   output     east   M4     229.998  67.356   0.084 x 0.024
m_axis_tdata[30]   output     east   M4     229.998  72.924   0.084 x 0.024
m_axis_tdata[31]   output     east   M4     229.998  62.460   0.084 x 0.024
m_axis_tdata[32]   output     east   M4     229.998  69.948   0.084 x 0.024
m_axis_tdata[33]   output     east   M4     229.998  64.668   0.084 x 0.024
m_axis_tdata[34]   output     east   M4     229.998  67.548   0.084 x 0.024
m_axis_tdata[35]   output     east   M4     229.998  70.044   0.084 x 0.024
m_axis_tdata[36]   output     east   M4     229.998  65.244   0.084 x 0.024
m_axis_tdata[37]   output     east   M4     229.998  66.396   0.084 x 0.024
m_axis_tdata[38]   output     east   M4     229.998  70.140   0.084 x 0.024
m_axis_tdata[39]   output     east   M4     229.998  68.700   0.084 x 0.024
m_axis_tdata[40]   output     east   M4     229.998  70.236   0.084 x 0.024
m_axis_tdata[41]   output     east   M4     229.998  65.148   0.084 x 0.024
m_axis_tdata[42]   output     east   M4     229.998  62.172   0.084 x 0.024
m_axis_tdata[43]   output     east   M4     229.998  70.332   0.084 x 0.024
m_axis_tdata[44]   output     east   M4     229.998  73.884   0.084 x 0.024
m_axis_tdata[45]   output     east   M4     229.998  65.340   0.084 x 0.024
m_axis_tdata[46]   output     east   M4     229.998  70.428   0.084 x 0.024
m_axis_tdata[47]   output     east   M4     229.998  65.436   0.084 x 0.024
m_axis_tdata[48]   output     east   M4     229.998  64.284   0.084 x 0.024
m_axis_tdata[49]   output     east   M4     229.998  70.524   0.084 x 0.024
m_axis_tdata[50]   output     east   M4     229.998  68.124   0.084 x 0.024
m_axis_tdata[51]   output     east   M4     229.998  70.620   0.084 x 0.024
m_axis_tdata[52]   output     east   M4     229.998  67.068   0.084 x 0.024
m_axis_tdata[53]   output     east   M4     229.998  62.652   0.084 x 0.024
m_axis_tdata[54]   output     east   M4     229.998  70.716   0.084 x 0.024
m_axis_tdata[55]   output     east   M4     229.998  64.380   0.084 x 0.024
m_axis_tdata[56]   output     east   M4     229.998  65.916   0.084 x 0.024
m_axis_tdata[57]   output     east   M4     229.998  73.020   0.084 x 0.024
m_axis_tdata[58]   output     east   M4     229.998  70.812   0.084 x 0.024
m_axis_tdata[59]   output     east   M4     229.998  71.004   0.084 x 0.024
m_axis_tdata[60]   output     east   M4     229.998  67.452   0.084 x 0.024
m_axis_tdata[61]   output     east   M4     229.998  70.908   0.084 x 0.024
m_axis_tdata[62]   output     east   M4     229.998  62.940   0.084 x 0.024
m_axis_tdata[63]   output     east   M4     229.998  66.300   0.084 x 0.024
m_axis_tdata[64]   output     east   M4     229.998  73.116   0.084 x 0.024
m_axis_tdata[65]   output     east   M4     229.998  71.580   0.084 x 0.024
m_axis_tdata[66]   output     east   M4     229.998  68.604   0.084 x 0.024
m_axis_tdata[67]   output     east   M4     229.998  66.492   0.084 x 0.024
m_axis_tdata[68]   output     east   M4     229.998  63.228   0.084 x 0.024
m_axis_tdata[69]   output     east   M4     229.998  71.100   0.084 x 0.024
m_axis_tdata[70]   output     east   M4     229.998  66.684   0.084 x 0.024
m_axis_tdata[71]   output     east   M4     229.998  73.212   0.084 x 0.024
m_axis_tdata[72]   output     east   M4     229.998  71.196   0.084 x 0.024
m_axis_tdata[73]   output     east   M4     229.998  67.932   0.084 x 0.024
m_axis_tdata[74]   output     east   M4     229.998  66.876   0.084 x 0.024
m_axis_tdata[75]   output     east   M4     229.998  62.364   0.084 x 0.024
m_axis_tdata[76]   output     east   M4     229.998  71.292   0.084 x 0.024
m_axis_tdata[77]   output     east   M4     229.998  73.308   0.084 x 0.024
m_axis_tdata[78]   output     east   M4     229.998  68.988   0.084 x 0.024
m_axis_tdata[79]   output     east   M4     229.998  64.188   0.084 x 0.024
m_axis_tdata[80]   output     east   M4     229.998  63.132   0.084 x 0.024
m_axis_tdata[81]   output     east   M4     229.998  67.260   0.084 x 0.024
m_axis_tdata[82]   output     east   M4     229.998  68.316   0.084 x 0.024
m_axis_tdata[83]   output     east   M4     229.998  71.484   0.084 x 0.024
m_axis_tdata[84]   output     east   M4     229.998  73.404   0.084 x 0.024
m_axis_tdata[85]   output     east   M4     229.998  69.180   0.084 x 0.024
m_axis_tdata[86]   output     east   M4     229.998  63.804   0.084 x 0.024
m_axis_tdata[87]   output     east   M4     229.998  73.500   0.084 x 0.024
m_axis_tdata[88]   output     east   M4     229.998  64.476   0.084 x 0.024
m_axis_tdata[89]   output     east   M4     229.998  67.644   0.084 x 0.024
m_axis_tdata[90]   output     east   M4     229.998  71.676   0.084 x 0.024
m_axis_tdata[91]   output     east   M4     229.998  65.532   0.084 x 0.024
m_axis_tdata[92]   output     east   M4     229.998  74.076   0.084 x 0.024
m_axis_tdata[93]   output     east   M4     229.998  63.036   0.084 x 0.024
m_axis_tdata[94]   output     east   M4     229.998  69.468   0.084 x 0.024
m_axis_tdata[95]   output     east   M4     229.998  71.772   0.084 x 0.024
m_axis_tdata[96]   output     east   M4     229.998  68.028   0.084 x 0.024
m_axis_tdata[97]   output     east   M4     229.998  69.852   0.084 x 0.024
m_axis_tdata[98]   output     east   M4     229.998  71.868   0.084 x 0.024
m_axis_tdata[99]   output     east   M4     229.998  63.900   0.084 x 0.024
m_axis_tdata[100]  output     east   M4     229.998  65.820   0.084 x 0.024
m_axis_tdata[101]  output     east   M4     229.998  69.660   0.084 x 0.024
m_axis_tdata[102]  output     east   M4     229.998  71.964   0.084 x 0.024
m_axis_tdata[103]  output     east   M4     229.998  62.268   0.084 x 0.024
m_axis_tdata[104]  output     east   M4     229.998  68.412   0.084 x 0.024
m_axis_tdata[105]  output     east   M4     229.998  65.052   0.084 x 0.024
m_axis_tdata[106]  output     east   M4     229.998  72.060   0.084 x 0.024
m_axis_tdata[107]  output     east   M4     229.998  68.508   0.084 x 0.024
m_axis_tdata[108]  output     east   M4     229.998  64.764   0.084 x 0.024
m_axis_tdata[109]  output     east   M4     229.998  62.556   0.084 x 0.024
m_axis_tdata[110]  output     east   M4     229.998  63.324   0.084 x 0.024
m_axis_tdata[111]  output     east   M4     229.998  66.204   0.084 x 0.024
m_axis_tdata[112]  output     east   M4     229.998  74.172   0.084 x 0.024
m_axis_tdata[113]  output     east   M4     229.998  72.252   0.084 x 0.024
m_axis_tdata[114]  output     east   M4     229.998  72.540   0.084 x 0.024
m_axis_tdata[115]  output     east   M4     229.998  68.796   0.084 x 0.024
m_axis_tdata[116]  output     east   M4     229.998  64.092   0.084 x 0.024
m_axis_tdata[117]  output     east   M4     229.998  72.348   0.084 x 0.024
m_axis_tdata[118]  output     east   M4     229.998  68.892   0.084 x 0.024
m_axis_tdata[119]  output     east   M4     229.998  73.596   0.084 x 0.024
m_axis_tdata[120]  output     east   M4     229.998  72.444   0.084 x 0.024
m_axis_tdata[121]  output     east   M4     229.998  65.628   0.084 x 0.024
m_axis_tdata[122]  output     east   M4     229.998  66.588   0.084 x 0.024
m_axis_tdata[123]  output     east   M4     229.998  69.084   0.084 x 0.024
m_axis_tdata[124]  output     east   M4     229.998  63.420   0.084 x 0.024
m_axis_tdata[125]  output     east   M4     229.998  64.572   0.084 x 0.024
m_axis_tdata[126]  output     east   M4     229.998  73.692   0.084 x 0.024
m_axis_tdata[127]  output     east   M4     229.998  67.836   0.084 x 0.024
m_axis_tlast       output     east   M4     229.998  75.516   0.084 x 0.024
m_axis_tready      input      east   M4     229.998  75.708   0.084 x 0.024
m_axis_tuser[0]    output     east   M4     229.998  80.700   0.084 x 0.024
m_axis_tuser[1]    output     east   M4     229.998  79.836   0.084 x 0.024
m_axis_tuser[2]    output     east   M4     229.998  81.468   0.084 x 0.024
m_axis_tuser[3]    output     east   M4     229.998  81.564   0.084 x 0.024
m_axis_tuser[4]    output     east   M4     229.998  82.044   0.084 x 0.024
m_axis_tuser[5]    output     east   M4     229.998  82.524   0.084 x 0.024
m_axis_tuser[6]    output     east   M4     229.998  82.428   0.084 x 0.024
m_axis_tuser[7]    output     east   M4     229.998  80.796   0.084 x 0.024
m_axis_tuser[8]    output     east   M4     229.998  82.620   0.084 x 0.024
m_axis_tvalid      output     east   M4     229.998  75.804   0.084 x 0.024
s_axis_tdata[0]    input      west   M4     0.042    64.572   0.084 x 0.024
s_axis_tdata[1]    input      west   M4     0.042    64.188   0.084 x 0.024
s_axis_tdata[2]    input      west   M4     0.042    63.996   0.084 x 0.024
s_axis_tdata[3]    input      west   M4     0.042    62.460   0.084 x 0.024
s_axis_tdata[4]    input      west   M4     0.042    62.652   0.084 x 0.024
s_axis_tdata[5]    input      west   M4     0.042    70.332   0.084 x 0.024
s_axis_tdata[6]    input      west   M4     0.042    64.092   0.084 x 0.024
s_axis_tdata[7]    input      west   M4     0.042    63.708   0.084 x 0.024
s_axis_tdata[8]    input      west   M4     0.042    65.340   0.084 x 0.024
s_axis_tdata[9]    input      west   M4     0.042    74.268   0.084 x 0.024
s_axis_tdata[10]   input      west   M4     0.042    67.836   0.084 x 0.024
s_axis_tdata[11]   input      west   M4     0.042    66.492   0.084 x 0.024
s_axis_tdata[12]   input      west   M4     0.042    65.916   0.084 x 0.024
s_axis_tdata[13]   input      west   M4     0.042    67.260   0.084 x 0.024
s_axis_tdata[14]   input      west   M4     0.042    69.660   0.084 x 0.024
s_axis_tdata[15]   input      west   M4     0.042    62.268   0.084 x 0.024
s_axis_tdata[16]   input      west   M4     0.042    66.876   0.084 x 0.024
s_axis_tdata[17]   input      west   M4     0.042    70.908   0.084 x 0.024
s_axis_tdata[18]   input      west   M4     0.042    67.164   0.084 x 0.024
s_axis_tdata[19]   input      west   M4     0.042    62.556   0.084 x 0.024
s_axis_tdata[20]   input      west   M4     0.042    71.580   0.084 x 0.024
s_axis_tdata[21]   input      west   M4     0.042    66.108   0.084 x 0.024
s_axis_tdata[22]   input      west   M4     0.042    62.748   0.084 x 0.024
s_axis_tdata[23]   input      west   M4     0.042    62.172   0.084 x 0.024
s_axis_tdata[24]   input      west   M4     0.042    62.844   0.084 x 0.024
s_axis_tdata[25]   input      west   M4     0.042    63.036   0.084 x 0.024
s_axis_tdata[26]   input      west   M4     0.042    64.476   0.084 x 0.024
s_axis_tdata[27]   input      west   M4     0.042    69.372   0.084 x 0.024
s_axis_tdata[28]   input      west   M4     0.042    70.044   0.084 x 0.024
s_axis_tdata[29]   input      west   M4     0.042    66.780   0.084 x 0.024
s_axis_tdata[30]   input      west   M4     0.042    69.084   0.084 x 0.024
s_axis_tdata[31]   input      west   M4     0.042    62.364   0.084 x 0.024
s_axis_tdata[32]   input      west   M4     0.042    63.516   0.084 x 0.024
s_axis_tdata[33]   input      west   M4     0.042    63.324   0.084 x 0.024
s_axis_tdata[34]   input      west   M4     0.042    63.900   0.084 x 0.024
s_axis_tdata[35]   input      west   M4     0.042    63.804   0.084 x 0.024
s_axis_tdata[36]   input      west   M4     0.042    70.716   0.084 x 0.024
s_axis_tdata[37]   input      west   M4     0.042    64.284   0.084 x 0.024
s_axis_tdata[38]   input      west   M4     0.042    68.508   0.084 x 0.024
s_axis_tdata[39]   input      west   M4     0.042    65.532   0.084 x 0.024
s_axis_tdata[40]   input      west   M4     0.042    69.468   0.084 x 0.024
s_axis_tdata[41]   input      west   M4     0.042    71.004   0.084 x 0.024
s_axis_tdata[42]   input      west   M4     0.042    64.668   0.084 x 0.024
s_axis_tdata[43]   input      west   M4     0.042    71.868   0.084 x 0.024
s_axis_tdata[44]   input      west   M4     0.042    68.028   0.084 x 0.024
s_axis_tdata[45]   input      west   M4     0.042    71.772   0.084 x 0.024
s_axis_tdata[46]   input      west   M4     0.042    65.628   0.084 x 0.024
s_axis_tdata[47]   input      west   M4     0.042    66.204   0.084 x 0.024
s_axis_tdata[48]   input      west   M4     0.042    63.420   0.084 x 0.024
s_axis_tdata[49]   input      west   M4     0.042    63.228   0.084 x 0.024
s_axis_tdata[50]   input      west   M4     0.042    62.940   0.084 x 0.024
s_axis_tdata[51]   input      west   M4     0.042    64.380   0.084 x 0.024
s_axis_tdata[52]   input      west   M4     0.042    63.132   0.084 x 0.024
s_axis_tdata[53]   input      west   M4     0.042    68.220   0.084 x 0.024
s_axis_tdata[54]   input      west   M4     0.042    63.612   0.084 x 0.024
s_axis_tdata[55]   input      west   M4     0.042    68.796   0.084 x 0.024
s_axis_tdata[56]   input      west   M4     0.042    68.316   0.084 x 0.024
s_axis_tdata[57]   input      west   M4     0.042    70.236   0.084 x 0.024
s_axis_tdata[58]   input      west   M4     0.042    73.596   0.084 x 0.024
s_axis_tdata[59]   input      west   M4     0.042    67.452   0.084 x 0.024
s_axis_tdata[60]   input      west   M4     0.042    66.972   0.084 x 0.024
s_axis_tdata[61]   input      west   M4     0.042    67.356   0.084 x 0.024
s_axis_tdata[62]   input      west   M4     0.042    72.060   0.084 x 0.024
s_axis_tdata[63]   input      west   M4     0.042    70.140   0.084 x 0.024
s_axis_tdata[64]   input      west   M4     0.042    70.524   0.084 x 0.024
s_axis_tdata[65]   input      west   M4     0.042    66.588   0.084 x 0.024
s_axis_tdata[66]   input      west   M4     0.042    65.820   0.084 x 0.024
s_axis_tdata[67]   input      west   M4     0.042    73.020   0.084 x 0.024
s_axis_tdata[68]   input      west   M4     0.042    69.852   0.084 x 0.024
s_axis_tdata[69]   input      west   M4     0.042    68.892   0.084 x 0.024
s_axis_tdata[70]   input      west   M4     0.042    72.732   0.084 x 0.024
s_axis_tdata[71]   input      west   M4     0.042    64.956   0.084 x 0.024
s_axis_tdata[72]   input      west   M4     0.042    72.444   0.084 x 0.024
s_axis_tdata[73]   input      west   M4     0.042    72.636   0.084 x 0.024
s_axis_tdata[74]   input      west   M4     0.042    71.964   0.084 x 0.024
s_axis_tdata[75]   input      west   M4     0.042    73.788   0.084 x 0.024
s_axis_tdata[76]   input      west   M4     0.042    73.500   0.084 x 0.024
s_axis_tdata[77]   input      west   M4     0.042    69.564   0.084 x 0.024
s_axis_tdata[78]   input      west   M4     0.042    73.212   0.084 x 0.024
s_axis_tdata[79]   input      west   M4     0.042    73.884   0.084 x 0.024
s_axis_tdata[80]   input      west   M4     0.042    69.276   0.084 x 0.024
s_axis_tdata[81]   input      west   M4     0.042    71.676   0.084 x 0.024
s_axis_tdata[82]   input      west   M4     0.042    71.196   0.084 x 0.024
s_axis_tdata[83]   input      west   M4     0.042    71.484   0.084 x 0.024
s_axis_tdata[84]   input      west   M4     0.042    66.396   0.084 x 0.024
s_axis_tdata[85]   input      west   M4     0.042    69.948   0.084 x 0.024
s_axis_tdata[86]   input      west   M4     0.042    72.348   0.084 x 0.024
s_axis_tdata[87]   input      west   M4     0.042    71.388   0.084 x 0.024
s_axis_tdata[88]   input      west   M4     0.042    65.148   0.084 x 0.024
s_axis_tdata[89]   input      west   M4     0.042    72.828   0.084 x 0.024
s_axis_tdata[90]   input      west   M4     0.042    65.244   0.084 x 0.024
s_axis_tdata[91]   input      west   M4     0.042    64.764   0.084 x 0.024
s_axis_tdata[92]   input      west   M4     0.042    73.308   0.084 x 0.024
s_axis_tdata[93]   input      west   M4     0.042    72.540   0.084 x 0.024
s_axis_tdata[94]   input      west   M4     0.042    73.692   0.084 x 0.024
s_axis_tdata[95]   input      west   M4     0.042    73.404   0.084 x 0.024
s_axis_tdata[96]   input      west   M4     0.042    74.364   0.084 x 0.024
s_axis_tdata[97]   input      west   M4     0.042    73.980   0.084 x 0.024
s_axis_tdata[98]   input      west   M4     0.042    74.076   0.084 x 0.024
s_axis_tdata[99]   input      west   M4     0.042    74.172   0.084 x 0.024
s_axis_tdata[100]  input      west   M4     0.042    71.292   0.084 x 0.024
s_axis_tdata[101]  input      west   M4     0.042    67.644   0.084 x 0.024
s_axis_tdata[102]  input      west   M4     0.042    66.012   0.084 x 0.024
s_axis_tdata[103]  input      west   M4     0.042    71.100   0.084 x 0.024
s_axis_tdata[104]  input      west   M4     0.042    67.740   0.084 x 0.024
s_axis_tdata[105]  input      west   M4     0.042    68.124   0.084 x 0.024
s_axis_tdata[106]  input      west   M4     0.042    72.252   0.084 x 0.024
s_axis_tdata[107]  input      west   M4     0.042    70.620   0.084 x 0.024
s_axis_tdata[108]  input      west   M4     0.042    73.116   0.084 x 0.024
s_axis_tdata[109]  input      west   M4     0.042    70.812   0.084 x 0.024
s_axis_tdata[110]  input      west   M4     0.042    72.924   0.084 x 0.024
s_axis_tdata[111]  input      west   M4     0.042    70.428   0.084 x 0.024
s_axis_tdata[112]  input      west   M4     0.042    66.300   0.084 x 0.024
s_axis_tdata[113]  input      west   M4     0.042    68.604   0.084 x 0.024
s_axis_tdata[114]  input      west   M4     0.042    65.052   0.084 x 0.024
s_axis_tdata[115]  input      west   M4     0.042    69.756   0.084 x 0.024
s_axis_tdata[116]  input      west   M4     0.042    65.724   0.084 x 0.024
s_axis_tdata[117]  input      west   M4     0.042    67.932   0.084 x 0.024
s_axis_tdata[118]  input      west   M4     0.042    69.180   0.084 x 0.024
s_axis_tdata[119]  input      west   M4     0.042    67.068   0.084 x 0.024
s_axis_tdata[120]  input      west   M4     0.042    68.988   0.084 x 0.024
s_axis_tdata[121]  input      west   M4     0.042    68.700   0.084 x 0.024
s_axis_tdata[122]  input      west   M4     0.042    64.860   0.084 x 0.024
s_axis_tdata[123]  input      west   M4     0.042    72.156   0.084 x 0.024
s_axis_tdata[124]  input      west   M4     0.042    68.412   0.084 x 0.024
s_axis_tdata[125]  input      west   M4     0.042    65.436   0.084 x 0.024
s_axis_tdata[126]  input      west   M4     0.042    66.684   0.084 x 0.024
s_axis_tdata[127]  input      west   M4     0.042    67.548   0.084 x 0.024
s_axis_tlast       input      west   M4     0.042    81.660   0.084 x 0.024
s_axis_tready      output     west   M4     0.042    81.276   0.084 x 0.024
s_axis_tuser[0]    input      west   M4     0.042    91.740   0.084 x 0.024
s_axis_tuser[1]    input      west   M4     0.042    91.644   0.084 x 0.024
s_axis_tuser[2]    input      west   M4     0.042    91.548   0.084 x 0.024
s_axis_tuser[3]    input      west   M4     0.042    91.452   0.084 x 0.024
s_axis_tuser[4]    input      west   M4     0.042    91.164   0.084 x 0.024
s_axis_tuser[5]    input      west   M4     0.042    90.780   0.084 x 0.024
s_axis_tuser[6]    input      west   M4     0.042    90.492   0.084 x 0.024
s_axis_tuser[7]    input      west   M4     0.042    90.204   0.084 x 0.024
s_axis_tuser[8]    input      west   M4     0.042    81.852   0.084 x 0.024
s_axis_tvalid      input      west   M4     0.042    81.372   0.084 x 0.024
scan_en            input      north  M5     223.740  154.668  0.024 x 0.084
scan_in[0]         input      north  M5     115.836  154.668  0.024 x 0.084
scan_in[1]         input      north  M5     114.972  154.668  0.024 x 0.084
scan_in[2]         input      north  M5     114.300  154.668  0.024 x 0.084
scan_in[3]         input      north  M5     114.204  154.668  0.024 x 0.084
scan_in[4]         input      north  M5     115.260  154.668  0.024 x 0.084
scan_in[5]         input      north  M5     114.492  154.668  0.024 x 0.084
scan_in[6]         input      north  M5     114.876  154.668  0.024 x 0.084
scan_in[7]         input      north  M5     115.452  154.668  0.024 x 0.084
scan_in[8]         input      north  M5     115.548  154.668  0.024 x 0.084
scan_out[0]        output     north  M5     115.164  154.668  0.024 x 0.084
scan_out[1]        output     north  M5     114.780  154.668  0.024 x 0.084
scan_out[2]        output     north  M5     115.356  154.668  0.024 x 0.084
scan_out[3]        output     north  M5     114.396  154.668  0.024 x 0.084
scan_out[4]        output     north  M5     115.068  154.668  0.024 x 0.084
scan_out[5]        output     north  M5     114.684  154.668  0.024 x 0.084
scan_out[6]        output     north  M5     115.740  154.668  0.024 x 0.084
scan_out[7]        output     north  M5     115.644  154.668  0.024 x 0.084
scan_out[8]        output     north  M5     114.588  154.668  0.024 x 0.084
test_mode          input      north  M5     206.748  154.668  0.024 x 0.084
=================  =========  =====  =====  =======  =======  =============

.. end generated: port-positions
