P1: first placement
===================

The first full netlist (``TRANSFORM_WIDTH`` 15, the RTL around commit 4e1a1d9 with an earlier version of the transform path, before it was committed) was placed in the planned floorplan with scan flops and no timing repair. The outline came to 2322.72 x 1548.36 um for 0.806 mm² of cells, with channels of 129.96 um.

Placed timing at the slow corner, from ``flow/sta_report.tcl``::

    corner  setup_wns  setup_tns  failing   hold_wns
    slow       -4.458   -958         617     -0.570
    fast        2.696      0.000       0     -0.235

The worst paths had three causes. The forward engine's twiddle multiplier formed a whole product in one stage (about 35 logic levels). The scheduler's admission decision read the input band's stripe record and the offset queue's head in the same cycle as it loaded the tile former's descriptor. Long nets were driven by x1 cells, since no setup repair ran. Synthesis had also shown a 482-load net in the tile former's byte select (-27 ns before placement), which was fixed first by registering the select.

The hold misses are SRAM inputs, which the clock tree and hold repair are planned to take.

Fixes that followed: the tile former's select stage, setup repair in the placement stage (run P2), and register stages in the multipliers and the admission path (run P3).
