Sezana-MMSE specification
=========================

Sezana-MMSE is a Cholesky-update MMSE MIMO detector for the uplink of a 5G
base station. It keeps the Cholesky factor ``L`` of every two-RB group's
regularised Gram matrix, applies the rank-one update and rank-one downdate
that the channel tracker sends for each symbol, and solves ``L L^H x = y`` for
the group's 24 matched-filter vectors. The SoC carries four instances, one per
100 MHz carrier at 30 kHz subcarrier spacing (273 RBs, so 137 groups), each
with four receive layers.

The block is hardened flat on ASAP7 as one level, ``sezana_mmse``, at 850 MHz
(1.176 ns) at SS, 0.63 V, 100 C. It was first planned at about 51,000
placed cells; the planned size is now the frozen netlist's, about 99,500
cells at LANES = 2 (see Size), with ten SRAM macros.


Function
--------

For every group and symbol the tracker sends 26 beats on the input stream:
the update vector ``u``, the downdate vector ``v``, then 24 vectors ``y``. The
block replaces the group's stored factor by the factor of
``L L^H + u u^H - v v^H``, solves ``L z = y`` and then ``L^H x = z`` with the
new factor for each ``y``, and returns the 24 vectors ``x`` on the output
stream. A symbol is GROUP_COUNT groups, numbered from 0.

If the downdate would make the matrix lose positive definiteness at the
stored precision, or a register of the rotation array overflows, the group
keeps its previous factor. Its 24 vectors are still solved, with the previous
factor, and their output beats carry the kept flag (``m_axis_tuser[8]``).
Status records the event (KEPT, OVERFLOW and LAST_KEPT).

Port formats, registers and the framing rules are given in the interface
description. This document gives the design behind them.


Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Unit
     - Module
     - Contents
   * - Input port
     - ``mmse_stream_in``
     - Beat counter, framing and group checks, holding register for ``u``
       and ``v``, ring writes
   * - Input ring
     - ``mmse_input_ring``
     - Two 64x64 1R1W macros forming one ring of 64 vectors, ring pointers
   * - Rotation array
     - ``mmse_rotation_array``
     - Column sequencing, result registers, four ``mmse_cordic_diag`` and
       six ``mmse_cordic_offdiag`` cells
   * - Reciprocal unit
     - ``mmse_reciprocal``
     - One iterative divider with a request queue, shared by the four columns
   * - Factor store
     - ``mmse_factor_store``
     - Four single-port macros, one per column, port arbitration,
       initialisation sweep
   * - Forward substitution
     - ``mmse_forward_subst``
     - LANES lanes (``mmse_cmac_lane``), factor register A
   * - Back substitution
     - ``mmse_back_subst``
     - LANES lanes, factor register B
   * - Forward results, output buffer
     - ``mmse_pingpong`` (``u_forward_results``, ``u_output_buffer``)
     - Two 64x64 1R1W macros each, used as two banks of 32 vectors
   * - Output port
     - ``mmse_stream_out``
     - Output buffer reads, ``m_axis_tuser``
   * - Sequencer
     - ``mmse_sequencer``
     - Admission, verdict answers, group descriptors, bank selection,
       configuration shadow, drain, sweep after reset, status events
   * - Clock-domain link
     - ``mmse_core_link``, ``mmse_ahb_regs``
     - Core and fabric sides of the configuration and status transfers,
       AHB-Lite registers
   * - Wrappers
     - ``mmse_sram_factor``, ``mmse_sram_regfile``, ``mmse_clock_gate``,
       ``mmse_sync``, ``mmse_reset_sync``
     - Macros, ICG, two-flop synchroniser, reset synchroniser

A group passes through the block as follows.

#. The input port checks the framing and the group number, puts ``u`` and
   ``v`` in the holding register and writes each ``y`` into the input ring.
   The sequencer records the ring slot of the group's first ``y`` (its ring
   base).
#. The sequencer admits the group to the rotation array (see Admission). The
   array reads the group's four column words from the factor store and
   rotates the factor with ``u`` in circular mode, then with ``v`` in
   hyperbolic mode, column by column. The reciprocal unit computes
   ``1/L_kk`` as each column's diagonal is known.
#. Every column's result waits in a result register until the verdict. The
   verdict is raised at a fixed time after admission, once column 3's new
   diagonal has been checked. The sequencer answers it with commit when all
   26 beats of the group have arrived without a framing error, and with
   cancel when the group was aborted. Until then the verdict waits.
#. On commit, an accepted group's four words are written back. A kept or
   cancelled group writes nothing.
#. Forward substitution loads factor register A from the store when its pass
   starts, reads the 24 ``y`` from the ring and writes ``z`` into the forward
   results buffer.
#. Back substitution loads factor register B from the store when its pass
   starts, reads ``z`` and writes ``x`` into the output buffer.
#. The output port sends the 24 vectors of the group.

The factor store is the handoff between the array and both substitution units.
Each unit reads the factor it needs at the start of its own pass, so no
factor register is passed from one unit to the next.


Schedule
--------

Rotation array
~~~~~~~~~~~~~~

A circular vectoring takes 20 cycles (a load, 18 micro-rotations and the gain
correction). A hyperbolic one takes 21, one more for the range pre-rotation.
Each column does the update as a phase step and a circular magnitude step
(40 cycles), then the downdate as a phase step and a hyperbolic magnitude step
(41 cycles).

The columns work as a wavefront. Column ``k+1`` starts on ``u`` when column
``k`` has finished with it, and starts on ``v`` when column ``k`` has finished
its downdate, because it needs the rotated ``v``. Each column reads its factor
word from the store in the cycle before it starts. The nominal schedule, in
cycles after admission, is:

.. list-table::
   :header-rows: 1

   * - Column
     - Starts ``u``
     - Starts ``v``
     - ``|v_k|`` checked
     - New diagonal
     - Reciprocal ready by
   * - 0
     - 0
     - 40
     - 60
     - 81
     - 101
   * - 1
     - 40
     - 81
     - 101
     - 122
     - 142
   * - 2
     - 80
     - 122
     - 142
     - 163
     - 183
   * - 3
     - 120
     - 163
     - 183
     - 204
     - 224

The verdict follows at ``T_V`` = 205 cycles, one cycle after column 3's new
diagonal, when its stored value has been checked. On commit, columns 0 to 2
are written from cycle 206 and column 3 once its reciprocal is ready. The
factor is complete in the store after about 225 cycles, and forward
substitution can load it in the next cycle. The earliest start of the group's
forward pass is therefore ``W`` = 227 cycles after admission. The RTL fixes
``T_V`` and may differ from these nominal figures by a few cycles, within the
limits derived below.

The reciprocal unit takes at most 20 cycles a request and serves requests in
order of arrival. The columns of one group ask 41 cycles apart, and the next
group's column 0 asks at the earliest in cycle 206, after the column 3 request
of cycle 204. Column 3's write-back therefore never waits for the queue in
steady state.

Admission
~~~~~~~~~

The sequencer admits the group in the holding register when all of these hold:

* Its ``u`` and ``v`` are in the holding register.
* Column 0 is free, and the new group's column 0 (81 cycles after admission)
  will finish only after the previous group's verdict has been answered.
* No earlier instance of the same group number is still waiting for its
  write-back or for back substitution's factor load (same-group interlock).
* The core is running, that is, it holds no configuration word that it has
  not applied and is neither waiting for configuration nor initialising.

The second rule gives the admission spacing ``S = T_V - 80`` = 125 cycles,
and at most two groups are inside the array at a time. If the previous group's
verdict waits for its last beat, the next admission waits too. ``S`` must not
exceed the shortest group period of 128 cycles (LANES = 3), so ``T_V`` must
not exceed 208 cycles. The nominal design leaves 3 cycles.

The interlock exists because the array reads a group's factor when it starts,
and back substitution of the earlier instance reads it when its own pass
starts. It costs throughput only when the same group comes back sooner than
``W + P + d`` cycles, where ``P`` is the group period and ``d`` (about 30
cycles) is the gap between the forward and back passes of one group. With
``GROUP_COUNT * P`` below that figure, the period becomes
``(W + P + d) / GROUP_COUNT``. This happens for GROUP_COUNT of 1 and 2 at
LANES = 2 and 3, and for GROUP_COUNT = 1 at LANES = 1.

Substitution passes
~~~~~~~~~~~~~~~~~~~

A lane has two 16 x 16 multipliers. It forms a complex product in two
lane-cycles (real part, then imaginary part) and a scaling by the reciprocal
in one. Row ``i`` of a substitution costs ``i`` complex products and one
scaling, so a vector costs 1 + 3 + 5 + 7 = 16 lane-cycles.

A lane works on a batch of four vectors and starts each operation for the
four vectors in turn. Dependent operations are then four cycles apart, which
covers the multiplier's two pipeline stages and the accumulate stage, and the
pipeline never stalls. A batch takes 64 cycles. Lane ``l`` takes vectors
``l*24/LANES`` to ``(l+1)*24/LANES - 1`` in ``6/LANES`` batches. The unit
prefetches the vectors of each batch, one 128-bit read a cycle, and loads the
next pass's factor ahead, so passes run back to back.

A pass of 24 vectors takes ``384/LANES`` cycles. Forward substitution works on
one group while back substitution works on the previous one, so the group
period is ``P = 384/LANES``. A group's first output beat leaves about
``W + 2P + d`` cycles after its admission, 658 cycles after its ``v`` beat at
LANES = 2 and 1034 at LANES = 1.

Throughput
~~~~~~~~~~

A carrier at 30 kHz spacing carries 28,000 symbols a second (14 symbols per
0.5 ms slot). With 137 groups per symbol the block must sustain 3.84 M groups
a second. At LANES = 2 and 850 MHz it delivers 850 MHz / 192 = 4.43 M groups
a second, 15% above that need.

.. list-table::
   :header-rows: 1

   * - LANES
     - Vectors a lane
     - Batches
     - Period ``P`` (cycles)
     - Groups/s at 850 MHz
     - Need
   * - 1
     - 24
     - 6
     - 384
     - 2.21 M
     - 1.88 M (50 MHz carrier, 133 RBs, 67 groups)
   * - 2
     - 12
     - 3
     - 192
     - 4.43 M
     - 3.84 M
   * - 3
     - 8
     - 2
     - 128
     - 6.64 M
     - 3.84 M

The admission spacing of 125 cycles is below ``P`` at every setting, so the
array keeps up. The workload run of the testbench measures the figure
``group_cycles``: the mean number of core cycles between the last output beats
of consecutive groups over a second back-to-back symbol of 137 groups, with
the output always ready. It must not exceed 192 at LANES = 2.

Input ring occupancy
~~~~~~~~~~~~~~~~~~~~

The ring holds a group's ``y`` vectors from their arrival until forward
substitution reads them, which is longer than two group periods. Its two
macros therefore form one ring of 64 slots and not two fixed banks.

To size it, assume that the tracker sends each group's 26 beats back to back,
that forward passes run back to back every ``P`` cycles, and that each group is
admitted just in time, ``W`` cycles before its forward pass. The occupancy
peaks when the last ``y`` of group ``g`` arrives, 23 cycles after its first.
Group ``g-j`` started its forward pass ``jP - W + 23`` cycles before that
moment, and a pass reads its vectors a batch at a time.

.. list-table::
   :header-rows: 1

   * - LANES
     - Held at the peak (W = 227)
     - Peak slots
     - Spare slots
   * - 1
     - Group ``g`` (24) and half of ``g-1`` (12)
     - 36
     - 28
   * - 2
     - Groups ``g`` and ``g-1`` (48)
     - 48
     - 16
   * - 3
     - Groups ``g`` and ``g-1`` and half of ``g-2`` (60)
     - 60
     - 4

At LANES = 3 the peak stays at 60 as long as group ``g-2`` has read its first
batch of 12 vectors by then, that is, ``W <= 2P + 11`` = 267 cycles. Beyond
that the peak is 72, the input stalls and admission falls behind the
substitution units. The nominal ``W`` leaves 40 cycles. At LANES = 1 and 2
the limit is near 400 cycles. A tracker that sends ``y`` later lowers the
peak. When the array runs ahead of the just-in-time schedule the ring fills
and stalls the input, which costs no throughput, because the groups it holds
are already ahead of substitution.

The forward results and output buffers are true ping-pong pairs. One bank of
32 vectors is written while the other is read.


Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Instances
     - Macro
     - Size (um)
   * - Factor columns 0 and 1
     - ``u_factor_store/u_col0/u_ram``, ``u_factor_store/u_col1/u_ram``
     - fakeram_256x128
     - 16.72 x 84.0
   * - Factor column 2
     - ``u_factor_store/u_col2/u_ram``
     - fakeram_256x64
     - 16.72 x 42.0
   * - Factor column 3
     - ``u_factor_store/u_col3/u_ram``
     - fakeram7_256x32
     - 8.36 x 42.0
   * - Input ring, forward results, output buffer
     - ``u_input_ring``, ``u_forward_results``, ``u_output_buffer``, each
       ``u_low/u_ram`` and ``u_high/u_ram``
     - fakeregfile_64x64
     - 8.36 x 28.0

Factor entries are 16 bits. Diagonal entries are real. Off-diagonal entries
are complex and pack I in their low 16 bits and Q in their high 16 bits. The
address of every factor word is the group number, 0 to 136, and each word
holds one column of the group's factor and the reciprocal mantissa of its
diagonal.

.. list-table::
   :header-rows: 1

   * - Macro
     - Word layout
   * - Column 0
     - [15:0] L00, [47:16] L10, [79:48] L20, [111:80] L30, [127:112] R0
   * - Column 1
     - [15:0] L11, [47:16] L21, [79:48] L31, [95:80] R1, [127:96] written 0
   * - Column 2
     - [15:0] L22, [47:16] L32, [63:48] R2
   * - Column 3
     - [15:0] L33, [31:16] R3

Each factor macro has one port, which makes one read or one write a cycle. The
priority between its users is given in the interface description. A load by
a substitution unit takes all four macros in the same cycle. Read data is
valid in the cycle after the read.

The 128-bit buffers keep bits 63:0 in ``u_low`` and bits 127:64 in
``u_high``. The input ring uses its 64 slots in order, modulo 64, and forward
substitution reads a group's vectors at ``(base + n) mod 64`` for ``n`` = 0 to
23. The ping-pong buffers use address ``{bank, n[4:0]}``, so slots 24 to 31
of each bank are unused.

Initialisation
~~~~~~~~~~~~~~

After a core reset, and on the INIT command, the sequencer computes
``1/INIT_DIAG`` with the reciprocal unit and then sweeps the store. The sweep
writes INIT_DIAG on the diagonal, zero elsewhere and the reciprocal mantissa
into every one of the 137 groups, all four macros together, in 137 cycles.
Input is held off while the sweep runs. No macro is written while ``test_mode``
is 1, so scan shift cannot disturb the contents.

Clock gating and models
~~~~~~~~~~~~~~~~~~~~~~~

Every macro clock is gated off in cycles without an access (ICG enable from
the chip enable, test enable from ``scan_en``). The register files have
separate read and write clocks, so the ten macros have 16 clock pins.
The kit's behavioural model of fakeregfile_64x64 has the wrong ports, so the
project keeps its own model with the Liberty pins. Every macro has only a
typical Liberty view. Sign-off derates it by 10%, and every timing or power
figure that rests on it is an estimate.


Arithmetic
----------

The reference model (``model/mmse_arith.py``) is normative and bit-exact.
This section states the same arithmetic in words. In the formulas, ``>>>`` is an arithmetic shift right
(rounding toward minus infinity), ``rhu(w, s)`` is ``(w + 2^(s-1)) >>> s`` for
``s > 0`` and ``w`` for ``s = 0`` (round half up), and ``sat16`` clamps to
-32768 to 32767.

Number formats
~~~~~~~~~~~~~~

Vector and factor entries are 16-bit two's complement, I and Q for complex
values. Stored diagonals are 1 to 32767. The CORDIC datapath is 20 bits wide
and holds an entry times 4, with two guard bits below and two above, so its
range is -2^19 to 2^19 - 1. The sums and differences of the pre-rotation are
21 bits wide.

A factor entry enters the array as ``4e``. An entry of ``u`` or ``v`` enters
as ``rhu(4e, UV_SHIFT)``. Between columns the rotated vector stays in 20-bit
form, and the downdate of a column works on the update's 20-bit results. The
only rounding to 16 bits is at write-back.

Column procedure
~~~~~~~~~~~~~~~~

Column ``k`` (0 to 3) of a group does the following in order.

#. Update phase step on ``u`` (entries ``k`` to 3).
#. Update magnitude step in circular mode.
#. Downdate phase step on ``v``. Then the definiteness check.
#. Downdate magnitude step in hyperbolic mode. Then the stored-diagonal check.

Column ``k+1`` takes the rotated entries ``k+1`` to 3 of ``u`` and ``v`` from
column ``k``.

The phase step makes entry ``k`` of the vector real and non-negative. If
``Re x_k < 0``, every pair ``(Re x_i, Im x_i)``, ``i >= k``, is negated (the
quadrant pre-rotation). Then the pair ``(Re x_k, Im x_k)`` is vectored in
circular mode and every other pair is rotated with the same directions. The
result is ``|x_k|``, the gain-corrected x of that pair, and the corrected
pairs of entries ``i > k``. Turning the whole vector by one phase leaves
``x x^H``, and so the update, unchanged.

The magnitude step vectors the diagonal pair ``(L_kk, |x_k|)``. Each
off-diagonal cell rotates two pairs, ``(Re L_ik, Re x_i)`` and
``(Im L_ik, Im x_i)``. The new ``L_kk`` is the corrected x of the diagonal
pair, the new ``L_ik`` takes the corrected first members of the two pairs,
and the rotated ``x_i`` takes the second members.

Micro-rotation
~~~~~~~~~~~~~~

For shift ``i`` the step is ``s(w) = (w >>> i) + w[i-1]`` for ``i > 0``, which
rounds half up with the rounding bit as the adder's carry-in, and
``s(w) = w`` for ``i = 0``. The direction ``d`` is 1 when the diagonal cell's
y register is zero or positive.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``d = 1``
     - ``d = 0``
   * - Circular
     - ``x' = x + s(y)``, ``y' = y - s(x)``
     - ``x' = x - s(y)``, ``y' = y + s(x)``
   * - Hyperbolic
     - ``x' = x - s(y)``, ``y' = y - s(x)``
     - ``x' = x + s(y)``, ``y' = y + s(x)``

Circular mode uses shifts 0 to 17. Hyperbolic mode uses shifts 1, 2, 3, 4, 4,
5 to 13, 13, 14, 15, 16, which repeats 4 and 13 for convergence. Both make 18
micro-rotations. Every pair of a column uses the diagonal cell's direction of
the same iteration. In hardware the off-diagonal cells run one cycle behind
their diagonal cell and take the direction from a copy of the direction
register that sits in each receiving cell.

Range pre-rotation
~~~~~~~~~~~~~~~~~~

The hyperbolic micro-rotations alone converge only for angles up to 1.118,
that is, while ``|v_k| / L_kk`` stays below 0.807. Every hyperbolic magnitude
step therefore starts with an exact rotation by ``n ln 2``.

On the diagonal pair form ``S = x + y`` and ``D = x - y``. When ``S > 0`` and
``D > 0``, ``n = max(0, (lead(S) - lead(D)) >>> 1)``, where ``lead`` is the
index of the leading one, and otherwise ``n = 0``. Every pair of the column
then uses the same ``n``:

* ``S = x + y`` and ``D = x - y``, 21 bits.
* ``S' = S >>> n`` and ``D' = D << n``, where ``D'`` must fit 21 bits.
* ``x = (S' + D') >>> 1`` and ``y = (S' - D') >>> 1``, which must fit 20 bits.

On the diagonal pair the exact angle is ``ln(S/D) / 2``. The chosen ``n``
puts ``n ln 2`` between 0.69 below and 0.35 above it, well inside the
micro-rotations' range.

Gain correction
~~~~~~~~~~~~~~~

After every vectoring, each output is corrected as
``c(w) = (w * G + 2^15) >>> 16``, which must fit 20 bits. ``G`` is 39797 in
circular mode (65536 / 1.64676) and 79135 in hyperbolic mode
(65536 / 0.82816), the inverses of the two loops' gains rounded to 16
fractional bits.

Definiteness, overflow and verdict
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The group fails the definiteness rule when, in any column, the corrected
``|v_k|`` from the downdate phase step is at least the 20-bit ``L_kk`` left by
the update, or when a stored diagonal after the downdate, ``narrow(L_kk)``,
is below 1. Both mean a loss of positive definiteness at the stored
precision.

The group's overflow flag is set by any of these results that does not fit
its width: a quadrant negation, either output of a micro-rotation, the
pre-rotation's ``S``, ``D`` and ``D'`` (21 bits) and its new ``x`` and ``y``,
and every gain-corrected value. Overflow detection sits beside every adder in
every cell. The register keeps the wrapped value, as the model does, but a
group with the flag set never writes.

At write-back each value is narrowed as
``narrow(w) = sat16((w + 2) >>> 2)``, each part of a complex entry
separately.

The verdict keeps the old factor when any column failed the definiteness rule
or the overflow flag is set. Otherwise all four columns are written. A kept
group sets KEPT and LAST_KEPT. It sets OVERFLOW as well when its overflow
flag is set and every column met the definiteness rule. A group that fails
the definiteness rule sets KEPT only, even if it also overflowed, as the
model's reason string (which names the definiteness failure first) and the
STATUS register in ``doc/interface.rst`` give it.

Why no register wraps undetected
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every result that can leave its width is checked, in every cell, so a wrap
always sets the flag and the group keeps its old factor. A wrapped value
never reaches the store or an output. The rest of this section shows that
the flag stays clear for groups within range, so that OVERFLOW means a fault
of scaling or of definiteness.

Let ``a_i`` be the norm of row ``i`` of the stored factor in entry units,
so that ``a_i^2`` is the diagonal entry of the Gram matrix it represents, and
let ``b_i^2 = a_i^2 + |u_i|^2 / 4^UV_SHIFT``. In 20-bit units these are
``4 a_i`` and ``4 b_i``.

*Update and phase steps.* Plane rotations keep the norm of every pair they
turn. The rotated ``u`` entry of row ``i`` and every pair in that row stay
within ``4 b_i``, and the circular loop, whose gain grows to 1.64676, holds
at most ``1.64676 * 4 b_i``. The downdate phase steps turn the rotated ``v``,
which the next paragraph bounds by the same figure.

*Accepted downdates.* The downdate is accepted only when the result is
positive definite. Every pair it rotates then starts within ``4 b_i`` and
ends as a new factor entry and a rotated ``v`` entry, each within ``4 b_i``
(the downdate only lowers the Gram diagonal, and the hyperbolic rotation keeps
``|L_ik|^2 - |v_i|^2``). A hyperbolic rotation by angle ``phi`` scales ``S``
by ``e^-phi`` and ``D`` by ``e^phi``. The pre-rotation lands within ``ln 2``
of the exact angle, and the micro-rotations never stray further from it than
the larger of that residue and their first step (``atanh(1/2)`` = 0.549). At any angle within
``ln 2`` of the exact one, ``S`` and ``D`` are at most twice their final
values. So ``x`` and ``y`` stay within ``2 * 4 b_i`` and ``S``, ``D`` within
``4 * 4 b_i``. The loop gain of the hyperbolic steps (0.828) only lowers
these figures.

With every row of the factor within full scale (``a_i <= 32767``) and a
full-scale complex ``u`` at UV_SHIFT = 0 (``|u_i| <= 46341``),
``b_i <= 56755`` and ``4 b_i <= 227020``.

.. list-table::
   :header-rows: 1

   * - Values
     - Peak
     - Limit
     - Margin
   * - Update and phase steps
     - 373,850
     - 524,287 (20 bits)
     - 29%
   * - Downdate ``x``, ``y``
     - 454,040
     - 524,287 (20 bits)
     - 13%
   * - Downdate ``S``, ``D``, ``D'``
     - 908,080
     - 1,048,575 (21 bits)
     - 13%

If you keep the Gram matrix's diagonal within full scale in factor units, no
accepted group overflows at any UV_SHIFT. A larger UV_SHIFT only adds margin.
It lets the tracker send small changes with up to three more bits of
precision.

A factor with saturated entries can have rows of up to ``sqrt(7) * 32767``
and lies outside this bound. A full-scale update on such a factor either
overflows, and the group is kept with OVERFLOW set, or saturates at
write-back, exactly as the model computes it.

A downdate that loses definiteness lies outside the bound too, because the
rotated ``v`` grows without limit as ``|v_k|`` approaches ``L_kk``. Take
``L = 16384 I`` and ``v = (16380, 4096, 0, 0)``. Column 0 passes with a new
``L00`` near 362 and ``n`` = 6. In cell (1,0) the pre-rotation gives
``D' = -2^20``, which fits 21 bits, and then ``y = 524416``, which does not
fit 20 bits. The flag is set and the group is kept.

Reciprocal
~~~~~~~~~~

For a stored diagonal ``L`` (1 to 32767), with ``k = floor(log2 L)``, the
reciprocal mantissa is ``R = floor((2^(k+15) - 1) / L)``. ``R`` lies in 16384
to 32767, a 15-bit fraction in [0.5, 1), and ``1/L`` is close to
``R * 2^-(k+15)``. The word stores ``R`` in 16 bits. ``k`` is not stored. The
substitution units derive it from ``L`` with a leading-one detector when they
load a factor. The unit takes at most 20 cycles for a result.

Substitution
~~~~~~~~~~~~

With ``S`` = Z_SHIFT for forward and X_SHIFT for back substitution (0 to
15):

* A complex product ``P = a b`` is exact, where ``a`` is the factor entry,
  conjugated for back substitution. It is rounded and saturated per part,
  ``p = sat16(rhu(P, S))``.
* The row's products are summed exactly and saturated once,
  ``acc_i = sat16(in_i - sum of p_j)``, per part.
* The result is ``out_i = sat16(rhu(acc_i * R_i, k_i + 15 - S))`` per part.
  The shift is never negative, because ``k_i >= 0`` and ``S <= 15``.

Forward substitution takes ``in_i = y_i`` and the products ``L_ij z_j`` for
``j < i``, rows 0 to 3. Back substitution takes ``in_i = z_i`` and the
products ``conj(L_ji) x_j`` for ``j > i``, rows 3, 2, 1, 0.

From REVISION 1 each of the three ``sat16`` above that changes its value sets
STATUS.SATURATED, in either part, in either pass. Each lane registers a
one-cycle event in the cycle after its round stage, with a synchronous reset:

* a product slot counts the clip of its full sum of partial products only,
* a scaling slot counts the clip of either result part and of either part
  of its row sum. The real part is tested on ``round_sum``, which the sum
  stage already fetches, and the imaginary part on a fetch of its own in the
  sum stage (``round_sum_clipped``). The row sum is never tested on the
  operand select, which carries the slowest path at 1.111 ns.

The core ORs the four lanes' events into a pending bit, which the status
transfer carries beside OVERFLOW.

Scaling and the initial factor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The forward result is ``z`` of about ``2^Z_SHIFT * L^-1 y`` and the output is
about ``2^X_SHIFT * L^-H z``, in units where the factor entries are integers.
UV_SHIFT scales ``u`` and ``v`` down by ``2^UV_SHIFT`` against the factor.
The reset values are Z_SHIFT = 8, X_SHIFT = 8 and UV_SHIFT = 0.

The initial factor is INIT_DIAG times the identity, with 0 taken as 1. It is
the factor of the regularisation term alone, so INIT_DIAG is normally set to
the regularisation's square root in factor units. With the reset values
(INIT_DIAG = 256, both shifts 8) and zero ``u`` and ``v``, an initialised
group returns ``x = y`` for entries from -16383 to 16384, which makes a
convenient first check.


Input framing
-------------

The input port checks every beat against the group format and the group
number. A group found faulty is aborted and leaves no trace. Its ``u`` and
``v`` are dropped from the holding register or its verdict is answered with
cancel, its ring slots are freed by returning the ring's write pointer to its
first ``y``, and it produces no output. Because the verdict waits for the
group's 26th beat, a group that fails after it has entered the array is still
cancelled before anything is written.

After an error or a core reset the port discards beats until it sees a beat
marked as the first of a group (``s_axis_tuser[8]``), and accepts that beat.
A good group that follows a fault or a reset is therefore never lost. The
rules, beat by beat, are in the interface description under Input framing.


Configuration and status
------------------------

The configuration registers live in the fabric domain. The core holds a
shadow of them (GROUP_COUNT, Z_SHIFT, X_SHIFT, UV_SHIFT, INIT_DIAG) and
receives the whole set, with the INIT command bit, as one word.

Transfers
~~~~~~~~~

Both directions use a four-phase request and acknowledge.

* The sender loads its data register from the live values only when the
  transfer is idle (its request and the synchronised acknowledge both low)
  and it is not in reset. It holds the word while the request is high.
* The receiver captures the word when its synchronised request is high and
  its acknowledge is low, and raises the acknowledge. The sender drops the
  request when it sees the acknowledge, and the receiver drops the
  acknowledge when it sees the request fall.
* Neither the request nor the data register has a reset. The sender keeps a
  request through its own reset until it sees the acknowledge, because the
  receiver can still capture the word and answer after the reset has begun.
  An acknowledge that arrives after the sender has moved on would end the
  next transfer and lose its word.
* The receiver acknowledges every request without capturing its word
  through its own reset and for a fixed time after it (15 ``core_clk``
  cycles in the core, 7 ``fabric_clk`` cycles in the register port), and
  keeps the acknowledge until the request falls. That word may hold values
  from before the reset. The receiver's own request level (``needs_config``,
  ``needs_status``) then brings a fresh word. The time after the reset covers
  a request that the sender raised just before the acknowledge reached it
  (three sender cycles at most) and the receiver's synchroniser (four of its
  own cycles at most), so such a request, which the sender drops on that
  acknowledge, is never captured after the sender has moved on. The
  acknowledge in reset also ends the unknown request levels of a power-up,
  when both domains are in reset.
* The core captures a configuration word only when it holds no earlier word
  that it has not applied (``word_pending``). The next word waits in the
  fabric side's data register, with its request up, until then.
* Each crossing signal passes a two-flop synchroniser (``mmse_sync``). The
  data word is qualified by the synchronised handshake, and every crossing
  path is bounded by a maximum delay of one core period (1.176 ns), so the
  word settles before its request is seen.

The fabric side starts a configuration transfer after a write to GROUP_COUNT,
SCALE or INIT_DIAG, while an INIT command is pending, and while the core asks
for configuration (``needs_config``). The core sets ``needs_config`` from its
reset until it captures a word. A fabric reset marks the registers as changed,
so their reset values are sent after it. A pending command goes into the next
word loaded and is carried out if the core captures that word. The fabric
side clears its copy of CORE_READY while it sees ``needs_config``, and
CONFIG_PENDING includes it.

The core starts a status transfer when it has pending events (kept, framing,
overflow and, from REVISION 1, saturated), when its ready state differs from
the one last sent, and while the fabric side asks for status after its own
reset (``needs_status``).

From REVISION 1 the status word also carries ``config_settled``: the core
holds no word that it has not applied and is in neither reset wait nor
handshake (its acknowledge and the synchronised request are both low). The
core sends one transfer each time the level rises. The fabric side takes the
level into CONFIG_APPLIED only from a transfer that arrives after its own
side of the configuration handshake has ended (request and synchronised
acknowledge low), and clears it whenever it loads a new word. A status word
that the core loaded before it took the last word has its request raised
before the core's acknowledge, so the fabric side captures it at most one
cycle after it sees the acknowledge, while the acknowledge takes at least
three ``fabric_clk`` cycles to fall again on its side. Such a word is
therefore never taken.

The new bits (SATURATED, ``config_settled``) ride in the status word's
qualified crossing like the others, and the new STATUS bits are read from
registers of the fabric domain only.

Each level stays set after a reset until a transfer completes, so neither
domain needs to catch the other's reset pulse. The core's shadow always ends
equal to the registers, whatever the number of writes and resets.

Applying a change
~~~~~~~~~~~~~~~~~

The core never changes its settings under a group in flight. When it captures
a word it stops admitting groups, lets every admitted group finish in the
array and in both substitution passes, and then updates the shadow from that
word. For the INIT command it then computes ``1/INIT_DIAG`` from the shadow
and runs the sweep. Input resumes after that. A group that the input port is
receiving or holds when the core captures the word is admitted only after the
change, and the drain does not wait for it. The output port keeps sending
during the drain, because it uses no setting. The outcome at the ports is
given in the interface description.

After a core reset the core waits for its first configuration word, computes
``1/INIT_DIAG``, runs the sweep and only then opens the input. Because a
request that is up during the reset is acknowledged without its word, that
first word holds every register written before the reset. Every group
therefore starts from the programmed INIT_DIAG.


Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - 35 ps
     - 8 ps
   * - ``fabric_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 75 ps
     - 8 ps

The two clocks are asynchronous. Timing is signed off at SS with 5% OCV
(derate 0.95 early, 1.05 late on cells and nets), and hold also at FF. Macros
get 10% because their Liberty is typical only.

Every register bank with an enable has its own clock gate
(``mmse_clock_gate``, an ICGx1 cell). For a bank with a reset, the gate's
enable is the bank's enable ORed with the synchronised reset, so that a
closed gate can never hold off a reset. Its test enable is ``scan_en``. Every
register has a synchronous reset or none, because the ASAP7 scan flops have no
asynchronous reset. Only control state (valid bits, counters, state
machines) is reset. Datapath registers are qualified by it.

Resets
~~~~~~

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous to both
clocks. Each passes ``mmse_reset_sync`` in its own domain, two flops without a
reset that sample the pin on assertion as on release. The internal reset
therefore rises just after the second rising edge that samples the pin low,
and falls on the second rising edge after the pin rises. The ports that the
reset forces low (``s_axis_tready``, ``m_axis_tvalid``, ``hreadyout``)
change only just after an edge of their own clock. In ``test_mode`` the
internal reset is taken from the pin directly, so that scan shift controls
it.

*Core reset.* The core clears all control state, drops ``s_axis_tready`` and
``m_axis_tvalid`` as its internal reset rises, and loses every group inside
it, including beats taken after the pin fell. The macros keep their contents,
and the sweep rewrites the factor store afterwards. After the reset the core
waits for configuration, sweeps, and then accepts the first marked beat. The
register port and the fabric domain are not affected.

*Fabric reset.* The registers return to their reset values and the register
port ignores transfers. The core keeps running. After the reset the fabric
side sends the reset values, which the core applies as any other word, and
requests a status word to rebuild STATUS. A status word in flight during the
reset is dropped.

The minimum assertion of either reset is two cycles of its own clock
(2.35 ns for ``core_rst_n`` and 5 ns for ``fabric_rst_n`` in func), so that
at least two rising edges sample the pin low. The internal reset is then
high at two rising edges, or at one when a sample near a pin edge is
metastable. Every path it must clear needs one edge. Synchronous resets take
one, and a gated bank sees the reset at the first edge after it rises, since
the reset arrives just after an edge and the gate latch opens in the low
phase that follows. The two-flop synchronisers of the handshakes have no
reset and keep sampling through it.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - Functional operation
   * - ``shift``
     - 1
     - 1
     - Scan shift at 100 MHz on both clocks

In ``shift`` every clock gate is open through its test enable, the reset
synchronisers pass the pins straight through, and no macro is written. Full
scan uses eight chains on ``core_clk`` (``scan_in[7:0]``) and one on
``fabric_clk`` (``scan_in[8]``), stitched by location after synthesis.


Floorplan
---------

Outline
~~~~~~~

The cell area is estimated at 8,000 um2 for 51,000 cells. The macro area is
5,267 um2: two 256x128 macros (2,809 um2), one 256x64 (702 um2), one 256x32
(351 um2) and six register files (1,405 um2). At 53% starting utilisation,
counting cells, taps and macros against the core area, the core needs
(8,000 + 5,267) / 0.53 = 25,030 um2. A 3:2 rectangle of that area is
194 x 129 um. The first synthesis replaces the cell estimate, and the outline
is fixed at RTL freeze.

At RTL freeze (commit 7cef884) the outline is taken from the frozen
netlist's synthesis and floorplan (run place-3). Cells and taps, with the
flops already swapped for scan flops, take 12,764 um2 and the ten macros 5,267 um2, so 53% starting utilisation asks
for (12,764 + 5,267) / 0.53 = 34,021 um2, a 3:2 core of 225.9 x 150.6 um.

.. list-table::
   :header-rows: 1

   * - Outline
     - Core (um)
     - Die (um)
     - Starting utilisation
   * - 53% rule on the frozen netlist
     - 225.9 x 150.6
     - 230.2 x 154.9
     - 53.0%
   * - Floorplan
     - 225.720 x 150.390
     - 230.040 x 154.710
     - 53.1% (run place-4)

The floorplan snaps the 53% outline to the placement grid. The core holds
557 rows of 0.27 um, and its width is 4,180 placement sites of 0.054 um, so
that the east edge keeps the offset from the M5 grid on which the macro
comb was laid out. The die adds a margin of 2.16 um on every side and
covers 35,590 um2. The floorplan check holds the core to this outline and
to 3:2 within 0.01. The earlier 229.608 x 153.090 um core fails that check.

The outline stays fixed after RTL freeze. The timing changes for the
900 MHz grade add copies of control registers, clock gates and source
registers inside it, which raise the starting utilisation of the layout
built for both grades from 53.1% to 54.8% (run signoff-5). The floorplan
check allows 52.5% to 55.5%.

Macro placement
~~~~~~~~~~~~~~~

.. code-block:: text

                    north: h*, scan_*, test_mode, fabric_clk, fabric_rst_n
      +-----------------------------------------------------------------------+
      |          sequencer, registers, CDC                           |FR0|    |
    s_axis       forward substitution, A           back substitution |FR1|   m_axis
      |                                                                       |
      |[IN0]  |F0| col 0 |F1| col 1 |F2| col 2, col 3,                  [OUT0]|
      |[IN1]  |  | cells |  | cells |F3| reciprocal                     [OUT1]|
      +-----------------------------------------------------------------------+
                    south: core_clk, core_rst_n

.. list-table::
   :header-rows: 1

   * - Macros
     - Orientation
     - Placement
   * - F0, F1, F2 over F3 (factor store)
     - MY, pins east
     - A comb along the south edge, flush with it. Each column's CORDIC cells
       sit in the channel east of its macro, so ``u`` and ``v`` pass west to
       east through the columns. F2 and F3 are stacked in the third tooth
       (84 um together, as tall as F0 and F1).
   * - IN0 over IN1 (input ring)
     - MY, pins east
     - Stacked (8.36 x 56 um), flush in the south-west corner, pins toward
       the input port.
   * - OUT0 over OUT1 (output buffer)
     - R0, pins west
     - Stacked, flush in the south-east corner, pins toward back
       substitution and the output port.
   * - FR0 over FR1 (forward results)
     - R0, pins west
     - Stacked, flush with the north edge at the east end of the
       substitution row, pins toward forward substitution, which writes it,
       and back substitution, which reads it.

Every pin edge looks into a channel of at least 10 um that holds the logic it
serves and room for hold buffers. Where that channel ends at another macro,
the macro shows its pin-free back, so no pin edge faces another macro's pins
or sits against a macro without a channel. Every macro keeps R0 or MY and is
flush with an edge of the core or at least 14 um from it, because rows
narrower than that beside a macro get no taps.

Along the south edge the macros take 66.9 um of the 194 um
(8.36 + 3 x 16.72 + 8.36). The remaining 127 um is shared by the channels: at least 10 um at
the input pair, roughly 25 to 35 um east of each tooth of the comb for the
column's cells (the widest for column 0, which has one diagonal and three
off-diagonal cells), and at least 10 um at the output pair. The comb is 84 um
tall and leaves 45 um above it for the sequencer, the register port and the
substitution units. The forward results pair (56 um) reaches down to 73 um
from the south edge, so it stands east of the comb's macros. It fits above
the output pair with 17 um between them, and neither has pins on the facing
edges.

Pins
~~~~

The input stream's 140 pins sit on the west edge north of the input pair, in
the 73 um above it (about 0.5 um a pin). The output stream's 140 pins sit on
the east edge north of the output pair. The register port, scan, ``test_mode``,
``fabric_clk`` and ``fabric_rst_n`` (108 pins) are on the north edge.
``core_clk`` is near the middle of the south edge, beside ``core_rst_n``.

Power grid
~~~~~~~~~~

M1 and M2 carry the standard-cell rails. M5 and M6 carry the lower straps,
which also cross the macros' M4 pins through a macro grid. M8 and M9 carry a
mesh that ends in the block's supply pins on M9. M7 carries signals and
vertical straps (0.288 um, a pair every 10.8 um) that join M6 to M8. Signals
use M1 to M7. Static IR drop must stay within 3% of the supply on each rail.
Sign-off adds the stated macro power (1.4 mW for a 256x128, 0.9 mW for the
256x64, 0.6 mW for the 256x32 and 0.5 mW for a 64x64) to what the macros'
Liberty gives for the workload activity.


Clock tree
----------

The ``core_clk`` tree is built from the south pin with SLVT clock buffers and
clock gates. Its trunk above the gates is routed on M5 to M7 at double
spacing and the default width, and the leaves on M4 to M7. The plan asked for
double width as well, but in run route-1 every double-width M5 trunk wire
that met a via broke the RECTONLY rule (28 to 37 markers that the router
could not clear in 17 passes), while double spacing alone routed clean. The
spacing keeps the trunk's coupling down, which is what the rule is for. The
16 macro clock pins hang on the register tree behind their own gates. The
insertion delay must not exceed 350 ps at SS to every sink, macro clock pins
included, so that the top level can balance the block against the tracker and
the demapper, which share the clock without synchronisers.

The tree is budgeted at 300 ps before derate. With the 5% late derate that is
315 ps, which leaves 35 ps against the limit. An LVT tree of about 300 ps plus
an RVT gate stage of 43 ps would reach 360 ps after derate, which is why the
tree uses SLVT cells. SLVT cells must stay within 35% of all cells.

The ``fabric_clk`` tree starts at the north pin and serves the register port,
its side of the transfers and scan chain 8. It has no insertion-delay limit,
because every path to the core is a bounded crossing.


Size
----

The planned size is that of the frozen netlist (commit 7cef884), about 99,500
cells at LANES = 2, and the locked limits plan 102,000 cells. Sign-off's size
check allows 1.5 times the planned count. The planned size replaces the
first estimate of 51,000 placed cells. LANES is the sizing parameter. It is
set to 2, the smallest setting that meets the throughput goal of 192 cycles a
group, and is allowed from 1 (carriers up to 50 MHz) to 3 (128 cycles a
group). LANES = 1 would save roughly 14,000 cells and double the group period
to 384 cycles, below the carrier's 3.8 M groups/s.

The first synthesis of the whole design (run synth-1 in runs/) gave 101,013
cells and 12,030 um2 of cells, and placement (place-1) brought the count to
111,334. The frozen netlist has 99,487 standard cells of 11,942 um2 and the
ten macros after synthesis (run place-3). The timing changes for the 900 MHz
grade add cells inside the frozen outline: synthesis gave 101,755 cells in
signoff-6 and 103,421 in signoff-7, whose Kogge-Stone gain correctors added
1,666, over the planned 102,000 but within sign-off's bound.

Cells by unit
~~~~~~~~~~~~~

The table splits the cells between the instances of the top level. It comes
from run units-1, in which ``scripts/unit_breakdown.py`` synthesises the
frozen RTL again with the same settings but every module kept
(``SYNTH_HIERARCHICAL=1`` and ``SYNTH_MINIMUM_KEEP_SIZE=0``, flow variant
``units``) and adds up the submodules of each instance. Cells are standard
cells without the macros, and the area is their Liberty area.

Synthesis cannot optimise across the kept module boundaries, so units-1 counts
109,569 cells and 13,079 um2, 10.1% and 9.5% more than the flat netlist. The
registers are nearly the same (9,006 flops in units-1, 8,933 in the flat
netlist). The shares are those of units-1 and apply to the flat netlist only
approximately.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Cell area (um2)
     - Share of cells
   * - Rotation array (``u_rotation_array``)
     - 60,049
     - 6,895
     - 54.8%
   * - Back substitution (``u_back_subst``)
     - 22,430
     - 2,770
     - 20.5%
   * - Forward substitution (``u_forward_subst``)
     - 22,325
     - 2,758
     - 20.4%
   * - Sequencer (``u_sequencer``)
     - 1,099
     - 164
     - 1.0%
   * - Input ring (``u_input_ring``)
     - 1,072
     - 125
     - 1.0%
   * - Input port (``u_stream_in``)
     - 960
     - 153
     - 0.9%
   * - Factor store (``u_factor_store``)
     - 670
     - 66
     - 0.6%
   * - Registers (``u_ahb_regs``)
     - 394
     - 56
     - 0.4%
   * - Output port (``u_stream_out``)
     - 369
     - 60
     - 0.3%
   * - Clock-domain link (``u_core_link``)
     - 159
     - 26
     - 0.1%
   * - Forward results and output buffer (``u_forward_results``,
       ``u_output_buffer``)
     - 20
     - 3
     - < 0.1%
   * - Reset synchronisers (``u_core_reset_sync``, ``u_fabric_reset_sync``)
     - 12
     - 2
     - < 0.1%
   * - Top level (buffers and a tie cell)
     - 10
     - 1
     - < 0.1%
   * - Total, units-1
     - 109,569
     - 13,079
     - 100%
   * - Flat netlist (place-3)
     - 99,487
     - 11,942
     -

The estimate of 51,000 cells was a single figure with no split by unit, so
the growth cannot be read unit by unit against it. The table shows where the
cells are. The rotation array and the two substitution units hold 95.7% of
them. The six off-diagonal CORDIC cells take about 6,800 cells each, the four
diagonal cells about 3,500 each, and each of the four substitution lanes
(``mmse_cmac_lane``, two per unit at LANES = 2) about 9,800.

You can repeat the breakdown with ``make unit-breakdown``, which
takes about 10 minutes on two threads. It prints the table and fails if the
statistics cannot be read, if the modules do not add up to the design total,
or if the total differs from the flat netlist's by more than 12,000 cells.
It reads the flat netlist's statistics from flow variant ``r1`` unless you
give another ``synth_stat.txt`` with ``--flat-stat``, and with ``--stat`` it
reads an existing hierarchical one instead of synthesising.
