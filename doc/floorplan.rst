Oneida-SCL floorplan and constraints
====================================

Oneida-SCL is laid out as one flat block with twelve SRAM macros around and across its logic.
Video enters on the west edge and leaves on the east edge, and the logic between them is split
into a luma half in the north and a chroma half in the south, each facing its own line slots. This
document gives the outline, the macro and pin placement, the power grid, the scan chains and the
timing constraints, with the figures they are derived from. The README in the tools folder names
the tool that runs each step.

Outline
-------

The die is sized from the synthesized netlist. The die, which is the block's outline, has a width
of 1.5 times its height. The core holds the cell area and the macro area at 56% utilization or a
little more, and lies inside a margin of 20.16 um on the west and east and 22.68 um on the south
and north, which holds the supply ring. The floorplan stage solves for the die height that gives
the core its area, rounds the core down to whole rows (3.78 um) and sites (0.48 um), and prints
the core, the utilization, the die and its ratio. The specification derives the frozen outline
(section Size and outline), and the flow holds it in ``CORE_SIZE``.

``core area = (cell area + macro area) / 0.56``

The twelve macros cover 1,073,505 um2. The utilization is never below 56%, and the macros are
arranged to fit the core that results.

Macros
------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
   * - ``u_line_buffer``: ``u_luma_slot0`` to ``u_luma_slot4``, ``u_chroma_slot0`` to
       ``u_chroma_slot4``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
   * - ``u_polyphase``: ``u_kernel_luma``, ``u_kernel_chroma``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78

The macros are found by their master and by the unit and instance name that holds them, so a
wrapper's own instance name (``u_macro``) and the separator of the flattened hierarchy do not
matter. Every data pin of these macros lies on Metal2 along one long edge, so orientation R0 puts
the pins on the south edge, MX on the north edge, R90 on the east edge and R270 on the west edge.
Every macro is placed with that edge facing the logic it serves.

Luma slots 0 to 2 stand along the north edge of the core (R0) and chroma slots 0 to 2 along the
south edge (MX), flush with the core edge and 40 um apart. The rest depends on the core width.

* With a core at least 2,751 um wide (about 1.75 mm2 of cells) the macros form a ring. Slot pair 3
  stands in the west column (R90, pins east) and slot pair 4 in the east column (R270, pins west),
  flush with the core corners, and the rows of three sit between the columns. The input unit and
  the west pins lie in the gap of the west column, the output and the east pins in the gap of the
  east column.
* Below that width, slot pairs 3 and 4 stand inside the core as back-to-back pairs in a band across
  the middle, luma above facing north (MX) and chroma below facing south (R0). Pair 3 lies west of
  the window and pair 4 east of it, and the kernel pair lies east of pair 4. The band is centred
  at 38% of the core height, which leaves the larger luma path (window, tensor and steering
  network) the larger north half. The free width of the band is shared equally among the passes
  west of pair 3, between pairs 3 and 4, between pair 4 and the kernel pair, and east of the
  kernel pair, 111.9 um each on the frozen outline. The pass east of pair 4 carries the tensor's
  kernel addresses and the polyphase filters' wires across the band. With only a 40 um channel
  there, global routing was left with a gcell edge short of one track at the channel's north end
  (runs, outline record).

In both cases the kernel tables form a back-to-back pair in the east half, luma kernels facing the
luma polyphase filter to the north and chroma kernels facing the chroma filter to the south. A
back-to-back pair is 3.78 um (one row) apart.

Each SRAM registers its read data in flip-flops at its pins with no logic between, because the
read takes 5.22 ns (line slots) and 5.32 ns (kernel tables) of the 6.17 ns period at the slow
corner. These 736 capture registers are placed in a strip 11.34 um (three rows) deep along their
macro's pin edge, beyond the halo. The strip is an inclusive region, so other cells may share it.

Every channel between two macros, and between a macro and the core edge where the gap is no wider
than a channel, is 40 um wide or more and carries a soft placement blockage, which keeps the
placer's logic out of it and leaves it to routing. Legalization may still put a few cells there. Macro positions are rounded down to whole sites, so
macros are spaced by a channel and one site. Rows are cut 4 um around each macro, which leaves no
row in a back-to-back gap. The kit has no well-tap cell, so the rows need no taps.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Place
   * - ``vclk``, ``vrst_n``, ``s_axis_*``
     - west
     - Metal3
     - up to 300 um around the middle of the band, or of the gap in the west column
   * - ``m_axis_*``, ``vtg_line_start``, ``err_*``
     - east
     - Metal3
     - as on the west edge
   * - ``scan_in[i]``, ``scan_out[i]``, ``scan_en``, ``scan_mode``
     - south
     - Metal2
     - in the gaps of the south row, in chain order from west to east, ``scan_en`` and
       ``scan_mode`` in the middle

Signals route on Metal2 to Metal5, and Metal1 carries the cell pins and rails. Nothing of the
block's signals or supply lies above TopMetal1, since TopMetal2 is left to the SoC.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Width and pitch (um)
   * - cell rails
     - Metal1
     - 0.44, on every row
   * - core straps, the block's supply pins
     - TopMetal1, vertical
     - 2.2 at 75.6, joined to the rails by stacked vias
   * - ring
     - Metal5 and TopMetal1
     - 5.0, 4.5 outside the core
   * - straps over macros facing north or south
     - Metal5, horizontal
     - 2.0 at 20, crossing the Metal4 supply pins and the core straps
   * - stripes over turned macros
     - TopMetal1, vertical
     - 2.2 at 20, crossing the Metal4 supply pins with stacked vias
   * - ties of turned macros
     - Metal5, horizontal
     - 2.0, every 22 rows, each on a rail of its own net

The macros' supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run on Metal4 across the macro. In
a macro facing north or south they run north to south and Metal5 straps cross them. In a turned
macro they run west to east, parallel to Metal5, so TopMetal1 stripes cross them instead. Those
stripes take the place of the core straps over the macro, and the power grid generator keeps a
macro's grid within its outline, so Metal5 ties carry each stripe to the first core strap of its
net on the pin side. A tie lies on a rail of its own net, which keeps it clear of the other net's
via stacks. The power stage checks each supply net with ``check_power_grid`` and counts the vias
on each macro's supply pins, and it stops if a pin has none.

The SoC feeds the block through its own TopMetal2 straps, which cross the block's TopMetal1 straps.
For the drop analysis of sign-off these are taken as 2.2 um straps every 151.2 um for each net, and
the power stage writes the crossings as feed points for the current outline.

Scan
----

Every flip-flop is replaced by its scan twin (sg13g2_dfrbpq_1 by sg13g2_sdfrbpq_1 and so on) after
the floorplan, with its scan enable on ``scan_en``. After the first global placement the flip-flops
are sorted into 16 stripes of equal count from west to east, and each chain runs up the west half of
its stripe and down the east half, so that it starts and ends near its own pins on the south edge.
The chains differ in length by at most one flip-flop. No chain ends on the first stage of the reset
synchronizer. The SRAMs are not on the chains. ``scan_en`` reaches about 11,900 pins and gets its
buffer tree from the design repair after placement, which sees the pin free of case analysis.

``make scancheck`` simulates the routed netlist in shift mode (``scan_mode`` and ``scan_en`` high,
``vrst_n`` released, ``vclk`` at 50 MHz) from an all-X start, with the cells' functional models and
no delays. Every ``scan_in`` pin receives a different pseudo-random pattern for the chain length
plus 256 cycles. The check passes when each ``scan_out`` pin repeats the pattern of the ``scan_in``
pin with the same index, and of no other pin, as many cycles later as the chain is long, and is
never unknown once its chain is flushed. Each chain's length is its own: ``tb/scan_trace.py``
traces it in the netlist, from ``scan_in[i]`` through each flip-flop's ``SCD`` and ``Q`` and any
buffers or inverter pairs to ``scan_out[i]``, and reads it in the scan map, the stitching report
(``SCAN_CHAIN_MAP``, by default ``$(REPORTS)/scan_chains.txt``); a chain fails when the shift
length differs from either. This shows that all 16 chains are connected in the final netlist, each
between its own pins and with the flip-flop count of the stitching report, and that every
flip-flop on them is clocked and out of reset in shift mode. A netlist with one chain a flip-flop
longer (``tests/faults/lengthen_scan_chain.tcl``) fails with ``length 797, 796 in the scan map``.
The timing of the shift paths is not simulated, and is checked in the ``shift`` mode (see
Constraints).

Clock tree
----------

``vclk`` reaches 12,700 register clock pins, 31 clock gates and the clock pins of the twelve
SRAMs. The registers' tree is built first, with the SRAMs taken off the clock, and each SRAM is
then hung on that tree ahead of its capture registers. Every net of the tree drives at most eight
pins, since the kit's Liberty limits every fanout to 8, clock nets included.

Registers
~~~~~~~~~

The tree builder is given clusters of eight sinks and a skew bound of 0.15 ns. Without the bound
it trades skew for slack on its own: it clocked registers from 1.18 to 2.02 ns and the SRAMs
anywhere from 0 to 0.83 ns ahead of their capture registers. With it, the tree has 10 to 15
levels of buffers and inverters, a latency of about 1.9 ns at the slow corner and a skew of about
0.1 ns. The clock gates sit about 1.2 ns up the tree, as their enables need. A clock net with
registers that is driven by a gate rather than by a cell of the tree gets a buffer, because
sign-off wants a built tree on every clock, and the tree builder can leave a gate with ten
registers or fewer without one. At this size each gate got its own tree, so the step adds
nothing.

SRAMs
~~~~~

Each SRAM's read data is captured by scan flip-flops at its pins (see Macros). The specification
(section SRAM clock lead) derives each macro type's window for the SRAM clock's lead over its
registers: at least -0.12 ns (line slots) and -0.02 ns (kernel tables) to the earliest capture
register, from the read path, and at most 1.33 and 2.93 ns to the latest register that launches an
input, from the inputs' setup, with hold at the fast corner bounding it at 1.67 and 1.70 ns. The
tree aims each SRAM clock 0.5 ns ahead of its capture registers' mean arrival, within 0.4 to 0.6
ns, which keeps every macro well inside its window after the routed wires have moved the arrivals.

After the registers' tree is built, the flow walks up the tree from the capture registers of each
SRAM and lists the nets that carry the clock in the registers' polarity and drive fewer than
eight pins. An sg13g2_buf_4 at the SRAM's clock pin is driven from one of them, starting with the
net whose arrival, with the buffer's delay, comes nearest 0.5 ns ahead of the registers' mean
arrival. Where one buffer leads too far, a second one in series is tried. A choice that leaves
the SRAM's clock pin with a slew above 0.15 ns at the slow corner is passed over. The first choice
that gives a lead within 0.05 ns of 0.5 ns is kept, or else the best within 0.4 to 0.6 ns, and the
stage stops if none gives one. The buffers and their nets are marked dont_touch, so that later
repairs keep the skew. The lead is measured as each SRAM is hung. An SRAM hung later on a shared
tree net lengthens that net's wire and can move an earlier lead by up to about 0.12 ns, and the
routed wires move it again by a few hundredths, so the leads are reported after every stage.
After detailed routing and at the final stage, ``judge_macro_leads`` in ``flow/clock_report.tcl``
measures each SRAM's three leads against the window of its type, writes
``route_macro_leads.txt`` and ``final_macro_leads.txt``, and stops the stage when one lies
outside it.

The early SRAM clock takes the same time from the setup of the SRAMs' own inputs (address, enable
and data), which keep 0.7 ns or more after routing, and adds it to their hold. The SRAMs' data
inputs need 0.86 ns of hold at the slow corner, and were the worst hold paths of the placed
design.

Repair
~~~~~~

Once the tree is built the constraints are read again, so that the port budgets count from the
registers' mean clock arrival (see Constraints). Setup is then repaired at the slow corner, and
hold at both corners with a margin of 0.1 ns, which the SRAMs' data and address inputs need. The
same repairs run again on the global routes.

``scan_en`` gets its buffer tree from the design repair after placement. The clock tree stage
traces it and stops if any of its nets drives more than eight pins.

Clock reports
~~~~~~~~~~~~~

``flow/clock_report.tcl`` reports the clock arrival at each SRAM and at its capture registers,
with the lead between them, at the slow corner (late) and the fast corner (early). It also
reports the latency and spread of the registers of each unit and behind each clock gate, because
sign-off judges the skew of the registers on port paths only. The clock tree stage writes, for
each SRAM, the worst read path from its clock pin to its capture registers at the slow corner
with the derates (``cts_macro_paths.txt``).

Routing
-------

Signals route on Metal2 to Metal5, as above. The global route cuts the capacity of each layer by
the share in the table, to leave room for the cell pins' access and for detailed routing. Metal2
and Metal3 carry the pin access and most short nets and are cut most, which moves long nets up.
The shares are the largest that left no gcell edge over its reduced capacity. Use averages a
quarter of each layer. The tightest spots lie in the steering network at the centre of the luma
half and at the corners of the SRAMs' pin edges, where their tie cells and hold buffers stand.

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacity left out
   * - Metal2
     - 45%
   * - Metal3
     - 25%
   * - Metal4
     - 10%
   * - Metal5
     - 5%

Antennas are repaired on the global routes with sg13g2_antennanp diodes and a margin of 30% below
the kit's ratios. Design rules, setup and hold (with the 0.1 ns margin) are then repaired on the
global routes, and the nets that these repairs change are routed again. The stage fails on any
overflow left after that, so that detailed routing starts only from a route without one.

``make congestion-picture`` draws the global route's use of the tracks from its guides into
``congestion.png``. Each gcell is coloured by the most that the guides of any one signal layer
take of the tracks left after the cut, from blue for none through green and yellow to red for all
of them. The project's own script draws it, because the layout tool draws no pictures, and its
counts of guides only approach the router's own demand.

Detailed routing is followed by up to three rounds of antenna repair and routing. The stage
counts the router's violations, the signal nets without wire and the antenna violations left,
and writes the database and the netlist before extraction, which drops the router's patches.
Timing after routing is taken on parasitics extracted with the kit's rules, in a session of its
own for each mode, as sign-off takes it.

Fill and views
~~~~~~~~~~~~~~

The rows are closed with filler cells only (sg13g2_fill_1 to sg13g2_fill_8). The kit's decap
cells break rule M1.b of its deck. The finish stage writes the final database, DEF, netlist
(without fillers) and SPEF, and the hand-off views are made from them.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``handoff/``
     - Made by
   * - layout
     - ``oneida_scl.gds``
     - the final DEF merged with the kit's cell and SRAM layouts in KLayout
   * - abstract
     - ``oneida_scl.lef``
     - ``write_abstract_lef``
   * - timing, one for each corner
     - ``oneida_scl_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``write_timing_model``, one corner in each session
   * - netlist
     - ``oneida_scl.v``
     - the final netlist
   * - parasitics
     - ``oneida_scl.spef``
     - extraction of the final database
   * - constraints
     - ``oneida_scl_func.sdc``, ``oneida_scl_shift.sdc``
     - the constraints of each mode, with the port budgets counted from the mean register clock
       arrival of each corner (``flow/handoff_sdc.tcl``); 1.2's keep the reset comment of its
       release (``flow/released_comment.tcl``), since the shared one now covers every release

Each timing view is written in a session that loads only its own corner, since with several
corners loaded a view takes the clock-to-output times of another. Its constraints leave out the
input drivers, which would be counted into every arc and then again by whatever drives the block
at the top. The same session measures the registers' clock arrival, from which the hand-off
constraints take the reference of the port budgets. The merge fails if a cell that the design
places comes without a layout. ``make release-views`` copies the LEF and the three timing models
into ``views/``, which is committed, and sign-off proves the committed files equal to the ones
just built. ``make read-views`` reads them back as chip integration would (``runs/handoff.rst``).

Release 1.1 ECO
~~~~~~~~~~~~~~~

Release 1.1 is built on the routed 1.0 database before fill (``5_2_route.odb``), which make still
builds from the frozen RTL and the 1.0 scripts. The patches in ``eco/`` are applied to a copy of
the sources in ``build/oneida_scl_eco/src``, and the patched RTL is synthesized by the 1.0 rule.
The stages are these, each saving a database:

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - What it does
   * - cones
     - ``flow/eco_cones.py``
     - Follows the data and enable inputs of the registers in ``eco/registers.txt`` back through
       the patched netlist to registers, macros and ports. A net of the cone that a 1.0 net
       computes too is read from that net instead of copied: random simulation of both netlists
       over 65,536 patterns proposes the pairs, the shallowest 1.0 net is taken, and each pair is
       proved with z3 before use. The script stops if a register whose inputs differ from 1.0 by
       simulation is missing from the list.
   * - patch
     - ``flow/eco_patch.tcl``
     - Creates the copied cells and the added registers and clock gate, rewires the changed
       registers' inputs, and sweeps the 1.0 cells that then drive nothing
       (``reports/eco_swept.txt``).
   * - placement
     - ``flow/eco_patch.tcl``
     - Puts each new cell at the mean of what it connects to and legalizes with every 1.0 cell
       locked.
   * - clock, reset, scan
     - ``flow/eco_patch.tcl``
     - Moves each clock, reset and scan enable pin to the nearest net of its 1.0 buffer tree with
       room under the fanout limit of 8, a clock gate beside clock gates and a flip-flop beside
       flip-flops, so that each takes the tree's arrival for its kind. Each added flip-flop is a
       scan flip-flop and joins the nearest link of a chain that no other has joined, and the
       scan map of 1.0 is written again with those chains one flip-flop longer.
   * - repair
     - ``flow/eco_patch.tcl``
     - Repairs slew, capacitance and setup with every 1.0 cell and every untouched 1.0 net held,
       since synthesis sized the cones without wires, then legalizes again.
   * - global route
     - ``flow/eco_patch.tcl``
     - Routes the touched nets in the incremental session that was opened before the patch.
   * - detailed route
     - ``flow/eco_route.tcl``
     - Goes on from the wires that are left, repairs antennas and any hold miss with the 1.0 cells
       held and locked, and reports as the 1.0 route stage does.
   * - fill and views
     - ``flow/finish.tcl``
     - As in 1.0; ``make eco-views`` and ``make eco-release-views`` make and keep the views.

``make eco-frozen`` writes the sign-off's ``[frozen]`` table (``signoff/oneida_scl_eco.frozen.toml``)
from the cells that the ECO hung on the tree and the cells it swept. ``make eco-ci-route`` and
``make eco-checks`` hold the ECO to the routing check, equivalence with the patched RTL and the
floorplan, four-state reset and scan shift checks.

Release 1.2 stage
~~~~~~~~~~~~~~~~~

Release 1.2 is built on the routed 1.1 database before fill (``build/oneida_scl_eco/5_2_route.odb``)
and changes nothing that a port or a test shows. It repairs the clock of the two 1.1 bank bits
that hung above the leaves and adds spare cells for later metal-only changes.

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - What it does
   * - clock repair
     - ``flow/tapeout_patch.tcl``
     - Each register that the ECO added is followed to its clock net. One on a net that drives
       tree cells (``out_output_range`` on the output gate's root net) gets a new leaf of the same
       master as its nearest leaf, on that leaf's parent net, which has room under the fanout
       limit of 8, so it takes a leaf's arrival and polarity. One driven straight by its clock
       gate (``shadow_output_range``) gets a leaf buffer beside it, as every 1.0 gate has. The
       moves are listed in ``reports/tapeout_clock.txt``.
   * - spares
     - ``flow/tapeout_patch.tcl``
     - One group on each square of a grid of about 150 um (``SPARE_PITCH``), at the square's
       centre, or the nearest clear point of the square where a macro, its halo, a channel
       keep-out or a capture-register strip covers the centre, with 10 um to spare
       (``SPARE_CLEARANCE``). Each group holds two NAND2, two NOR2 and two inverters, one MUX2,
       AOI21, OAI21 and XOR2, a clock leaf of the tree's most common leaf kind, a scan flip-flop
       with reset, and the tie cells that hold every input low, one to each eight inputs. Outputs
       are open, the flip-flop joins no chain, and every spare is marked do-not-touch.
   * - placement
     - ``flow/tapeout_patch.tcl``
     - Legalizes the new cells with every 1.1 cell locked, stops if a spare lands in a keep-out,
       and writes the spare map (``reports/spare_map.txt``) and the figures at placement
       (``reports/tapeout_place.txt``). ``make tapeout-trial`` stops here.
   * - global route
     - ``flow/tapeout_patch.tcl``
     - Routes the touched and new nets in the incremental session opened before the changes.
   * - detailed route
     - ``flow/tapeout_route.tcl``
     - As for the ECO, with the 1.1 cells held and locked.
   * - fill and views
     - ``flow/finish.tcl``
     - As in 1.0; ``make tapeout-views`` makes the views from an extraction at each of sign-off's
       RC corners (see Corners and views).

Spare names are ``spare_<column>_<row>_<kind><index>``, with kinds ``nand``, ``nor``, ``inv``,
``mux``, ``aoi``, ``oai``, ``xor``, ``leaf``, ``flop`` and ``tielo``, so a later metal-only change
finds them by name and position. The tree ends most branches in inverters (1,208 of its 1,724
leaf drivers are ``sg13g2_inv_4``), so the spare clock leaf is that inverter. ``make
tapeout-checks`` runs the floorplan check with the spare map, and the four-state reset and scan
shift checks on the 1.2 netlist.

Release 1.3 revision
~~~~~~~~~~~~~~~~~~~~

Release 1.3 is a metal-only revision of the filled, final 1.2 database
(``build/oneida_scl_1_2/6_final.odb``). No cell is added, removed, moved or resized, fill included,
and TopMetal1, TopMetal2, TopVia1 and TopVia2 are held, so the revision changes at most Metal1 to
Metal5 and Via1 to Via4. It uses 19 spares: three for black lines and the strobe pin, and sixteen
for the kernel-write hold and the reset (Oneida-SCL interface, Configuration packets and Reset).

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
   * - ``spare_16_4_aoi0`` (``sg13g2_a21oi_1``)
     - Valid input of the final AND gate of ``u_blend.m_axis_tdata[4]``: valid and not (black and
       full range), from ``black[8]``, the inverted range and the inverted valid flag
   * - ``spare_16_3_inv0`` (``sg13g2_inv_1``)
     - The ``vtg_line_start`` pin's one load
   * - ``spare_16_3_leaf0`` (``sg13g2_inv_4``)
     - Drives the strobe's wire to its repair buffer and antenna diode
   * - ``spare_5_1_inv1``, ``spare_5_1_nand1`` and ``spare_5_1_leaf0``
     - The line counter's nonzero flag, formed again from the two halves of its decode beside
       them, and carried inverted to group 3_2
   * - ``spare_3_2_nand0`` and ``spare_3_2_nand1``
     - The output side's busy flag of the kernel-write hold: (``frame_active`` and
       ``frame_ready``) or a line in progress, into the o21ai that held the write on
       ``frame_active``
   * - ``spare_3_3_flop0`` (``sg13g2_sdfrbpq_1``)
     - The reset synchronizer's clear stage: the synchronized reset one edge later, into the
       bypass multiplexer as ``rst_n``, clocked from the tree's leaf net beside it
   * - ``spare_3_3_leaf0`` and ``spare_9_3_leaf0``
     - ``port_enable``, the synchronized reset, carried west to east
   * - ``spare_3_3_nand0`` and ``spare_3_3_inv0``
     - The loader term of ``s_axis_tready``'s next value and ``port_enable``
   * - ``spare_5_3_inv0``, ``spare_5_3_nor0``, ``spare_5_1_inv0`` and ``spare_5_1_nor0``
     - The next values of ``err_input`` and ``err_strobe`` and ``port_enable``
   * - ``spare_16_3_nand0`` and ``spare_16_3_inv1``
     - The valid flag of the video out registers and ``port_enable``, before its fanout buffer

The luma side of the output bit is the block's tightest output path, so the change goes on the
valid side, which leaves its register about 3 ns early. Group 16_3 is the group nearest to the
strobe pin, about 117 um from it. The size-1 inverter drives only the clock leaf inverter, since
it would drive the 0.29 pF wire at its 0.3 pF limit.

The kernel-write hold and the ready have little slack, so the spares go where their late inputs
are. The line counter's existing nonzero flag comes 0.8 ns late from a size-1 gate, so the flag is
formed again beside its decode. Gated at the ready's D input, the ready's path from the input
unit's queue missed sign-off setup by 0.064 ns, so ``port_enable`` gates the loader term (not
loading, or the loader's last write) instead, which alone holds the ready low and has 3 ns of
slack in the flow's timing. The synchronizer's clear stage hangs on the leaf net
``clknet_leaf_109_vclk``, which had 7 of its 8 sinks, about 50 um from it.

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - What it does
   * - edit
     - ``flow/revision_edit.tcl``
     - Checks that the nets it reads come from the expected registers, clears the used spares'
       do-not-touch marks, rewires each named pin, restores the marks, removes the wires of the
       touched nets and writes the spare map with the used spares. ``make revision-equivalence``
       proves the edited netlist equal to the 1.3 synthesis.
   * - route
     - ``flow/revision_route.py``, ``flow/revision_route.tcl``
     - Writes a scratch DEF in which every other routed net is a special net with its wires as
       special wires, so the router holds them. The strobe's wire keeps all but its stub at the
       pin, and the inverted range keeps all but one Metal4 stretch, and a link net from each
       net's new pin to temporary pins on the held vias that bound the cut part routes it again.
       The touched nets route on Metal1 to Metal5, since several of the nets that the reset and
       kernel-write changes touch ran on Metal5, and only violations that name a routed net
       count.
   * - splice and finish
     - ``flow/revision_route.py``, ``flow/revision_finish.tcl``
     - Writes the new wiring into the edited DEF, with each kept wire and its link joined, and
       reads the result as the final database, netlist and parasitics, with the antenna check
       and the new paths' timing.
   * - masks
     - ``flow/mask_diff.py``
     - Compares the 1.3 GDS with the 1.2 GDS layer by layer and fails if a held layer differs.

The base flow placed the strobe's capture flip-flop ``line_start`` near the west edge, 2.3 mm from
its pin on the east edge, so the pin drove 1.3 mm of wire and a repair buffer. A metal-only
revision cannot move it. A new layout should hold input capture registers near their pins, as the
capture strips already do for the video inputs.

Release 2.0 grade
~~~~~~~~~~~~~~~~~

Release 2.0 runs the base flow's stages on the 1.3 function with ``vclk`` at 5.5555 ns, in
``build/oneida_scl_180`` with ``CONFIGURATION=oneida_scl_180``. The die, core, macro places,
pins and pin order are 1.3's, so the grade drops into the SoC floorplan in place of 1.3, and
everything inside is laid out anew. ``flow/grade.mk`` holds the settings that differ from the base
flow's, which are left as they are so that 1.0 rebuilds unchanged:

.. list-table::
   :header-rows: 1

   * - Setting
     - Grade
     - Base
     - Reason
   * - ``MACRO_CLOCK_LEAD`` (window)
     - 0.75 ns (0.55 to 0.95)
     - 0.5 ns (0.4 to 0.6)
     - 5.46 ns (line slots) and 5.62 ns (kernel tables) of read at the slow corner and 0.325 ns
       of capture setup against 5.37 ns
   * - ``MACRO_CLOCK_REFERENCE``
     - ``earliest``
     - ``mean``
     - the earliest capture register's read has the least time
   * - ``REPAIR_MACRO_OUTPUTS``
     - 0
     - 1
     - repair buffers on ``A_DOUT`` nets only lengthen the read
   * - ``MACRO_CLOCK_TAP``
     - ``driver``
     - ``pin``
     - a tap buffer (``sg13g2_buf_16``) beside the tree net's driver drives the wire to the
       macro; hung straight on nets high in the tree, those wires made 1,220 registers 0.4 ns
       late and the clock skew 0.585 ns
   * - ``PORT_REGISTER_REACH``
     - 200 um
     - (free)
     - 2.27 ns from register to output and 2.24 ns from the strobe to its first register
   * - ``RESET_TREE_SOURCE``
     - ``u_reset_sync.u_bypass``
     - (repair)
     - repair strung up to 40 buffers on the reset and recovery missed
   * - ``GRT_ADJUSTMENTS``
     - Metal2 0.25, Metal3 0.25, Metal4 0.05, Metal5 0.05
     - 0.45, 0.25, 0.1, 0.05
     - the vertical routes between the die's halves cross the middle macro row through its
       112 um channels
   * - ``CLOCK_STAGE``
     - ``4_2_spares``
     - ``4_1_cts``
     - 1.2's spare groups (``flow/spare_cells.tcl``), placed after the tree with every other
       cell locked, and routed with the rest
   * - ``CLOCK_INPUT_BUFFERED``
     - 1
     - 0
     - 1.2's clock input buffer beside the ``vclk`` pin, put in the spare stage; without it the
       models read the ports 16 to 20 ps off sign-off at the slow corner
   * - ``ROUTED_STAGE``
     - ``5_3_eco``
     - ``5_2_route``
     - a timing ECO on the routed database repairs the last misses on sign-off's slow extraction
   * - ``LIMITS_FILE``, ``OUTLINE_REFERENCE``, ``UTILIZATION_CEILING``
     - the grade's limits, ``views/1.3/oneida_scl.lef``, 0.584
     - the 162 MHz limits, none, none
     - the floorplan check's grade mode

Each functional port's register (the one that drives an output, or that an input reaches through
buffers and inverters) is placed in a box in front of its pins, 80 um deep and as long as the
reach allows; pins of one side within 40 um of each other share a box. The reset tree splits the
synchronized reset's loads at the median eight ways and puts a buffer at each group's centroid,
down to groups of eight loads. The timing ECO (``flow/timing_eco.tcl``) reads the routed design
with a SPEF made by OpenROAD from the routed DEF with sign-off's cut resistances and capacitance
scaled by 1.12, repairs setup with a 0.05 ns margin and then hold, keeps every buffer, and routes
again only the nets whose pins changed or moved. ``runs/grade.rst`` gives the runs behind each
setting.

Routing check
~~~~~~~~~~~~~

``make ci-route`` runs the flow through detailed routing, times both modes on the extracted
routes, and holds the result to these targets, each under a key of its own:

.. list-table::
   :header-rows: 1

   * - Key
     - Target
   * - ``CONFIGURATION_route_drc``
     - no violation left by the router
   * - ``CONFIGURATION_route_unrouted``
     - no signal net without wire
   * - ``CONFIGURATION_route_antennas``
     - no antenna violation
   * - ``CONFIGURATION_route_setup_MODE_CORNER``
     - no negative setup slack, for ``func`` and ``shift`` at ``slow`` and ``fast``
   * - ``CONFIGURATION_route_hold_MODE_CORNER``
     - no negative hold slack, likewise

Each key starts with the sign-off configuration that the build belongs to (``oneida_scl``,
``oneida_scl_eco``, ``oneida_scl_1_2``, ``oneida_scl_1_3`` or ``oneida_scl_180``), so that a miss
listed for one release leaves the others' checks as they are. A miss whose key stands at the start
of a line of ``signoff/pending`` is reported as open and does not fail the check; the project keeps
no such file at present, so every miss fails. A listed key that no longer misses fails it, so that the list is kept
current. The target then proves the routed netlist equal to the RTL (see the README in the
tools folder).

Constraints
-----------

The constraints stand in two files, one for each mode. The functional mode (``func``) clocks
``vclk`` at 6.1728 ns, and the scan shift mode (``shift``) at 20 ns with ``scan_en`` and
``scan_mode`` held high. Both have 185 ps of setup and 50 ps of hold uncertainty and 5% derates,
early and late, on cells and nets. Every port budget counts from the mean clock arrival at the
registers (sign-off's ``at_mean_arrival``), which is the clock edge itself before the clock tree.

The 180 MHz grade has constraints of its own in ``flow/constraints/grade``, which differ from
these only in ``vclk``'s period of 5.5555 ns in ``func``, so that the views of 1.2 and 1.3, which
copy ``func.sdc``, stay as they are.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - func (ns)
     - shift (ns)
     - Source
   * - ``s_axis_tdata``, ``tuser``, ``tlast``, ``tvalid`` in
     - 2.8
     - 2.8
     - specification
   * - ``s_axis_tready`` out
     - 2.8
     - 2.8
     - specification
   * - ``m_axis_*`` out
     - 3.1
     - 3.1
     - specification
   * - ``vtg_line_start`` in
     - 2.5
     - 2.5
     - specification
   * - ``err_*`` out
     - 3.1
     - 3.1
     - derived below
   * - ``scan_in``, ``scan_en``, ``scan_mode`` in, ``scan_out`` out
     - 2.5
     - 8.0 (``scan_in``, ``scan_out``)
     - derived below
   * - ``vrst_n`` in
     - at most 3.0 to the synchronizer
     - held high
     - derived below

Every minimum delay is 0, so every port keeps its hold check. The error pulses are registered and
leave on the east edge beside the video output, and they run along the same video spine to an
interrupt controller or event counters in the ``vclk`` domain. They are given the budget of video
out, 3.1 ns, which leaves 2.89 ns inside the block after the uncertainty.

The scan pins lead to the SoC's test controller. In shift the controller and its wires take 8 ns
on each side, 40% of the period. That leaves 11.8 ns inside the block for a path from a pin to the
first or from the last flip-flop of a chain, which the stitching keeps near its pins. In the
functional mode ``scan_in`` reaches no register, because the scan multiplexers are held on their
data inputs, and ``scan_en`` and ``scan_mode`` are constant. ``scan_out`` is driven by a functional
register and keeps the same 40% share of the period, 2.5 ns, so that no endpoint is unconstrained.

``vrst_n`` may change in any phase of ``vclk`` and reaches only the reset synchronizer and its scan
bypass, so it has no input delay. A maximum delay of 3.0 ns, about half a period, bounds the wire from the pin to
the synchronizer and keeps it next to the west pins. The synchronizer takes the release (and, from
1.3 with its fixes, the assertion as well) in any phase of ``vclk``, so the pin has no hold check.

Drivers and loads
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Driver or load
   * - ``vclk``
     - sg13g2_buf_8
   * - every other input
     - sg13g2_buf_4
   * - ``s_axis_tready``
     - 20 fF
   * - ``m_axis_*``, ``err_*``, ``scan_out``
     - 50 fF

The inputs come from registers of the neighbouring blocks through a medium buffer, and the clock
from the last stage of the SoC's clock tree. The loads are wire and one input pin, with Metal3 at
0.183 fF/um. The read DMA is adjacent, so ``s_axis_tready`` sees at most 100 um of wire (18 fF)
and a pin (2 fF). The encoder lies across the video spine, so video out and the error pulses see up
to 250 um of wire (46 fF) and a pin (4 fF). The scan outputs are given the same load, since the test
controller's wires are buffered at that distance. The same drivers and loads stand in the sign-off
configuration.

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Reason
   * - func
     - ``scan_mode`` held low
     - low in functional operation (Oneida-SCL interface, Ports); it cuts the synchronizer's bypass
   * - func
     - ``scan_en`` held low at sign-off
     - low in functional operation; the flow leaves it free, so that the shift paths get hold
       repair and ``scan_en`` gets its buffer tree
   * - func
     - ``set_max_delay -ignore_clock_latency 3.0`` and ``set_false_path -hold`` from ``vrst_n``
     - ``vrst_n`` is asynchronous to ``vclk`` and reaches only the synchronizer
   * - shift
     - ``scan_en``, ``scan_mode`` held high
     - the test controller holds both for the whole shift
   * - shift
     - ``vrst_n`` held high
     - the test controller keeps the reset released, which the bypass would otherwise pass to
       every flip-flop

There is no other exception and no false path between registers.

Corners and views
~~~~~~~~~~~~~~~~~

The flow times setup at slow_1p08V_125C and hold at slow_1p08V_125C and fast_1p32V_m40C. The kit
has no fast_1p32V_m40C view of its SRAMs, so the fast corner takes their fast_1p32V_m55C views,
in the flow and in the sign-off configuration alike.

The SRAM views give every ``A_DOUT`` pin a maximum capacitance of 6.4e-14 pF, which is 64 fF
written in farads. No load meets that limit, and repair would put a buffer on every read path to
try, which costs 0.15 ns of the read. The flow therefore reads copies of the views, made in the
build folder, with a limit of 0.064 pF, and the sign-off configuration lists these pins with that
reason.

The flow extracts once, with the rules of the kit at nominal and the via resistances that its
technology data gives, and the 1.0 and 1.1 views rest on that extraction. The 1.2 views follow
sign-off's corners instead (``flow/extract_corner.tcl``, settings ``RCX_*`` in ``flow/config.mk``):
OpenROAD extracts the final DEF with the same rules and with 22 ohm per contact, 20 ohm per cut on
Via1 to Via4, 4 ohm on TopVia1 and 2.2 ohm on TopVia2, and scales every capacitance, coupling
included, by 1.12 at the slow corner and 0.88 at the fast one. Resistance is not scaled. Each
corner's model is written from its own SPEF.

Floorplan check
---------------

``flow/check_floorplan.tcl`` (``make check``) reads the placed DEF and holds it and the flow's
settings to the targets above. It fails on any of these:

* a utilization setting other than 56%, an aspect other than 1.5, a core that does not hold the
  synthesized area at 56%, or an unplaced instance;
* a macro outside the core or off the manufacturing grid, two macros closer than a channel unless
  they form a back-to-back pair, or a row inside a macro's halo;
* a macro whose pin edge faces the core edge or another macro within two channels;
* a channel between macros without its soft blockage;
* a signal pin off its edge or on a layer outside Metal1 to Metal5, a supply strap above TopMetal1,
  or a signal layer setting that ends anywhere but Metal5;
* a chain that does not run from ``scan_in[i]`` to ``scan_out[i]``, a chain whose traced length
  differs from its length in the scan map (the stitching report ``$(REPORTS)/scan_chains.txt``, or
  ``SCAN_CHAIN_MAP``), a scan map without all 16 chains, chains that differ by more than one
  flip-flop, a scan flip-flop outside the chains, or a chain that ends on the synchronizer's first
  stage.

It also prints the utilization after placement and the number of cells legalized into channels,
both without fill cells, so that a filled DEF reads as the placed one. ``CHECK_LOGS`` names the
folder of its log, which the ECO and 1.2 checks set to their own build folders.

For the 180 MHz grade (``UTILIZATION_CEILING`` set) the check holds the core to its set size
and the die to the abstract of 1.3 (``OUTLINE_REFERENCE``) in place of the 56% window, reports the
utilization at synthesis against the ceiling of 58.4%, reads the die area goal from the grade's
limits file (``LIMITS_FILE``), and with ``PORT_REGISTER_REACH`` fails on a functional port
register farther from its pin than the reach, measured from the register's centre to the pin's
in x plus y. The fault ``port_register_moved`` (``tests/faults/move_port_register.tcl``) moves
``err_input``'s register to the middle of the die, and the check then failed with it 1,676 um from
its pin. A chain trace that meets both a scan input and a port behind a flip-flop takes the scan
input, since a port register's scan path may run through a hold buffer beside its port buffer.

With a spare map (``SPARE_MAP``, release 1.2) the check counts the map's flip-flops apart from the
chained ones and also fails on a spare missing from the DEF, a spare whose name or master does not
fit its kind, a spare input that is open or not on a tie net of its own group, a spare output that
drives a load, a tie net that leaves its group, a spare flip-flop on a chain, or any other scan
flip-flop off the chains. It notes the spare area and the utilization with and without spares.

The check was seen to fail on bad inputs: a placed DEF with ``u_kernel_luma`` moved 25 um west
failed four items (the channels to both slot 4 macros, the back-to-back alignment of the kernel
pair and 34 rows inside the macro halo), and one with ``u_luma_slot0`` turned to MX failed the
pin-facing item. ``tests/faults/lengthen_scan_chain.tcl`` puts a copy of a scan flip-flop ahead of
it on its chain; on the placed and the final DEF chain 6 then had 797 flip-flops against 796 in the
scan map and failed that item alone, while the balance bound (796 to 797) still held.

Results
-------

The figures of the frozen design at ``DIRECTIONS`` 16, through routing and sign-off, are in the
project's run records and the README. At this size the core is 2,603.52 um wide, below the ring's
2,751 um, so the inner pairs are used.

The ring arrangement does not arise at this size. It was laid out once, from a development netlist
with the utilization lowered to 40%, only to exercise the scripts: the turned macros' grid reached
every supply pin with 152 to 408 vias on each, both in the layout tool and in OpenROAD, and
placement ran through.
