Sign-off runs
=============

Release run
-----------

Commit 0150ee3, the die at 1.5:1, built from a clean clone by ``make signoff
SIGNOFF_FLAGS=--record`` and recorded in ``runs/signoff.csv``. It gave SIGNOFF PASS with every
check passing or not applicable (``runs/release.rst`` has the summary, the duration and the
figures against the previous record). The paths below come from its reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` under the sign-off's build folder). Times are in
ns. The launch and capture columns give the clock arrival at the two registers' clock pins, the
capture one taken back by a period for setup.

Worst setup paths, func, slow corner:

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 8 8 16

   * - Slack
     - Start
     - End
     - Launch
     - Capture
     - Limited by
   * - +0.226
     - ``u_tensor.direction[3]``
     - ``u_steering.directional_value[4]``
     - 1.896
     - 1.737
     - clock to Q of 0.98 on an sdfrbpq_1 driving 147 fF, and a nand4_1 of 1.30 into 66 fF
   * - +0.246
     - ``u_steering.line_phase[3]``
     - ``u_steering.g_direction[9].u_interpolator.g_sloped.line_offset[8]``
     - 1.903
     - 1.676
     - 14 stages of the offset subtraction, xnor2_1 and xor2_1 of 0.58 to 0.64 each
   * - +0.261
     - ``u_polyphase.chroma_patch_s3[122]``
     - ``u_polyphase.u_chroma_filter.product_s4[3][3][19]``
     - 1.927
     - 1.727
     - 26 stages of the multiplier, none slower than 0.49
   * - +0.262
     - ``u_line_buffer.row_slot[0][0]``
     - ``u_window.g_entry[0].chroma_held[6]``
     - 2.152
     - 1.757
     - an and3_2 select driving 220 fF, and 0.40 of clock skew against it
   * - +0.264
     - ``u_steering.directional_value[2]``
     - ``u_blend.directional_part[17]``
     - 1.882
     - 1.694
     - two inv_2 stages driving 160 and 114 fF on the way into the blend

The clock reaches each of these registers through 12 to 16 stages, 1.7 to 2.2 ns at the slow
corner, and through one of the clock gates (``u_tensor``, ``u_steering``, ``u_polyphase``,
``u_blend``, the window's entry gates) on every side but the launch of the fourth. The 5% late
derate on the launch clock and the early one on the capture clock open 0.16 to 0.40 ns between
them, of which the shared part of the tree gives back only 0.035 to 0.117 ns as reconvergence
pessimism, since the two branches part near the root or just below the gate. On top of that come
setup times of 0.34 to 0.49 ns, taken at the slow slews of the data. Next, in that order: a
shallower tree below each gate (``u_steering``'s has seven levels below the gate), so
that less of the insertion delay is derated; size up the direction register of the first path
(sdfrbpq_2, or a copy for each half of its fanout) and split its nand4_1; split the slot select's
and3_2 of the fourth into one gate for each group of loads. The second and third are arithmetic
and gain only from the clock.

Worst hold paths, fast corner. The func and shift modes give the same five paths, to within
0.1 ps, since ``scan_en`` held high changes no data path into an SRAM:

.. list-table::
   :header-rows: 1
   :widths: 10 34 20 8 8 8 12

   * - Slack, func / shift
     - Start
     - End
     - Launch
     - Capture
     - Hold time
     - Data path
   * - +0.0515 / +0.0515
     - ``u_input.g_group[2].chroma_pair[14]``
     - chroma slot 0 ``A_DIN[46]``
     - 0.837
     - 0.664
     - 0.370
     - 0.270
   * - +0.0557 / +0.0557
     - ``u_input.g_group[3].chroma_pair[13]``
     - chroma slot 0 ``A_DIN[61]``
     - 0.841
     - 0.664
     - 0.377
     - 0.278
   * - +0.0582 / +0.0582
     - ``u_input.g_group[3].chroma_pair[11]``
     - chroma slot 0
     - 0.841
     - 0.664
     - 0.363
     - 0.267
   * - +0.0735 / +0.0735
     - ``u_input.g_group[3].chroma_pair[7]``
     - chroma slot 0
     - 0.841
     - 0.664
     - 0.373
     - 0.291
   * - +0.0740 / +0.0741
     - ``u_input.g_group[3].chroma_pair[14]``
     - chroma slot 0
     - 0.841
     - 0.664
     - 0.380
     - 0.299

Each is a data input of chroma slot 0, whose view at the fast corner (the kit's -55 C one) asks
0.36 to 0.38 ns of hold. The SRAM's clock leads the unpacker's gated registers by 0.17 to 0.18 ns,
which is what the lead window asks, so hold rests on the 0.27 to 0.30 ns of the data path with
its repair buffers, against 0.05 ns of uncertainty. Next: a hold margin that applies to SRAM data
and address pins alone in the repair after the tree, so that these nets get one more delay cell
each, since the lead itself is bound from below by the read path.

First full run
--------------

The routed layout of commit 7861131 (RTL of commit 783a3ea, ``DIRECTIONS`` 16), with every check
of the sign-off command, the IHP extra DRC rules included, on 8 threads. It took 68 minutes, 41 of
them in DRC.

::

    FAIL  crossings    1 of 2 items passed, 139 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry: vrst_n (asynchronous) to
            u_reset_sync.stages[1] (vclk)
    PASS  drc          3 of 3 items passed, 4096 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for oneida_scl: run once with --record
    SIGNOFF FAIL oneida_scl (not signed off): 28 passed; failed: crossings, record;
    not applicable: frozen, rebuilt, levels, faults

Every other check passed: bench, gate simulation of every run on both netlists, coverage (lines
100%, branches 98.7%), mutants (26 of 30 and 18 of 20 in control), equivalence, structure, timing
in both modes at all three corners, electrical, clocks, placement, routing, antennas, grid, power,
IR drop, DRC and LVS.

The only crossing is the reset, which the specification calls asynchronous and which enters
through the two-stage synchronizer. It was listed in the configuration as a reset crossing. The
record check needs a first run with ``--record``.

.. list-table:: Figures of the first full run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast (ns)
     - +0.178 / +1.704 / +2.135
   * - Hold slack, func, slow / typical / fast (ns)
     - +0.200 / +0.124 / +0.056
   * - Setup slack, shift, slow (ns)
     - +9.573
   * - Hold slack, shift, fast (ns)
     - +0.056
   * - Clock latency, slow (ns)
     - 2.00
   * - Clock skew, registers of the level (ns)
     - 0.508
   * - Clock slew at typical (ps)
     - 65
   * - Static IR drop
     - 0.216% (2.6 mV)
   * - Power, workload run
     - 108.6 mW, of which clock 21.1 mW and macros 14.0 mW
   * - Cells at synthesis / placed
     - 100,015 / 114,643
   * - Utilization after routing
     - 63.0%
   * - Router violations / DRC markers
     - 0 / 0
   * - Latency, line time, frame interval (bench)
     - 21 cycles, 1,940 cycles, 24 strobes

The clock skew figure counts the registers alone. The SRAM clocks lead their capture registers by
the planned skew by design, and the project's clock report (``flow/clock_report.tcl``) gives each
macro's lead, 0.37 to 0.59 ns in this run.

The power figure rests on activity from a simulation without cell delays, so glitch power is
left out.

Second full run, built from a clean checkout
--------------------------------------------

Commit e06dd69, with the reset crossing listed, built from an empty build folder (``make finish
views``) and run with ``--record``, which wrote ``runs/signoff.csv``. It took 80 minutes on 8
threads, of them about 55 minutes in DRC with the extra rules. The layout came out the same as in
the first run, with the same figures.

::

    PASS  crossings    3 of 3 items passed, 151 s
    PASS  slack        36 of 36 items passed, 234 s
    PASS  gatesim      24 of 24 items passed, 524 s
    PASS  ir           2 of 2 items passed, 1304 s
    PASS  lvs          11 of 11 items passed, 1442 s
    PASS  drc          3 of 3 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oneida_scl: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable in a checkout that has no copy of the locked limits beside it,
and passes in the project's own working copy. The record check compares later runs with
``runs/signoff.csv``.

A run between the two, on commit e910f7b, tried a non-default rule on the clock root and SRAM
clocks re-hung until each lead held within 0.03 ns of 0.5 ns. The flow's own timing passed, but the
sign-off failed one path by 0.068 ns:

::

    fail setup/func/slow_1p08V_125C: -0.067929 ns (at least 0),
    u_line_buffer.slot_valid[2]$_DFFE_PN0P_/Q to u_line_buffer.u_luma_slot1.u_macro/A_ADDR[5]

An early SRAM clock takes its lead from the setup of the SRAM's own inputs, and the re-hung clocks
moved the lead of luma slot 1 up. The run was stopped, and the flow went back to the clock tree of
commit 7861131, whose leads of 0.37 to 0.59 ns leave every SRAM input path positive.
