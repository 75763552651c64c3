Sizing: DIRECTIONS against the cell count
=========================================

Run on commit 211cc2c (all twelve bench runs passing), synthesis only, slow corner library, the
technology LEF's wire model and the project's synthesis script (``make synth DIRECTIONS=N``).
Cells are standard cells without the twelve macros. The area includes the macros
(1,073,505 um2).

.. list-table::
   :header-rows: 1

   * - ``DIRECTIONS``
     - Cells
     - Area (um2)
   * - 4
     - 72,129
     - 2,135,160
   * - 8
     - 81,667
     - 2,271,189
   * - 12
     - 90,810
     - 2,401,530
   * - 14
     - 94,996
     - 2,461,628
   * - 16
     - 99,646
     - 2,529,434

Each direction adds about 2,300 cells: an interpolator with its own weight registers and tap
multiplexers in the steering network, and one more boundary test in the tensor. The planned
105,000 cells are not reached within the accepted range, so ``DIRECTIONS`` is set to 16, the value
nearest the plan. The count stays far below the 150,000 cells that the sign-off machine fits.

The control units came out smaller than planned (input and configuration about 4,000 cells against
6,000) and the window larger (14,200 against 7,000), because its four copies of the registered
window enable and the edge clamping on arrival each cost flip-flops and multiplexers.

The first synthesis of the complete block, on an earlier snapshot of the control units, gave
93,074 cells at 12 directions and 102,939 at 16. The RTL tidy that followed (no out-of-range
indexing, the reset bypass as a single cell) took the count at 16 to 99,598.
