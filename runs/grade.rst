Release 2.0: the 180 MHz grade
==============================

Release 2.0 is the 1.3 function laid out anew with ``vclk`` at 5.5555 ns in ``func`` on 1.3's
die, core, pins and pin order (``doc/floorplan.rst``, Release 2.0 grade). It is built by the base
flow's stages in ``build/oneida_scl_180`` with the grade's constraints
(``flow/constraints/grade``), its settings (``flow/grade.mk``) and five RTL patches
(``grade/rtl``) applied after the 1.1 and 1.3 patches. Figures below are the flow's own timing at
the slow corner with 5% OCV and 185 ps of setup uncertainty unless a line names sign-off. They
were taken in the working build on the commits named; the sign-off figures of the release are in
``runs/release.rst`` once its run is made.

Starting point
--------------

The routed 1.3 database timed under the grade's constraints with the flow's extraction
(``flow/timing_classes.tcl``, which groups failing endpoints by register) misses at 538 endpoints,
-35.19 ns in all. The worst classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ns)
     - Endpoints
     - Worst path from
   * - ``u_input.s_axis_tready``
     - -0.357
     - 1
     - ``u_input.row[2]``
   * - ``u_polyphase.u_chroma_filter.product_s4``
     - -0.295
     - 41
     - ``chroma_patch_s3``
   * - ``err_input`` (port)
     - -0.253
     - 1
     - ``err_input`` register, 1.76 mm from its pin
   * - ``u_polyphase.u_luma_filter.product_s6``
     - -0.221
     - 19
     - the luma kernel table's capture registers
   * - ``u_tensor.anti_sum_s3``, ``cross_sum_s3``, ``cross_product_s5``, ``energy_s4``
     - -0.212 to -0.184
     - 32
     - the tensor's squares and sums
   * - line slots' and kernel tables' read data
     - -0.182 to -0.056
     - 217
     - the SRAMs' ``A_DOUT`` at a lead of about 0.5 ns
   * - ``u_steering...u_interpolator.value``
     - -0.179
     - 45
     - ``taps_s2``

The plan's figures (-0.44 ns, 614 endpoints, -55 ns) come from sign-off's slow extraction, which
reads these paths worse than the flow's.

Trial and changes
-----------------

The trial synthesized the 1.3 sources at 5.5555 ns: 101,743 cells, 12,739 registers,
2,546,379 um2 of cells, 56.53% of 1.3's core at synthesis. It was placed on 1.3's floorplan with
scan flip-flops and clock gates, and taken through the tree and global route with each change
below. Each line is one run of the grade's flow; the class report of each run named the next
change.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route WNS / endpoints
     - Overflow
     - Routed WNS / endpoints / TNS
   * - 1
     - 1.3's RTL and the base flow's settings (SRAM lead 0.5 ns from the mean capture clock)
     - -0.300 / 445
     - 4 gcells
     - (not routed)
   * - 2
     - SRAM lead 0.75 ns: every read failed by 0.39 to 0.66 ns at run 1's tree
     - -0.14 / 51
     - 12 gcells
     - (not routed)
   * - 3
     - wide channels capped at 50% density (taken back: worse timing, overflow moved to the
       channel's mouths)
     - -0.78 / 223
     - 5 gcells
     - (not routed)
   * - 4
     - Metal2 reserve 0.35 and Metal4 0.05 in place of 0.45 and 0.1
     - -0.19 / 68
     - none
     - -0.263 / 91 / -6.68
   * - 5
     - lead counted from the earliest capture register, read data nets kept from repair, port
       registers within 200 um of their pins, Metal2 0.30
     - -0.07 / 18
     - none
     - -0.180 / 4 / -0.43
   * - 6
     - the synchronized reset's own tree, Metal2 0.25, patches 03 to 05
     - +0.010 / 0
     - none
     - +0.060 / 0
   * - 7
     - the same settings on 1.3's RTL, no patch
     - -0.02 / 1
     - none
     - -0.360 / 28 / -3.47
   * - 8
     - patches 02 to 05
     - +0.050 / 0
     - none
     - -0.180 / 17 / -0.73
   * - 9
     - patch 01 as well, SRAM lead window 0.6 to 0.95 ns
     - (met)
     - none
     - +0.020 / 0, and +0.070 after the timing ECO on the flow's extraction
   * - 10
     - the timing ECO on sign-off's slow extraction
     - (met)
     - none
     - -0.170 / 9 on sign-off's extraction before the ECO, +0.110 on the flow's after it
   * - 11
     - 1.3's signal pins from ``views/1.3``'s abstract
     - (met)
     - none
     - +0.010 / 0 on sign-off's extraction before the ECO, +0.020 on the flow's after it;
       sign-off slack +0.016 ns setup and +0.138 ns hold, frozen 4 of 4
   * - 12
     - each macro hung on the tree through a tap buffer beside the tree net's driver; spare cells
       after the tree (commits f6c82df and 178f22b)
     - +0.090 / 0
     - none
     - -0.250 / 24 / -1.22 on the flow's extraction and -0.530 / 69 / -8.24 on sign-off's before
       the ECO, +0.060 on the flow's after it; sign-off slack +0.036 ns setup and +0.129 ns hold,
       clock skew 0.298 ns (with the ECO's reroute of nets in pieces, commit 55575fb: the release
       run's layout, SIGNOFF PASS)
   * - 13
     - 1.2's clock input buffer beside the ``vclk`` pin (commit b3da43b)
     - (met)
     - none
     - +0.050 on the flow's extraction after the ECO; sign-off slack +0.052 ns setup and
       +0.128 ns hold, clock skew 0.266 ns, port skew 0.099 ns (partial run); views within 2.6 ps

Run 4 is the trial that the RTL changes were judged against (its class report:
``u_tensor.bandwidth`` -0.263, ``u_input.s_axis_tready`` -0.231, ``u_tensor.energy_s4`` -0.216,
``u_chroma_filter.product_s6`` -0.207, luma slot 4's read -0.167, luma slot 1's read -0.111,
``u_tensor.cross_product_s5`` -0.069, ``anti_sum_s3`` -0.065, ``u_interpolator.value`` -0.060,
``product_s4`` -0.058). Sign-off's slack, clocks and electrical checks on run 5's layout gave
setup -0.041 ns (``u_tensor.anti_sum_s3``), recovery -0.014 ns (the reset into
``u_line_buffer.u_luma_slot2.read_data[19]`` through 40 repair buffers), hold +0.046 ns, clock
skew 0.381 ns and clock slew 64 ps; the goals on skew (0.40 ns) and slew (70 ps) were set from it
and committed in 7b7feec, before the first full run.

Run 6's commit message (b1bc134) calls it 1.3's RTL; the patches 03 to 05 had already been written
into ``grade/rtl`` and were applied. Run 7 is the same layout on 1.3's RTL.

Layout changes
~~~~~~~~~~~~~~

* SRAM lead. Run 1's tree hung each macro 0.5 ns ahead of its capture registers' mean, and
  every read path failed. The grade aims at 0.75 ns (``MACRO_CLOCK_LEAD``), counted from the
  earliest capture register, since run 4 clocked luma slot 4's capture registers over 0.49 ns
  and the earliest took the miss. The window is 0.6 to 0.95 ns: with patch 01 no tree net gave the
  luma kernel table a lead between 0.65 and 0.85 ns.
* Read data nets. Run 4 had rebuffers on 39 of luma slot 1's 64 ``A_DOUT`` nets. Every read data
  net is kept from repair (``REPAIR_MACRO_OUTPUTS``), with its capture register in the strip
  beside the pins.
* Port registers. The placer put ``err_input``'s register 1.85 mm and ``err_strobe``'s 1.89 mm
  from their pins. Each functional port's register is held in a box in front of its pins
  (``PORT_REGISTER_REACH`` 200 um): 37 on the west side and 15 and 8 in two boxes on the east.
  The farthest is ``s_axis_tready``'s, 165 um from its pin.
* Reset tree. Repair had strung up to 40 buffers on the synchronized reset, and recovery at
  ``u_line_buffer`` missed at sign-off. ``flow/reset_tree.tcl`` removes the repair's 520 buffers
  and builds a tree of its own from the synchronizer's bypass multiplexer: 2,682 loads under 584
  buffers in three levels, split at the median eight ways.
* Global route. Every route between the halves of the die crosses the middle macro row through
  the 112 um channels between the macro pairs, and the first routes overflowed there by one or
  two vertical tracks. Metal2 keeps 0.25 of its tracks in reserve and Metal4 0.05 (0.45 and 0.1
  in 1.0). A density cap on the channels (run 3) made timing worse and moved the overflow, and
  was taken back.
* Timing ECO. Each layout moves the worst paths by up to 0.3 ns, so the last misses are repaired
  on the routed database (``flow/timing_eco.tcl``), on sign-off's slow extraction made by
  OpenROAD from the routed DEF with the kit's cut resistances and capacitance x1.12. On the flow's
  own extraction run 9 read +0.070 ns where sign-off read -0.138 ns at
  ``u_window.chroma_column``. The ECO keeps every buffer, since removing one at a port would leave
  the port without the buffer that sign-off wants. It routes again only the nets whose pins
  changed or moved (4,335 in run 11, 2,591 in run 12) and left 0 router violations. It also routes
  again every net that the slow extraction leaves in pieces (``flow/spef_opens.py`` on the routed
  DEF's extraction, ``reports/route_opens.txt``), one net in run 12, as below.
* Macro clock taps. Each macro was hung on its tree net by a buffer at the macro's clock pin, so
  the tree net drove the wire to the macro, up to 0.7 mm. On nets high in the tree that load made
  every register below them late: in run 11, ``clknet_3_2_0_vclk`` carried the wires of chroma
  slots 0 and 4, and the 1,220 registers behind the chroma window's four clock gates came about
  0.4 ns after the rest. Sign-off's clock skew (the spread of the registers' clock arrivals at the
  slow corner) read 0.585 ns, where the tree builder's own timer had given 0.307 ns before the
  macros were hung. A tap buffer (``MACRO_CLOCK_TAP``, ``sg13g2_buf_16``) now stands beside the
  tree net's driver and drives the wire, so the tree net takes one input pin more. The
  registers' spread after the tree fell from 0.507 to 0.164 ns. The buffer at the macro's pin
  stays, and the lead is still chosen per macro from the tree's nets.
* Spare cells. As in 1.2, a group of 16 cells (two NAND2, two NOR2, two inverters, a MUX2, an
  A21OI, an O21AI, an XOR2, a clock leaf of the tree's most common leaf kind, a scan flip-flop and
  four tie cells) stands on each point of a 150 um grid that is clear of the macros, their halos,
  the channel keep-outs, the capture strips and the port-register boxes. The code is 1.2's, now in
  ``flow/spare_cells.tcl``. In the grade it runs as the stage ``4_2_spares``, after the tree and
  before global routing, with every other cell locked: 144 groups, 2,304 cells and 28,479 um2,
  with no other cell moved. The spare map is ``reports/spare_map.txt``, and the floorplan check
  reads it: 3,888 of 3,888 spare inputs are tied within their groups, no spare output drives a
  load, and the 144 spare flip-flops are on no chain. 1.2's stage rebuilt from the shared file
  gave byte-identical databases and the same spare map.

.. image:: spares_2_0.png

RTL changes
~~~~~~~~~~~

Each patch is for a class that failed in run 4, keeps the latency at 21 cycles, and passed the
locked bench's twelve runs on its own and in the series.

.. list-table::
   :header-rows: 1

   * - Patch
     - Class, run 4
     - Change
   * - ``01-input-ready-predicates``
     - ``s_axis_tready`` -0.231
     - The row and beat counters' predicates, the padding and the slot's idle test are registered
       from their next values, so only the final choice by the head beat's bits follows the port
       registers. The last-row tests compare with the register itself, since the last row
       settles in the same cycle in which it can first be asked about. The one-beat-ahead rule is
       kept. 37 flip-flops; synthesis estimate -0.655 to -0.026 ns.
   * - ``02-tensor-stage-balance``
     - ``energy_s4`` -0.216, ``anti_sum_s3`` -0.065 (-0.183 in run 5)
     - The energy test moves to stage 5, which was a delay register; the squares of sites 0 to 7
       are added in pairs in stage 2, so stage 3 sums five rows. 121 registers fewer.
   * - ``03-kernel-read-ahead``
     - ``u_chroma_filter.product_s6`` -0.207
     - The kernel tables are read a cycle earlier, the bandwidth bits bypassing the address
       registers, and the taps are registered at the filters (``horizontal_s5``), so the wire from
       the east side and the multiply no longer share a cycle.
   * - ``04-interpolator-sum-padding``
     - ``u_interpolator.value`` -0.060 (-0.179 in 1.3)
     - The weighted sum is split into positive and negative partial sums, and their difference
       takes the first of the steering unit's delay stages.
   * - ``05-vertical-tap-triples``
     - ``product_s4`` -0.058 (-0.295 in 1.3)
     - Three times each vertical tap is registered in stage 3, which had room, and ``product_s4``
       is four radix-4 rows chosen from 0, k, 2k and 3k.

``u_tensor.bandwidth`` (-0.263 in run 4) was left: it waits in no delay register, and stages 1
and 2 are both nearly full, so it can only be cut with a new cycle. It passed in every later run.
``u_input.lines_span`` was also left: the last row becomes valid exactly when it is first read,
so a stage there would change the function. The patched synthesis has 97,775 cells, 13,059
registers and 55.98% utilization at synthesis, under the ceiling of 58.4%; the floorplan check
reads 63.8% after placement.

Latency
-------

No edge was added, so the latency stays 21 cycles and every edge of the specification's latency
budget is that of 1.3 (``doc/specification.rst``). Inside the datapath the kernel tables' pixel
reads are issued one edge earlier and the interpolator's difference takes the place of a delay
register; the strobe-to-first-pixel count, the busy window, slot freeing and the release of held
kernel writes are unchanged. The locked bench measured 21 cycles on every line in every run.

SRAM lead
---------

From the flow's final timing of run 13, the layout of the third and fourth release runs
(``reports/final_macro_clocks.txt``), in ns at the slow corner; the lead is the capture registers' clock less the macro's:

.. list-table::
   :header-rows: 1

   * - Macro
     - Macro clock
     - Earliest capture
     - Lead to earliest
     - Lead to mean
   * - chroma slot 0
     - 0.990
     - 2.181
     - 1.191
     - 1.228
   * - chroma slot 1
     - 1.099
     - 2.220
     - 1.121
     - 1.159
   * - chroma slot 2
     - 1.225
     - 2.196
     - 0.971
     - 1.027
   * - chroma slot 3
     - 1.259
     - 2.188
     - 0.929
     - 0.969
   * - chroma slot 4
     - 1.509
     - 2.213
     - 0.704
     - 0.754
   * - luma slot 0
     - 0.991
     - 2.190
     - 1.199
     - 1.208
   * - luma slot 1
     - 1.381
     - 2.181
     - 0.800
     - 0.854
   * - luma slot 2
     - 1.234
     - 2.175
     - 0.941
     - 1.006
   * - luma slot 3
     - 1.477
     - 2.217
     - 0.740
     - 0.787
   * - luma slot 4
     - 1.449
     - 2.168
     - 0.719
     - 0.783
   * - chroma kernel table
     - 1.474
     - 2.235
     - 0.761
     - 0.775
   * - luma kernel table
     - 1.526
     - 2.253
     - 0.727
     - 0.757

The tree stage chooses each macro's net by the placement estimate, inside the window of 0.6 to
0.95 ns. After routing, four leads lie above that window, up to 1.199 ns (luma slot 0; run 12
had five, up to 1.204 ns),
because the estimate reads the tap buffer's long wire slower than its route. The bounds that
matter are the macro's read, input and hold paths. The flow's lead report
(``reports/final_macro_leads.txt``) finds every macro inside them: the tightest is luma slot 0's
input side, 1.316 against a bound of 1.330 ns (chroma slot 0's in run 12).
Sign-off's slack check times every macro pin.

Clock tree
----------

The tree is the base flow's, built by the layout tool's tree builder with a skew limit of 0.15 ns
and clusters of eight. It has 2,101 buffers in 10 to 12 levels for 13,059 sinks, and the
builder reports 2.010 to 2.111 ns of latency at the slow corner. The macros are then hung on it
through their tap buffers, as above. In run 12 the registers' clock arrivals spread over
0.164 ns after the tree and 0.279 ns (2.044 to 2.322 ns) in the flow's final timing, against
0.507 and 0.548 ns in run 11. Sign-off's clock check on run 12's layout read a skew of
0.298 ns (2.067 to 2.364 ns at the slow corner, under the goal of 0.40 ns), port skew 0.109 ns
(0.384 in run 11) and a clock slew of 55.6 ps. On run 13's layout, with the clock input buffer,
the third and fourth release runs read a skew of 0.266 ns, port skew 0.099 ns and a clock slew
of 54.8 ps. Run 1's tree spread over 0.630 ns, with 256 registers of the window's first luma entry 0.45 ns late.

Sign-off against 1.3
--------------------

From the fourth release run (commit 6b63dd3, ``runs/release.rst``), which signed off 1.3 and
then 2.0 (the third run, on commit 806155c, gave the same figures). Setup at the slow corner in
``func``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 at 6.1728 ns
     - 2.0 at 5.5555 ns
   * - worst setup path
     - +0.179 ns, ``u_input.row[3]`` to ``u_input.s_axis_tready``
     - +0.052 ns, ``u_polyphase.chroma_patch_s3[33]`` to the chroma filter's ``product_s4[1][0][19]``
   * - next paths
     - +0.218 ``u_tensor.direction`` to ``u_steering.directional_value``; +0.246
       ``u_steering.line_phase`` to an interpolator's ``line_offset``
     - +0.053 ``u_tensor.coherence`` to ``u_blend.polyphase_part``; +0.054 ``u_tensor.bandwidth``
       to ``u_polyphase.luma_triple_s3``; +0.056 the luma filter's ``product_s4``
   * - worst hold
     - +0.051 ns fast, +0.189 ns slow
     - +0.128 ns fast, +0.355 ns slow
   * - clock skew, port skew, clock slew
     - 0.386 ns, 0.254 ns, 65 ps
     - 0.266 ns, 0.099 ns, 54.8 ps
   * - cells placed, utilization after routing
     - 117,543, 63.7%
     - 117,944, 64.2% (55.98% at synthesis)
   * - power in the workload run
     - 106.7 mW
     - 123.6 mW (clock 25.7, macros 15.5)
   * - static IR drop
     - 0.14% (1.68 mV)
     - 0.19% (2.25 mV on VSS; VDD 0.15%)

The input ready that bound 1.3 has +0.202 ns at 5.5555 ns in the grade (its D pin, from
``u_input.queue_valid[0]``), since patch 01 registers its predicates a cycle ahead. The grade's
five worst paths, the filters' products and the blend, lie within 5.3 ps of each other.

What failed on the way
----------------------

* The class report's first version read every database with ideal clocks, so it showed the SRAM
  reads failing on a built tree; it now marks the tree as built.
* Global routing failed on one or two tracks in the middle channels in five runs. The first
  grade CI run failed the floorplan check, because the calling make's scan map (1.0's) reached
  the grade's sub-make; the grade now names its own.
* The first timing ECO read the flow's own extraction and left -0.138 ns at sign-off. A
  second attempt found the layout tool without ``adjust_rc``, so the slow extraction is made by
  OpenROAD from the routed DEF.
* The first full sign-off of the grade, on run 10's layout (commit eb07593), failed ``frozen``
  after about nine minutes: the pin placer places pins by the netlist, and the grade's netlist had
  moved 35 of 1.3's pins and reordered 21 on the east edge. The run was stopped, and the grade now
  takes every signal pin, shape and layer, from ``views/1.3``'s abstract (``PIN_REFERENCE``). The
  checks that had ended before it passed: lock, design, bench, size, placement, structure,
  antenna, grid, equiv and sdc.
* The second full sign-off, on run 11's layout (commit f717ffb), failed ``electrical``: "1 ports
  meet logic with no buffer or pad between: vrst_n". Repair had put the reset synchronizer's
  first stage on the port's net beside its buffer. The timing ECO now gives an input port whose
  net reaches anything but buffers, delay cells and antenna diodes a port buffer of its own
  (``vrst_n`` and ``scan_mode`` in the grade). That run was stopped in the rule decks; every
  check that had ended before passed, among them mutants (the survivors were 4, 6, 24 and 26 of
  30 and 101 of 20 in control), gatesim (24 of 24), frozen (4 of 4), slack, clocks and power.
* The third full sign-off, on the layout of b9a9e93 in the working build, gave SIGNOFF FAIL with 30
  checks passed, DRC (0 markers, extra rules included), LVS, slack (+0.016 ns setup, +0.137 ns
  hold), frozen, mutants, gatesim, IR drop (0.14%) and power (123.3 mW) among them. It failed
  ``goals`` (clock skew 0.585 ns against 0.40 ns, where the trial's layout gave 0.381 ns), ``coverage`` (the simulator's line-coverage build
  crashed on a dead call behind an ``||`` in patch 01, rewritten in 44b2980 with a byte-identical
  netlist but not yet rerun under sign-off) and ``record`` (no row before the release run). The
  three stand in ``tb/pending``. Sign-off takes only one list of open items, so the empty
  ``signoff/pending`` was removed.
* The cause of the third run's clock skew was read from sign-off's clock arrivals and the
  tree's paths. The registers fell in two groups: 11,266 arrived between 2.00 and 2.27 ns, and
  1,793 between 2.45 and 2.59 ns. The late group sat below the tree nets on which the chroma
  slots were hung, whose wires to the macros had slowed those nets' drivers. The macro clock taps
  (run 12) were the fix. A first attempt put the macro's own buffer, an ``sg13g2_buf_4``,
  beside the tree net's driver. It drove the long wire with slews of 0.5 to 2.3 ns, and no net
  gave chroma slot 2 a lead inside the window, so the tree stage stopped. The tap is now a
  separate ``sg13g2_buf_16``.
* The first release run (commit 128ff45, ``runs/release.rst``) signed off 1.3. Then, on the grade,
  it failed ``parasitics`` at all three corners: "1 of 116925 loaded nets have no or partial
  parasitics (unrouted or open?): spare_2_1_tie2". Every other check that had ended passed, LVS
  among them, and the run was stopped in the rule decks. The net is the third tie net of the spare
  group at column 2, row 1, with nine pins. In sign-off's SPEF its resistors form two parts: the
  tie cell, the flip-flop and the clock leaf in one, and the O21AI and XOR2 in the other. The DEF's
  wire paths for the net start at points that no earlier path of the net had reached, and
  OpenROAD's reading of the DEF (the flow's slow extraction of ``5_2_route.def`` showed the same)
  does not join them, though the wires touch. ``flow/spef_opens.py`` finds such nets, one in
  115,710 here, and the timing ECO routes them again. After that, the three hand-off SPEFs have no
  net in pieces, and ``make grade-checks`` now holds them to that. The script was seen failing on
  the grade's ``5_2_route_slow.spef`` (exit 1, naming ``spare_2_1_tie2``) and erroring on an empty
  file (exit 2).
* The second release run (commit 5d0da3c) gave SIGNOFF PASS for the grade, but its views failed
  the read-back. Every budgeted port read 16 to 20 ps over sign-off at the slow corner, 189
  misses against the bound of 15 ps. 1.2 had met the same cause: a timing model lumps the wire
  from the ``vclk`` pin to the tree's root at the pin. Run 13 adds 1.2's clock input buffer
  (``CLOCK_INPUT_BUFFERED``, in the spare stage). It reads back within 2.6 ps, with setup
  +0.052 ns, hold +0.128 ns and clock skew 0.266 ns in a partial sign-off run; the third and
  fourth release runs made its full run.
* The third release run (``make signoff`` on commit 806155c, ``runs/release.rst``) signed 1.3
  off again and gave SIGNOFF FAIL for the grade with 30 checks passed: ``rebuilt`` found
  ``views/2.0/oneida_scl.lef`` different from the run's build. Commit b3da43b had copied the new
  models and constraints into ``views/2.0`` but not the new abstract; the two differ only in the
  pins' antenna values. Commit e03fc00 commits the run's LEF, and a clean clone of it passed
  ``rebuilt`` 6 of 6 in a run of that check alone. The grade's read-back passed in that run
  (within 2.6 ps).
* The fourth release run (``make signoff`` on commit 6b63dd3, ``runs/release.rst``) gave SIGNOFF
  PASS for 1.3 and then for the grade, with 31 checks each and the third run's figures; both
  read-backs, the project's checks and the partial runs of 1.0 to 1.2 passed.
* The grade listed only the port rule's fault. Commit 4e1cb5a adds ``grade_claim_not_ahead``,
  a bench fault on patch 01, and the grade's sign-off command run again in full on it gave SIGNOFF
  PASS with faults 2 of 2 and the same figures.
* After the ECO the floorplan check reported chain 15 ending at ``err_input``: a hold buffer on
  the port register's scan path made the trace meet the port first. The trace now takes a scan
  input before a port; the chain was whole.
