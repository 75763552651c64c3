Runs
====

One line for each layout run that decided something. Timing is at the slow corner for setup and
at the slow and fast corners for hold, with 5% derates and the specified uncertainty. WNS and TNS
are in ns. Area is that of the cells and macros, at synthesis for the sizing and the first two
placements and after the stage reached for the others. Each record gives the paths or report
lines, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - sizing, ``DIRECTIONS`` 4 to 16
     - 211cc2c
     - synthesis
     - (estimate only)
     - (estimate only)
     - (not run)
     - (not run)
     - (not run)
     - 2,135,160 to 2,529,434
     - ``sizing.rst``
   * - first placement, 12 directions
     - (uncommitted flow)
     - detailed placement
     - -0.175
     - -2.43
     - (before the tree)
     - (not run)
     - (not run)
     - 2,428,321
     - ``placement.rst``
   * - capture registers at the pins, SRAM limit read right
     - (uncommitted flow)
     - detailed placement
     - 0.000
     - 0.000
     - (before the tree)
     - (not run)
     - (not run)
     - 2,428,321
     - ``placement.rst``
   * - 16 directions, placement
     - 7af5d2f
     - detailed placement
     - 0.000
     - 0.000
     - (before the tree)
     - (not run)
     - (not run)
     - 2,787,248
     - ``placement.rst``
   * - first tree, unbounded skew
     - (uncommitted flow)
     - clock tree
     - (not judged)
     - (not judged)
     - (not judged)
     - (not run)
     - (not run)
     - (as above)
     - ``clock_tree.rst``
   * - tree with the SRAMs hung at their lead
     - 7af5d2f
     - detailed route
     - +0.33
     - 0.000
     - +0.21 / +0.07
     - 0
     - 0
     - (as above)
     - ``clock_tree.rst``, ``routing.rst``
   * - frozen RTL, routed, first full sign-off
     - 7861131
     - sign-off (FAIL: crossings, record)
     - +0.178
     - 0.000
     - +0.200 / +0.056
     - 0
     - 0
     - 2,845,103
     - ``routing.rst``, ``signoff.rst``
   * - clock root rule, SRAM clocks re-hung
     - e910f7b
     - sign-off, stopped after slack
     - -0.068
     - -0.068
     - (not read)
     - 0
     - (not run)
     - (not read)
     - ``signoff.rst``
   * - clean checkout, recorded
     - e06dd69
     - sign-off (PASS)
     - +0.178
     - 0.000
     - +0.200 / +0.056
     - 0
     - 0
     - 2,845,103
     - ``signoff.rst``
   * - die at 1.5:1, flow's own timing
     - 562bb5e
     - fill
     - +0.320
     - 0.000
     - +0.160 / +0.060
     - 0
     - 0
     - (not read)
     - ``outline.rst``
   * - release 1.0, clean clone, recorded
     - 0150ee3
     - sign-off (PASS)
     - +0.226
     - 0.000
     - +0.188 / +0.052
     - 0
     - 0
     - 2,838,513
     - ``release.rst``, ``signoff.rst``, ``handoff.rst``
   * - ECO, structural matches of 1.0 cells, flow's timing
     - (uncommitted stage)
     - incremental detailed route
     - -3.940
     - -31.38
     - +0.220 / +0.080
     - 0
     - 0
     - (not read)
     - ``eco.rst``
   * - ECO, each reuse of 1.0 logic proved, flow's timing
     - 0b5e4f6
     - fill
     - +0.260
     - 0.000
     - +0.160 / +0.060
     - 0
     - 0
     - (not read)
     - ``eco.rst``
   * - ECO, sign-off without bench, DRC and LVS
     - 0b5e4f6
     - sign-off (goals failed)
     - +0.180
     - 0.000
     - +0.051 (fast)
     - 0
     - (not run)
     - (not read)
     - ``eco.rst``
   * - release 1.1, clean clone, recorded (1.0 and the ECO)
     - 7ec31f6
     - sign-off (PASS, both)
     - +0.180
     - 0.000
     - +0.188 / +0.051
     - 0
     - 0
     - 2,841,874
     - ``release.rst``, ``eco.rst``
   * - 1.2 trial to placement
     - 8ff5504
     - legalization
     - (not timed)
     - (not timed)
     - (not timed)
     - (not run)
     - (not run)
     - (not read)
     - ``tapeout.rst``
   * - 1.2 stage, sign-off without bench, DRC and LVS
     - 8ff5504
     - sign-off (goals failed on the bench figures only)
     - +0.179
     - 0.000
     - +0.188 / +0.051
     - 0
     - (stopped)
     - (not read)
     - ``tapeout.rst``
   * - 1.2 with the clock input buffer, sign-off without bench, DRC and LVS
     - 9580766
     - sign-off (goals failed on the bench figures only)
     - +0.179
     - 0.000
     - +0.188 / +0.051
     - 0
     - (not run)
     - 2,869,895
     - ``tapeout.rst``
   * - release 1.2, first attempt, two sign-off runs side by side
     - 9580766
     - stopped in sign-off at 46.6 GB of memory
     - (not read)
     - (not read)
     - (not read)
     - (not read)
     - (not run)
     - (not read)
     - ``release.rst``
   * - release 1.2, clean clone, recorded (1.0, 1.1 and 1.2)
     - febc862
     - sign-off (PASS, all three)
     - +0.179
     - 0.000
     - +0.189 / +0.051
     - 0
     - 0
     - 2,869,895
     - ``release.rst``, ``tapeout.rst``
   * - 1.3 trial, edit and routing of the touched nets with every other wire held
     - 7bab635
     - final database (frozen alone: 13 of 13, 11 nets rerouted)
     - +0.260 (flow)
     - 0.000
     - +0.160 / +0.060 (flow)
     - 0
     - 0 on the routed nets
     - 2,869,895
     - ``revision.rst``
   * - release 1.3, first attempt
     - 9fc95bf
     - sign-off (FAIL: 1.3 sources and synthesis not built; every layout check passed)
     - +0.179
     - 0.000
     - +0.189 / +0.051
     - 0
     - 0
     - 2,869,895
     - ``release.rst``
   * - release 1.3, clean clone, recorded (1.3 in full, 1.0 to 1.2 rebuilt and faults)
     - 9789bf2
     - sign-off (PASS)
     - +0.179
     - 0.000
     - +0.189 / +0.051
     - 0
     - 0
     - 2,869,895
     - ``release.rst``, ``revision.rst``
   * - 1.3 routed database timed at 5.5555 ns (grade's constraints)
     - a1d4435
     - timing only
     - -0.357
     - -35.19
     - (not judged)
     - (routed)
     - (as 1.3)
     - 2,869,895
     - ``grade.rst``
   * - grade run 1: 1.3's RTL, base settings
     - (settings before a1d4435)
     - global route (4 gcells over)
     - -0.300
     - -58.90
     - +0.070 fast
     - 4
     - (not run)
     - 2,546,379 at synthesis
     - ``grade.rst``
   * - grade run 4: SRAM lead 0.75 ns, Metal2/Metal4 reserve
     - (settings before a1d4435)
     - detailed route
     - -0.263
     - -6.68
     - (met)
     - 0
     - 0
     - 2,546,379 at synthesis
     - ``grade.rst``
   * - grade run 5: earliest capture lead, read nets kept, port registers
     - a1d4435
     - detailed route; sign-off slack, clocks, electrical
     - -0.180 (sign-off -0.041, recovery -0.014)
     - -0.43
     - +0.046 (sign-off)
     - 0
     - 0
     - 2,546,379 at synthesis
     - ``grade.rst``
   * - grade run 7: all layout settings, 1.3's RTL
     - b1bc134
     - detailed route
     - -0.360
     - -3.47
     - +0.070 fast
     - 0
     - 0
     - 2,546,379 at synthesis
     - ``grade.rst``
   * - grade run 10: patches 01 to 05, timing ECO on sign-off's extraction
     - eb07593
     - timing ECO, fill; sign-off slack
     - +0.110 (flow), +0.061 (sign-off)
     - 0.000
     - +0.100 fast (flow), +0.108 (sign-off)
     - 0
     - 0
     - 2,875,602
     - ``grade.rst``
   * - grade, first full sign-off (stopped)
     - eb07593
     - sign-off (FAIL: frozen pins and pin order; later checks not reached)
     - (not reached)
     - (not reached)
     - (not reached)
     - 0
     - (not reached)
     - 2,875,602
     - ``grade.rst``
   * - grade run 11: 1.3's pins; second full sign-off (stopped)
     - f717ffb
     - sign-off (FAIL: electrical port_buffers at ``vrst_n``; decks not reached)
     - +0.016 (sign-off)
     - 0.000
     - +0.138 (sign-off)
     - 0
     - (not reached)
     - 2,871,833
     - ``grade.rst``
   * - grade, third full sign-off (layout of b9a9e93)
     - 44b2980
     - sign-off (FAIL: goals clock skew 0.585 ns, coverage, record; 30 passed)
     - +0.016 (sign-off)
     - 0.000
     - +0.137 (sign-off)
     - 0
     - 0
     - 2,871,833
     - ``grade.rst``
   * - grade run 12: macro clock taps, spare cells
     - 178f22b
     - sign-off slack, clocks, electrical (PASS)
     - +0.036 (sign-off)
     - 0.000
     - +0.129 (sign-off)
     - 0
     - 0 (router)
     - 2,891,654
     - ``grade.rst``
   * - release 2.0, first run, clean clone (1.3 in full, then the grade)
     - 128ff45
     - sign-off (1.3 PASS; grade FAIL: parasitics on ``spare_2_1_tie2``, stopped in the decks)
     - +0.179 (1.3)
     - 0.000
     - +0.051 (1.3)
     - 0
     - 0 (1.3)
     - 2,869,895 (1.3)
     - ``release.rst``
   * - release 2.0, second run, clean clone, recorded (``make signoff-grade``)
     - 5d0da3c
     - sign-off (PASS); view read-back FAIL, 16 to 20 ps over at slow
     - +0.036
     - 0.000
     - +0.356 / +0.129
     - 0
     - 0
     - 2,891,654
     - ``release.rst``, ``grade.rst``
   * - grade run 13: clock input buffer
     - b3da43b
     - sign-off slack, clocks, electrical, parasitics (PASS); views within 2.6 ps
     - +0.052 (sign-off)
     - 0.000
     - +0.355 / +0.128 (sign-off)
     - 0
     - 0 (router)
     - (not read)
     - ``grade.rst``
   * - release 2.0, third run, clean clone, recorded (``make signoff``: 1.3 in full, then the grade)
     - 806155c
     - sign-off (1.3 PASS; grade FAIL: ``rebuilt`` on the stale ``views/2.0`` LEF, 30 checks
       passed); grade view read-back pass, within 2.6 ps
     - +0.052
     - 0.000
     - +0.355 / +0.128
     - 0
     - 0
     - 2,892,677
     - ``release.rst``, ``grade.rst``
   * - release 2.0, fourth run, clean clone, recorded (``make signoff``: 1.3 in full, then the
       grade); the release run of 2.0
     - 6b63dd3
     - sign-off (1.3 PASS, 31 checks; grade PASS, 31 checks); both view read-backs pass, the
       grade's within 2.6 ps
     - +0.052
     - 0.000
     - +0.355 / +0.128
     - 0
     - 0
     - 2,892,677
     - ``release.rst``, ``grade.rst``
   * - release 2.0, the grade's sign-off command again in full with its second fault, on the
       fourth run's clone and build
     - 4e1cb5a
     - sign-off (grade PASS, 31 checks, faults 2 of 2)
     - +0.052
     - 0.000
     - +0.355 / +0.128
     - 0
     - 0
     - 2,892,677
     - ``release.rst``
   * - 1.3 fix edit, first trials (kernel hold on the busy flag, ready gated at its D input)
     - (working build, before 8bd645d)
     - final database; sign-off ``--only slack`` FAIL
     - -0.163 to -0.313 (flow); -0.064 (sign-off)
     - -0.470 (flow, at worst)
     - +0.160 / +0.060 (flow)
     - 0
     - 0 on the routed nets
     - 2,869,895
     - ``fixes.rst``
   * - 1.3 fix edit with the clear stage, 19 spares, 51 nets
     - 6618162
     - final database; ``--only`` crossings, frozen, clocks, slack, electrical, rtl (frozen: the clear
       stage, then under except)
     - +0.181 (sign-off)
     - 0.000
     - +0.179 / +0.055 (sign-off)
     - 0
     - 0 on the routed nets
     - 2,869,895
     - ``fixes.rst``
   * - 2.0 with the fixes, first layout (two-stage synchronizer)
     - 4810bf2
     - final database (flow)
     - +0.090 (flow)
     - 0.000
     - +0.280 / +0.120 (flow)
     - 0
     - 0
     - (not read)
     - ``fixes.rst``
   * - 2.0 with the fixes and the clear stage
     - 6618162
     - detailed routing (stopped: two slot input paths above the fixed 3.9 ns budget), then final
       database with each macro's own input budget
     - -0.090 at routing, +0.050 final (flow)
     - -0.220 at routing, 0.000 final
     - +0.250 / +0.110 (flow)
     - 0
     - 0
     - 2,892,163
     - ``fixes.rst``
   * - release 1.3 and 2.0 with the fixes, fifth run, clean clone, recorded (``make signoff``: 1.3 in
       full, then the grade); the release run of both
     - 533d98b
     - sign-off (1.3 PASS, 31 checks; 2.0 PASS, 31 checks); both view read-backs pass
     - +0.181 / +0.050
     - 0.000
     - +0.179 / +0.055 and +0.308 / +0.115
     - 0
     - 0
     - 2,869,895 / 2,892,163
     - ``release.rst``, ``fixes.rst``
