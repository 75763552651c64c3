Design review
=============

The plan was reviewed against the requirements before design work, and again later, by reviewers
who had no part in it and worked concrete cases through it. Each finding below gives the failing
case, its severity, the fix taken into the specification (or the reason for none) and the test or
run that covers it. The status column says whether that test or run has been run on the current
design and passed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - The DMA sends the whole picture and the block drops rows the crop never reads. At 2x with a
       960x540 crop at row 270 the dropped rows cost 215 line times, and output frames come at
       about 52 per second.
     - serious
     - The DMA sends only the rows from one above the crop to two below its last output line. The
       crop origin counts from the first delivered row and column. The integration notes state the
       DMA's part.
     - bench run ``interval`` (frame interval in strobes at 2x and 8x)
     - passed (commit 783a3ea)
   * - DR-2
     - With the crop deep in the frame, a frame that starts after its first three rows sends
       hundreds of black lines, or a black line 0.
     - serious
     - Each line, line 0 included, is sent when its four rows are complete. Superseded in part by
       R2-1, which fixes where an output frame starts.
     - bench run ``deepcrop``
     - passed (commit 783a3ea)
   * - DR-3
     - A row completing 0 to 10 cycles before a strobe made the strobe be ignored, so every later
       line slipped.
     - serious
     - Every strobe outside a line being sent is decided at once, and the window is loaded after
       the strobe at the fixed latency. A row counts as complete if its last beat was accepted at
       least two cycles before the strobe.
     - bench run ``strobes`` (row completion swept over the strobe)
     - passed (commit 783a3ea)
   * - DR-4
     - Chroma that followed the luma accumulator column by column took Cb and Cr from the wrong
       columns at 2x.
     - serious
     - Chroma is computed once for each pair at half the position of the even pixel, Cb for the
       even and Cr for the odd pixel, with the even pixel's phase and bandwidth.
     - bench run ``crops`` (2x and 1.5x by 3x from even and odd columns)
     - passed (commit 783a3ea)
   * - DR-5
     - A frame ended by a frame start after two rows was never sent, its pending bank never
       taken, and the input stalled for good.
     - serious
     - Every end of a frame closes it. Missing rows take the last complete row. A frame with no
       stored row is discarded.
     - bench run ``errors`` (frames ended after 0, 1 and 2 rows and inside row 2, with a TREADY
       watchdog)
     - passed (commit 783a3ea)
   * - DR-6
     - Full kernel tables written inside a frame reached the tables while the filter read them.
     - serious
     - Kernel writes wait until every output frame whose input began before the packet has
       ended.
     - bench run ``kernels``, and the RTL assertion that no kernel SRAM is written
       while a line is in the filter
     - passed (commit 783a3ea)
   * - DR-7
     - The rotated line macros' Metal4 supply pins run parallel to the Metal5 straps, so four
       macros were never joined to the grid.
     - serious
     - Macros whose pins run west to east get a macro grid that crosses them.
     - floorplan check and ``check_power_grid`` after the power grid, sign-off's macros and grid
       checks
     - passed on the inner-pair floorplan, which has no turned macro; the turned-macro grid was tried only on a trial ring floorplan
   * - DR-8
     - At 105,000 cells the ring of macros did not fit the core that 56% utilization gives.
     - serious
     - The ring is used only at 1.75 mm2 of cells or more. Below that, slot pairs 3 and 4 go inside
       beside the window. Utilization is not loosened.
     - floorplan check (macros inside the core, no overlap, channels clear) and
       ``check_placement``
     - passed (commit 7861131)
   * - DR-9
     - The kernel SRAM read margin was overstated (0.10 ns before skew, not 0.35).
     - minor
     - Each macro type is budgeted with its own view, and the planned skew of 0.4 to 0.6 ns is
       sized from the kernel path.
     - slow-corner timing from each macro's clock pin to its capture registers after the clock
       tree
     - passed, leads 0.37 to 0.59 ns (commit 7861131)
   * - DR-10
     - The SRAMs have no fast view at -40 C, so a flow that loads views by corner name leaves them
       untimed at the fast corner.
     - minor
     - The flow maps the fast corner to the macros' -55 C views.
     - fast-corner hold report to a macro's ``A_DIN``
     - passed (commit 7861131)
   * - DR-11
     - Choosing ``DIRECTIONS`` by cell count was taken as logic added to reach a size.
     - not accepted
     - ``DIRECTIONS`` is the sizing parameter of the requirements, with its range of 4 to 16.
     - the cell count at each value tried, in the runs table
     - recorded in the runs
   * - R2-1
     - One late frame start shifted every later frame by a strobe against the timing generator,
       with no error.
     - serious
     - Strobes come only for active lines. A strobe starts an output frame when its gap exceeds
       1.5 times the gap before it. A frame that is not ready there sends black lines with
       ``err_underrun``.
     - bench run ``review`` (late frame start)
     - passed (commit 783a3ea)
   * - R2-2
     - A kernel write behind a short frame that had not yet started deadlocked the block, because
       the output side took no pending bank while kernel writes were held.
     - serious
     - The rule that held back the pending bank is removed. Stream order keeps later frames behind
       the packet.
     - bench run ``review`` (abandoned frame followed by kernel writes)
     - passed (commit 783a3ea)
   * - R2-3
     - With no programmed source height a frame at the bottom of the picture closed only at the
       next frame start, so its last lines went black.
     - serious
     - ``SRC_HEIGHT`` closes the frame at the ``tlast`` of its last row.
     - bench run ``review`` (crop at the bottom at 8x)
     - passed (commit 783a3ea)
   * - R2-4
     - A reset during a kernel packet let the packet's tail be written from index 0.
     - serious
     - The first beat of a packet has both TUSER bits set. After reset the block drops beats until
       the first beat of a frame or a packet.
     - bench run ``reset`` (reset inside a kernel packet)
     - passed (commit 783a3ea)

Release 1.1 plan
----------------

The plan for release 1.1, the ``OUTPUT_RANGE`` register as a functional ECO on the routed 1.0
database, was reviewed in the same way against the requirements and the released design.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - ECO-1
     - Each 1.0 shadow register is written through its own clock gate, enabled by its address
       decode. A new shadow bit hung on an ungated branch with D from the write data reloads bit 0
       of every later head beat, so a written 1 is lost before the next frame takes the pending
       bank.
     - serious
     - The shadow bit has its own clock gate, enabled by a write to 0x0F and open in reset, as the
       other shadow registers have. The gate is an ECO cell and is listed under the clock tree's
       ``except``.
     - bench run ``config`` (writes and pixel beats with the other bit 0 between the 0x0F write and
       the frame start); ``equiv`` and ``rtl`` of the ECO's sign-off
     - passed (release 1.1 run, commit 7ec31f6)
   * - ECO-2
     - The 1.0 errors run writes 5 to 0x0F as an unlisted address. Under 1.1 that sets
       ``OUTPUT_RANGE``, clips every later frame and drops one ``err_input`` pulse.
     - serious
     - The ECO's patch of the cases moves that write to an address that stays unlisted, with the
       same ``err_input`` count (0x20 in place of 0x0F). 0x0F with bits above bit 0 set is covered
       by the new tests of the ``config`` and ``reset`` runs.
     - bench run ``errors`` on the patched RTL (``bench``) and on both ECO netlists (``gatesim``)
     - passed (release 1.1 run, commit 7ec31f6)
   * - ECO-3
     - The limited-range low clip needs a zero test on bits 12:4 and a three-way select after the
       last carry of the rounding add. Choosing the bounds a stage earlier takes nothing off that
       path.
     - serious
     - The clip flags compare the unrounded value with each bound less the rounding half, beside
       the add, so only the final select follows the sum. The 1.0 slack at those endpoints was read
       and recorded. No cycle of latency is added.
     - setup at the slow corner on the ECO database, with the output registers' endpoints against
       1.0 (``runs/eco.rst``)
     - passed (release 1.1 run, commit 7ec31f6)
   * - ECO-4
     - 1.0 has 16 chains of exactly 796 flip-flops. Three new flip-flops on one chain make it 799,
       which fails the floorplan check's balance bound and the scan shift check's single length.
     - serious
     - One new flip-flop joins each of three chains that pass by (chains 3, 5 and 8 hold 797), and
       both scan checks take each chain's own length from the netlist and the scan map.
     - ``make eco-checks`` (scan shift and floorplan checks on the ECO netlist and DEF); each check
       seen failing on a chain one flip-flop longer (sign-off fault ``scan_chain_longer`` and
       ``doc/floorplan.rst``)
     - passed (release 1.1 run, commit 7ec31f6)
   * - ECO-5
     - Only register names match between two syntheses, so the copied cones reach back through the
       rounding adds, and the filled 1.0 database has no free site. Targets from the plan's short
       list, with none on cells removed, would fail the frozen check.
     - serious
     - The ECO starts from the routed database before fill and fills after it. Its goals on cells
       added, removed and moved and on nets rerouted come from the patch at placement, and every
       swept 1.0 cell is listed under ``except`` by ``make eco-frozen``.
     - ``frozen`` and ``goals`` of the ECO's sign-off
     - passed (release 1.1 run, commit 7ec31f6)

Release 1.2 plan
----------------

The plan for release 1.2, the tape-out database with spare cells, the clock of the 1.1 bank bits
repaired and hand-off views at sign-off's RC corners, was reviewed in the same way against the
requirements and the released design.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - TO-1
     - The floorplan check requires every scan flip-flop on a chain. About 150 spare scan
       flip-flops off the chains would make it report 12,739 of about 12,890, so it would fail on
       every 1.2 layout.
     - serious
     - The check reads the spare map and counts its flip-flops apart from the chained ones. It
       still fails on any other scan flip-flop off the chains, on a spare input that is not tied
       to a tie cell of its group, and on a spare output that drives a load.
     - the floorplan check on the 1.2 layout; sign-off faults ``scan_flop_unstitched`` and
       ``spare_clock_open`` of the 1.2 configuration
     - passed (release 1.2 run, commit febc862)
   * - TO-2
     - The view script averages each register's early and late clock arrival. A spare flip-flop
       with its clock tied returns an infinite arrival, Tcl stops with a domain error and no
       hand-off constraints can be made; the clock report's spread reads infinite.
     - serious
     - Every register-clock measurement takes only pins that a clock reaches. The 1.0 and 1.1
       views still rebuild byte for byte.
     - the 1.2 view build and clock report; the ``rebuilt`` checks of 1.0 and 1.1
     - passed (release 1.2 run, commit febc862)
   * - TO-3
     - Sign-off's clock-tree comparison lists every instance with a clock pin, tied or not, so
       the spare flip-flops appear as added; a structure listing for them would match no finding
       and fail as unused.
     - serious
     - ``spare_*`` is listed under the frozen table's ``except`` with its reason, and no structure
       entry is written.
     - ``frozen`` and ``structure`` of the 1.2 sign-off run
     - passed (release 1.2 run, commit febc862)
   * - TO-4
     - The shadow bit's gate is the kit's only clock gate with a test enable and has one size,
       so sizing it changes nothing and its flip-flop keeps about 110 ps of clock slew at typical;
       the project's clock report has no slew figure and its spread is not sign-off's skew.
     - serious
     - The shadow gate gets a leaf buffer beside its flip-flop, as every 1.0 gate has, and the
       1.2 configuration sets goals on sign-off's ``clock_skew_ns`` (at most 0.40) and
       ``clock_slew_ps`` (at most 70).
     - ``goals`` and ``clocks`` of the 1.2 sign-off run
     - passed (release 1.2 run, commit febc862)
   * - TO-5
     - A 15 ps bound at every port cannot hold whatever the extraction: ``vrst_n`` reads 1.59 ns
       more slack in the model, since its bound ends inside the block and the recovery arc
       carries the clock latency, and ``vtg_line_start`` up to 35 ps more hold from its lumped
       0.242 pF pin load. The flow's extraction also lacks sign-off's via resistances.
     - serious
     - The bound applies to ports with a port budget. ``vrst_n`` is outside it with its reason,
       and ``vtg_line_start``'s figure and cause are recorded. The extraction of each corner uses
       sign-off's RC rules, scaling and via resistances.
     - read-back of the 1.2 views against the 1.2 sign-off run, port by port, in every mode and
       corner
     - passed (release 1.2 run, commit febc862)

   * - TO-6
     - Found while the 1.1 views were read back at sign-off's corners, after the review: a timing
       model lumps whatever the clock pin carries. With the 393 um wire from the ``vclk`` pin to
       the tree's root on the pin (428 ohm at sign-off's extraction, against 305 ohm in 1.0, since
       the 1.1 router moved it), the model's clock came up to 16.4 ps late at the slow corner, so
       inputs read more setup and outputs more hold than sign-off, over the 15 ps bound.
     - serious
     - A clock input buffer of the root's size (``sg13g2_buf_16``) beside the ``vclk`` pin drives
       the wire to the root, and is listed with the root under the clock tree's ``except``. Routing
       the wire again alone gave 386 ohm and 15 ps, still at the bound.
     - read-back of the 1.2 views against the 1.2 sign-off run
     - passed (release 1.2 run, commit febc862)

Smaller points taken into the plan: spare names carry an index within the group, the spare
flip-flop's reset pin is tied, spares keep clear of the capture-register strips, each group has a
clock buffer of the tree's leaf kind, the nets-rerouted goal follows the nets that the trial
touches, and a new leaf is hung where its parent has room under the fanout limit of 8.

Release 1.3 plan
----------------

The plan for release 1.3, a metal-only revision of the filled 1.2 database that makes black lines
follow the output range and gives the strobe pin one small load, was reviewed against the
requirements, the project as released and the built 1.2 database.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - MR-1
     - The 1.1 copy takes every ``eco/*.patch``, so a second patch there would change the 1.1
       synthesis, break the rebuilt checks of 1.1 and 1.2, move the frozen start of 1.3 off the
       taped-out 1.2, and let the new tests pass on the 1.2 RTL.
     - serious
     - The 1.3 patches stand in ``eco/1.3`` and apply, after the four 1.1 patches, to a copy of
       their own in ``build/oneida_scl_1_3/src``. The 1.1 copy takes only its own four.
     - ``rebuilt`` of 1.1 and 1.2 in ``make signoff``; the new tests run on the 1.2 RTL
     - passed (release 1.3 run, commit 9789bf2)
   * - MR-2
     - ``make signoff`` passed ``--record`` to every run, and a partial run has no figures to
       record; every run empties its out folder, so a partial 1.2 run would leave nothing for the
       1.2 read-back; the read-back left ``vtg_line_start`` unjudged in every release.
     - moderate
     - ``--record`` goes to the full 1.3 run alone. The partial runs of 1.0 to 1.2 write to
       ``build/signoff_partial/NAME``. The 1.2 read-back stands in its release record. The
       unjudged ports are set for each release (``SIGNOFF_UNJUDGED``), and 1.3 judges
       ``vtg_line_start``.
     - ``make signoff``
     - passed (release 1.3 run, commit 9789bf2)
   * - MR-3
     - The strobe's wire runs about 860 um on Metal5 with a Via4 at each end. Rerouting the net
       would either change a held mask or rebuild 1.3 mm through the congested centre.
     - serious
     - The wire keeps its shapes and passes to the new inverters' output net. Only the stub from
       the pin to the first Via4 is cut, and the short links are routed on Metal1 to Metal4 in a
       scratch design where every other wire is held (``flow/revision_route.py``).
     - ``frozen`` (``layers``) of the 1.3 sign-off; ``make revision-masks``
     - passed (release 1.3 run, commit 9789bf2)
   * - MR-4
     - The strobe net has a second load, the antenna diode ``ANTENNA_2`` about 864 um from the
       pin. Moving only the repair buffer would leave the diode on the pin net, with the load
       unchanged, or open.
     - serious
     - The edit moves the diode's pin to the inverters' output net with the wire. The pin net is
       the pin and the first inverter's input, and its antenna ratio is recorded.
     - ``flow/revision_edit.tcl``; ``reports/revision_antenna_strobe.txt``; the 1.3 read-back
     - passed (release 1.3 run, commit 9789bf2)
   * - MR-5
     - A size-1 spare inverter would drive about 0.29 pF against its 0.3 pF limit, about 1.3 ns
       with 1.8 ns of slew at the slow corner, which leaves about 0.2 ns of the strobe's setup
       slack, and no cell can be resized.
     - serious
     - The size-1 inverter drives only its group's clock leaf inverter (``sg13g2_inv_4``, 1.2 pF
       limit), which drives the wire.
     - ``electrical`` and ``slack`` of the 1.3 sign-off
     - passed (release 1.3 run, commit 9789bf2)

Release 2.0 plan
----------------

The plan for release 2.0, the 180 MHz grade of the 1.3 function on 1.3's outline and pins, was
reviewed against the requirements, the project as released and the routed 1.3 database timed at
5.5555 ns. Status names the run or check that covers each item as far as it has been made.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - SG-1
     - The route check's keys carry no configuration, and a listed key that no longer misses
       fails, so a grade miss listed in ``signoff/pending`` would fail 1.0 to 1.3's checks, and
       unlisted would fail the grade's.
     - serious
     - Keys start with the configuration (``oneida_scl_180_route_setup_func_slow``); the grade's
       sign-off misses stand as ``oneida_scl_180:CHECK:ITEM`` rows in ``tb/pending``.
     - ``flow/check_route.tcl`` on the grade with its miss listed and unlisted, and on 1.3 with
       the grade's row listed
     - passed (commit a1d4435)
   * - SG-2
     - The floorplan check wants 56.0% to 56.5% at synthesis, reads the 162 MHz limits by path,
       and a 200 um port rule would fail 1.0 to 1.3.
     - serious
     - A grade mode: 1.3's die from ``views/1.3``, the core as set, utilization at synthesis under
       a ceiling of 58.4%, the configuration's limits file, and every functional port register
       within 200 um of its pins, with the fault ``port_register_moved``.
     - ``make grade-check-def``; the fault seen failing it
     - passed in the grade's release runs (commits 5d0da3c, 806155c and 6b63dd3), with the spare map read as well
   * - SG-3
     - 196 of 614 failing endpoints had no fix, and on the pixel path more stages failed than the
       latency bound's three spare cycles could take.
     - serious
     - Each class of the grade's own trial gets its fix: five RTL patches that keep 21 cycles, and
       layout changes for the SRAM reads, the reset and the ports; no edge was needed.
     - ``runs/grade.rst``; the bench's latency figure, 21 cycles
     - passed in the grade's release runs (commits 5d0da3c, 806155c and 6b63dd3)
   * - SG-4
     - The lead formula gives 0.49 and 0.60 ns, but slot 3 at 0.44 ns and slot 1 behind repair
       inverters on ``A_DOUT`` missed.
     - serious
     - A lead of 0.75 ns counted from the earliest capture register, window 0.55 to 0.95 ns at
       the tree; ``A_DOUT`` nets kept from repair; the macros hung through tap buffers beside the
       tree's drivers. After routing four leads lie above the window (up to 1.135 ns in the
       released layout), inside every macro's window at 5.5555 ns (FX-5).
     - sign-off timing at every SRAM pin, per macro in ``runs/grade.rst``; the flow's lead
       judgement
     - passed in the grade's release runs (commits 5d0da3c, 806155c, 6b63dd3 and 533d98b)
   * - SG-5
     - The ready is already a flip-flop one beat ahead, and 26 cells feed its D pin; forming it a
       cycle earlier would lower TREADY two beats early.
     - serious
     - Patch 01 registers the counter and slot predicates from their next values and keeps the
       one-beat-ahead rule.
     - the locked bench's stall, config, reset, errors and review runs; sign-off timing at the pin;
       the sign-off fault ``grade_claim_not_ahead`` (the predicate registered from the present
       value), which the bench's config run fails
     - passed in the grade's release runs (commits 5d0da3c, 806155c and 6b63dd3); the fault
       failed the bench in the grade's full sign-off run on 4e1cb5a (faults 2 of 2)
   * - SG-6
     - The busy window, slot freeing and kernel-write release count from the latency.
     - minor
     - The grade's latency is 21 cycles, as 1.3's, so no edge moves.
     - the locked bench, which models slot release from the measured latency
     - passed
   * - SG-7
     - The locked bench bars a better test for a new mutant survivor.
     - minor
     - A test for a new survivor goes in a bench patch of the grade that only adds.
     - sign-off ``mutants`` on the grade's RTL
     - passed in the grade's release runs (commits 5d0da3c, 806155c and 6b63dd3): no survivor in new logic
   * - SG-8
     - The 1.2 and 1.3 views copy ``func.sdc``, and the design description states 6.1728 ns.
     - minor
     - ``flow/constraints/grade`` and ``grade/design.json`` of the grade's own.
     - the rebuilt checks of 1.2 and 1.3
     - passed in CI's partial checks
   * - SG-9
     - The locked die bar lets through a die 16,959 um2 larger than 1.3's.
     - minor
     - The grade's frozen table keeps ``outline`` from 1.3's filled DEF, with ports, pins and pin
       order.
     - sign-off ``frozen`` on the grade
     - failed once (pins placed by the netlist), passed since the pins come from ``views/1.3``
       (commit f717ffb), and in the grade's release runs (commits 5d0da3c, 806155c and 6b63dd3)
   * - SG-10
     - Write data registered at each macro costs 640 flip-flops and misses ``A_DIN``'s hold.
     - minor
     - No write data register was added; the grade's trial showed no failing address or enable
       path after the lead change, so no register was added there either.
     - sign-off timing at the SRAM pins
     - passed in the grade's release runs (commits 5d0da3c, 806155c and 6b63dd3)
   * - SG-11
     - Two full sign-offs in series make ``make signoff`` about 160 minutes.
     - minor
     - Kept, run one after the other.
     - the release runs' durations (``runs/release.rst``)
     - measured whole in the third release run (commit 806155c): three hours two minutes, of
       which builds 16 minutes, 1.3 78 minutes, 2.0 75 minutes, read-backs and checks 13 minutes;
       and in the fourth (commit 6b63dd3): three hours one minute, builds 20, 1.3 72, 2.0 76,
       read-backs and checks 13 (``runs/release.rst``)
   * - SG-12
     - Figures in the plan were off.
     - minor
     - Corrected in the plan.
     - none needed
     - closed

Fixes to releases 1.3 and 2.0
-----------------------------

The change that fixes the held kernel write and the reset's assertion in 1.3 (a metal-only edit of
1.2's spares) and in 2.0 (a new layout), and the grade's SRAM lead windows at its own period, was
reviewed against the requirements, the interface and the project as changed, with directed
simulations of the reset and of kernel reloads at the minimum line period. The change was then
fixed as below. The kernel-write rule held in every case worked: a reload during an unready frame
at the minimum line period writes between lines and never during a line's kernel reads, and a
write released in the cycle of a frame-start strobe reaches the table at ``s + 3``, before the
first pixel at ``s + 11``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - FX-1
     - The synchronizer's first stage gated the output registers as ``port_enable``. If it settled
       late, the second stage could take the reset at an edge at which the east port registers,
       2 mm away behind two inverters, had not, and ``rst_n`` would clear them about 5 ns later,
       inside the encoder's window. The crossing check requires the first stage to feed only the
       second.
     - serious
     - ``port_enable`` is the second stage, and a third flip-flop drives ``rst_n`` one edge later;
       release takes three edges. In 1.3 the third is a spare flip-flop on the tree's leaf net
       beside the synchronizer.
     - sign-off ``crossings``, which failed on the two-stage version (stage 1 of 2 feeding
       ``err_input`` and 23 more); the bench's ``reset`` run
     - passed on 1.3 and 2.0 in their release run (commit 533d98b)
   * - FX-2
     - A reset with ``vclk`` stopped, or shorter than a cycle, is not seen, where 1.0 to 1.2 clear
       at once; a top built for 1.2 that holds reset while its clock is off would get a block that
       never resets.
     - serious
     - None in the design: a reset that changes no output away from an edge and lets no port
       accept a transfer in reset needs a running clock. The interface and integration notes state
       that ``vclk`` must run while ``vrst_n`` is low, for at least two cycles, and that this is a
       change against 1.2.
     - the documents; the bench's resets, all with ``vclk`` running
     - closed by the documents
   * - FX-3
     - After a scan test with the clock stopped and ``vrst_n`` low, ``rst_n`` follows the stages'
       scan data when ``scan_mode`` falls, for up to three edges.
     - minor
     - The interface states that ``vrst_n`` stays low for three cycles of a running ``vclk`` after
       ``scan_mode`` falls. The state was cleared through the bypass, so no output moves.
     - the documents
     - closed by the documents
   * - FX-4
     - Documents and comments stated the old reset, the old held layers of 1.3, "black lines read
       no kernel" and the grade's old slot limit, and the grade's 3.0 ns bound on ``vrst_n`` was
       called half a period.
     - minor
     - Corrected in the documents, the grade's constraints and the RTL comment; the base
       constraints' comment, which 1.2's released views copy, is left as it is.
     - document build
     - closed
   * - FX-5
     - The grade's slot input budget of 3.9 ns was taken from the layout that it then judges, and
       nothing held a later layout to it; the least leads were rounded down by 0.5 ps.
     - minor
     - The lead judgement measures each macro's worst input path with its setup, and in the grade
       that path is the macro's own input budget: its most lead is ``T - 0.185 - path - 0.05``.
       A fixed 3.9 ns failed on the next layout (luma slot 4's 4.270 ns at routing, whose lead
       was 0.939 ns). The least leads are rounded up (0.50 and 0.60 ns).
     - ``reports/*_macro_leads.txt`` at routing, the timing ECO and the final stage; seen failing
       with a reserve of 0.6 ns in place of 0.235 ns (four slots outside)
     - passed in the grade's flow of the release run (commit 533d98b)
