Oneida-SCL interface
====================

Oneida-SCL has one clock, ``vclk``, and one reset, ``vrst_n``. Every input is sampled by a
flip-flop at its pin and every output is driven by a flip-flop, so all timing below is counted
in ``vclk`` cycles at the ports. A cycle in which an input is seen means the rising edge of
``vclk`` at which the port flip-flop captures it. An output's cycle is the edge that sets its
flip-flop, and a neighbour takes the value at the next edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Description
   * - ``vclk``
     - in
     - 1
     - west
     - 162 MHz video clock; 50 MHz in scan shift
   * - ``vrst_n``
     - in
     - 1
     - west
     - reset, active low, sampled by two synchronizer stages (Reset)
   * - ``s_axis_tdata``
     - in
     - 32
     - west
     - input beat: pixel pair or register write
   * - ``s_axis_tuser``
     - in
     - 2
     - west
     - bit 0 marks the first beat of a frame or of a configuration packet, bit 1 every beat of a packet
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - last beat of a row or of a packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - the block accepts the beat
   * - ``m_axis_tdata``
     - out
     - 16
     - east
     - output pixel, zero while ``m_axis_tvalid`` is low
   * - ``m_axis_tuser``
     - out
     - 1
     - east
     - first pixel of an output frame, low while ``m_axis_tvalid`` is low
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - last pixel of an output line, low while ``m_axis_tvalid`` is low
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - pixel valid; there is no TREADY and the encoder must take every pixel
   * - ``vtg_line_start``
     - in
     - 1
     - east
     - line-start strobe from the video timing generator
   * - ``err_underrun``
     - out
     - 1
     - east
     - one-cycle pulse with the first pixel of a black line
   * - ``err_strobe``
     - out
     - 1
     - east
     - one-cycle pulse for an ignored strobe
   * - ``err_input``
     - out
     - 1
     - east
     - one-cycle pulse for each input error
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - south
     - scan test mode, bypasses the reset synchronizer
   * - ``scan_in``
     - in
     - 16
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - scan chain outputs; tied low in the RTL and driven by the chains after scan insertion

``scan_en`` and ``scan_mode`` must be low in functional operation.

Input stream
------------

A transfer takes place in a cycle in which ``s_axis_tvalid`` and ``s_axis_tready`` are both
high. The DMA must hold a beat stable while ``s_axis_tvalid`` is high and ``s_axis_tready`` is
low. ``s_axis_tready`` is registered, so it may be high in a cycle in which the DMA has nothing
to send. For the same reason the block lowers it for one cycle, a beat ahead: after each complete
row or packet where the next beat could be a first beat that must wait for the pending bank or for
a slot, and before each beat that could end a row whose successor has no free slot yet. The DMA
must not rely on ``s_axis_tready`` staying high between beats.

A beat accepted in the cycle after a ``KERNEL_DATA`` write that waits, after a first beat that
waits for the pending bank or for a slot, or after the last beat of a short row waits inside the
block. It takes effect, its ``err_input`` included, when the wait before it ends, as if it were
accepted then, and no later beat is accepted until it has taken effect. The first beat of a frame
is accepted even while its row has no free slot. The frame then opens, and the beat waits inside
the block until the row gets a slot.

.. list-table:: Beat kinds
   :header-rows: 1

   * - ``tuser[1:0]``
     - Beat
   * - ``01``
     - first beat of a frame, which is the first pixel pair of row 0
   * - ``00``
     - any other pixel pair of a frame
   * - ``11``
     - first beat of a configuration packet, itself a register write
   * - ``10``
     - any other beat of a configuration packet

A pixel beat carries two pixels of one row.

.. list-table:: Pixel beat
   :header-rows: 1

   * - Bits
     - Sample
   * - 7:0
     - Y of the even pixel (Y0)
   * - 15:8
     - Cb of the pair
   * - 23:16
     - Y of the odd pixel (Y1)
   * - 31:24
     - Cr of the pair

A row of a frame holds ``SRC_WIDTH / 2`` beats and ends with ``tlast``. The frame holds
``SRC_HEIGHT`` rows. The DMA sends, for each frame, the rows from one above the crop to two
below its last output line where the picture has them, at full width, and the crop origin
counts from the first row and column that are delivered.

A packet beat is a register write with the address in bits 31:24 and the data in bits 23:0.
The last beat of a packet has ``tlast``.

Output stream
-------------

An output line holds ``OUT_WIDTH`` pixels, one in each cycle with no gap.

.. list-table:: Output pixel
   :header-rows: 1

   * - Bits
     - Sample
   * - 7:0
     - Y
   * - 15:8
     - Cb on even pixels, Cr on odd pixels (the first pixel of a line is pixel 0)

``m_axis_tuser`` is high with pixel 0 of line 0 of an output frame, and ``m_axis_tlast`` with
the last pixel of every line. Y, Cb and Cr are clipped to 0 to 255, or, with ``OUTPUT_RANGE`` set
(release 1.1), Y to 16 to 235 and Cb and Cr to 16 to 240.

Every pixel of a black line has Cb and Cr 128 and the Y in the table below. From release 1.3 the Y
follows the ``OUTPUT_RANGE`` of the output frame that sends the line, so an unready frame uses the
range that it keeps from the output frame before it.

.. list-table:: Black pixel
   :header-rows: 1

   * - Release
     - ``OUTPUT_RANGE``
     - Y
     - Cb and Cr
     - ``m_axis_tdata``
   * - 1.0 to 1.2
     - 0 or 1
     - 16
     - 128
     - 0x8010
   * - 1.3
     - 0
     - 0
     - 128
     - 0x8000
   * - 1.3
     - 1
     - 16
     - 128
     - 0x8010

Registers
---------

Every register write goes to the shadow bank. When the first beat of a frame is accepted the
shadow bank is copied to the pending bank, which the input side uses for that frame. When an
output frame starts it takes the pending bank, which the output side uses for that frame. A
write whose value is out of range stores the nearest value in range and pulses ``err_input``.
A write to an address that is not listed is ignored and pulses ``err_input``: 0x12 to 0xFF, and
in release 1.0 also 0x0F.

Release 1.1 adds ``OUTPUT_RANGE`` at 0x0F and changes nothing else that a port shows. Release 1.0
lacks it: there 0x0F is not listed, a write to it pulses ``err_input``, and the output is always
clipped as with ``OUTPUT_RANGE`` at 0. Release 1.3 changes only the Y of black lines, so at
``OUTPUT_RANGE`` 0 its output differs from that of release 1.0 on black lines alone.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Range
     - Description
   * - 0x00
     - ``SRC_WIDTH``
     - 11:0
     - 1920
     - 2 to 2048, even
     - pixels in each delivered row; an odd value stores the next lower even value
   * - 0x01
     - ``SRC_HEIGHT``
     - 10:0
     - 1080
     - 1 to 2047
     - delivered rows in each frame
   * - 0x02
     - ``OUT_WIDTH``
     - 10:0
     - 1920
     - 2 to 1920, even
     - pixels in each output line; an odd value stores the next lower even value
   * - 0x03
     - ``OUT_HEIGHT``
     - 10:0
     - 1080
     - 1 to 2047
     - lines in each output frame
   * - 0x04
     - ``ORIGIN_X``
     - 10:0
     - 0
     - 0 to 2047
     - crop origin column
   * - 0x05
     - ``ORIGIN_Y``
     - 10:0
     - 0
     - 0 to 2047
     - crop origin row
   * - 0x06
     - ``FRAC_X``
     - 15:0
     - 0
     - any
     - starting fraction of each line, 16 fraction bits
   * - 0x07
     - ``FRAC_Y``
     - 15:0
     - 0
     - any
     - starting fraction of each frame, 16 fraction bits
   * - 0x08
     - ``STEP_X``
     - 16:0
     - 0x10000
     - 0x02000 to 0x10000
     - horizontal step, 1.16 unsigned (0x10000 is 1x, 0x02000 is 8x)
   * - 0x09
     - ``STEP_Y``
     - 16:0
     - 0x10000
     - 0x02000 to 0x10000
     - vertical step
   * - 0x0A
     - ``ENERGY_MIN``
     - 23:0
     - 4096
     - any
     - tensor trace below which coherence is zero
   * - 0x0B
     - ``COHERENCE_MIN``
     - 4:0
     - 4
     - 0 to 16
     - coherence below which it is taken as zero
   * - 0x0C
     - ``ALIAS_T1``
     - 12:0
     - 512
     - any
     - first alias threshold
   * - 0x0D
     - ``ALIAS_T2``
     - 12:0
     - 1024
     - any
     - second alias threshold
   * - 0x0E
     - ``ALIAS_T3``
     - 12:0
     - 2048
     - any
     - third alias threshold
   * - 0x0F
     - ``OUTPUT_RANGE``
     - 0
     - 0
     - any
     - from release 1.1: 0 clips output Y, Cb and Cr to 0 to 255, 1 clips Y to 16 to 235 and Cb
       and Cr to 16 to 240, and from release 1.3 it also sets the Y of black lines
   * - 0x10
     - ``KERNEL_INDEX``
     - 9:0
     - 0
     - any
     - bit 9 table (0 luma, 1 chroma), bits 8:1 entry (bandwidth in 8:7, phase in 6:1), bit 0 half
   * - 0x11
     - ``KERNEL_DATA``
     - 23:0
     - none
     - any
     - two signed 12-bit taps; bits 11:0 are tap 2h and bits 23:12 tap 2h+1, where h is the half

Bits above a register's width are ignored. Bits above the stated range (for example bit 11 of
``ORIGIN_X``, or bits 23:1 of ``OUTPUT_RANGE``) are ignored without an error.

``OUTPUT_RANGE`` sets the clip that follows the rounding of each output sample. At 0, its reset
value, Y, Cb and Cr are clipped to 0 to 255 and the output is exactly that of release 1.0, apart
from the black lines of release 1.3. At 1, Y is clipped to 16 to 235 and Cb and Cr to 16 to 240.
Like every other setting of the output side it passes through the shadow, pending and output
banks: it takes effect with the output frame that takes the pending bank, and an unready frame
keeps the previous value. In releases 1.1 and 1.2 black lines do not depend on it. From release 1.3
it sets their Y, as the black pixel table in Output stream gives.

Kernel tables
~~~~~~~~~~~~~

Each table holds 256 kernels, addressed by bandwidth (2 bits) and phase (6 bits). A kernel is
four signed 12-bit taps; tap 0 weights the sample before the position (n-1) and tap 3 the
sample at n+2. Taps are meant to sum to 1024, which the block does not check.

A ``KERNEL_DATA`` write stores one half of the entry that ``KERNEL_INDEX`` names, and then
``KERNEL_INDEX`` counts up by one, wrapping from 0x3FF to 0. The entry is written into the table
when its second half (half 1) is written; a half-0 write only holds its two taps. A half-1 write
takes the two taps of the last half-0 write, zero after reset, whichever entry that write named.
Kernel writes do not use the banks: they reach the tables directly, when the hold of Configuration
packets releases them, so a frame whose first beat follows the packet uses the new entries and a
frame whose first beat came before it does not.

After reset a loader writes the linear kernel (0, 1024 - 16p, 16p, 0) into every entry of both
tables, where p is the phase. It takes 256 cycles.

Frames and lines
----------------

Input frames
~~~~~~~~~~~~

A frame opens when its first beat is accepted. It closes at the ``tlast`` of row
``SRC_HEIGHT - 1``, or earlier when the first beat of another frame or of a packet is accepted.
A frame that closes early keeps its complete rows, and rows it lacks take the value of its last
complete row. A frame that closes with no stored row is discarded with its pending bank and
pulses ``err_input``; if an output frame has already taken it, the rest of that output frame is
black. Rows of a frame whose output frame has ended are accepted and dropped.

Of each frame the block stores only the rows from ``r_lo`` to ``r_hi``:

* ``n_first = ORIGIN_Y`` and ``n_last = (ORIGIN_Y * 65536 + FRAC_Y + (OUT_HEIGHT - 1) * STEP_Y) >> 16``
* ``r_lo = clamp(n_first - 1, 0, SRC_HEIGHT - 1)`` and ``r_hi = clamp(n_last + 2, 0, SRC_HEIGHT - 1)``

Other rows are accepted and dropped. A stored row goes into a free slot of the line buffer. Apart
from the first beat of a frame (Input stream), the block holds ``s_axis_tready`` low while the next
row to be stored has no free slot.

A row with fewer than ``SRC_WIDTH / 2`` beats (a short row) is padded to full width by repeating
its last pixel pair, and pulses ``err_input``. ``s_axis_tready`` is low while the padding is
written, except that a beat in the cycle after the row's last beat is accepted (Input stream).
Beats of a long row beyond ``SRC_WIDTH / 2`` are dropped and the row pulses
``err_input`` at its ``tlast``. A first beat of a frame inside a row discards that partial row,
closes the frame and pulses ``err_input``. The first beat of a packet inside a row also
discards the partial row and closes the frame, but pulses no error, because a packet may
legitimately cut a frame short. Pixel beats that arrive while no frame is open are
accepted and dropped, and pulse ``err_input`` once for each ``tlast`` among them. Each cause of
``err_input`` gives exactly one pulse, within eight cycles of the beat that causes it (for a beat
that waits inside the block, of the cycle in which it takes effect). Pulses of two causes can fall
in consecutive cycles, so ``err_input`` can stay high for several cycles, one for each cause. A
frame start inside row 0 of a frame with no stored row therefore gives two pulses, one for the
partial row and one for the empty frame.

A row counts as complete for a strobe if its last beat (or, for a short row, its last padding
cycle) was accepted at least two cycles before the cycle in which the strobe is seen. A row whose
last beat is accepted in the cycle before the strobe is not complete for it.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A packet's register writes take one cycle each and are never held, except ``KERNEL_DATA`` writes.
The second write of a packet can still wait one cycle, where one of the drops of ``s_axis_tready``
that Input stream lists follows the packet's first beat. A ``KERNEL_DATA`` write, of either half,
is accepted, but it is not carried out, and the beats after it wait, while the pending bank holds a
frame, while a ready output frame is in progress (from the strobe that starts it until it ends), or
while a line is being sent (Output frames and lines). No kernel is read between lines, so a write
can be carried out between the lines of an unready frame. While the write waits, output frames take the
pending bank as usual, and no frame can enter it, because the next first beat follows the write in
the stream. A kernel write is therefore carried out only after every frame whose first beat came
before the packet has been taken by an output frame, or discarded, and that output frame has
ended; frames whose first beat follows the packet use the new entries. A write released just as a
strobe is seen may still be carried out in the first cycles after it, before that strobe's line
reads a kernel. The first beat of a packet closes the open frame.

The first beat of a frame is accepted, but the frame does not open, and the beats after it wait
while the pending bank holds a frame that no output frame has taken yet. The frame before it
closes when the beat is accepted.

Output frames and lines
~~~~~~~~~~~~~~~~~~~~~~~

The timing generator sends one strobe for each active line and none in vertical blanking. A
strobe is a cycle in which ``vtg_line_start`` is seen high after a cycle in which it was seen
low. If ``vtg_line_start`` is high as a reset ends, a strobe is seen at the first edge after the
registers leave reset (Reset). For each strobe the block measures the gap since the strobe before it, in
cycles, saturating at 2^20 - 1. A strobe starts an output frame when its gap G and the gap
before it G' satisfy 2G > 3G'. The first two strobes after reset never start a frame, because
they have no G'.

An output frame takes the pending bank if it holds a frame, and the frame then leaves the
pending bank. If the pending bank is empty the frame is unready: it keeps the output side's
previous settings and all its lines are black. An output frame ends after ``OUT_HEIGHT`` lines,
or when the next output frame starts. Strobes after the last line of a frame and before the next
frame start send nothing and flag nothing.

Below, ``s`` is the edge at which the strobe in question is seen. Inside an output frame each
strobe sends the next line, unless a line is being sent, which is from edge ``s`` of the line's
strobe to edge ``s + 20 + OUT_WIDTH``, the edge after its last pixel. A strobe seen while a line
is being sent is ignored, and ``err_strobe`` is set at ``s + 1`` of that strobe. Line ``y`` sits
at row position ``ORIGIN_Y * 65536 + FRAC_Y + y * STEP_Y``, so its row ``n`` is that value
shifted right by 16, and it reads rows ``n - 1`` to ``n + 2``, each clamped to the frame. The
line is sent with image data if the frame has closed, or if the row
``min(n + 2, SRC_HEIGHT - 1)`` is complete for the strobe. Otherwise it is sent black and
``err_underrun`` pulses with its first pixel.

The first pixel of a line is set at edge ``s + 20`` and its last at ``s + 19 + OUT_WIDTH``, the
same for every line, ratio, crop and frame. The 180 MHz grade (release 2.0) keeps the edges of
1.3, so every edge that this document counts from a strobe, the ignored strobe's ``err_strobe``,
the freeing of slots and TREADY after a freed slot included, falls on the same cycle in both.

Ordering
--------

.. list-table:: Requests that meet on one resource
   :header-rows: 1

   * - Requests
     - Outcome
   * - Kernel write and kernel read
     - The write waits as Configuration packets states. No kernel table is written while a line
       reads it.
   * - Slot write and slot reads
     - A slot is written only while free. A slot holds a row until no later line of its frame
       can read it; the last complete row of the frame being sent is always kept. The slot being
       written is never read.
   * - Packet during a frame
     - The packet closes the frame; its register writes reach the shadow bank at once and take
       effect at the next frame's first beat.
   * - Strobe during a line
     - Ignored, with ``err_strobe``. It counts for the gap measurement, but it neither starts an
       output frame nor sends a line, even when its gap would start a frame.
   * - Strobe while a line's rows are incomplete
     - The line is sent black at the same latency, with ``err_underrun``.
   * - Frame start inside a row
     - The partial row is discarded and the frame closes, with ``err_input``; the new frame
       opens once the pending bank is free.
   * - Reset in mid-traffic
     - See Reset.

Reset
-----

``vrst_n`` is sampled at rising edges of ``vclk`` by two synchronizer stages, so it may fall and
rise in any phase of ``vclk``, which must be running, and it must stay low for at least two cycles.
The block runs on through the first two edges that sample ``vrst_n`` low. At the next edge, whether
or not it still samples ``vrst_n`` low, every output takes its reset value (``s_axis_tready``,
``m_axis_*`` and ``err_*`` low), and the other registers take theirs just after it, so no output
changes away from a rising edge and no port accepts a transfer once the block is in reset. A beat
accepted at any of the three edges is lost, and a strobe seen at them starts nothing, though one
seen at the first while a line is being sent still sets ``err_strobe`` at the next edge. Every
register then keeps its reset value through the third edge that samples ``vrst_n`` high: the banks
hold the reset values, no frame is open or pending, the line buffer is empty and the strobe history
is cleared. After a scan test ``vrst_n`` must stay low for three cycles of a running ``vclk`` after
``scan_mode`` falls. The kernel loader then runs for 256 cycles, and ``s_axis_tready`` first rises
after it ends. From then on the block accepts and drops beats until the first beat of a frame or of
a packet (``tuser[0]`` high), with no error, because the DMA may still be inside the frame or packet
it was sending. A reset does not reach the DMA or the timing generator.

Releases 1.0 to 1.2 clear every register, the outputs included, as soon as ``vrst_n`` falls, also
without a clock, and release it two edges after it rises. They hold a ``KERNEL_DATA`` write while
any output frame is in progress, ready or unready.
