Global and detailed routing
===========================

Signals route on Metal2 to Metal5, with Metal1 left to the cells' pins and rails.

Layer reserves
--------------

With 65%, 50%, 15% and 15% of Metal2 to Metal5 held back, 72 global-route cells exceeded the
reduced capacity by 86 tracks, all with free tracks left. The one hot spot lay north of the luma
pair 3 and 4, where the read data of the luma slots meets the window. Average use was 24 to 27%
a layer, so the overflow was against the reserve alone.

.. list-table::
   :header-rows: 1

   * - Reserve, Metal2 / 3 / 4 / 5
     - Cells over
     - Tracks over
     - Tightest spot
   * - 0.65 / 0.5 / 0.15 / 0.15
     - 72
     - 86
     - 103%
   * - 0.65 / 0.3 / 0.15 / 0.1
     - 25
     - 28
     - 108%
   * - 0.5 / 0.25 / 0.1 / 0.05
     - 0
     - 0
     - 111%

The last was kept. On the RTL after the one-beat-row fix one global-route cell on Metal2 at the
north-west corner of luma slot 4's pin edge overflowed by one track (capacity 11, demand 12),
where the slot's pins meet the channel between the inner pairs. The Metal2 reserve was lowered to
45%, which leaves Metal2's average use at 27.5%, and the route was clean.

A clean route writes no congestion report, so a stale report from an earlier run had failed the
stage with 43 markers. The stage deletes the reports before routing.

Routed result
-------------

Commit 7861131, ``DIRECTIONS`` 16, 100,015 cells at synthesis, die 2,643.84 x 1,780.38 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Detailed route
   * - Overflow
     - 0
     - (not applicable)
   * - Router DRC violations
     - (not applicable)
     - 0
   * - Unrouted nets
     - (not applicable)
     - 0
   * - Antenna violations
     - 0
     - 0
   * - Setup WNS, slow (ns)
     - +0.33
     - +0.25
   * - Hold WNS, slow / fast (ns)
     - +0.25 / +0.10
     - +0.15 / +0.07
   * - Shift mode setup / hold WNS (ns)
     - (not run)
     - +9.43 / +0.07

The figures are the flow's own reports with parasitics estimated from the routes. The sign-off
run extracts its own and is recorded in signoff.rst.

.. image:: route.png
