Oneida-SCL integration notes
============================

Oneida-SCL is delivered as one flat hard block clocked by ``vclk`` at 162 MHz. It sits between
the frame-buffer read DMA on its west edge and the encoder on its east edge, and takes its line
pacing from the video timing generator. This document states what the block expects of those
neighbours. The ports and registers are specified in the Oneida-SCL interface.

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

The line period must be at least ``OUT_WIDTH + 21`` cycles, because a line is being sent up to
edge ``s + 20 + OUT_WIDTH``, where ``s`` is the edge that samples its strobe. A strobe that
arrives while a line is still being sent is ignored and pulses ``err_strobe``.

Encoder
-------

Output pixels leave one per cycle with no gap, and the encoder must take every pixel, since the
stream has no TREADY. The first pixel of each line is set at the port at edge ``s + 20`` of its
strobe, the same for every line, ratio, crop and frame, so an overlay can be aligned to the
strobe. A line whose source rows have not arrived in time is sent black at the same time, with
``err_underrun`` on its first pixel, so the encoder always receives complete lines.

Errors
------

``err_underrun`` and ``err_strobe`` are one-cycle pulses. ``err_input`` is high for one cycle for
each cause, and causes in consecutive cycles keep it high for several cycles. The three outputs
serve an interrupt controller or event counters. A counter must count the cycles in which an
output is high, since an edge-sensitive input takes such a run as one event. The block recovers
from every error by itself, and no error needs a reset.

Reset
-----

``vrst_n`` may be asserted and released at any time, in any phase of ``vclk``, and must stay low for
at least two cycles. ``vclk`` must run while it is low, also at power-up, where the outputs are
unknown until the reset takes hold. A two-stage synchronizer samples it, and the block enters reset
at the second rising edge after the first that samples it low: every output takes its reset value at
that edge, so the DMA and the encoder see no output change away from a rising edge, and a beat that
the DMA transfers at that edge or the two before is lost (Oneida-SCL interface, Reset). Releases 1.0
to 1.2 clear their outputs as soon as ``vrst_n`` falls, with or without a clock, so a top that takes
1.3 or 2.0 in their place must keep ``vclk`` running through the reset. The block is ready 256
cycles after the release, when its kernel loader has finished, and ``s_axis_tready`` then rises. A
reset does not reach the DMA or the timing generator: the block drops the rest of any frame or
packet that was in progress and waits for the first beat of the next frame or packet. Kernel tables
hold linear-interpolation kernels after a reset, so the driver must reload them.

Hand-off
--------

The block is handed off as the views below. ``make views`` builds them from the routed database,
and ``make release-views`` copies the abstract and the timing models into ``views/``, where they
are kept with the design. ``make read-views`` reads every view back as an integration flow would.
The figures of this section come from the layout at 1.5:1 (die 2653.44 by 1769.04 um) of the
release run (Oneida-SCL run records, Release 1.0), the pins and straps from the read-back's LEF report (``read_views/lef.txt``
in the build folder) and the clock arrivals from the report that each model's session writes
(``reports/handoff_clocks_CORNER.txt``). They are renewed with every layout. The run record
"Hand-off views" compares the models with flat timing of the netlist.

Releases
~~~~~~~~

Five releases are kept side by side. Release 1.2 is the database for tape-out, and release 1.3 is
its first metal-only revision, whose views go with the revised masks. Release 1.0 is the
routed design of the frozen RTL; its LEF and models are ``views/oneida_scl.lef`` and
``views/oneida_scl_CORNER.lib``. Release 1.1 adds the ``OUTPUT_RANGE`` register
(``doc/interface.rst``) as an ECO on the 1.0 layout; its LEF and models are in ``views/1.1/`` under
the same names, and ``make eco-views`` builds all of its views in ``build/oneida_scl_eco/handoff``.
Both rest on the flow's one nominal extraction.

Release 1.2 is 1.1's function on a layout prepared for tape-out: 144 groups of spare cells for
later metal-only changes (Oneida-SCL floorplan and constraints, Release 1.2 stage), the clock of the two 1.1 bank bits
moved onto leaves of the tree, and a clock input buffer beside the ``vclk`` pin. Its LEF, models
and constraints are in ``views/1.2/``. ``make tapeout-views`` builds them, with the GDS, the
netlist and a SPEF for each corner (``oneida_scl_CORNER.spef``), in
``build/oneida_scl_1_2/handoff``; the repository keeps no netlist or SPEF, so those two come from
that build. Each 1.2 model and SPEF comes from an extraction at its own sign-off RC corner, with
the kit's rules and cut resistances and the capacitance scaled by 1.12 at the slow corner and 0.88
at the fast one, as sign-off extracts. There is no nominal SPEF in 1.2.

Every release keeps the ports, pins, pin order and outline of 1.0, so a top built on the 1.0
abstract takes 1.1 and 1.2 without a change of floorplan. The clock input buffer of 1.2 lowers the
``vclk`` pin's load in the slow model from 0.090 pF to 0.020 pF and adds about 0.07 ns to the
clock arrival at the registers. The hand-off constraints of 1.2 carry its own arrivals:

.. list-table::
   :header-rows: 1

   * - Corner
     - Early mean (ns)
     - Late mean (ns)
     - Registers, midway between early and late (ns)
   * - slow
     - 1.831
     - 2.024
     - 1.823 to 2.209
   * - typ
     - 1.206
     - 1.333
     - 1.205 to 1.420
   * - fast
     - 0.853
     - 0.943
     - 0.838 to 0.996

At every port with a budget, in both modes and at every corner, the 1.2 models give slack within
2.6 ps of the sign-off run of the 1.2 layout (``make tapeout-read-signoff``; the release record
gives the run). ``vrst_n`` and ``vtg_line_start`` stand outside that bound for the reasons given
below.

Release 1.3 changes the 1.2 masks on Metal1 to Metal5 and Via1 to Via4 alone, with every cell,
fill and base layer of 1.2 in place and TopMetal1 and TopMetal2 with their vias unchanged. It
carries the kernel-write hold and the reset of the interface (Configuration packets and Reset),
whose reset needs ``vclk`` running (Reset above). It makes black lines follow ``OUTPUT_RANGE``
(Oneida-SCL interface, Output stream), and it gives
the ``vtg_line_start`` pin one load, the input of a size-1 inverter (``sg13g2_inv_1``) about 117 um
from the pin, which drives the strobe's wire through a second, larger inverter. The pin's load in
the models falls from 0.271 pF to 0.019 pF at the slow corner (0.214 to 0.016 pF at the fast one),
and its abstract gives a gate area of 0.24 um2 on Metal4 with no diode, so the top's driver needs
no sizing for this pin. Ports, pins, pin order, outline and the clock tree are those of 1.2 but
for one leaf net, which the reset synchronizer's clear stage joins, and the 1.3 views in
``views/1.3/`` (``make revision-views``) carry clock arrivals up to 4 ps later than those in the
table above (slow 1.835 and 2.028 ns, typical 1.209 and 1.336 ns, fast 0.854 and 0.944 ns).

At every port with a budget, in both modes and at every corner, the 1.3 models give slack within
3.4 ps of the sign-off run of the 1.3 layout (``make revision-read-signoff``), ``vtg_line_start``
included: its model reads 1.3 ps less setup and 1.8 ps less hold than sign-off at the slow corner.
Only ``vrst_n`` stands outside the bound.

Release 2.0 is the 180 MHz grade of 1.3: the same function, ports, pins, pin order and die, laid
out anew and timed with ``vclk`` at 5.5555 ns; scan shift stays at 20 ns. It takes 1.3's place in
the SoC floorplan without a change, and the top's clock, the DMA and the encoder must run at
180 MHz with the same port budgets. The first pixel stays at edge ``s + 20`` (the specification's
180 MHz grade), so no edge of this document moves and the encoder's overlay keeps its alignment.
Its views are in ``views/2.0/``
(``make grade-views``, with a SPEF for each corner in ``build/oneida_scl_180/handoff``), from the
corner extractions as for 1.2. Like 1.2 it carries 144 groups of spare cells for a later
metal-only change, with their map in ``build/oneida_scl_180/reports/spare_map.txt``
(``runs/grade.rst``). The grade's tree is its own, and so are its clock arrivals, from the
hand-off constraints in ``views/2.0``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Early mean (ns)
     - Late mean (ns)
   * - slow
     - 2.130
     - 2.354
   * - typ
     - 1.347
     - 1.489
   * - fast
     - 0.897
     - 0.992

As in 1.2, a clock input buffer (``sg13g2_buf_16``) beside the ``vclk`` pin drives the wire to the
tree's root, so the pin carries one small input. Without it the grade's models read every budgeted
port 16 to 20 ps over sign-off at the slow corner. With it they read within 2.6 ps at every mode
and corner, ``vtg_line_start`` included, against the full sign-off run of the same layout in
2.0's release run (Oneida-SCL run records, Release 2.0, the fourth run), which gave SIGNOFF PASS.

The rest of this section gives the figures of 1.0, whose models rest on nominal extraction.

Views
~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner or mode
     - Estimates and limits
   * - layout
     - ``oneida_scl.gds``
     - none
     - the kit's cell and SRAM layouts merged in
   * - abstract
     - ``oneida_scl.lef``
     - none
     - none
   * - timing model
     - ``oneida_scl_slow.lib``
     - slow_1p08V_125C, SRAMs at slow_1p08V_125C
     - nominal parasitics (see below)
   * - timing model
     - ``oneida_scl_typ.lib``
     - typ_1p20V_25C, SRAMs at typ_1p20V_25C
     - nominal parasitics
   * - timing model
     - ``oneida_scl_fast.lib``
     - fast_1p32V_m40C, SRAMs at fast_1p32V_m55C
     - SRAM arcs are an estimate, because the kit has no -40 C view of its SRAMs
   * - netlist
     - ``oneida_scl.v``
     - none
     - scan chains stitched, filler cells left out
   * - parasitics
     - ``oneida_scl.spef``
     - one extraction for every corner
     - nominal parasitics
   * - constraints
     - ``oneida_scl_func.sdc``
     - func, at each corner
     - none
   * - constraints
     - ``oneida_scl_shift.sdc``
     - shift, at each corner
     - none

Each model is one cell, ``oneida_scl``, characterized with ``scan_en`` and ``scan_mode`` low. The
scan pins have their arcs too, so the same models serve the shift mode. The setup and hold arcs
include the block's 5% derates, while the clock-to-output arcs are nominal and take the top's
derates like any cell, so the block's instance must keep the top's derates. The models carry no
power. The block's power at the typical corner, 106.5 mW in the workload run, is an estimate,
because it rests on activity from a simulation without cell delays.

The models and the SPEF rest on the flow's single nominal extraction. Sign-off extracts with the
kit's rules and with 12% more capacitance at the slow corner and 12% less at the fast corner, so
its port slacks can lie below the models'. On this layout they lay up to 0.18 ns lower for setup
at the slow corner and up to 0.06 ns lower for hold at the fast corner. The hand-off constraints
name ports only, so they serve the models and the netlist alike. Before reading either file, set
the Tcl variable ``corner`` to ``slow``, ``typ`` or ``fast``, which selects the mean clock arrival
that the port budgets of that corner count from.

With the constraints' own drivers, the models give port slacks within 12 ps of flat timing of
the netlist with the SPEF, and hold up to 8 ps better than flat timing. The difference comes from
the clock driver, which sees the block's clock input as a lumped 0.087 pF, where the flat netlist
shields part of it behind the wire. ``vtg_line_start``, whose input the 1.0 model gives as a lumped
0.242 pF, reads up to 38 ps less setup and 34 ps more hold from the model than flat: up to 1.2 its
driver at the top should be sized for that load, and from 1.3 the pin carries one gate. ``vrst_n``
is the exception. Its 3.0 ns bound to the reset synchronizer ends inside the block, so a model
cannot carry it. The block meets it in flat timing, and the top needs no more than a clean edge in
any phase, held low for two cycles.

Pins
~~~~

Every signal pin is a 0.2 by 0.72 um shape at the die edge. Positions are pin centres from the
die's south-west corner, along the edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Edge
     - Layer
     - Span (um)
   * - clock and reset
     - ``vclk``, ``vrst_n``
     - west
     - Metal3
     - y 559.02 to 559.86
   * - video in
     - ``s_axis_*``, 37 pins with ``s_axis_tready``
     - west
     - Metal3
     - y 527.94 to 558.18
   * - video out
     - ``m_axis_*``, 19 pins
     - east
     - Metal3
     - y 547.26 to 826.98
   * - line-start strobe
     - ``vtg_line_start``
     - east
     - Metal3
     - y 529.62
   * - errors
     - ``err_*``, 3 pins
     - east
     - Metal3
     - y 527.94 to 585.06
   * - scan
     - ``scan_*``, 34 pins
     - south
     - Metal2
     - x 24.96 to 2626.56

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole outline. TopMetal2 is left
free above the block for the SoC.

Supply
~~~~~~

The block's supply pins, ``VDD`` and ``VSS``, are its TopMetal1 straps. They run north to south
from y 6.18 to 1762.86 um.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Width (um)
     - Pitch (um)
     - Centres, x (um)
   * - ``VDD``
     - 34
     - 2.2
     - 75.6
     - 76.86 to 2571.66
   * - ``VSS``
     - 35
     - 2.2
     - 75.6
     - 39.06 to 2609.46
   * - ``VDD`` ring sides
     - 2
     - 5.0
     - none
     - 6.16 and 2647.28
   * - ``VSS`` ring sides
     - 2
     - 5.0
     - none
     - 13.16 and 2640.28

The ``VSS`` ring sides run from y 13.18 to 1755.86 um. ``VSS`` also has four shorter TopMetal1 pieces in the channels between macros. The SoC
feeds the block through TopMetal2 straps that cross the TopMetal1 straps and join them by vias.
The static IR drop analysis of sign-off assumed TopMetal2 straps 2.2 um wide every 151.2 um for
each net, ``VDD`` at y = 60.48 + 151.2 k um and ``VSS`` at y = 136.08 + 151.2 k um, fed where they
cross every TopMetal1 strap. It found 0.14% (1.68 mV) of drop. An SoC grid that is coarser, or
that feeds the block over fewer straps, needs the analysis run again with its own feed points. The
block's budget is 3% of each rail at the typical corner's 1.2 V, which is 36 mV, and the SoC
grid's own drop adds to it.

Clock
~~~~~

The clock reaches the block's 12,736 flip-flops through its own tree. The table gives the arrival
at their clock pins, counted from the clock edge at the input of the sg13g2_buf_8 that the
constraints put at ``vclk``, midway between the early and late arrival with the 5% derates. The
early and late means are the ones the hand-off constraints carry. The last column is the arrival
at the tree's first buffer, nearly all of it the driver's delay.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean (ns)
     - Range (ns)
     - Early mean (ns)
     - Late mean (ns)
     - First buffer (ns)
   * - slow
     - 1.690
     - 1.570 to 1.952
     - 1.605
     - 1.774
     - 0.059
   * - typ
     - 1.104
     - 1.037 to 1.255
     - 1.048
     - 1.159
     - 0.041
   * - fast
     - 0.768
     - 0.734 to 0.853
     - 0.729
     - 0.806
     - 0.029

The models give the shortest and longest insertion delay from the pin, against the clock's
transition, in their ``min_clock_tree_path`` and ``max_clock_tree_path`` tables. Sign-off reports
a latency of 1.85 ns at the slow corner from its own extraction.

Every port budget of the Oneida-SCL floorplan and constraints (Port budgets) counts from the mean arrival, not from the
clock edge at the pin. An input's maximum delay starts at the late mean and its minimum delay at
the early mean. An output's maximum delay ends at the late mean and its minimum delay at the early
mean. A neighbour's register whose clock arrives as late as the block's mean therefore has exactly
the budget of that table, and one clocked earlier or later gains or loses the difference. At the
slow corner, for example, the DMA's launching register may take 2.8 ns for its clock to output
and its wires if its clock arrives 1.774 ns after the edge that reaches the block's clock driver.

Test and reset
~~~~~~~~~~~~~~

Every flip-flop sits on one of sixteen chains, each of 796 flip-flops, from ``scan_in[i]`` to
``scan_out[i]``. Shift runs at 50 MHz on ``vclk``. ``scan_mode`` stays high for the whole scan
test, and ``scan_en`` selects shift and opens every clock gate.

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional
     - Shift
     - Capture
   * - ``scan_mode``
     - low
     - high
     - high
   * - ``scan_en``
     - low
     - high
     - low
   * - ``vrst_n``
     - through the synchronizer
     - high
     - straight to the flip-flops
   * - ``scan_in``
     - not read
     - chain inputs
     - not read
   * - ``scan_out``
     - driven by the last flip-flop of each chain
     - chain outputs
     - chain outputs
   * - ``vclk``
     - 162 MHz
     - 50 MHz
     - set by the test controller

The functional and shift modes are timed at sign-off, and capture is not. The scan check shifts
patterns through every chain of the routed netlist. No test patterns have been generated, and the
fault coverage is not known. The twelve SRAMs are outside the chains, and their built-in self-test
ports are tied off, so the scan test covers neither the memory arrays nor the SRAMs' address, data
and enable inputs. The registers that capture their read data are on the chains. The SRAMs need a
functional test, such as a frame sent through every line slot and both kernel tables.

A reset in functional operation is described under Reset above. In a scan test ``vrst_n`` reaches
the flip-flops directly, so it must stay high during shift.
