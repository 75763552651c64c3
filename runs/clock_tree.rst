Clock tree and the SRAM lead
============================

The plan clocks each SRAM 0.4 to 0.6 ns ahead of its read capture registers, because the read
(5.48 ns for the line slots and 5.59 ns for the kernel tables with OCV at the slow corner) and the
capture register's setup leave no margin in the 5.99 ns that remain of the period.

First tree
----------

A plain tree with clusters of eight sinks spent skew on timing by itself. Register latency ran
from 1.18 to 2.02 ns, skew was 841 ps, and the twelve macros led their capture registers by
anything from 0.00 to 0.83 ns.

::

    Latency 1177.2 - 2018.3 ps, skew 841.1 ps, largest slew at a register 101.4 ps

Fix: the macros are parked on a dummy net while the tree is built, the tree's skew is bounded at
0.15 ns, and each macro is then hung on the tree net above its capture registers whose arrival
gives the planned lead (``flow/clock_tree.tcl``). Register latency became 1.80 to 1.96 ns with a
tree skew of 70 to 104 ps.

Hanging the macros
------------------

With the buffer placed beside the tree net's driver, the wire to ``A_CLK`` was long and its slew
reached 0.34 ns (0.67 ns after repair on chroma slot 2, against a limit of 0.38 ns). The buffer
now sits at the macro's clock pin and a candidate net is rejected above 0.15 ns of slew at
``A_CLK``. A check for small clock nets without a tree had counted only buffers as tree cells,
while the tree builder also places inverters, so it buffered 1,385 leaf nets for nothing. Tree
cells are now buffers and inverters.

On the RTL after the one-beat-row fix, no single buffer on the tree gave luma slot 2 a lead
inside the window (0.387 ns on one net, 0.624 ns on the next). A second buffer in series is now
tried where one alone leads too far; three of the twelve macros take two.

.. list-table:: After the tree and repair, slow corner (commit 7861131)
   :header-rows: 1

   * - Figure
     - Value
   * - Register clock latency
     - 1.83 to 2.32 ns, mean 1.96 ns
   * - SRAM lead over their capture registers' mean, after routing
     - 0.37 to 0.59 ns (chroma slot 2 at 0.37 ns)
   * - Setup WNS after repair
     - +0.34 ns before routing
   * - Hold WNS after repair
     - +0.24 ns slow, +0.10 ns fast
   * - ``scan_en`` tree
     - 12,771 sinks, 2,502 buffers, 18 levels, fanout 8 at most

Before repair the setup misses were clock-gate enables, because the gates sit 1.17 ns up the
tree, and hold misses into the line slots' ``A_DIN``, whose hold time is 0.86 ns at the slow
corner. Setup repair and hold repair with a 0.1 ns margin cleared both, with 167 hold buffers.

Chroma slot 2 ends at a lead of 0.37 ns after routing, below the planned 0.4 ns, and its read
paths still meet setup. The lead was inside the window at the tree and moved with the routed
clock wires.
