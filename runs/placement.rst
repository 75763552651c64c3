Placement at 162 MHz
====================

The first placements of the complete block were made at ``DIRECTIONS`` 12, with ideal clocks,
scan flip-flops swapped in, the slow corner with 5% derates and 185 ps of setup uncertainty
(``make place``).

First placement
---------------

Setup missed by 0.175 ns (TNS -2.43 ns). Every failing path started at an SRAM clock pin and ended
at the register that captures its read data:

::

    u_polyphase.u_kernel_luma.u_macro/A_CLK -> A_DOUT   5.58 ns with the derate
    ... wire and repair buffers ...
    u_polyphase.u_kernel_luma.read_data[..]/D           slack -0.175

The read takes almost the whole period, so any wire between the macro pin and its capture
register fails. The placer had pulled the capture registers towards the logic that reads them.

Fix: the 736 capture registers are placed in a strip three rows deep along their macro's pin
edge, as an inclusive region (``flow/floorplan.tcl``). The worst path improved to -0.05 ns.

SRAM output capacitance
-----------------------

The remaining miss came from repair. The SRAM views give ``A_DOUT`` a ``max_capacitance`` of
6.4e-14 in a library whose unit is the picofarad, which is 64 fF written in farads. Repair then
buffered every read path to meet a limit that no load can meet, at about 0.15 ns a path. The flow
reads run-time copies of the views in the build folder with the limit written as 0.064 pF, and
the sign-off configuration lists ``A_DOUT`` under its macro-pin cases with the same reason.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Setup TNS (ns)
   * - first placement
     - -0.175
     - -2.43
   * - capture registers at the pins
     - -0.05
     - -0.05
   * - SRAM limit read as 0.064 pF
     - 0.000 (worst path +0.05)
     - 0.000

The same flow at ``DIRECTIONS`` 16 (100,015 cells, commit 7861131) places at 63% utilization
with setup met at the slow corner, so the placed design is within the 5% of the period that the
plan asks for before the floorplan is taken further. Hold before the clock tree is not judged.

.. image:: place_d16.png
