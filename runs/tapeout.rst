Release 1.2 tape-out database
=============================

Release 1.2 is a stage on the routed 1.1 database before fill (``doc/floorplan.rst``, Release 1.2
stage). It repairs the clock of the two 1.1 bank bits, places spare cells and, since the read-back
below, puts a clock input buffer beside the ``vclk`` pin. The runs below were made in the working
build; the sign-off figures of 1.2 come from the release run (Release 1.2 in ``runs/release.rst``).

Trial to placement and the goals
--------------------------------

``make tapeout-trial`` runs the stage to legalization and stops, with nothing routed. The trial of
the stage as first written, on a 1.1 database rebuilt in this build from the committed scripts,
reported:

.. code-block:: text

   tapeout: at placement 2306 cells added (2304 spares in 144 groups, 2 clock leaves), 0 removed,
   0 moved, 581 nets touched; spare area 27956 um2; utilization 0.6309 before, 0.6372 after

The 581 touched nets are the 576 tie nets of the spare groups and five clock nets. Its clock
report at placement estimated the shadow bit at 2.161 ns (slow, late), against 2.117 ns for the
latest 1.0 group, which left open whether the new leaf buffer would raise the skew. The goals were
set from these figures and committed with the stage in 8ff5504, before the first full run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
     - Goal
     - Reason
   * - ``cells_added``
     - 2,306
     - at most 2,400
     - room for antenna diodes and hold buffers of the routing step
   * - ``cells_removed``
     - 0
     - at most 0
     - the stage removes nothing
   * - ``cells_moved``
     - 0
     - at most 0
     - every 1.1 cell stays locked
   * - ``nets_rerouted``
     - 581 touched
     - at most 1,200
     - the router reroutes up to one neighbour for each touched net
   * - ``clock_skew_ns``
     - none at placement
     - at most 0.40
     - 1.0's figure, 0.385 ns
   * - ``clock_slew_ps``
     - none at placement
     - at most 70
     - 1.0's figure, 65 ps

A first attempt put 119 groups on the grid, since a group whose square's centre fell under a macro,
channel or strip was dropped. Trying the nearest clear point of the square (a quarter and 0.4 of a
step off the centre) gave 144 groups; the committed trial is that second one.

Spare map
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - grid
     - 17 columns by 11 rows, 153.7 by 156.7 um squares over the core
   * - groups
     - 144; the other 43 squares have no clear point for a group
   * - cells in a group
     - 12 spares and 4 tie cells: two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two
       ``sg13g2_inv_1``, ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
       ``sg13g2_xor2_1``, the clock leaf ``sg13g2_inv_4``, ``sg13g2_sdfrbpq_1`` and four
       ``sg13g2_tielo``
   * - cells
     - 2,304 (2.0% of the 115,236 placed cells of 1.1)
   * - area
     - 27,956 um2
   * - utilization
     - 0.6309 before, 0.6372 after (fill left out)
   * - tied inputs
     - 3,888 of 3,888, each on a tie net of its own group with at most eight loads

The clock tree ends 1,208 of its 1,724 branches in ``sg13g2_inv_4``, so the spare clock leaf is
that inverter. The floorplan check on the 1.2 layout read the map and passed: 144 spare flip-flops
off the chains, 12,739 of 12,739 scan flip-flops on them, no spare output driving a load.

.. image:: spares_1_2.png
   :width: 600

Clock repair
------------

.. code-block:: text

   u_config.shadow_output_range$_DFF_PN0_ from eco__000843_ to clkbuf_repair_0 (sg13g2_buf_2)
     on eco__000843_, below u_config.u_range_gate.u_cell
   u_config.out_output_range$_DFF_PN0_ from _000832_ to clkbuf_repair_1 (sg13g2_inv_4)
     on clknet_3_4__f__000832_, a sibling of clkbuf_leaf_18__000832_

The clock figures of the three releases, from their release runs: sign-off's skew over every
register and clock-pin slew at typical, and the flow's own register clock report (nominal
extraction, slow corner, late arrival, ``reports/final_register_clocks.txt``) for the bank bits.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - 1.2
   * - ``clock_skew_ns`` (sign-off)
     - 0.385
     - 0.785
     - 0.386
   * - ``clock_slew_ps`` (sign-off)
     - 65
     - 110, at ``shadow_output_range``
     - 65
   * - register arrivals, flow (ns)
     - 1.648 to 2.049
     - 1.282 to 2.054
     - 1.720 to 2.121
   * - ``out_output_range`` (ns)
     - none
     - 1.282, on the output gate's root net
     - within its gate's other registers, 1.867 to 1.930
   * - ``shadow_output_range`` (ns)
     - none
     - 1.811, straight from its gate
     - 2.048, behind its leaf buffer
   * - clock latency, sign-off slow (ns)
     - 1.85
     - 1.86
     - 1.93

Every 1.2 arrival is about 0.07 ns later than in 1.1 because of the clock input buffer (below).
The shadow bit stays inside the spread that the 1.0 registers set.

Views at the corners and the clock input buffer
-----------------------------------------------

The corner extraction (``flow/extract_corner.tcl``) runs in OpenROAD from the final DEF with the
kit's rules, sign-off's cut resistances (Cont 22, Via1 to Via4 20, TopVia1 4 and TopVia2 2.2 ohm)
and capacitance scaled by 1.12 and 0.88. Its typical SPEF of the 1.1 layout was the same as
sign-off's apart from the date line. The layout tool's own extractor was tried first and left port
slacks up to 21 ps apart from sign-off's at the slow corner, so it is not used for the views.

Read back against sign-off runs of the same layouts (``make read-signoff``), the largest amount by
which a model's slack exceeded sign-off's at a port with a budget:

.. list-table::
   :header-rows: 1

   * - Views
     - Slow, setup / hold (ps)
     - Typical (ps)
     - Fast (ps)
     - Result
   * - 1.1, nominal extraction (``views/1.1``)
     - +178.7 / +11.0
     - +29.6 / +29.4
     - +19.5 / +59.6
     - fail, 380 port slacks over 15 ps
   * - 1.1 layout, corner extraction
     - +16.4 / +16.1
     - +14.7 / +13.4
     - +10.5 / +9.6
     - fail, 170 port slacks over 15 ps at the slow corner
   * - 1.1 layout with ``vclk`` routed again, corner extraction (against flat timing)
     - +15 / +15
     - not read
     - not read
     - at the bound
   * - 1.2, corner extraction, clock input buffer
     - +2.6 / +2.6
     - +3.4 / +2.3
     - +1.1 / +1.0
     - pass

Every input read more setup and every output more hold in the 1.1 corner models, by nearly the
same amount: the model's clock came late. Flat timing with the corner SPEF gave sign-off's slacks
to within 0.5 ps, so the error was the model's. A timing model lumps what its clock pin carries,
and the 1.1 pin carried the 393 um wire to the tree's root, 428 ohm at sign-off's extraction
against 305 ohm in 1.0, whose corner models passed with 11.1 ps. The 1.1 router had moved that
wire. Routing it again gave 386 ohm and about 15 ps, still at the bound. An ``sg13g2_buf_16``
beside the pin now drives the wire, so the pin carries 0.020 pF in the slow model instead of
0.090 pF, and the clock arrives about 0.07 ns later at every register. ``vrst_n`` stays outside the
bound (its maximum delay ends at the reset synchronizer, and the model's recovery arc carries the
clock latency), and ``vtg_line_start``, given a lumped 0.271 pF at slow, reads 66.5 ps less setup
and 61.8 ps more hold than sign-off.

Development sign-off runs
-------------------------

Partial runs of the sign-off command on the working build, before the release run:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result
   * - stage without the input buffer
     - every check but lock, bench, coverage, mutants, DRC, LVS, rebuilt and record
     - all passed; goals failed only on the bench figures, which those checks make. Skew 0.386 ns,
       slew 65 ps, 2,306 added, 1,141 rerouted, setup +0.179 ns, hold +0.051 ns
   * - the same layout
     - DRC and LVS
     - LVS passed; DRC was stopped after 58 minutes, when the first release run needed the memory
   * - stage with the input buffer
     - as the first, without gatesim, rtl, crossings, macros and grid, with rebuilt and power
     - all passed but goals on the bench figures; 2,307 added, 1,142 rerouted, skew 0.386 ns,
       slew 65 ps, latency 1.927 ns, power 106.7 mW
