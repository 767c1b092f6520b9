R3: one set of pin registers per macro (no routing gain, not kept)
==================================================================

Run R2 found that synthesis merges the identical pin registers of macros that share a bus: the six output band macros had one set of write-data registers between them (44 flops left at one macro) and the four input band macros one set of 64, so one register drives macros in two channels. In a scratch copy of the synthesis script, the pin registers were marked to keep after elaboration (``setattr -set keep 1 t:$dff n:*u_sram.pin_* %i`` after ``proc``), commit b1e532e's RTL, base revision, then ``make place cts groute`` with the committed placement, 8 threads.

.. list-table::
   :header-rows: 1

   * -
     - merged (R1)
     - one set per macro
   * - pin data registers
     - 164
     - 668
   * - flip-flops
     - 7,860
     - 8,488
   * - global-route overflow M2 / M3 / M4 / M5
     - 3,996 / 3,559 / 7,967 / 1,668
     - 4,877 / 3,125 / 8,224 / 1,407
   * - total overflow
     - 17,190
     - 17,633
   * - wire length (um)
     - 4,697,222
     - 4,957,970

Keeping the registers apart does not help on its own: the placer still spreads each channel's logic over the west end of the array, and the overflow stays at about 17,000 while the total usage is only 42% of the tracks. The largest share is on Metal4, which is blocked over the macros and so exists only in the spine and the channels. The synthesis script was left unchanged. The next runs are to look at the congestion map by region and at the layer adjustments of global routing, which remove 65% of Metal2 and 50% of Metal3 here, before the placement guidance is tried again.
