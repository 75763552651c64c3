Release 1.3 metal-only revision
===============================

Release 1.3 is a metal-only revision of the filled, final 1.2 database (``doc/floorplan.rst``,
Release 1.3 revision). It makes black lines follow ``OUTPUT_RANGE`` and gives the strobe pin one
small load, with three of the spares that 1.2 placed. The trial below was made in the working
build, on a 1.2 database whose DEF and netlist are byte for byte those of the 1.2 release run; the
sign-off figures come from the release run (Release 1.3 in ``runs/release.rst``).

Read first
----------

The 1.2 slack at the two endpoints that the revision changes, from the 1.2 release run's sign-off
timing (``build/signoff/oneida_scl_1_2/timing``), in ns:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup, func, slow
     - Hold, func, fast
     - Hold, shift, fast
   * - ``u_blend.m_axis_tdata[4]`` D
     - +0.508 (from ``directional_part[1]``)
     - +0.556 (from ``valid[8]``)
     - +0.556
   * - ``line_start`` D
     - +1.813 (from ``vtg_line_start``)
     - +0.301
     - +0.301

The gates at the register's input in the 1.2 netlist, from the D pin back:

.. code-block:: text

   u_blend.m_axis_tdata[4] D <- rebuffer23559 sg13g2_inv_8 (2595.84, 850.50)
     <- rebuffer23558 sg13g2_inv_8 (2565.60, 740.88)
     <- eco_158762_ sg13g2_and2_2 (2562.72, 740.88)
          A <- rebuffer23665 sg13g2_inv_4 <- remap24074 sg13g2_nand2_2 <- ... luma rounding and clip,
               with black[8] entering through eco_087796_ and remap23712 into remap23848
          B <- net12761 <- rebuffer12761 sg13g2_inv_1 <- _000843_ <- _088071_ sg13g2_inv_1
               <- fanout16857 sg13g2_buf_1 <- u_blend.valid[8]

``black[8]`` already forces the luma side high, so the bit's final gate is an AND of that side
and the valid flag, as the design review noted. With 0.508 ns at the luma side, the plan's early
side was kept: the valid input B becomes valid and not (black and full range). ``net12761`` also
feeds ``m_axis_tvalid`` and ``eco_088301_``, so its inverter keeps two loads.

The strobe net as routed in 1.2 (50 wiring lines): from the ``vtg_line_start`` pin (Metal3,
2653.08, 529.62) a Via3 and a 6.3 um Metal4 stub reach a Via4 at (2652.96, 523.32); Metal5 runs
857 um west to a second Via4 at x 1795.68; Metal3 continues west past the antenna diode
``ANTENNA_2`` (``sg13g2_antennanp`` at 1788.96, 521.64) to the repair buffer ``rebuffer2442``
(``sg13g2_buf_2`` at 1339.68, 521.64), which drives ``line_start`` at (337.92, 219.24).

The inverted range nearest the output register is ``eco__000893_`` (its loads at x 2479 to 2513).
Its wire runs on Metal5 too, so rerouting it whole would change a held mask; the revision keeps its
wire but for one Metal4 stretch (below).

Trial and goals
---------------

The stage was first run in the working build before any full run. The edit
(``reports/revision_edit.txt``):

.. list-table::
   :header-rows: 1

   * - Spare
     - Pin
     - From
     - To
     - Reaches
   * - ``spare_16_4_aoi0`` (2580.00, 729.54)
     - A1, A2, B1
     - ``spare_16_4_tie1``
     - ``u_blend.black[8]``, ``eco__000893_``, ``_000843_``
     - the flip-flop ``black[8]`` 152 um away, the range's loads 283 to 294 um, ``_088071_`` 116 um
   * - ``spare_16_4_aoi0``
     - Y
     - open
     - ``black_range_valid``
     - ``eco_158762_`` B, 29 um (moved from ``net12761``)
   * - ``spare_16_3_inv0`` (2573.28, 567.00)
     - A
     - ``spare_16_3_tie1``
     - ``vtg_line_start``
     - the pin, 117 um
   * - ``spare_16_3_inv0``
     - Y
     - open
     - ``strobe_inverted``
     - ``spare_16_3_leaf0`` A, 12 um (moved from ``spare_16_3_tie2``)
   * - ``spare_16_3_leaf0`` (2584.80, 567.00)
     - Y
     - open
     - ``strobe_buffered``
     - ``ANTENNA_2`` A, 841 um, and ``rebuffer2442`` A, 1,290 um, both moved from
       ``vtg_line_start``

``make revision-equivalence`` proved the edited netlist equal to the 1.3 synthesis (eqcheck exit 0
on both proofs) before any routing. The trial's figures:

.. code-block:: text

   revision: 3 spares used, 11 nets touched
   scratch: strobe_buffered keeps 48 of 50 wiring lines of vtg_line_start; 2 lines between 1 held
     vias are routed again as strobe_buffered_link with spare_16_3_leaf0/Y
   scratch: eco__000893_ keeps 47 of 48 wiring lines of eco__000893_; 1 lines between 2 held vias
     are routed again as eco__000893__link with spare_16_4_aoi0/A2
   scratch: 116598 nets held as special nets, 11 regular nets, 3 link pins
   revision route: 11 nets routed, 0 violations on them, 4324 between held wires alone
   route: 0 violations, 0 unrouted nets, 0 antenna violations
   final setup slow worst 0.260, hold fast worst 0.060 (the same as 1.2 in the flow)

The 11 touched nets are ``_000843_``, ``eco__000893_``, ``u_blend.black[8]``, ``net12761``,
``vtg_line_start``, the three new nets and three spare tie nets. New paths in the flow's
extraction: ``m_axis_tdata[4]`` +0.583 ns setup (slow) and +0.410 ns hold (fast), ``line_start``
+1.814 and +0.397 ns. Slews: 0.149 ns at ``spare_16_4_aoi0/Y``, 0.101 ns at ``spare_16_3_inv0/Y``,
0.408 ns at ``spare_16_3_leaf0/Y`` on the 1.3 mm wire, 0.053 ns at the pin. The masks changed
(``make revision-masks``, shapes that differ from the 1.2 GDS):

.. code-block:: text

   differs Metal1 8/0 35 shapes
   differs Metal2 10/0 105 shapes
   differs Via1 19/0 27 shapes
   differs Via2 29/0 42 shapes
   differs Metal3 30/0 74 shapes
   differs Via3 49/0 9 shapes
   differs Metal4 50/0 14 shapes
   mask_diff: held layers unchanged

The comparison's first line, "41 placements added, 37 removed", counts the GDS's via cells, which
the merge places in the top cell like cells. Listed by cell name from the 1.2 and 1.3 GDS files of
a clean-clone ``make ci`` of a1d4435, the 41 added placements are 13 ``VIA_Via1_XY``,
2 ``VIA_Via1_YY``, 20 ``VIA_Via2_YX`` and 6 ``VIA_Via3_XY``, and the 37 removed ones are
6 ``VIA_Via1_XY``, 6 ``VIA_Via1_YY``, 22 ``VIA_Via2_YX`` and 3 ``VIA_Via3_XY``. None is a
standard cell or a macro, as the frozen placement check also holds.

The goals were set from these figures and committed with the stage in 7bab635, before the first
full run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
     - Goal
     - Reason
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
     - 0
     - a metal-only revision
   * - ``nets_rerouted``
     - 11 touched
     - at most 15
     - a margin of four for a count that also takes nets whose driver moved to a new net
   * - ``clock_skew_ns``, ``clock_slew_ps``
     - as 1.2
     - at most 0.40 and 70
     - 1.2's goals

The frozen table holds Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and TopVia2 through ``layers``
and keeps ports, pins, pin order, outline, placement, base layers and the clock tree of the filled
1.2 DEF, with no ``except``. A ``--only frozen`` run on the trial passed 13 of 13 items with 11 nets
rerouted.

Spares after the revision
-------------------------

The floorplan check of the trial's layout (``make revision-check-def``):

.. code-block:: text

   ok    3883 of 3883 spare input pins tied to a tie cell of their group
   ok    0 spare outputs driving a load
   ok    3 of 3 used spares of the map are logic with every input off its tie net and a load
   note  used spares by master: sg13g2_inv_1 1 sg13g2_inv_4 1 sg13g2_a21oi_1 1
   note  free spares by master: sg13g2_nand2_1 288 sg13g2_nor2_1 288 sg13g2_inv_1 287
         sg13g2_mux2_1 144 sg13g2_a21oi_1 143 sg13g2_o21ai_1 144 sg13g2_xor2_1 144 sg13g2_inv_4 143
         sg13g2_sdfrbpq_1 144

It failed once on a copy with ``spare_0_0_inv0`` A moved from its tie net to a live net
(``FAIL  3882 of 3883 spare input pins tied to a tie cell of their group spare_0_0_inv0/A``), which
is the 1.3 configuration's fault ``unlisted_spare_rewired``.

The strobe pin
--------------

The pin net is the pin and the input of ``spare_16_3_inv0``, routed on Metal3 and Metal4. Its
antenna ratio (``reports/revision_antenna_strobe.txt``): cumulative area ratio 32.79 on Metal4
against 200, and 1.63 on Metal3. The models give the pin 0.0194 pF at the slow corner and 0.0161 pF
at the fast one, against 0.2707 and 0.2138 pF in 1.2.

Picture
-------

.. image:: revision_1_3.png
   :width: 400

The east edge from x 2470 um to the die edge and y 500 to 840 um (``make revision-picture``): the
1.3 wiring on Metal1 to Metal5 in grey (Metal5 and Via4 in light blue), shapes that 1.3 adds in red,
shapes that it removes in blue, and the three used spares in green. The loop at the bottom right is
the new pin net and the strobe link beside it, both ending at the pin's corner.

What failed on the way
----------------------

* The first scratch DEF was refused by the DEF reader: a held patch of 0.005 by 0.175 um had both
  sides odd. Such patches grow by one database unit in the scratch design alone.
* The first cut of ``eco__000893_`` was a Metal5 wire between two Via4s, because the search for the
  part to route again held only the vias. It would have changed Metal5; the router's report showed
  the link pins on both Via4s. Wires on held layers are now held as well, and the cut is the Metal4
  stretch.
* The first final session timed with ideal clocks (setup +0.060 ns, hold -0.350 ns), since it set
  the flag that makes the constraints propagate clocks after reading them.
* ``net12761`` was taken for the valid flag's private buffer; it has two more loads, so
  ``rebuffer12761`` keeps working and no cell is left without a load.
* The first mask comparison, against the 1.2 GDS left in the working build from an earlier build,
  reported Via4 and Metal5 different and failed, as the check should on a wrong start; against a GDS
  merged from the 1.2 release database it reports the held layers unchanged.
* The scratch router lists 4,324 violations between held wires alone (off-grid ends of the grown
  patches and the special wires' end rules); none names a routed net. The sign-off DRC judges the
  final GDS.

Sign-off
--------

The release run (``runs/release.rst``, Release 1.3) gave SIGNOFF PASS for 1.3 with 31 checks,
among them frozen 13 of 13, goals 10 of 10, rebuilt 6 of 6 and faults 2 of 2. Its figures against
the 1.2 release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - worst setup, func, slow
     - +0.179 ns, ``u_input.row[3]`` to ``u_input.s_axis_tready``
     - the same path, +0.179 ns
   * - worst hold, func and shift, fast
     - +0.051 ns, ``chroma_pair[14]`` to the chroma slot 0 SRAM's ``A_DIN[46]``
     - the same path, +0.051 ns in both modes
   * - ``m_axis_tdata[4]`` setup, func, slow
     - +0.508 ns from ``directional_part[1]``
     - +0.508 ns, the same path
   * - ``m_axis_tdata[4]`` hold, func, fast
     - +0.556 ns from ``valid[8]``
     - +0.445 ns from ``black[8]``, through the new gate
   * - ``line_start`` setup, func, slow
     - +1.813 ns
     - +1.613 ns, with the two inverters
   * - ``line_start`` hold, func, fast
     - +0.301 ns
     - +0.384 ns
   * - latency, line time, frame interval
     - 21 cycles, 1,940 cycles, 24 of 24 strobes
     - the same
   * - power, workload run
     - 106.698 mW
     - 106.698 mW
   * - IR drop
     - 0.14% (1.68 mV)
     - 0.14% (1.68 mV)
   * - clock skew, slew, latency
     - 0.386 ns, 65 ps, 1.93 ns
     - 0.386 ns, 65 ps, 1.93 ns
   * - frozen figures
     - (against 1.1) 2,307 added, 1,142 nets rerouted
     - 0 added, removed, moved or resized, 11 nets rerouted; ports, pins, pin order, outline,
       placement, base layers and clock tree of 1.2 kept, Metal5, TopMetal1, TopMetal2, Via4,
       TopVia1 and TopVia2 unchanged
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean

The 1.3 views were read back against this run at every budgeted port in both modes and all three
corners (``make revision-read-signoff``): the models' slack stays within 3.4 ps of sign-off's, and
``vtg_line_start``, judged from this release, reads -1.3 ps setup and -1.8 ps hold against
sign-off at the slow corner, +0.5 and 0.0 ps at the fast one (1.2: 66.5 ps less setup and 61.8 ps
more hold at slow). ``vrst_n`` alone stands outside the bound, for the reason that the read-back
prints. The mask comparison of the release run's GDS files gave the same seven changed layers as
the trial, with the held layers unchanged.
