R5: a routing corridor between the macro slots
==============================================

Base revision, run R4's flow with the two macro slots of each row 40 um apart instead of 0.8 um, and no rows in the corridor beside the macros, 8 threads, scratch build folder; commit d696a52 holds the same flow. ``flow/channel_nets.tcl`` lets a net through when its pins lie on both sides of the corridor, and a cut net's buffer goes to the corridor or the spine, whichever is nearer to its loads.

Run R4 had left 5,451 overflows, with every channel's horizontal tracks full near the mouths, partly from the detours of the cut nets through the spine. The corridor gives the channels a vertical path inside the array, so most nets between channels no longer go round.

.. list-table::
   :header-rows: 1

   * -
     - R4
     - R5
   * - channel buffers (placement, tree stage)
     - 183, 217
     - 159, 82
   * - placed setup / hold, slow (ns), before the tree
     - -0.036 / -0.454
     - +0.082 / -0.462
   * - region insertion, slow, mean (ns)
     - 3.86 to 4.05
     - 4.35 to 4.40
   * - func setup, slow (ns), after the tree
     - +0.028
     - -0.108
   * - func hold, slow / fast (ns), after the tree
     - +0.032 / -0.111
     - +0.118 / +0.041
   * - utilization spine / ch1 / ch2 / ch3 / core after the tree (%)
     - 68.4 / 61.9 / 72.8 / 67.4 / 68.0
     - 69.5 / 63.9 / 76.0 / 70.8 / 69.8
   * - global-route overflow M2 / M3 / M4 / M5
     - 0 / 30 / 4,564 / 857
     - 0 / 29 / 365 / 90
   * - total overflow
     - 5,451
     - 484
   * - wire length (um)
     - 5,004,424
     - 4,482,489

The router's last line::

    Total          1420164        467948           32.95%             5 /  2 / 484
    [ERROR GRT-0116] Global routing finished with congestion.

The floorplan check was seen to fail on the wider array before its limit took the corridor into account (``FAIL macro array is 1609.12 um wide``). The spine is 696 um wide and the strip between the array and the keep-out 235 um. The spine and channel 2 are fuller than in R4 after the tree, since the array now takes 40 um more of the width. The remaining 484 overflows, the setup miss of 0.108 ns after the tree and the clock tree's insertion were not analysed further in this run, and detailed routing was not started. The final revision was not run in this floorplan.
