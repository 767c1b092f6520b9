P3: placement of the pipelined RTL, both revisions
==================================================

Commit 19f0625 (``TRANSFORM_WIDTH`` 14), ``make place check_floorplan utilization picture place_sta`` for ``kinoite_rsmp`` and then ``kinoite_rsmp_blur`` in the base outline, 8 threads.

The RTL of this run adds the register stages that P2 called for: the scheduler admits from registered conditions only, the output band selects within a band before the final choice, and every transform multiplier spans two register stages for its products. That grew the base netlist from 38,588 to 42,564 logic cells and from 6,701 to 7,860 flops.

Outline from the base netlist (777,314 um² of cells): 2305.44 x 1537.02 um, channels 126.18 um high, keep-out 461.28 x 385.56 um. The floorplan check passed on both databases.

Placed timing at the slow corner, ideal clocks, parasitics estimated from placement, from ``flow/sta_report.tcl``::

    kinoite_rsmp      corner  setup_wns  setup_tns  failing   hold_wns   hold_tns  failing
                      slow       -0.036     -0.036        1     -0.479    -51.658      231
                      fast        2.509      0.000        0     -0.218    -24.902      267
    kinoite_rsmp_blur slow        0.023      0.000        0     -0.481    -54.311      238
                      fast        2.436      0.000        0     -0.219    -53.807      538

The one failing endpoint of the base revision is a T2 rotation product in the forward engine (-0.036 ns), within the -0.42 ns that this stage allows. Shift mode has at least 1.58 ns of setup slack. Every hold miss is waiting for the clock tree: most are SRAM inputs, whose hold needs about 1 ns at the slow corner.

.. list-table:: Utilization by region (``scripts/region_utilization.py``)
   :header-rows: 1

   * - region
     - base
     - final revision
   * - spine
     - 62.9%
     - 66.6%
   * - channel 1
     - 58.1%
     - 63.9%
   * - channel 2
     - 67.7%
     - 69.7%
   * - channel 3
     - 57.7%
     - 66.7%
   * - core
     - 62.3%
     - 66.6%

The final revision has 45,512 logic cells, 8,451 flops and 832,688 um² of cells. Its spine is at 66.6%, above the plan's 60%. Scan flops (14.5 um² more than a plain flop each) and the placement's repair buffers (4,883 in the base) add about 12 points to the 50% of the netlist, so the floorplan is to be revisited before freeze: either the outline is sized from the area after scan, or more of the transform path moves into the channels.

Scan: 22 chains of 354 or 355 flops on ``core_clk`` and 2 of 31 on ``ctrl_clk``.
