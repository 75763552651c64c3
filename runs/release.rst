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
