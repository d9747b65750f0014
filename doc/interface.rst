Sezana-MMSE interface
=====================

Sezana-MMSE takes the channel tracker's update, downdate and matched-filter
vectors on a 128-bit AXI4-Stream input and returns the layer estimates on a
128-bit AXI4-Stream output. Both streams run on ``core_clk``. Software
programs the block through an AHB-Lite slave on ``fabric_clk``, which is
asynchronous to ``core_clk``. This document gives what you see at the ports
and registers, and the outcome wherever two requests can meet on one address
or resource.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     - 
     - Core clock, 850 MHz. South edge.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low. South edge.
   * - ``fabric_clk``
     - in
     - 1
     - 
     - Register port clock, 400 MHz. North edge.
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - Fabric reset, active low. North edge.
   * - ``s_axis_tdata``
     - in
     - 128
     - ``core_clk``
     - Input beat, four lanes of I and Q. West edge.
   * - ``s_axis_tuser``
     - in
     - 9
     - ``core_clk``
     - [7:0] group number, [8] first beat of a group. West edge.
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``core_clk``
     - Input beat valid. West edge.
   * - ``s_axis_tlast``
     - in
     - 1
     - ``core_clk``
     - Last beat of a group (beat 25). West edge.
   * - ``s_axis_tready``
     - out
     - 1
     - ``core_clk``
     - The block takes the beat. West edge.
   * - ``m_axis_tdata``
     - out
     - 128
     - ``core_clk``
     - Output beat, four lanes of I and Q. East edge.
   * - ``m_axis_tuser``
     - out
     - 9
     - ``core_clk``
     - [7:0] group number, [8] kept-factor flag. East edge.
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - Output beat valid. East edge.
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - Last beat of a group (beat 23). East edge.
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - The receiver takes the beat. East edge.
   * - ``hsel``
     - in
     - 1
     - ``fabric_clk``
     - Slave select. North edge.
   * - ``haddr``
     - in
     - 12
     - ``fabric_clk``
     - Byte address. North edge.
   * - ``htrans``
     - in
     - 2
     - ``fabric_clk``
     - Transfer type. North edge.
   * - ``hwrite``
     - in
     - 1
     - ``fabric_clk``
     - Write when 1. North edge.
   * - ``hsize``
     - in
     - 3
     - ``fabric_clk``
     - Transfer size, ignored. North edge.
   * - ``hwdata``
     - in
     - 32
     - ``fabric_clk``
     - Write data. North edge.
   * - ``hready``
     - in
     - 1
     - ``fabric_clk``
     - Previous transfer complete on the bus. North edge.
   * - ``hreadyout``
     - out
     - 1
     - ``fabric_clk``
     - 0 while the register port is in reset, else 1. North edge.
   * - ``hrdata``
     - out
     - 32
     - ``fabric_clk``
     - Read data. North edge.
   * - ``hresp``
     - out
     - 1
     - ``fabric_clk``
     - Always 0 (OKAY). North edge.
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan enable, 1 in shift and 0 in functional mode. North edge.
   * - ``test_mode``
     - in
     - 1
     - 
     - Test mode, 1 in shift and 0 in functional mode. North edge.
   * - ``scan_in``
     - in
     - 9
     - see description
     - Chain inputs, [7:0] on ``core_clk`` and [8] on ``fabric_clk``. North
       edge.
   * - ``scan_out``
     - out
     - 9
     - see description
     - Chain outputs, as ``scan_in``. North edge.

Each scan input and output passes an AND gate with ``test_mode``, so
``scan_out`` reads 0 in functional operation and the scan ports have no path
in that mode. The chains are stitched by the flow after placement, eight on
``core_clk`` and one on ``fabric_clk``. ASAP7's scan flop has only an
inverting output, so a chain inverts when its flop count is odd; the chain
lengths and polarities of a database are printed by ``make scan-flush``.

In functional operation ``scan_en`` and ``test_mode`` must both be 0. The
external share of each cycle is 470 ps on the input stream, 590 ps on the
output stream and 1,125 ps on the register port, for inputs and outputs
alike. In the shift mode every port has 1,125 ps.


Input stream
------------

Beats
~~~~~

Lane ``l`` (0 to 3) of a beat carries I in bits ``32l+15:32l`` and Q in bits
``32l+31:32l+16``, both 16-bit two's complement. Element ``i`` of a vector is
in lane ``i``. Every bit of ``s_axis_tdata`` is valid on every beat.

A group is 26 beats:

.. list-table::
   :header-rows: 1

   * - Beat
     - Content
     - ``s_axis_tuser[8]``
     - ``s_axis_tlast``
   * - 0
     - Update vector ``u``
     - 1
     - 0
   * - 1
     - Downdate vector ``v``
     - 0
     - 0
   * - 2 to 25
     - Vectors ``y_0`` to ``y_23``
     - 0
     - 1 on beat 25 only

Every beat of a group carries the same group number in
``s_axis_tuser[7:0]``, and it must be below GROUP_COUNT. A symbol is
GROUP_COUNT groups. The block does not check that the groups of a symbol come
in order or that a symbol is complete. When a group number comes again before
its previous instance has been processed, the block holds the input until it
can admit the group (the same-group interlock).

Handshake and timing
~~~~~~~~~~~~~~~~~~~~

A beat is transferred on a rising edge of ``core_clk`` at which
``s_axis_tvalid`` and ``s_axis_tready`` are both 1. The tracker may insert
idle cycles anywhere, and may raise ``s_axis_tvalid`` without waiting for
``s_axis_tready``. ``s_axis_tready`` depends only on the block's internal
state, never combinationally on the stream's inputs. It is 0 in these cases:

* The core is in reset, waits for its first configuration word, sweeps the
  factor store, or drains for a configuration change or the INIT command.
  A drain holds only new groups (see Configuration changes).
* The port expects beat 0 or 1, or waits for a marked beat, and the holding
  register still holds the previous group's ``u`` and ``v`` (not yet
  admitted).
* The port expects one of beats 2 to 25 and the input ring has fewer than
  three free slots ahead of its write pointer.

It is 1 in every other case, apart from one cycle between groups in which the
core takes a configuration word that changes nothing.


Output stream
-------------

Each group returns 24 beats, ``x_0`` to ``x_23`` in the order of the ``y`` it
came from, in the same lane format as the input. ``m_axis_tlast`` is 1 on the
24th beat. ``m_axis_tuser[7:0]`` is the group number and ``m_axis_tuser[8]``
is 1 when the group kept its previous factor, on every beat of the group.

Groups leave in the order in which their first beats were accepted. An
aborted group produces no beats. The block raises ``m_axis_tvalid`` without
waiting for ``m_axis_tready`` and holds the beat's data, ``m_axis_tuser`` and
``m_axis_tlast`` until the beat is taken. The receiver must accept idle cycles
between beats. Output backpressure holds the block up through the output
buffer and both substitution passes, and in the end the input.


Register port
-------------

The port is an AHB-Lite slave with no wait states once it is out of reset.
``hreadyout`` is 0 while the fabric's internal reset is asserted (see Resets
at the ports), so a master that starts a transfer then is held until the port
can take it.
``hresp`` is always 0 (OKAY). A transfer acts when ``hsel``, ``hready`` and
``htrans[1]`` (NONSEQ or SEQ) are 1 at the end of its address phase. IDLE and
BUSY transfers do nothing.

Every access is to a whole 32-bit word. ``haddr[1:0]`` and ``hsize`` are
ignored, so a byte or halfword write writes the whole word from ``hwdata``. A
write takes ``hwdata`` in its data phase, and the register changes at the
rising edge that ends the data phase. A read returns in its data phase the
value the register holds in that cycle, so a read right after a write to the
same register returns the written value. ``hrdata`` is 0 outside a read data
phase.


Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Reset value
   * - 0x000
     - ID
     - 0x53A7_0021 at LANES = 2 (REVISION 1)
   * - 0x004
     - CONTROL
     - 0x0000_0000
   * - 0x008
     - GROUP_COUNT
     - 0x0000_0089 (137)
   * - 0x00C
     - SCALE
     - 0x0000_0088
   * - 0x010
     - INIT_DIAG
     - 0x0000_0100 (256)
   * - 0x014
     - STATUS
     - 0x0000_0200, see below
   * - 0x018
     - LAST_KEPT
     - 0x0000_0000

Offsets 0x01C to 0xFFC are unmapped. They read 0 and ignore writes. Reserved
bits read 0 and ignore writes. A write to a read-only register is ignored.

ID (0x000)
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 15 10 12 53

   * - Bits
     - Name
     - Access
     - Reset
     - Description
   * - 31:16
     - BLOCK
     - RO
     - 0x53A7
     - Block identifier.
   * - 15:8
     - 
     - RO
     - 0
     - Reserved.
   * - 7:4
     - LANES
     - RO
     - LANES
     - Substitution lanes per unit in this build.
   * - 3:0
     - REVISION
     - RO
     - 1
     - Design revision. Release 1.3 reads 1, and release 1.2 read 0. The
       bits marked REVISION 1 in STATUS are present from revision 1.

CONTROL (0x004)
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 15 10 12 53

   * - Bits
     - Name
     - Access
     - Reset
     - Description
   * - 31:1
     - 
     - RO
     - 0
     - Reserved.
   * - 0
     - INIT
     - W1S
     - 0
     - Write 1 to request an initialisation sweep. Reads 1 until the core
       has taken the request, that is, until the configuration transfer
       that carries it has been acknowledged. Writing 0 has no effect.
       Writing 1 again while the bit is 1 asks for no further sweep.

GROUP_COUNT (0x008)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 15 10 12 53

   * - Bits
     - Name
     - Access
     - Reset
     - Description
   * - 31:8
     - 
     - RO
     - 0
     - Reserved.
   * - 7:0
     - GROUP_COUNT
     - RW
     - 137
     - Groups per symbol. Group numbers on the input must be below it. A
       write of 0 stores 1, and a write above 137 stores 137.

SCALE (0x00C)
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 15 10 12 53

   * - Bits
     - Name
     - Access
     - Reset
     - Description
   * - 31:10
     - 
     - RO
     - 0
     - Reserved.
   * - 9:8
     - UV_SHIFT
     - RW
     - 0
     - ``u`` and ``v`` enter the array divided by ``2^UV_SHIFT`` against the
       factor.
   * - 7:4
     - X_SHIFT
     - RW
     - 8
     - Output scaling of back substitution, ``x`` is about
       ``2^X_SHIFT * L^-H z``.
   * - 3:0
     - Z_SHIFT
     - RW
     - 8
     - Output scaling of forward substitution, ``z`` is about
       ``2^Z_SHIFT * L^-1 y``.

INIT_DIAG (0x010)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 15 10 12 53

   * - Bits
     - Name
     - Access
     - Reset
     - Description
   * - 31:15
     - 
     - RO
     - 0
     - Reserved.
   * - 14:0
     - INIT_DIAG
     - RW
     - 256
     - Diagonal of the initial factor. It reads back as written, and the
       core uses 1 in place of 0.

STATUS (0x014)
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 15 10 12 53

   * - Bits
     - Name
     - Access
     - Reset
     - Description
   * - 31:11
     - 
     - RO
     - 0
     - Reserved.
   * - 10
     - CONFIG_APPLIED
     - RO
     - 0
     - REVISION 1. The core runs with the configuration that the registers
       hold. It reads 0 while CONFIG_PENDING reads 1 and while the core waits
       for a configuration after its reset. After CONFIG_PENDING falls it
       stays 0 until the core has applied the last word, after the drain, or
       found it equal to its settings. See the sequence below.
   * - 9
     - CONFIG_PENDING
     - RO
     - 1
     - A configuration transfer is waiting or in flight, or the core asks
       for a word. It is set by a write to GROUP_COUNT, SCALE or INIT_DIAG
       and by a write of 1 to CONTROL.INIT, and clears when the core has
       acknowledged a word loaded after the last such write. A fabric reset
       sets the bit, because the reset values are then sent to the core.
       From a few ``fabric_clk`` cycles after ``core_rst_n`` falls it also
       reads 1 until the core has taken its first word after the reset.
   * - 8
     - CORE_READY
     - RO
     - 0
     - The core is out of reset, has received its first configuration word
       and has finished the sweep that follows its reset. It does not drop
       for a drain or a commanded sweep. It reads 0 from a few ``fabric_clk``
       cycles after ``core_rst_n`` falls until the core has reported the end
       of the sweep that follows the reset. After a fabric reset it is
       restored by the first status transfer.
   * - 7:4
     - 
     - RO
     - 0
     - Reserved.
   * - 3
     - SATURATED
     - W1C
     - 0
     - REVISION 1. A substitution pass clipped a value to 16 bits on the way
       to a result. The rule is given below.
   * - 2
     - OVERFLOW
     - W1C
     - 0
     - A group was kept because a register of the rotation array
       overflowed while the definiteness rule held. A group that fails the
       definiteness rule sets KEPT only, even if it also overflowed.
   * - 1
     - FRAMING
     - W1C
     - 0
     - The input port found a framing error or discarded a beat.
   * - 0
     - KEPT
     - W1C
     - 0
     - A group kept its previous factor.

The W1C bits are set by status transfers from the core, within 10 cycles of
each clock after the event. Writing 1 clears a bit, and writing 0 leaves it.
If a status transfer sets a bit in the same cycle as a write clears it, the
bit stays set.

SATURATED is set when the forward substitution (with Z_SHIFT) or the back
substitution (with X_SHIFT), in any lane and for any vector of a group,
clips one of these values to 16 bits:

* a product of a factor entry and a solved element, in either part, when
  the part's full sum of partial products and rounding does not fit 16 bits
  after the shift,
* a row sum (the input element less the products, held in 18 bits), in
  either part, before it is scaled by the reciprocal,
* a result ``z`` or ``x``, in either part, after the scaling.

A clip counts only where its value is used. Inside a lane the imaginary
half of a product slot also forms one partial product alone, whose overflow
is never used and never counts. A kept group is solved with the previous
factor and sets SATURATED by the same rule, and an aborted group is never
solved and never sets it.

To find out whether a SCALE setting clips, use this sequence:

1. Write SCALE.
2. Poll STATUS until CONFIG_APPLIED reads 1. Groups admitted before the
   write still run at the old setting for up to about 600 core cycles.
3. Write 1 to STATUS bit 3 to clear SATURATED.

From then on SATURATED reports only groups processed under the new
setting, because the saturations of the earlier groups reach STATUS no
later than the report that sets CONFIG_APPLIED. A clear made before
CONFIG_APPLIED reads 1 can be followed by a set from an earlier group.

CONFIG_APPLIED is taken only from status words that the core loaded after it
had taken the last configuration word. The fabric side accepts the core's
report only once the configuration handshake has ended on both sides, and
the core reports only once its side of the handshake has ended, so a report
that was loaded earlier can never set the bit.

LAST_KEPT (0x018)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 15 10 12 53

   * - Bits
     - Name
     - Access
     - Reset
     - Description
   * - 31:9
     - 
     - RO
     - 0
     - Reserved.
   * - 8
     - VALID
     - RO
     - 0
     - GROUP holds a kept group reported since the last fabric reset.
   * - 7:0
     - GROUP
     - RO
     - 0
     - Group number of the most recent kept group. It is written by every
       status transfer that reports a kept group. Several kept groups
       between two transfers leave the last one.


Input framing
-------------

The port is either in a group, at a known beat position, or waiting for a
group. It waits after reset, after a complete group and after an error. Every
beat that it takes (``s_axis_tvalid`` and ``s_axis_tready`` both 1) is
handled by the first matching row.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Beat taken
     - Outcome
     - FRAMING
   * - Waiting, ``tuser[8]`` = 1
     - Starts a group, this beat is beat 0.
     - 
   * - Waiting, ``tuser[8]`` = 0
     - Discarded. The port keeps waiting.
     - set
   * - In a group at beat 1 to 25, ``tuser[8]`` = 1
     - The current group is aborted. This beat starts a new group as beat 0
       and is checked as such.
     - set
   * - Beat 0 with a group number of GROUP_COUNT or more, or a later beat
       whose group number differs from beat 0's
     - The group is aborted and the beat discarded. The port waits.
     - set
   * - ``tlast`` = 1 on beat 0 to 24 (early)
     - The group is aborted and the beat discarded. The port waits.
     - set
   * - ``tlast`` = 0 on beat 25 (late or missing)
     - The group is aborted and the beat discarded. The port waits, so a late
       ``tlast`` beat that follows is discarded too.
     - set
   * - ``tlast`` = 1 on beat 25
     - The group is complete.
     - 

An aborted group leaves no trace. Its ``u`` and ``v`` leave the holding
register, or its verdict in the rotation array is answered with cancel. Its
``y`` slots are freed by returning the ring's write pointer to its first
``y``, and the beat that caused the abort is not written to the ring. It
writes no factor, sets neither KEPT nor OVERFLOW and produces no output. A
group counts as complete only when its 26th beat has been taken, and its
verdict waits until then, so an abort after the group entered the array
still cancels it.

Group numbers are checked against the GROUP_COUNT that the core holds when
the beat arrives.

FRAMING is set once for each run of discarded beats, at its first beat, and
again at every abort. A run ends only when a marked beat starts a group, or at
a core reset. Idle cycles do not end it. Clearing FRAMING in the middle of a
run of discarded beats leaves it clear until the next run or abort.


Resets at the ports
-------------------

Each reset pin is asynchronous to both clocks. It is sampled on the rising
edges of its own domain's clock, on assertion as on release. The internal
reset rises just after the second edge that samples the pin low (the third if
the first sample is metastable), and the domain's logic is cleared at the edge
after that. The internal reset ends at the second edge after the pin rises,
and the first transfer that the domain can take is sampled at the third. Both
clocks must therefore run while a reset pin is low, and the pin must stay low
for at least two rising edges of its clock. The minimum assertion is two
cycles of the domain's own clock (2.35 ns for ``core_rst_n``, 5 ns for
``fabric_rst_n``). Release the pin away from the clock edge, since a release
inside the synchroniser's setup and hold window can add one cycle.

``s_axis_tready``, ``m_axis_tvalid`` and ``hreadyout`` are forced low by the
internal reset of their domain, so they change only just after a rising edge
of their own clock. A beat that the input port takes, or a write that the
register port takes, between the fall of the pin and the rise of the internal
reset goes to logic that is not yet in reset, and is lost with the rest of the
domain's state. In test mode (``test_mode`` = 1) each internal reset follows
its pin directly.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - Core reset
     - Fabric reset
   * - Input stream
     - ``s_axis_tready`` falls just after the internal reset rises. After
       the reset it stays 0 until the core has its configuration and has swept
       the store, and then the port accepts the first marked beat.
     - Not affected.
   * - Output stream
     - ``m_axis_tvalid`` falls just after the internal reset rises. A beat
       taken before then has been delivered. A beat not yet taken is
       abandoned, a group partly sent is cut off without ``m_axis_tlast``,
       and no beat of any group that was inside the block appears afterwards.
     - Not affected.
   * - Register port
     - Not affected. Writes are kept and reach the core after its reset.
     - ``hreadyout`` falls just after the internal reset rises. Transfers
       sampled while the internal reset is asserted are ignored. A transfer
       on the shared bus that is not to this port passes, and one to this
       port is held by ``hreadyout`` = 0 until the reset ends. A transfer
       whose data phase the reset cuts completes after the reset and does
       nothing, and a read returns 0. ``hresp`` stays 0.

Groups that were inside the core at a core reset are lost, including a group
partly received. Every group accepted after the reset starts from the initial
factor, because the sweep rewrites the whole store.


Where requests meet
-------------------

Factor store ports
~~~~~~~~~~~~~~~~~~

Each of the four factor macros makes one access a cycle. Per macro and
cycle the priority is:

#. The initialisation sweep, which runs only while the array and both
   substitution units are idle and then has all four macros to itself.
#. Rotation-array reads. A column's read has a fixed one-cycle latency and is
   never delayed.
#. Rotation-array writes. A write request is held until it is granted.
#. The forward substitution load.
#. The back substitution load.

A load reads all four macros in the same cycle, so it waits while any of them
is taken by a higher user. Its data arrives in the next cycle. The loads are
made ahead of each pass, so these waits cost no group period.

A read and a write of the same group cannot give a stale or mixed factor. The
array reads a group's words only after every earlier instance of the same
group has been written back and loaded by back substitution (same-group
interlock). Forward substitution loads a group only after its write-back, or
its kept verdict, is complete.

Input ring
~~~~~~~~~~

The ring never writes and reads one slot in the same cycle. A slot becomes
free when forward substitution reads it, and can be written again from the
next cycle. A rewind after an abort moves the write pointer back to the
aborted group's first ``y``. No later group has written behind it, because
the stream is in order, and forward substitution never reads an aborted
group's slots, because the group is never committed.

Ping-pong buffers
~~~~~~~~~~~~~~~~~

In each pair, one bank (32 vectors, slots 0 to 23 used) belongs to the writer
and the other to the reader. Banks alternate from group to group. A bank
passes to the reader when the writer's pass has written its last vector, and
back to the writer when the reader is done (back substitution's last read,
or the output port's 24th beat taken). A writer whose next bank is still being
read waits. The writer and the reader therefore never use one address in the
same cycle.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

A register write in mid-symbol does not act at once. It reaches the core in a
configuration word a few cycles of each clock later. When the core takes the
word it stops admitting groups, lets every admitted group finish in the array
and in both substitution passes, and only then applies the word. The input
port finishes receiving the group in progress and then holds the next one. A
group that is being received or sits complete in the holding register when
the core takes the word waits, and is processed under the new settings after
the change. The drain does not wait for it.

Every group is therefore processed wholly under the old settings or wholly
under the new ones. The groups admitted before the core took the word use
the old ones, and all later groups the new ones. The boundary is not visible
at the ports. A check must accept exactly one boundary between two groups,
with every group before it under the old settings and every group after it
under the new. If you need the change at a known group, stop the input, wait
until every output of the earlier groups has left, write the register, and
wait for CONFIG_PENDING to read 0 before you send the next group.

Several writes in quick succession may reach the core in one word, and the
last write wins. The core takes a word only when it has applied the one before
it, or found it equal to its settings. Until then the register port holds the
next word in its handshake and CONFIG_PENDING reads 1. Each word is therefore
applied in order, with the values and the command that it was loaded with.

Output backpressure delays the drain and therefore the change.

Initialisation command in mid-traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of 1 to CONTROL.INIT is carried to the core in the next configuration
word, with the current register values. The core drains as for a
configuration change, applies the values, computes ``1/INIT_DIAG`` from that
word and sweeps the store in 137 cycles, and then opens the input. A register
written after the word was loaded reaches the core in a later word, which is
applied without another sweep. Groups admitted before the core took the
command are solved with their own factors and leave normally. Every later
group starts from the initial factor, including one that was being received
or sat complete in the holding register when the core took the command.

A reset of one domain during a transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Core reset during a configuration transfer.* A word that the core took before
its reset is dropped with the rest of its state. Through the reset and for 15
``core_clk`` cycles after it, the core acknowledges every request without
taking the word, and it keeps the acknowledge until the register port drops
the request. Because the core asks for a word after every reset, the register
port then sends a fresh one with the current register values, and the sweep
after the reset uses its INIT_DIAG. An INIT_DIAG written before you assert
``core_rst_n`` is therefore the one the sweep uses, and an INIT command in a
dropped word needs no repeat. A write made while ``core_rst_n`` is low may
miss that word and reach the core in a later one, which is applied without
another sweep, and before the input opens if it arrives during the sweep. To
sweep with such a write, write CONTROL.INIT once CORE_READY reads 1.

*Fabric reset during a configuration transfer.* The register port keeps the
request of a word in flight through the reset until the core acknowledges it,
and holds the word stable meanwhile. The core therefore applies that word
whole, unless a core reset drops it, after any word it has not yet applied,
which can take several hundred cycles while it drains. Afterwards a new word
carries the reset values, and the core applies them as any other word. Until
then STATUS reads CONFIG_PENDING = 1 and CONFIG_APPLIED = 0. A command in
flight is carried out with the INIT_DIAG of its own word, and CONTROL.INIT
can read 1 after the reset until the core has taken that word.

*Core reset during a status transfer.* The core keeps the request of a status
word in flight through the reset until the register port acknowledges it, so
the register port takes that word whole, with the events it carries. After the
reset the core reports CORE_READY = 0 and later 1. Events that were not yet in
a status word when the internal reset acts are not reported, SATURATED
included, because the lanes' event registers and the core's pending bits are
reset. An event of a group lost in the reset is therefore reported only if its
word was loaded before the internal reset. SATURATED keeps its value through a
core reset alone, and CONFIG_APPLIED reads 0 until the core has applied its
first word after the reset.

*Fabric reset during a status transfer.* STATUS and LAST_KEPT return to their
reset values, SATURATED and CONFIG_APPLIED included. Through the reset and for
7 ``fabric_clk`` cycles after it, the register port acknowledges every status
request without taking the word, and it keeps the acknowledge until the core
drops the request, so the events in that word are lost. After the reset the
core sends a fresh status word, which restores CORE_READY and reports the
events still pending in the core. CONFIG_APPLIED reads 1 again once the core
has applied the reset values.

A write during core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The register port is in the fabric domain, so it accepts the write with no
wait state, and a read returns the written value at once. The write reaches
the core as described above. STATUS.CONFIG_PENDING reads 1 until the core
has taken its first word, and CORE_READY reads 0 until it has swept the
store.

Reads during fabric reset
~~~~~~~~~~~~~~~~~~~~~~~~~

A read sampled while the fabric's internal reset is asserted (a transfer
whose address phase another slave completed) is ignored and reads 0, with
``hresp`` OKAY. A read sampled at the
third edge after ``fabric_rst_n`` rises, or later, returns the register's
reset value, except that CONTROL.INIT reads 1 while a command in flight waits
for the core. STATUS then shows CONFIG_PENDING = 1 until the reset values have
reached the core, and CORE_READY = 0 until the first status transfer. Both
settle within a few tens of ``fabric_clk`` cycles when the core is running.
