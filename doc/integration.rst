Oneida-SCL integration notes
============================

Oneida-SCL is delivered as one flat hard block clocked by ``vclk`` at 162 MHz. It sits between
the frame-buffer read DMA on its west edge and the encoder on its east edge, and takes its line
pacing from the video timing generator. This document states what the block expects of those
neighbours. The ports and registers are specified in :doc:`interface`.

Read DMA
--------

The DMA sends each frame as a configuration packet, when settings change, followed by the
frame's rows. Register writes in a packet take effect at the first beat of the next frame, so a
packet that belongs to a frame must come before that frame's first beat.

For each frame the DMA must send only the rows from one above the crop to two below its last
output line, where the picture has them, at full width. With the crop origin row ``Y0`` of the
full picture and ``H`` output lines at vertical step ``S`` (16 fraction bits), these are the
picture rows ``max(Y0 - 1, 0)`` to ``min(Y0 + ((FRAC_Y + (H - 1) * S) >> 16) + 2, last row)``.
``SRC_HEIGHT`` is the number of rows sent and ``ORIGIN_Y`` counts from the first row sent (1 when
``Y0`` is above 0, otherwise 0). Rows outside the crop are accepted and dropped, but they still
cost one cycle per beat. At 2x with a 960 by 540 crop starting at row 270 of a 1080-row picture,
sending the whole picture adds 537 rows, which is 515,520 cycles or 215 line periods, and output
frames then come at about 52 per second instead of 60.

The DMA must deliver a frame's rows faster than the output consumes them. At 1x a row of 960
beats must arrive within one line period of 2,400 cycles, and the block holds ``s_axis_tready``
low while its five-row line buffer is full, so the DMA is throttled to the output's pace without
any setting. The first rows of a frame can be sent during vertical blanking, because the line
buffer accepts the rows of the next frame as soon as the previous frame's last line no longer
needs them.

A beat held with ``s_axis_tvalid`` high must stay stable until it is accepted. ``s_axis_tready``
is registered and can be high in a cycle in which the DMA has nothing to send.

Video timing generator
----------------------

The timing generator must send one ``vtg_line_start`` strobe for each active line and none in
vertical blanking. The block starts an output frame at a strobe whose gap since the previous
strobe is more than 1.5 times the gap before it, so the first active line after blanking is
always line 0 of an output frame, whatever the DMA's timing. The first two strobes after a reset
never start a frame. A strobe is a rising edge of ``vtg_line_start`` as sampled by ``vclk``, so
the strobe may be held high for several cycles.

The line period must be at least ``OUT_WIDTH`` plus the latency, 20 cycles, plus one. A strobe
that arrives while a line is still being sent is ignored and pulses ``err_strobe``.

Encoder
-------

Output pixels leave one per cycle with no gap, and the encoder must take every pixel, since the
stream has no TREADY. The first pixel of each line leaves exactly 20 cycles after the strobe is
sampled, the same for every line, ratio, crop and frame, so an overlay can be aligned to the
strobe. A line whose source rows have not arrived in time is sent black at the same time, with
``err_underrun`` on its first pixel, so the encoder always receives complete lines.

Errors
------

``err_underrun``, ``err_strobe`` and ``err_input`` are one-cycle pulses intended for an interrupt
controller's edge-sensitive inputs or for event counters. The block recovers from every error by
itself, and no error needs a reset.

Reset
-----

``vrst_n`` may be asserted at any time and is released through a two-stage synchronizer. The
block is ready 256 cycles after the release, when its kernel loader has finished, and
``s_axis_tready`` then rises. A reset does not reach the DMA or the timing generator: the block
drops the rest of any frame or packet that was in progress and waits for the first beat of the
next frame or packet. Kernel tables hold linear-interpolation kernels after a reset, so the
driver must reload them.

Test
----

``scan_mode`` is high for the whole of a scan test and bypasses the reset synchronizer, so
``vrst_n`` reaches the flip-flops directly. ``scan_en`` selects shift and also enables every
clock gate. Shift runs at 50 MHz on ``vclk``. The sixteen chains run from ``scan_in[i]`` to
``scan_out[i]`` on the south edge. Both ``scan_en`` and ``scan_mode`` must be low in functional
operation. The SRAMs are not in the chains and their built-in self-test inputs are tied off.

Power
-----

The block's supply pins are its TopMetal1 straps, ``VDD`` and ``VSS``. TopMetal2 is left to the
SoC, whose straps cross the block's TopMetal1 straps and connect to them by vias. The static IR
drop budget inside the block is 3% of each rail at the typical corner's 1.2 V, which is 36 mV.
