Oneida-SCL specification
========================

Oneida-SCL scales a cropped region of 4:2:2 video up by independent horizontal and vertical
ratios from 1x to 8x. It sends one output pixel in each cycle of the 162 MHz ``vclk``, on lines
of up to 1920 pixels, so a 1080p60 line fits in its 2,400 cycles. Edges are kept sharp by a
structure tensor that finds the local edge direction and steers a directional interpolator
along it, and aliasing is held down by choosing, pixel by pixel, one of four kernel bandwidths
for a separable 4x4 polyphase filter. Ports, registers and the frame and line rules are given in
the Oneida-SCL interface. This document gives the arithmetic, which the
reference model in ``model/`` follows bit for bit, and the implementation plan.

Processing
----------

Notation
~~~~~~~~

Integers are unbounded unless a width is given. ``a >> k`` is an arithmetic shift, which rounds
towards minus infinity. ``clamp(v, lo, hi)`` limits ``v`` to the range. ``Y[r][c]`` is the luma
of delivered row ``r`` and column ``c``, and ``Cb[r][q]`` and ``Cr[r][q]`` the chroma of pixel
pair ``q``. Samples outside the delivered frame take the value of the nearest edge sample: a
column is clamped to ``[0, SRC_WIDTH - 1]``, a pair to ``[0, SRC_WIDTH / 2 - 1]`` and a row to
``[0, L]``, where ``L`` is ``SRC_HEIGHT - 1`` or the last complete row of a frame that closed
early.

Positions
~~~~~~~~~

Output pixel ``x`` of line ``y`` sits at

* ``PX = ORIGIN_X * 65536 + FRAC_X + x * STEP_X``, with column ``m = PX >> 16`` and phase
  ``px = (PX >> 10) & 63``
* ``PY = ORIGIN_Y * 65536 + FRAC_Y + y * STEP_Y``, with row ``n = PY >> 16`` and phase
  ``py = (PY >> 10) & 63``

In hardware each position is a 24-bit accumulator in 8.16 format. The step is added once for
each pixel (or line), and the integer part, which is 0 or 1 after each addition, moves the window
one column (or the line buffer one row) and is then cleared. The chroma of the pair ``2j`` and
``2j + 1`` is computed at half the position of pixel ``2j``: its pair index is
``mc = PX >> 17`` and its phase ``pc = (PX >> 11) & 63``, both taken from ``PX`` of pixel ``2j``.

Patch
~~~~~

The luma patch of a pixel is ``P[i][j] = Y[n - 1 + i][m - 1 + j]`` for ``i, j`` in 0 to 3, with
rows and columns clamped as above.

Structure tensor
~~~~~~~~~~~~~~~~

For each of the nine cells ``(i, j)``, ``i, j`` in 0 to 2:

* ``gx = P[i][j+1] - P[i][j] + P[i+1][j+1] - P[i+1][j]``
* ``gy = P[i+1][j] - P[i][j] + P[i+1][j+1] - P[i][j+1]``

``Sxx``, ``Syy`` and ``Sxy`` are the sums over the nine cells of ``gx * gx``, ``gy * gy`` and
``gx * gy``. Then ``a = Sxx - Syy``, ``b = 2 * Sxy`` and the trace ``T = Sxx + Syy``.

Coherence
~~~~~~~~~

``M = max(|a|, |b|) + (min(|a|, |b|) >> 1)`` approximates the eigenvalue difference. The
coherence ``k`` is the number of integers ``t`` in 1 to 16 with ``16 * M >= t * T``. It is set to
0 if ``T < ENERGY_MIN`` or if it is below ``COHERENCE_MIN``. ``k`` runs from 0 to 16.

Direction
~~~~~~~~~

``DIRECTIONS`` (``D``, 4 to 16) directions are candidates. Direction ``d`` is the edge at angle
``d * 180 / D`` degrees from the rows, turning from +x towards +y (rows count downwards). The
edge vector in doubled-angle form is ``(ea, eb) = (Syy - Sxx, -2 * Sxy)``.

For ``k`` in 0 to ``D - 1`` the boundary ``k`` has ``(ck, sk) = cs(2k - 1 + 2D, D)``, and the test
``t[k]`` is 1 when ``eb * ck - ea * sk >= 0``. The direction is the ``k`` for which ``t[k]`` is 1
and ``t[(k + 1) mod D]`` is 0, or 0 if there is no such ``k``.

``cs(num, den)`` gives the cosine and sine of ``pi * num / den`` scaled by 16384, computed in
integers so that hardware and model agree exactly:

#. ``u = num mod 2den`` with ``num >= 0``; if ``u > den`` then ``u = u - den`` and ``sign = -1``,
   otherwise ``sign = 1``.
#. ``X = (52707379 * u) // den`` (pi in Q24) and ``X2 = (X * X) >> 24``.
#. Sine series: ``term = X``, ``sum = 0``; for ``i`` in 1 to 12 add ``term`` when ``i`` is odd
   and subtract it when even, then ``term = ((term * X2) >> 24) // ((2i) * (2i + 1))``.
#. Cosine series: the same with ``term = 2^24`` at the start and the divisor ``(2i - 1) * (2i)``.
#. ``c = (sign * cosine + 512) >> 10`` and ``s = (sign * sine + 512) >> 10``.

Every intermediate value is non-negative until the sign is applied and fits in 63 bits.

Alias score and bandwidth
~~~~~~~~~~~~~~~~~~~~~~~~~

``H`` is the sum of ``|P[i][j-1] - 2 * P[i][j] + P[i][j+1]|`` over ``i`` in 0 to 3 and ``j`` in
1 to 2, plus ``|P[i-1][j] - 2 * P[i][j] + P[i+1][j]|`` over ``i`` in 1 to 2 and ``j`` in 0 to 3.
The bandwidth ``bw`` is the count of ``H > ALIAS_T1``, ``H > ALIAS_T2`` and ``H > ALIAS_T3``, 0 to
3. It selects the kernel entry ``bw * 64 + phase`` in both tables.

Directional interpolation
~~~~~~~~~~~~~~~~~~~~~~~~~

Each direction ``d`` has its own interpolator, which takes four taps from the luma window of 4
rows by 16 columns. Window row ``i`` is row ``n - 1 + i`` and window column ``c`` is column
``m - 7 + c``, clamped as above.

The Catmull-Rom weights of phase ``p`` (0 to 63) are, with
``n0 = -p^3 + 128p^2 - 4096p``, ``n2 = -3p^3 + 256p^2 + 4096p`` and ``n3 = p^3 - 64p^2``:
``w0 = (n0 + 1024) >> 11``, ``w2 = (n2 + 1024) >> 11``, ``w3 = (n3 + 1024) >> 11`` and
``w1 = 256 - w0 - w2 - w3``.

For ``d = 0`` (a horizontal edge) the taps are window row ``i0 = 1 + (py >= 32)``, columns 6 to 9,
with the weights of phase ``px``.

For ``d >= 1`` the slope is ``K = cot(d)``, with ``(c, s) = cs(d, D)``:
``K = sign(c) * min(2047, (|c| * 256 + s // 2) // s)``. Tap ``i`` (0 to 3) is window row ``i``
and window column ``clamp(7 + ((px * 256 + ((i - 1) * 64 - py) * K + 8192) >> 14), 0, 15)``,
with the weights of phase ``py``. The taps lie on the line through the output position along
the edge, where it crosses each of the four rows.

The interpolator's value is ``V = w0 * t0 + w1 * t1 + w2 * t2 + w3 * t3``, on a scale of 256.
The tensor's direction selects one ``V``.

Polyphase filter
~~~~~~~~~~~~~~~~

Let ``kv`` be the luma table's kernel at ``(bw, py)`` and ``kh`` its kernel at ``(bw, px)``. For
each column ``j`` in 0 to 3, ``v[j] = clamp((sum over i of kv[i] * P[i][j] + 32) >> 6, 0, 4095)``,
which keeps 12 bits (8.4) rounded half up. Then ``Q = sum over j of kh[j] * v[j]``, on a scale of
16384.

Blend
~~~~~

``Z = k * 64 * V + (16 - k) * Q``, on a scale of 2^18, and the output luma is
``clamp((Z + 131072) >> 18, 0, 255)``, which rounds half up and clips to 8 bits. With
``OUTPUT_RANGE`` at 1 (release 1.1) the clip is to 16 to 235 instead:
``clamp((Z + 131072) >> 18, 16, 235)``.

Chroma
~~~~~~

For the pair ``2j`` and ``2j + 1`` the chroma patch is ``C[i][q] = Cb[n - 1 + i][mc - 1 + q]`` for
pixel ``2j`` and the same with ``Cr`` for pixel ``2j + 1``, ``i, q`` in 0 to 3. Let ``bw`` be the
bandwidth of pixel ``2j``, ``cv`` the chroma table's kernel at ``(bw, py)`` and ``ch`` its kernel
at ``(bw, pc)``. Then ``u[q] = clamp((sum over i of cv[i] * C[i][q] + 32) >> 6, 0, 4095)``,
``R = sum over q of ch[q] * u[q]`` and the output chroma is ``clamp((R + 8192) >> 14, 0, 255)``,
or with ``OUTPUT_RANGE`` at 1 (release 1.1) ``clamp((R + 8192) >> 14, 16, 240)``. Both pixels of a
pair use pixel ``2j``'s bandwidth, phase and pair index.

Implementation
--------------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Input and configuration
     - ``scl_input``, ``scl_config``
     - unpack beats, decode packets, shadow, pending and output banks, kernel loader
   * - Line-buffer manager
     - ``scl_line_buffer``
     - five slots of luma and chroma in ten 256x64 SRAMs, slot table, vertical accumulator,
       strobe and frame control
   * - Window
     - ``scl_window``
     - 4 by 16 luma and chroma windows, prefetch, horizontal accumulator
   * - Structure tensor and alias
     - ``scl_tensor``
     - gradients, tensor sums, coherence, direction, alias score, bandwidth
   * - Tap steering
     - ``scl_steering``
     - ``DIRECTIONS`` directional interpolators and the direction select
   * - Polyphase filter
     - ``scl_polyphase``
     - separable 4x4 luma and chroma filters and the two kernel SRAMs
   * - Blend and output
     - ``scl_blend``
     - coherence mix, rounding, clipping, black lines, output registers

The SRAMs, the clock gates and the reset synchronizer are reached only through the wrappers
``scl_sram_256x64``, ``scl_sram_256x48``, ``scl_clock_gate`` and ``scl_reset_sync``. A wrapper
SRAM registers its read data at the macro pins, so read data is valid two clock edges after the
edge that registers the address.

Window interface
~~~~~~~~~~~~~~~~

``scl_window`` hands one pixel in each cycle to the datapath (``scl_tensor``, ``scl_steering``,
``scl_polyphase`` and ``scl_blend``). All of these signals are registered in ``scl_window``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``pixel_valid``
     - 1
     - a pixel is present
   * - ``pixel_first``
     - 1
     - first pixel of a line
   * - ``pixel_last``
     - 1
     - last pixel of a line
   * - ``pixel_frame``
     - 1
     - first pixel of an output frame
   * - ``pixel_black``
     - 1
     - the line is black
   * - ``pixel_even``
     - 1
     - the pixel index is even
   * - ``pixel_phase_x``
     - 6
     - ``px``
   * - ``pixel_phase_c``
     - 6
     - ``pc`` of the pair, valid on even pixels
   * - ``window_luma``
     - 512
     - window row ``i`` (0 is row ``n - 1``) and column ``c`` (7 is column ``m``) at bits
       ``(i * 16 + c) * 8 + 7`` down to ``(i * 16 + c) * 8``
   * - ``window_chroma``
     - 512
     - the same layout; byte ``c`` is pair ``m_c - 3 + c / 2``, Cb when ``c`` is even and Cr
       when odd, so pair ``mc`` is bytes 6 and 7

Per line, ``scl_line_buffer`` gives ``line_phase_y`` (``py``) and a one-cycle ``line_prepare``
at least six cycles before the line's first ``pixel_valid``, and never while pixels of a line are
in the datapath. The thresholds come from the output bank and change only between frames.
``scl_polyphase`` reads the vertical kernels of all four bandwidths from both tables after
``line_prepare``. Kernel writes from ``scl_config`` (``kernel_write``, ``kernel_table``,
``kernel_entry``, ``kernel_taps``) arrive only while no line is in progress. ``scl_blend`` drives
``m_axis_*`` and ``err_underrun`` from registers.

Line buffer and window
~~~~~~~~~~~~~~~~~~~~~~

``scl_line_buffer`` owns the ten slot SRAMs and decides each line. ``scl_window`` fetches the
words of the line from the four slots that hold rows ``n - 1`` to ``n + 2`` (clamped as in Patch),
all four at one column address, and builds the windows. The words of a column beyond an edge are
replaced by the edge sample as they arrive, so the windows need no clamping of their own. The
horizontal position keeps its 16 fraction bits, and the carry of each addition is registered in
copies that enable the window flip-flops one cycle later.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ``line_begin``
     - to window
     - 1
     - one-cycle pulse that starts a line
   * - ``line_black``
     - to window
     - 1
     - with ``line_begin``, the line is black and nothing is fetched
   * - ``line_frame``
     - to window
     - 1
     - with ``line_begin``, the line is line 0 of an output frame
   * - ``luma_read``, ``luma_address``
     - to line buffer
     - 1, 8
     - read one word of the four read slots' luma SRAMs
   * - ``chroma_read``, ``chroma_address``
     - to line buffer
     - 1, 8
     - read one word of the four read slots' chroma SRAMs
   * - ``luma_rows``
     - to window
     - 256
     - word of window row ``i`` at bits ``64 * i + 63`` down to ``64 * i``, two edges after its
       address
   * - ``chroma_rows``
     - to window
     - 256
     - the same for chroma

The prefetch holds three words of each row and plane and fetches the next word as soon as one
has been used up, so a line at 1x reads one word of each plane in every eight pixels.

Register banks
~~~~~~~~~~~~~~

``scl_config`` holds the shadow, pending and output banks. Each shadow register (0x00 to 0x0E)
sits behind its own clock gate, enabled by a write to its address and held open in reset, so that
it takes its reset value even when ``vrst_n`` is low from the start; it stores the clamped value.
One gate, enabled by ``copy_request`` when the first beat of a frame opens it, copies the whole
shadow bank into the pending bank. Another, enabled when an output frame takes a pending bank that
holds a frame (``frame_take`` with the pending bank full), copies the pending bank into the output bank, apart from
``ORIGIN_Y`` and ``FRAC_Y``, which line 0 reads from the pending bank. An unready output frame
opens neither, so the output bank keeps its values.

Release 1.1 adds ``OUTPUT_RANGE`` as three flip-flops kept outside the bank structure, so that
the 1.0 bank registers keep their names and bit positions. ``shadow_output_range`` sits behind a
clock gate of its own (``u_range_gate``), enabled by a write to 0x0F and held open in reset like
the others, and takes bit 0 of the write data. ``pending_output_range`` is loaded through the
pending bank's gate and ``out_output_range`` through the output bank's gate, which drives
``output_range`` of ``scl_blend``. The address decode counts 0x0F as listed and never as clamped,
so a write to it pulses no ``err_input``. Release 1.0 has none of these, and there a write to 0x0F
pulses ``err_input``.

Blend and output
~~~~~~~~~~~~~~~~

``scl_blend`` registers the two products ``k * V`` and ``(16 - k) * Q``, and in the same stage
rounds and clips ``R`` into the chroma register. The luma rounding add ``Z + 2^17`` and its
clip then feed the output registers directly. At the output registers a black line replaces the
samples with Cb and Cr 128 and, from release 1.3, with the low bound of the luma range that
``output_range`` selects (Y 0 while it is low, Y 16 while it is high). Releases 1.0 to 1.2 send
Y 16 under either range. ``out_output_range`` changes only through the output bank's gate, so the
black lines of an unready frame keep the range of the frame before it. ``m_axis_tdata`` is zero
while ``m_axis_tvalid`` is low.

With ``OUTPUT_RANGE`` at 0 the clip flags come from the rounded value (its sign and a compare with
255), as in release 1.0. The limited-range clip of release 1.1 takes its flags from the unrounded
value, compared with each bound less the rounding half, so that they are formed beside the
rounding add and only the final select of 16, the bound or bits 7:0 of the rounded value follows
its sum. For luma the flags compare ``Z``, the sum of the two products without the rounding half.

.. list-table::
   :header-rows: 1

   * - Sample
     - Low flag, output 16
     - High flag, output the high bound
   * - luma
     - ``Z < 16 * 2^18 - 2^17`` (4,063,232)
     - ``Z >= 236 * 2^18 - 2^17`` (61,734,912), output 235
   * - chroma
     - ``R < 16 * 2^14 - 2^13`` (253,952)
     - ``R >= 241 * 2^14 - 2^13`` (3,940,352), output 240

``Z < 16 * 2^18 - 2^17`` holds exactly when ``(Z + 2^17) >> 18`` is below 16, and
``Z >= 236 * 2^18 - 2^17`` exactly when it is above 235, so the flags give the clamp of Blend bit
for bit, and the same for chroma. The clip stays in the stage it had in release 1.0, no cycle is
added, and the latency budget below is unchanged.

Latency budget
~~~~~~~~~~~~~~

Edges are counted from edge ``s``, at which the port flip-flop of ``vtg_line_start`` sees the
strobe. Every line, black or not, takes the same path.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - ``s + 1``
     - strobe ignored (``err_strobe``), or frame start detected and line counted
   * - ``s + 2``
     - pending bank taken (``frame_take``), row completion and frame closure sampled
   * - ``s + 3``
     - output bank copied, rows ``n - 1`` to ``n + 2`` and ``min(n + 2, SRC_HEIGHT - 1)`` found,
       for line 0 from the pending bank
   * - ``s + 4``
     - image or black, slot of each window row, ``line_begin``
   * - ``s + 5``
     - ``line_prepare`` for an image line, first word address
   * - ``s + 5`` to ``s + 9``
     - five words of each plane fetched
   * - ``s + 11``
     - windows loaded, first ``pixel_valid``
   * - ``s + 20``
     - first ``m_axis_tvalid``, nine edges through the datapath

At edge ``s + 2`` the line buffer takes ``pending_full``, ``store_done``, ``frame_close`` and
``frame_empty`` as they stand after edge ``s + 1``. The input side changes each of them three
edges after the acceptance edge of the beat that causes it (``frame_open`` as well, and a row's
``store_start`` no earlier than its frame's ``frame_open``), so a beat accepted two cycles before
the strobe counts for it and a beat accepted one cycle before does not.

The last pixel of a line is set at the port at edge ``s + 19 + OUT_WIDTH``, and a strobe seen at
edge ``s + 20 + OUT_WIDTH`` or earlier is ignored. At edge ``s + 21 + OUT_WIDTH`` the slots of the
frame being sent whose rows lie below row ``n - 1`` of the next line are freed, except the slot of
its last complete row.

180 MHz grade
~~~~~~~~~~~~~

Release 2.0 runs the same function with ``vclk`` at 5.5555 ns and keeps every edge of the table
above, so its first pixel is set at edge ``s + 20`` of its strobe, as in 1.3, and the busy window,
the freeing of slots and the release of held kernel writes fall on the same edges. It takes the
fixes of 1.3 (``eco/1.3/fix``), and its own RTL changes (``grade/rtl``) move work between existing
registers only:

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.3
     - 180 MHz grade
   * - Input
     - the one-beat-ahead ready formed from the row and beat counters in its cycle
     - the counters' and slot's predicates registered from their next values; only the head
       beat's bits choose in the ready's cycle
   * - Structure tensor
     - nine squares summed in stage 3, energy tested in stage 4
     - squares of sites 0 to 7 added in pairs in stage 2, five rows summed in stage 3, energy
       tested in stage 5 in place of its delay register
   * - Kernel tables
     - a pixel's read issued with the bandwidth register, taps into the multiply in the next
       cycle
     - the read issued one edge earlier with the bandwidth bits passing the address registers,
       taps registered at the filters before the multiply
   * - Vertical products
     - ``product_s4`` as a 12 x 12 multiply
     - three times each tap registered in stage 3, ``product_s4`` as four radix-4 rows
   * - Interpolators
     - the four-tap weighted sum in one stage, then three delay stages
     - positive and negative partial sums, their difference in the first delay stage

Clocking, reset and test
~~~~~~~~~~~~~~~~~~~~~~~~

The block has one clock, ``vclk``, and no asynchronous domain. Clock gates (``scl_clock_gate``,
the kit's sg13g2_slgcp_1) sit on the window planes and prefetch entries, on each datapath unit's
pipeline, on the configuration banks and on the input unpacker, and ``scan_en`` is the test enable
of every one. The reset ``vrst_n`` passes the two-stage synchronizer ``scl_reset_sync``, which
samples both its edges. Its synchronized output, ``port_enable``, holds the next value of every
output register at its reset value, and a third flip-flop, one edge later, clears every register
asynchronously, so that the outputs change only at edges and the rest of the block follows them
(Oneida-SCL interface, Reset). In 1.0 to 1.2 the reset clears both stages at once and is released
through them. With ``scan_mode`` high, one kit
multiplexer cell in the synchronizer passes ``vrst_n`` straight to the flip-flops, so that a scan
test controls the reset directly.

Every flip-flop is a scan flip-flop after layout and sits on one of sixteen chains from
``scan_in[i]`` to ``scan_out[i]``. The SRAMs are outside the chains. The RTL ties ``scan_out`` low,
and the functional netlist is compared with the RTL with ``scan_en`` low.

SRAM clock lead
~~~~~~~~~~~~~~~

Each macro's read data is captured by flip-flops placed at its pins, and the clock tree hangs each
macro's clock on a tree net above its capture registers, so that the macro is clocked ahead of
them. The lead is bounded on both sides. The read path (clock to ``A_DOUT`` and the capture
register's setup) sets the least lead, the setup of the macro's own address, data and enable
inputs sets the most, and hold at the fast corner bounds it as well. Each bound is taken at its
corner with 5% OCV on data and clock, the clock uncertainty of the limits (0.185 ns setup, 0.05 ns
hold) and an allowance ``m`` of 0.05 ns for OCV on the clock branches below the point where the
macro's branch leaves the registers' (up to 1 ns of branch).

``least = 1.05 t_read + t_setup + 0.185 + m - T``

``most = T - 0.185 - B_input - m``

``hold = 0.95 t_read,fast - t_hold - 0.05 - m``

Here ``T`` is 6.1728 ns, ``t_read`` is the clock to ``A_DOUT`` time at the slow corner at the
tree's clock slew limit of 0.15 ns and a 10 fF load, ``t_setup`` the capture flip-flop's setup
(sg13g2_sdfrbpq at the slow corner, 0.33 ns or less) and ``t_hold`` its hold at the fast corner,
taken as 0 although the kit gives about -0.09 ns. ``B_input`` is the budget of the input paths,
from the launching register's clock pin through its logic to the macro pin, plus the pin's setup.
The enables ``A_MEN`` and ``A_WEN`` need 0.57 ns of setup at the slow corner and ``A_ADDR`` -0.46
ns. The line slots' address and enables pass the slot selection and the prefetch address
multiplexer, and are budgeted at 4.6 ns (4.47 ns at most on the frozen layout). The kernel tables'
inputs come from registers through repair buffers, and are budgeted at 3.0 ns.

.. list-table::
   :header-rows: 1

   * - Macro type
     - ``t_read`` slow (ns)
     - ``t_read`` fast (ns)
     - ``B_input`` (ns)
     - Least lead (ns)
     - Most lead (ns)
     - Most lead at fast (ns)
   * - line slot, 256x64
     - 5.22
     - 1.86
     - 4.6
     - -0.12
     - 1.33
     - 1.67
   * - kernel table, 256x48
     - 5.32
     - 1.90
     - 3.0
     - -0.02
     - 2.93
     - 1.70

The 180 MHz grade takes the same formulas at ``T`` = 5.5555 ns: a least lead of 0.50 ns for the
line slots and 0.60 ns for the kernel tables, rounded up, and the same leads at fast. Its input
paths change from layout to layout (the line slots' took 2.8 to 3.8 ns with setup in one layout and
up to 4.27 ns at routing in the next), so each macro's own worst input path with its setup, measured
at each judgement, stands for ``B_input``, and its most lead is ``T - 0.185 - path - 0.05``.

The least lead is judged on the earliest capture register of each macro and the most lead on the
latest register that launches one of its inputs, both from the late clock arrivals at the slow
corner. The most lead at fast is judged on the latest capture register with the early arrivals at
the fast corner. The read path alone would allow the macro clock to lag slightly, but the tree aims
each macro 0.4 to 0.6 ns ahead of the mean of its capture registers, which leaves margin on every
side for the spread of the registers' arrivals and for the changes that routing brings. After
routing and at the final stage the flow judges every macro against its window and stops when one
lies outside it. The floorplan document describes the tree.

Size and outline
~~~~~~~~~~~~~~~~

``DIRECTIONS`` is 16, the value in its range of 4 to 16 nearest the planned 105,000 cells. The
block synthesizes to 100,015 cells with 1,457,181 um2 of cell area, and the twelve macros add
1,073,505 um2. At the starting utilization of 56% the core may take at most

``(1,457,181 + 1,073,505) / 0.56 = 4,519,082 um2``

The outline is the die, and the die is the rectangle at 1.5 to 1 with its long axis west to east.
The supply ring needs a margin of 20.16 um (42 sites) on the west and east and 22.68 um (6 rows) on
the south and north, so a die of height ``h`` holds a core of ``(1.5 h - 40.32) (h - 45.36)``.
Setting that equal to the core area above gives ``h = 1,771.9 um``. The core height is rounded down
to whole rows of 3.78 um and its width to the site of 0.48 um nearest 1.5 times the die height, so
that the utilization never falls below 56%.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area
     - Ratio
   * - core (5,444 sites by 456 rows)
     - 2,613.12
     - 1,723.68
     - 4,504,183 um2, 56.19% utilization
     - 1.516
   * - die
     - 2,653.44
     - 1,769.04
     - 4,694,041 um2
     - 1.49993

The die lies within the locked goal of 4.71 mm2, and its ratio within a site and a row of 1.5 (1.497
to 1.503). The core is below the 2,751 um width that the ring of macros needs, so slot pairs 3 and 4
stand inside as back-to-back pairs. The floorplan check holds the die's ratio and area, the margins
and the core's utilization. A first outline, frozen with the RTL, had applied the ratio to the core
(2,603.52 by 1,735.02 um), which gave a die of 2,643.84 by 1,780.38 um, 1.485 to 1.

RTL freeze
~~~~~~~~~~

The RTL is frozen from the routed and signed-off run recorded in the project's runs, with the
outline above fixed for every later build. A later RTL change needs a reason from a report, a
review or a failing test, and is made as an ECO on the frozen design. Release 1.1 is such an ECO:
``OUTPUT_RANGE`` (Register banks, Blend and output), made by the patch ``eco/rtl.patch`` on the
frozen RTL.
