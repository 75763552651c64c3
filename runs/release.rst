Release 1.0
===========

The run
-------

Commit 0150ee3, cloned afresh into a scratch folder and run there with an empty HOME as ``make
signoff SIGNOFF_FLAGS=--record``, on 8 threads. The target empties the build folder, builds
synthesis, layout and the hand-off views (``make finish views``), runs the sign-off command with
every check and ``--record``, and then the project's floorplan check, four-state reset check and
scan shift check.

.. list-table:: Duration
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Time
   * - synthesis, layout through fill, hand-off views
     - 10:26:02
     - 1 min 28 s
   * - sign-off command
     - 10:27:30
     - 56 min 38 s, of which DRC 56 min 23 s (3,383 s) with the extra rules, the other checks
       alongside it
   * - floorplan, four-state reset and scan shift checks
     - 11:24:08
     - about 20 s
   * - whole target
     - 10:26:02
     - 58 min 23 s

The summary lines of the sign-off command (notes left out but for the ones that say what a check
did not cover):

::

    signoff 1.6d: oneida_scl (block, ihp-sg13g2)
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  bench        15 of 15 items passed, 16 s
    PASS  placement    3 of 3 items passed, 29 s
    PASS  coverage     3 of 3 items passed, 34 s
    PASS  structure    6 of 6 items passed, 53 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  antenna      1 of 1 items passed, 76 s
    PASS  crossings    3 of 3 items passed, 118 s
            note: mode shift only shifts scan chains, and was not searched
    PASS  equiv        6 of 6 items passed, 162 s
            note: compared only with scan_en = 0
    PASS  electrical   19 of 19 items passed, 176 s
    PASS  parasitics   3 of 3 items passed, 178 s
    PASS  slack        36 of 36 items passed, 183 s
    PASS  corners      12 of 12 items passed, 188 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  macros       11 of 11 items passed, 201 s
    PASS  exceptions   3 of 3 items passed, 301 s
    PASS  clocks       10 of 10 items passed, 301 s
    PASS  constrained  19 of 19 items passed, 301 s
    PASS  sdc          20 of 20 items passed, 302 s
    PASS  gatesim      24 of 24 items passed, 382 s
    PASS  power        3 of 3 items passed, 450 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  routing      6 of 6 items passed, 514 s
    PASS  mutants      2 of 2 items passed, 681 s
    PASS  ir           2 of 2 items passed, 759 s
    PASS  lvs          11 of 11 items passed, 806 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
    PASS  rtl          7 of 7 items passed, 872 s
            note: not a full proof: 1587 of 41466 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 3383 s
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 14 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oneida_scl: 31 passed; not applicable: frozen, levels, record

and the project's own checks after it:

::

    floorplan check: pass
    XCHECK SUMMARY edges=700 pixels=16 image_pixels=16 failures=0
    XCHECK PASS
    shifted 1052 cycles at 20.0 ns, expected chain length 796
    SCAN PASS

The lock check found the copied limits equal to the locked ones. The three
checks that were not applicable have nothing to judge here: the configuration freezes no part of
the layout, the block holds no hardened partition, and the record check compares only a run made
without ``--record``. The rebuilt check found the committed LEF and three Liberty models equal to
the ones this run built (``cmp`` also gave them byte for byte equal), and the faults check saw
each of the three project checks fail on its planted fault and pass without it.

Against the previous record
---------------------------

The previous record is the second full run of the frozen outline, on commit e06dd69 (runs record
"Sign-off runs"). The RTL and the synthesis are the same; the layout moved to the die at 1.5:1
(runs record "Outline at 1.5 to 1"), and the bench gained the tests of the verification plan's
section on weak points, which leave the bench's figures unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - e06dd69
     - 0150ee3 (release)
   * - Setup slack, func, slow (ns)
     - +0.178
     - +0.226
   * - Setup slack, func, typical / fast (ns)
     - +1.704 / +2.135
     - +1.382 / +1.985
   * - Hold slack, func, slow / typical / fast (ns)
     - +0.200 / +0.124 / +0.056
     - +0.188 / +0.119 / +0.052
   * - Setup slack, shift, slow (ns)
     - +9.573
     - +9.161
   * - Hold slack, shift, fast (ns)
     - +0.056
     - +0.052
   * - Clock latency, slow (ns)
     - 2.00
     - 1.85
   * - Clock skew, registers (ns)
     - 0.508
     - 0.385
   * - Clock slew at typical (ps)
     - 65
     - 65
   * - Static IR drop
     - 0.216% (2.6 mV)
     - 0.140% (1.68 mV)
   * - Power, workload run (mW)
     - 108.6
     - 106.5, of which clock 19.1 and macros 14.0
   * - Die (um)
     - 2643.84 x 1780.38, 1.485:1
     - 2653.44 x 1769.04, 1.4999:1
   * - Die area (um2)
     - 4,707,040
     - 4,694,041
   * - Core area (um2)
     - 4,517,160
     - 4,504,183
   * - Cell and macro area (um2)
     - 1,771,600
     - 1,765,008
   * - Cells at synthesis / placed
     - 100,015 / 114,643
     - 100,015 / 114,879
   * - Utilization after routing
     - 63.0%
     - 63.0%
   * - Wire length (um)
     - 6,267,520
     - 6,242,690
   * - Router violations / DRC markers
     - 0 / 0
     - 0 / 0
   * - Bench latency, line time, frame interval
     - 21 cycles, 1,940 cycles, 24 strobes
     - 21 cycles, 1,940 cycles, 24 strobes
   * - Coverage, lines / branches
     - 100% / 98.7%
     - 100% / 98.9%
   * - Mutants caught, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20

The setup and hold figures of e06dd69 at the corners other than the worst come from its first
full run, whose layout was the same. ``runs/signoff.csv`` holds this run's 17 recorded figures.

Release 1.1
===========

The run
-------

Commit 7ec31f6, cloned afresh into a scratch folder and run there with an empty HOME as ``make
signoff SIGNOFF_FLAGS=--record``, on 8 threads. The target empties both build folders, builds 1.0
through fill and its views (``make finish views``), builds the ECO on the routed 1.0 database and
its views (``make eco-finish eco-views``), runs the sign-off command on 1.0 and then the floorplan,
four-state reset and scan shift checks, and then the same for the ECO's configuration
(``make eco-checks``).

.. list-table:: Duration
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Time
   * - synthesis and layout of 1.0 and of the ECO, views of both
     - 21:37
     - about 4 minutes (the ECO's synthesis, cone search with its proofs, stages and views in about
       2 of them)
   * - sign-off command on 1.0, then its project checks
     - 21:41
     - about 62 minutes, DRC most of it
   * - sign-off command on the ECO, then its project checks
     - 22:44
     - about 63 minutes, DRC 3,770 s
   * - whole target
     - 21:37
     - 129 min 57 s

Release 1.0 gave SIGNOFF PASS with 31 checks passed and the same 17 recorded figures as its own
release run on 0150ee3. The ECO's summary lines (notes left out but for the ones that say what a
check did not cover):

::

    signoff 1.6d: oneida_scl_eco (block, ihp-sg13g2)
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 12 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  placement    3 of 3 items passed, 44 s
    PASS  structure    6 of 6 items passed, 71 s
    PASS  antenna      1 of 1 items passed, 95 s
    PASS  grid         7 of 7 items passed, 184 s
    PASS  crossings    3 of 3 items passed, 207 s
            note: mode shift only shifts scan chains, and was not searched
    PASS  parasitics   3 of 3 items passed, 212 s
    PASS  electrical   19 of 19 items passed, 214 s
    PASS  corners      12 of 12 items passed, 218 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  slack        36 of 36 items passed, 218 s
    PASS  equiv        6 of 6 items passed, 220 s
            note: compared only with scan_en = 0
    PASS  macros       11 of 11 items passed, 296 s
    PASS  coverage     3 of 3 items passed, 322 s
    PASS  exceptions   3 of 3 items passed, 338 s
    PASS  clocks       10 of 10 items passed, 338 s
    PASS  constrained  19 of 19 items passed, 345 s
    PASS  sdc          20 of 20 items passed, 345 s
    PASS  gatesim      24 of 24 items passed, 394 s
    PASS  frozen       7 of 7 items passed, 397 s
            note: placement: frozen.except allows 127 changes
            note: clock_tree: frozen.except allows 4 changes
    PASS  power        3 of 3 items passed, 525 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  routing      6 of 6 items passed, 658 s
    PASS  mutants      2 of 2 items passed, 689 s
    PASS  ir           2 of 2 items passed, 828 s
    PASS  rtl          7 of 7 items passed, 962 s
            note: not a full proof: 1584 of 41475 compare points rest on 20000 random cycles
    PASS  lvs          11 of 11 items passed, 981 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 3770 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oneida_scl_eco: 31 passed; not applicable: levels, faults, record

and the project's own checks on the ECO after it:

::

    floorplan check: pass
    XCHECK PASS
    chain  3: length 797, ok
    chain  5: length 797, ok
    chain  8: length 797, ok
    SCAN PASS

The ECO's configuration lists no fault of its own: the project's checks that it runs are the ones
whose faults the 1.0 configuration plants, and their runs on the ECO are the ones above. The
``rebuilt`` check found the committed ``views/1.1`` files equal to the ones this run built.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup slack, func, slow / typical / fast (ns)
     - +0.226 / +1.382 / +1.985
     - +0.180 / +1.389 / +1.989
   * - Hold slack, func, slow / typical / fast (ns)
     - +0.188 / +0.119 / +0.052
     - +0.188 / +0.118 / +0.051
   * - Setup slack, shift, slow (ns)
     - +9.161
     - +9.154
   * - Hold slack, shift, fast (ns)
     - +0.052
     - +0.051
   * - Clock latency, slow (ns)
     - 1.85
     - 1.86
   * - Clock skew, registers (ns)
     - 0.385
     - 0.785 (``runs/eco.rst``, Clock figures)
   * - Clock slew at typical (ps)
     - 65
     - 110
   * - Port skew (ns)
     - 0.255
     - 0.255
   * - Static IR drop
     - 0.140% (1.68 mV)
     - 0.140% (1.68 mV)
   * - Power, workload run (mW)
     - 106.5
     - 106.6, of which clock 19.2 and macros 14.0
   * - Cell and macro area (um2)
     - 2,838,513
     - 2,841,874
   * - Cells placed
     - 114,879
     - 115,236 (484 added, 127 removed, none moved or resized)
   * - Nets rerouted
     - none
     - 1,058
   * - Utilization after routing
     - 63.0%
     - 63.1%
   * - Wire length (um)
     - 6,242,690
     - 6,274,529
   * - Router violations / DRC markers
     - 0 / 0
     - 0 / 0
   * - Bench latency, line time, frame interval
     - 21 cycles, 1,940 cycles, 24 strobes
     - 21 cycles, 1,940 cycles, 24 strobes

``runs/signoff.csv`` holds the 17 recorded figures of each configuration.

Release 1.2
===========

The run
-------

Commit febc862, cloned afresh into a scratch folder and run there with an empty HOME as ``make
signoff SIGNOFF_FLAGS=--record``, on 8 threads. The target empties the three build folders, builds
1.0, the 1.1 ECO and the 1.2 stage through fill with their views, runs the sign-off command on 1.2,
1.0 and 1.1 one after the other, and then the floorplan, four-state reset and scan shift checks of
each release and the read-back of the 1.2 views against 1.2's sign-off run.

A first release run, of commit 9580766, ran two sign-off configurations side by side. While both
ran their rule decks and LVS the machine's memory reached 46.6 GB of 48, and the run was stopped
before it ran out; commit febc862 runs them one at a time.

.. list-table:: Duration
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Time
   * - synthesis and layout of the three releases, views of each
     - 04:26
     - about 7 minutes
   * - sign-off command on 1.2
     - 04:34
     - about 66 minutes, DRC 4,003 s
   * - sign-off command on 1.0
     - 05:40
     - about 67 minutes, DRC 4,010 s
   * - sign-off command on 1.1
     - 06:48
     - about 66 minutes, DRC 3,944 s
   * - project checks of the three releases and the 1.2 read-back
     - 07:54
     - about 5 minutes
   * - whole target
     - 04:26
     - 211 min 49 s (12,709 s)

All three configurations gave SIGNOFF PASS: 31 checks for 1.2, 30 for 1.0 and 30 for 1.1. ``lock`` had nothing to judge in the scratch clone,
which has no locked copy beside it; ``signoff lock`` in the working copy passed. 1.0 and 1.1 gave
the same recorded figures as their release run on 7ec31f6. The summary lines of 1.2 (notes left
out but for the ones that say what a check did not cover):

::

    signoff 1.6d: oneida_scl_1_2 (block, ihp-sg13g2); logs in build/signoff/oneida_scl_1_2
    (the lock line, not applicable in the clone, is left out)
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 18 s
            note: the design has 95878 of the 210000 cells planned
    PASS  bench        15 of 15 items passed, 19 s
    PASS  placement    3 of 3 items passed, 52 s
    PASS  structure    6 of 6 items passed, 86 s
    PASS  antenna      1 of 1 items passed, 119 s
    PASS  grid         7 of 7 items passed, 216 s
    PASS  crossings    3 of 3 items passed, 226 s
            note: mode shift only shifts scan chains, and was not searched
    PASS  equiv        6 of 6 items passed, 250 s
            note: compared only with scan_en = 0
    PASS  parasitics   3 of 3 items passed, 252 s
    PASS  electrical   19 of 19 items passed, 252 s
    PASS  slack        36 of 36 items passed, 258 s
    PASS  corners      12 of 12 items passed, 258 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  macros       11 of 11 items passed, 273 s
    PASS  coverage     3 of 3 items passed, 387 s
    PASS  constrained  19 of 19 items passed, 388 s
    PASS  exceptions   3 of 3 items passed, 388 s
    PASS  clocks       10 of 10 items passed, 388 s
    PASS  sdc          20 of 20 items passed, 388 s
    PASS  frozen       7 of 7 items passed, 441 s
            note: clock_tree: frozen.except allows 150 changes
    PASS  gatesim      24 of 24 items passed, 473 s
    PASS  power        3 of 3 items passed, 557 s
    PASS  routing      6 of 6 items passed, 699 s
    PASS  mutants      2 of 2 items passed, 739 s
    PASS  ir           2 of 2 items passed, 910 s
    PASS  lvs          11 of 11 items passed, 1025 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
    PASS  rtl          7 of 7 items passed, 1031 s
            note: compared only with scan_en = 0
            note: not a full proof: 1584 of 41475 compare points rest on 20000 random cycles 
    PASS  drc          3 of 3 items passed, 4003 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed, 31 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oneida_scl_1_2: 31 passed; not applicable: lock, levels, record

and the project's own checks on 1.2 after the three runs:

::

    floorplan check: pass
        ok    144 spare groups and 0 unread lines in the spare map
        ok    2304 of 2304 spare cells of the map in the DEF
        ok    3888 of 3888 spare input pins tied to a tie cell of their group
        ok    0 spare outputs driving a load
        note  spare cells 27956.3 um2, utilization after placement 0.6372 with them and 0.6310 without
        ok    0 scan flip-flops off the chains outside the spare map
        ok    144 of 144 spare flip-flops off the chains
        ok    12739 of 12739 scan flip-flops on the chains
    XCHECK PASS
    chain  3: length 797, ok
    chain  5: length 797, ok
    chain  8: length 797, ok
    SCAN PASS
    read-signoff: pass (largest model slack over sign-off's: 2.6 ps slow, 3.4 ps typical, 1.1 ps fast)

The ``rebuilt`` checks found the committed views of every release equal to the ones this run
built, ``views/1.2`` among them. Both faults of the 1.2 configuration, an unstitched chain
flip-flop and an open spare clock pin, made the floorplan check fail as expected.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Setup slack, func, slow / typical / fast (ns)
     - +0.180 / +1.389 / +1.989
     - +0.179 / +1.387 / +1.988
   * - Worst setup path, func, slow
     - ``u_input.row[3]`` to ``u_input.s_axis_tready``, +0.1798
     - the same path, +0.1792
   * - Hold slack, func, slow / typical / fast (ns)
     - +0.188 / +0.118 / +0.051
     - +0.189 / +0.119 / +0.051
   * - Worst hold path, func and shift, fast
     - ``u_input.g_group[2].chroma_pair[14]`` to chroma slot 0's ``A_DIN``, +0.0511
     - the same path, +0.0514
   * - Setup slack, shift, slow (ns)
     - +9.154
     - +9.154
   * - Clock latency, slow (ns)
     - 1.86
     - 1.93
   * - Clock skew, registers (ns)
     - 0.785
     - 0.386
   * - Clock slew at typical (ps)
     - 110
     - 65
   * - Port skew (ns)
     - 0.255
     - 0.254
   * - Latency, line time, frame interval
     - 21 cycles, 1,940 cycles, 24 strobes
     - 21 cycles, 1,940 cycles, 24 strobes
   * - Static IR drop
     - 0.140% (1.68 mV)
     - 0.140% (1.68 mV)
   * - Power, workload run (mW)
     - 106.6
     - 106.7, of which clock 19.2 and macros 14.0; the spares add leakage only
   * - Cell and macro area (um2)
     - 2,841,874
     - 2,869,895
   * - Cells placed
     - 115,236
     - 117,543 (2,307 added, none removed, moved or resized)
   * - Nets rerouted
     - 1,058 against 1.0
     - 1,142 against 1.1
   * - Utilization after routing
     - 63.1%
     - 63.7%
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean

The frozen check of 1.2 compared the final layout with the 1.1 database before fill: ports, pins,
pin order, outline and placement unchanged, and the clock tree changed only at the 150 instances
that its ``except`` lists (144 spare flip-flops, the two bank bits, their two leaf buffers, the
clock input buffer and the root that it drives).

Release 1.3
===========

The run
-------

Commit 9789bf2, cloned afresh into a scratch folder and run there with an empty HOME as ``make
signoff SIGNOFF_FLAGS=--record``, on 8 threads. From this release the target builds 1.0, the 1.1
ECO, 1.2 and 1.3 from empty build folders, signs off 1.3 in full, reads the 1.3 views back against
that run, runs the floorplan, four-state reset and scan shift checks on every release and the mask
comparison of 1.3 with 1.2, and runs ``rebuilt`` and ``faults`` of 1.0, 1.1 and 1.2, each in its own
out folder (``build/signoff_partial/NAME``). A full sign-off of the four releases in a row would
take about four and a half hours (``make signoff-all``).

A first release run, of commit 9fc95bf, stopped after the sign-off of 1.3 with SIGNOFF FAIL:
``make signoff`` built the 1.3 layout but neither the 1.3 sources nor their synthesis, which the
configuration names, so design, bench, coverage, mutants, gatesim, size, equiv, rtl, macros, power
and ir failed for a missing file, goals failed on the two bench figures and the range fault could
not apply its patch. Every layout check passed in it (frozen 13 of 13, DRC, LVS, routing, slack).
Commit 9789bf2 adds ``make revision-synth`` to the build.

.. list-table:: Duration
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Time
   * - synthesis and layout of the four releases, views of each
     - 14:52
     - about 3 minutes, most stages served from the tools' caches
   * - sign-off command on 1.3
     - about 14:55
     - about 66 minutes, DRC 3,929 s
   * - 1.3 read-back, project checks of the four releases, mask comparison, partial runs of 1.0,
       1.1 and 1.2
     - about 16:01
     - about 12 minutes
   * - whole target
     - 14:52
     - 81 min 35 s

1.3 gave SIGNOFF PASS with 31 checks. ``lock`` had nothing to judge in the scratch clone, which has
no locked copy beside it. The summary lines (notes left out but for the ones that say what a check
did not cover):

::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  bench        15 of 15 items passed, 25 s
    PASS  placement    3 of 3 items passed, 46 s
    PASS  structure    6 of 6 items passed, 70 s
    PASS  antenna      1 of 1 items passed, 90 s
    PASS  grid         7 of 7 items passed, 122 s
    PASS  crossings    3 of 3 items passed, 145 s
    PASS  macros       11 of 11 items passed, 203 s
    PASS  equiv        6 of 6 items passed, 204 s
            note: compared only with scan_en = 0
    PASS  parasitics   3 of 3 items passed, 217 s
    PASS  electrical   19 of 19 items passed, 220 s
    PASS  slack        36 of 36 items passed, 223 s
    PASS  corners      12 of 12 items passed, 223 s
    PASS  exceptions   3 of 3 items passed, 346 s
    PASS  constrained  19 of 19 items passed, 346 s
    PASS  clocks       10 of 10 items passed, 346 s
    PASS  sdc          20 of 20 items passed, 347 s
    PASS  frozen       13 of 13 items passed, 383 s
    PASS  coverage     3 of 3 items passed, 409 s
    PASS  gatesim      24 of 24 items passed, 463 s
    PASS  power        3 of 3 items passed, 485 s
    PASS  routing      6 of 6 items passed, 617 s
    PASS  mutants      2 of 2 items passed, 654 s
    PASS  ir           2 of 2 items passed, 802 s
    PASS  rtl          7 of 7 items passed, 920 s
            note: compared only with scan_en = 0
    PASS  lvs          11 of 11 items passed, 947 s
    PASS  drc          3 of 3 items passed, 3929 s
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       2 of 2 items passed, 40 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oneida_scl_1_3: 31 passed; not applicable: lock, levels, record

After it, in the same target:

* ``make revision-read-signoff``: every mode and corner within the bound, 3.4 ps at most;
  ``vtg_line_start`` judged (-1.3 ps setup and -1.8 ps hold at slow), ``vrst_n`` outside with its
  reason.
* floorplan check, four-state reset check (``XCHECK PASS``) and scan shift check (``SCAN PASS``)
  on 1.0, 1.1, 1.2 and 1.3.
* ``make revision-masks``: Metal1, Metal2, Metal3, Metal4, Via1, Via2 and Via3 differ from 1.2's
  GDS, the held layers do not.
* partial runs: 1.0 rebuilt 4 of 4 and faults 4 of 4; 1.1 rebuilt 4 of 4 (it lists no fault); 1.2
  rebuilt 6 of 6 and faults 2 of 2. The views of 1.0, 1.1 and 1.2 therefore rebuilt byte for byte
  from the checkout, and their faults still fail the checks that they target. The 1.2 read-back
  against its own sign-off stands in the Release 1.2 section above, since no full 1.2 run is made.

``runs/signoff.csv`` has the 17 recorded figures of 1.3; the rows of 1.0, 1.1 and 1.2 are those of
their release runs. The 1.3 figures against 1.2 are in ``runs/revision.rst``.

Release 2.0
===========

The runs
--------

Two runs make the release record of 2.0, each on a clean clone in a scratch folder with an empty
HOME, on 8 threads.

The first, of commit 128ff45, was ``make signoff SIGNOFF_FLAGS=--record``: it built 1.0, the 1.1
ECO, 1.2, 1.3 and 2.0 from empty build folders, signed off 1.3 in full, read the 1.3 views back,
and started the full sign-off of 2.0.

* 1.3 gave SIGNOFF PASS with 31 checks, the same as its own release run, and its 17 recorded
  figures were equal to those already in ``runs/signoff.csv``, which the run left unchanged.
  DRC took 4,732 s, since a CI run and partial sign-off runs of the grade shared the machine for
  part of it.
* ``make revision-read-signoff`` passed: every mode and corner was within the bound, and
  ``vrst_n`` stood outside with its reason.
* The grade's run then failed ``parasitics`` at every corner on one spare tie net,
  ``spare_2_1_tie2`` (``runs/grade.rst``, What failed on the way). Every other check that had
  ended passed: LVS, slack, clocks, frozen (4 of 4), mutants, gatesim, rtl, equiv, power and IR
  among them. The run was stopped in the rule decks.

Commit 55575fb routes such nets again in the timing ECO, and commit 5d0da3c adds ``make
signoff-grade``. That target is ``make signoff`` without the full run of 1.3: it builds every
release from empty folders, signs off 2.0 in full, reads its views back, runs the project's checks
on every release and the partial runs of 1.0 to 1.2. Neither commit changes what 1.0 to 1.3
build: the ECO stage that it changes serves the grade alone, and the new target calls existing
ones. The 1.3 sign-off of the first run therefore stands for 5d0da3c, and the second run's build
of 1.3 gave views equal byte for byte to ``views/1.3``. The second run, of commit
5d0da3c, was ``make signoff-grade SIGNOFF_FLAGS=--record``.

.. list-table:: Duration of the second run
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Time
   * - synthesis and layout of the five releases, views of each
     - 06:24
     - 18 minutes
   * - sign-off command on 2.0
     - 06:42
     - 71 minutes, DRC 4,234 s
   * - 2.0 read-back, which failed and ended the target
     - 07:54
     - 4 minutes
   * - project checks of every release, mask comparison, partial runs of 1.0, 1.1 and 1.2, run by
       hand with the target's commands after it had stopped
     - 08:01
     - about 9 minutes

The first run took 80 minutes for the sign-off of 1.3 (DRC 4,732 s) after 17 minutes of builds.
A ``make signoff`` that ends well would therefore take about three and a quarter hours on this
machine.

2.0 gave SIGNOFF PASS with 31 checks. The summary lines (notes left out but for the ones that say
what a check did not cover):

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  bench        15 of 15 items passed, 22 s
    PASS  placement    3 of 3 items passed, 54 s
    PASS  structure    6 of 6 items passed, 93 s
    PASS  grid         7 of 7 items passed, 105 s
    PASS  antenna      1 of 1 items passed, 125 s
    PASS  crossings    3 of 3 items passed, 229 s
    PASS  macros       11 of 11 items passed, 230 s
    PASS  equiv        6 of 6 items passed, 255 s
            note: compared only with scan_en = 0
    PASS  parasitics   3 of 3 items passed, 296 s
    PASS  electrical   19 of 19 items passed, 298 s
    PASS  corners      12 of 12 items passed, 305 s
    PASS  slack        36 of 36 items passed, 306 s
    PASS  coverage     3 of 3 items passed, 384 s
    PASS  exceptions   3 of 3 items passed, 444 s
    PASS  constrained  19 of 19 items passed, 445 s
    PASS  clocks       10 of 10 items passed, 445 s
    PASS  sdc          20 of 20 items passed, 446 s
    PASS  frozen       4 of 4 items passed, 459 s
    PASS  gatesim      24 of 24 items passed, 623 s
    PASS  power        3 of 3 items passed, 722 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  routing      6 of 6 items passed, 828 s
    PASS  mutants      2 of 2 items passed, 907 s
    PASS  ir           2 of 2 items passed, 1142 s
    PASS  rtl          7 of 7 items passed, 1185 s
            note: compared only with scan_en = 0
            note: not a full proof: 1499 of 42435 compare points rest on 20000 random cycles
    PASS  lvs          11 of 11 items passed, 1241 s
    PASS  drc          3 of 3 items passed, 4234 s
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 30 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oneida_scl_180: 31 passed; not applicable: lock, levels, record

Figures from its report: setup +0.036 ns (``product_s4`` of the luma filter) and hold +0.129 ns,
clock skew 0.298 ns, port skew 0.109 ns, clock slew 55.6 ps, power 124.2 mW (clock 25.7, macros
15.5), IR drop 0.19% (2.27 mV), 117,869 cells placed, utilization 64.2%, DRC 0 markers. The
mutant survivors were 4, 6, 24 and 26 of 30 and 101 of 20 in control, the same logic as 1.3's.

After it:

* ``make grade-read-signoff`` failed with 189 misses. Every budgeted port read 16 to 20 ps over
  sign-off at the slow corner in both modes; at typical, two ``scan_in`` pins in ``func`` and
  three in ``shift`` read up to 15.1 ps over; the fast corner was within the bound. The offset was
  the same on every port, so it sits in the clock: the model lumps the 2.0 tree's wire from the
  ``vclk`` pin to its root at the pin, as 1.2's had before its clock input buffer. ``vrst_n``
  stood outside the bound with its reason. The failure ended the target.
* By hand, with the target's commands: ``make signoff-checks`` passed. This covers the floorplan,
  four-state reset and scan shift checks of all five releases, the grade's hand-off SPEFs with
  no net in pieces, and 1.3's masks, where Metal1 to Metal4 and Via1 to Via3 differ from 1.2's and
  the held layers do not. The partial runs passed: 1.0 rebuilt 4 of 4 and faults 4 of 4, 1.1
  rebuilt 4 of 4, and 1.2 rebuilt 6 of 6 and faults 2 of 2.
* The second run's build of every release gave views equal byte for byte to those committed,
  ``views/2.0`` included.

Commit b3da43b gives the grade 1.2's clock input buffer (``runs/grade.rst``). In the working
build, on the new layout, a sign-off run of slack, clocks, electrical and parasitics passed. The
views then read back within 2.6 ps at every mode and corner, ``vtg_line_start`` judged (within
1.5 ps). ``views/2.0`` now holds those views. The new layout's full run is the third run below.

The third run
-------------

The third run, of commit 806155c (the layout of b3da43b), was ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone with an empty HOME, on 8 threads. It started at 09:18 and
ended at 12:20 UTC: 16 minutes of builds of the five releases, the sign-off of 1.3 (78 minutes),
its read-back (5 minutes), the sign-off of 2.0 (75 minutes, DRC 4,418 s), then its read-back, the
project's checks and the partial runs (8 minutes).

* 1.3 gave SIGNOFF PASS with 31 checks and the same 17 figures as before; ``make
  revision-read-signoff`` passed.
* 2.0 gave SIGNOFF FAIL: 30 checks passed and ``rebuilt`` failed on one item, "views/2.0/oneida_scl.lef:
  differs from build/oneida_scl_180/handoff/oneida_scl.lef". Commit b3da43b had rebuilt the
  grade's models and constraints from the layout with the clock input buffer, but left the
  abstract of the earlier layout in ``views/2.0``. The two LEFs differ only in antenna values of
  the pins; the ``vclk`` pin of the new one drives the input buffer (gate area 1.45 um2, Metal5
  area 6.5 um2 against 96.8). The five other view files were equal byte for byte.
* ``make grade-read-signoff`` passed: every budgeted port in both modes and at all three corners
  within the bound, by 2.6 ps at most (``scan_in`` at slow in ``func``), ``vtg_line_start``
  judged (+1.5 ps setup, -1.5 ps hold at slow), ``vrst_n`` outside the bound with its reason.
* ``make signoff-checks`` passed on all five releases, and the partial runs of 1.0 (rebuilt 4 of
  4, faults 4 of 4), 1.1 (rebuilt 4 of 4) and 1.2 (rebuilt 6 of 6, faults 2 of 2) passed.
* ``runs/signoff.csv`` holds the run's rows: the 1.3 rows unchanged, the grade's five changed
  figures those of the new layout. They come from a run that did not sign 2.0 off.

2.0's summary lines (notes left out):

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    FAIL  rebuilt      5 of 6 items passed, 0 s
            fail views/2.0/oneida_scl.lef: differs from build/oneida_scl_180/handoff/oneida_scl.lef
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        15 of 15 items passed, 22 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  placement    3 of 3 items passed, 61 s
    PASS  structure    6 of 6 items passed, 94 s
    PASS  antenna      1 of 1 items passed, 124 s
    PASS  grid         7 of 7 items passed, 161 s
    PASS  parasitics   3 of 3 items passed, 187 s
    PASS  electrical   19 of 19 items passed, 191 s
    PASS  corners      12 of 12 items passed, 196 s
    PASS  slack        36 of 36 items passed, 200 s
    PASS  equiv        6 of 6 items passed, 240 s
    PASS  crossings    3 of 3 items passed, 248 s
    PASS  macros       11 of 11 items passed, 258 s
    PASS  exceptions   3 of 3 items passed, 337 s
    PASS  clocks       10 of 10 items passed, 338 s
    PASS  constrained  19 of 19 items passed, 338 s
    PASS  sdc          20 of 20 items passed, 340 s
    PASS  coverage     3 of 3 items passed, 386 s
    PASS  frozen       4 of 4 items passed, 519 s
    PASS  gatesim      24 of 24 items passed, 537 s
    PASS  power        3 of 3 items passed, 652 s
    PASS  routing      6 of 6 items passed, 846 s
    PASS  mutants      2 of 2 items passed, 857 s
    PASS  ir           2 of 2 items passed, 1093 s
    PASS  rtl          7 of 7 items passed, 1215 s
    PASS  lvs          11 of 11 items passed, 1238 s
    PASS  drc          3 of 3 items passed, 4418 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 40 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL oneida_scl_180 (not signed off): 30 passed; failed: rebuilt; not applicable: lock, levels, record

Figures from its report: setup +0.052 ns (``product_s4`` of the chroma filter) and hold +0.128 ns
(fast; +0.355 ns at slow), clock skew 0.266 ns, port skew 0.099 ns, clock slew 54.8 ps, power
123.6 mW (clock 25.7, macros 15.5), IR drop 0.19% (2.25 mV, VSS; VDD 0.15%), 117,944 cells placed,
utilization 64.2%, DRC 0 markers. The mutant survivors were 4, 6, 24 and 26 of 30 and 101 of 20 in
control, as before.

Commit e03fc00 puts that run's LEF into ``views/2.0``. On a clean clone of e03fc00 with an empty
HOME, ``make grade-views`` and ``signoff run signoff/oneida_scl_180.toml --only rebuilt`` (its own
out folder) gave ``rebuilt`` 6 of 6, so the clone's build of the grade equals the run's. The full
run of e03fc00 was the fourth run below.

The fourth run
--------------

The fourth run, of commit 6b63dd3 (the views of e03fc00 and records; the layout of b3da43b), was
``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with an empty HOME, on 8 threads. It
started at 15:16 and ended at 18:17 UTC, with status 0. A CI run (``.ci/run`` on a clean clone of
the same commit, 22 minutes, passed) shared the machine for its first 22 minutes.

.. list-table:: Duration of the fourth run
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Time
   * - synthesis and layout of the five releases, views of each
     - 15:16
     - 20 minutes
   * - sign-off command on 1.3
     - 15:36
     - 72 minutes, DRC 4,502 s
   * - 1.3 read-back
     - 16:48
     - 5 minutes
   * - sign-off command on 2.0
     - 16:53
     - 76 minutes, DRC 4,498 s
   * - 2.0 read-back, project checks of every release, mask comparison, partial runs of 1.0, 1.1
       and 1.2
     - 18:09
     - 8 minutes

* 1.3 gave SIGNOFF PASS with 31 checks (frozen 13 of 13, goals 10 of 10, faults 2 of 2) and the
  same 17 figures as before; ``make revision-read-signoff`` passed, with ``vrst_n`` outside the
  bound with its reason.
* 2.0 gave SIGNOFF PASS with 31 checks: ``rebuilt`` 6 of 6 (``views/2.0``, the LEF of e03fc00
  among them), frozen 4 of 4, goals 5 of 5, faults 1 of 1.
* ``make grade-read-signoff`` passed: every budgeted port in both modes and at all three corners
  within the bound, by 2.6 ps at most (``scan_in`` at slow in ``func``), ``vtg_line_start`` judged
  (+1.5 ps setup, -1.5 ps hold at slow), ``vrst_n`` outside the bound with its reason; sign-off's
  78 output slacks reproduced by flat timing to 0.9 ps at most.
* ``make signoff-checks`` passed on all five releases: floorplan (the grade's with its spare map
  and port rule), four-state reset, scan shift, the grade's three hand-off SPEFs with no net in
  pieces (0 of 116,998 at slow), and 1.3's masks ("41 placements added, 37 removed", Metal1 to
  Metal4 and Via1 to Via3 changed, held layers unchanged).
* The partial runs passed: 1.0 rebuilt 4 of 4 and faults 4 of 4, 1.1 rebuilt 4 of 4 (no fault
  listed), 1.2 rebuilt 6 of 6 and faults 2 of 2.
* ``runs/signoff.csv`` came out of the run unchanged: the 17 recorded figures of 1.3 and of 2.0
  are equal to those that the third run wrote.

2.0's summary lines (notes left out but for the ones that say what a check did not cover):

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  bench        15 of 15 items passed, 26 s
    PASS  placement    3 of 3 items passed, 58 s
    PASS  structure    6 of 6 items passed, 86 s
    PASS  antenna      1 of 1 items passed, 118 s
    PASS  grid         7 of 7 items passed, 138 s
    PASS  crossings    3 of 3 items passed, 173 s
    PASS  equiv        6 of 6 items passed, 223 s
            note: compared only with scan_en = 0
    PASS  macros       11 of 11 items passed, 246 s
    PASS  parasitics   3 of 3 items passed, 252 s
    PASS  electrical   19 of 19 items passed, 254 s
    PASS  corners      12 of 12 items passed, 259 s
    PASS  slack        36 of 36 items passed, 260 s
    PASS  coverage     3 of 3 items passed, 376 s
    PASS  exceptions   3 of 3 items passed, 405 s
    PASS  constrained  19 of 19 items passed, 415 s
    PASS  clocks       10 of 10 items passed, 415 s
    PASS  sdc          20 of 20 items passed, 416 s
    PASS  frozen       4 of 4 items passed, 464 s
    PASS  gatesim      24 of 24 items passed, 557 s
    PASS  power        3 of 3 items passed, 600 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  routing      6 of 6 items passed, 754 s
    PASS  mutants      2 of 2 items passed, 817 s
    PASS  ir           2 of 2 items passed, 980 s
    PASS  rtl          7 of 7 items passed, 1125 s
            note: compared only with scan_en = 0
            note: not a full proof: 1494 of 42435 compare points rest on 20000 random cycles
    PASS  lvs          11 of 11 items passed, 1246 s
    PASS  drc          3 of 3 items passed, 4498 s
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 38 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oneida_scl_180: 31 passed; not applicable: lock, levels, record

Figures from its report, the same as the third run's: setup +0.052 ns (+0.05162, ``product_s4``
of the chroma filter) and hold +0.128 ns (fast; +0.355 ns at slow), clock skew 0.266 ns, port
skew 0.099 ns, clock slew 54.8 ps, clock latency 2.243 ns at slow, power 123.6 mW (clock 25.7,
macros 15.5), IR drop 0.19% (2.25 mV), 97,775 cells at synthesis, 117,944 cells placed, cell area
1.819 mm2, utilization 64.2%, wire 6.28 m, DRC 0 markers, 56,408 timed endpoints. Lines 99.4%,
branches 98.5%; the mutant survivors were 4, 6, 24 and 26 of 30 and 101 of 20 in control, the
same logic as 1.3's. This run is the release run of 2.0: 2.0 is signed off on commit 6b63dd3.

The grade's fault on an RTL change
----------------------------------

The issue for 2.0 asks for a sign-off fault on one of the grade's RTL changes beside the port
rule's, and 6b63dd3 listed only the port rule's. Commit 4e1cb5a adds ``grade_claim_not_ahead``, a
bench fault on patch 01 (``doc/verification.rst``). It changes the configuration, so the grade's
sign-off command was run again in full on the fourth run's clean clone, moved to 4e1cb5a (its
build unchanged, since no source, script or view differs): ``signoff run
signoff/oneida_scl_180.toml -j 8 --record`` with an empty HOME, 18:59 to 20:10 UTC, 71 minutes,
DRC 4,193 s. A CI run (``.ci/run`` on a clean clone of 4e1cb5a, 19 minutes, passed) shared the
machine for part of it.

It gave SIGNOFF PASS for 2.0 with 31 checks, faults 2 of 2 among them, and every figure of its
report equal to the fourth run's; ``runs/signoff.csv`` came out unchanged. The 1.3 sign-off, the
read-backs, the project's checks and the partial runs of the fourth run do not read the grade's
configuration and were not run again.

Fixes to 1.3 and 2.0: the fifth run
-----------------------------------

The fifth run, of commit 533d98b (the fixes of ``eco/1.3/fix``, 1.3's edit with 19 spares, the
grade laid out anew, and their views), was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone
with an empty HOME, on 8 threads. It started at 06:13 and ended at 08:52 UTC, with status 0.

.. list-table:: Duration of the fifth run
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Time
   * - synthesis and layout of the five releases, views of each
     - 06:13
     - 14 minutes
   * - sign-off command on 1.3
     - 06:27
     - 67 minutes, DRC 4,004 s
   * - 1.3 read-back
     - 07:35
     - 4 minutes
   * - sign-off command on 2.0
     - 07:39
     - 63 minutes, DRC 3,756 s
   * - 2.0 read-back, project checks of every release, mask comparison, partial runs of 1.0, 1.1
       and 1.2
     - 08:43
     - 10 minutes

* 1.3 gave SIGNOFF PASS with 31 checks (frozen 12 of 12 with the clear stage under the table's
  except, goals 10 of 10, faults 2 of 2, crossings 3 of 3); ``make revision-read-signoff`` passed
  within 2.9 ps (``scan_in`` at typical in ``func``), ``vtg_line_start`` judged (-2.5 ps setup,
  -0.4 ps hold at slow), ``vrst_n`` outside the bound with its reason.
* 2.0 gave SIGNOFF PASS with 31 checks: rebuilt 6 of 6, frozen 4 of 4, goals 5 of 5, faults 2 of
  2; ``make grade-read-signoff`` passed within 2.6 ps (``scan_in`` at slow in ``func``),
  ``vtg_line_start`` judged (+0.9 ps setup, -1.1 ps hold at slow).
* ``make signoff-checks`` passed on all five releases: floorplan (1.3's with its 19 used spares,
  the grade's with its spare map and port rule), four-state reset, scan shift, the grade's three
  hand-off SPEFs with no net in pieces (0 of 117,137), and 1.3's masks ("276 placements added, 203
  removed", Metal1 to Metal5 and Via1 to Via4 changed, held layers unchanged).
* The partial runs passed: 1.0 rebuilt 4 of 4 and faults 4 of 4, 1.1 rebuilt 4 of 4 (no fault
  listed), 1.2 rebuilt 6 of 6 and faults 2 of 2.
* ``runs/signoff.csv`` takes the run's 17 figures of 1.3 and of 2.0.

.. list-table:: Figures against the fourth run
   :header-rows: 1

   * - Figure
     - 1.3, fourth run
     - 1.3, fifth run
     - 2.0, fourth run
     - 2.0, fifth run
   * - setup slack (ns)
     - +0.179
     - +0.181
     - +0.052
     - +0.050
   * - hold slack, fast and slow (ns)
     - +0.051, +0.189
     - +0.055, +0.179
     - +0.128, +0.355
     - +0.115, +0.308
   * - clock skew (ns), slew (ps)
     - 0.386, 65
     - 0.394, 65
     - 0.266, 54.8
     - 0.302, 53.7
   * - port skew (ns)
     - 0.254
     - 0.259
     - 0.099
     - 0.168
   * - cells at synthesis, placed
     - 99,749, 117,543
     - 100,047, 117,543
     - 97,775, 117,944
     - 97,776, 118,081
   * - power (mW), IR drop
     - 106.7, 0.14% (1.68 mV)
     - 106.7, 0.14% (1.73 mV)
     - 123.6, 0.19% (2.25 mV)
     - 124.1, 0.14% (1.66 mV)
   * - nets rerouted (1.3)
     - 11
     - 51
     - 
     - 
   * - mutants, in control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean

1.3's synthesis, the reference of its equivalence and ``rtl`` checks, follows the fixed RTL, so its
count moved; its layout keeps every cell of 1.2. This run is the release run of 1.3 and 2.0 with
their fixes: both are signed off on commit 533d98b. The later commits change records, documents,
the view read-back's message for ``vrst_n`` and placement's report of unconstrained endpoints,
whose change CI needed (``runs/fixes.rst``); none changes a database or a view.
