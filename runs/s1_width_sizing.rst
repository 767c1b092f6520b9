S1: word width from trial synthesis
===================================

The base revision was synthesized flat at the slow corner (``make synth``) with ``TRANSFORM_WIDTH`` at 14, 15 and 16, from the RTL of commit f697a30 with only the width changed. Cells are counted without buffers and ties, as the specification's estimate counts them.

.. list-table::
   :header-rows: 1

   * - width
     - logic cells
     - all cells
     - flip-flops
     - standard-cell area (um²)
   * - 14
     - 38,588
     - 47,252
     - 6,701
     - 703,147
   * - 15
     - 40,071
     - 48,944
     - 6,910
     - 727,742
   * - 16
     - 42,571
     - 51,642
     - 7,108
     - 756,237

Every width lands above the estimate of 31,000 cells, so the width was set to 14, the nearest. Flip-flops are 47% of the area: the IHP flops all carry a reset pin, so each flop without a reset also gets a tie cell (8,555 of the 47,252 cells).

The cost is accuracy. The model gives 0.72 input steps rms at 14 bits, against 0.36 at 15 and 0.18 at 16, and the plan expected a quarter step. This is listed as open in the README.
