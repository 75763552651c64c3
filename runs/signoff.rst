Sign-off runs
=============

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
