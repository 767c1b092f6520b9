Integration notes
=================

Kinoite-RSMP is delivered as a hard block with its GDS, LEF abstract, Liberty timing model at each corner, netlist and SDC. These notes give what the chip must provide at the block's boundary.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - requirement
   * - ``clk``
     - ``core_clk``, 120 MHz
     - the chip's core clock
   * - ``ctrl_clk``
     - ``ctrl_clk``, 60 MHz
     - from the chip's divider of ``clk``; every rising edge coincides with a rising edge of ``clk``

The block exchanges register values between the two clocks without synchronizers, so the two ports must arrive aligned. The block is closed with an allowance of 0.3 ns of skew between the rising edges at ``clk`` and ``ctrl_clk``, early or late, in setup and hold. The chip must keep the skew between the two ports within 0.3 ns at every corner, on-chip variation included. A larger skew can let a register value race across the crossing, and the block's timing model does not show that path.

In ``shift`` mode both clocks run at 25 MHz.

Resets
------

``rst_n`` and ``ctrl_rst_n`` are asynchronous and active low. Each is synchronized inside the block, so no timing relation to either clock is required. They can be asserted independently; the outcome of each reset alone is given in the interface document.

Test
----

``test_mode`` and ``scan_en`` are 0 in functional operation. In scan test ``test_mode`` is 1, which hands the internal resets straight to the reset ports. Chains 0 to 21 shift on ``clk`` and chains 22 and 23 on ``ctrl_clk``. Scan inputs and outputs are budgeted at 10 ns against the 40 ns shift period.

Power
-----

The block's supply pins are the TopMetal1 stripes, which run north to south over the whole block. The chip connects them from its TopMetal2 straps, which run east to west. TopMetal2 is not used inside the block. Static IR drop is judged with the supply fed where the chip's TopMetal2 straps cross the block's TopMetal1 stripes. The straps are assumed to cross the block at a pitch of 100 um. The block's own share of the 3% drop budget is stated with the sign-off results.

Keep-out
--------

The north-east corner of the block, a fifth of its width by a quarter of its height, holds the chip's process and temperature monitor. The block places no cells and no routing below Metal5 there. The chip may route on Metal1 to Metal4 over that area.
