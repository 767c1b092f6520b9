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

A second probe took R1's clock-tree database (merged registers) through global routing alone with the layer adjustments lowered to 0.3 on Metal2 and Metal3 and 0.1 above::

    Layer      Resource   Demand   Usage   Max H / Max V / Total Overflow
    Metal2       279591   127974   45.77%      1 / 2 / 3202
    Metal3       330695   184527   55.80%      4 / 1 / 1365
    Metal4       367944    58906   16.01%      1 / 3 / 5642
    Metal5       494864   113532   22.94%      2 / 1 / 1353
    Total       1473094   484939   32.92%      8 / 7 / 11562

The overflow fell to 11,562 but stayed, and Metal4 still carries half of it at 16% of its tracks, with at most 3 over on any edge: the misses are many small excesses in a few areas rather than a layer that is full. The congestion report of that probe, by area, is the first thing to read in the next run.

The report's first entries are edges of zero capacity that carry one or two nets, at places inside macro rows (for example 1267.2, 936.0 um in row 4, and 1137.6, 367.2 um in row 2) and at the array's east end (1562.4, 835.2 um), with clock and data nets alike. Whether cells, pins or route guides sit in slivers inside the array is to be checked before any other change.
