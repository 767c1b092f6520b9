R1: clock tree, and a global route that overflows
=================================================

The base revision's placed database of run P3 (commit 19f0625) was taken through the new clock-tree stage and into global routing, 4 threads: ``make cts groute DESIGN=kinoite_rsmp`` in a scratch build folder.

The tool's own tree gave a core skew of 1.25 ns, and the SRAMs got no lead (2.94 ns against the registers' 3.02 ns). The stage therefore takes the twelve SRAM clock pins off the clock net before the tree and hangs each on a core tap about 1.1 ns earlier, through its own buffer, and delays ``ctrl_clk`` at its port to match the core registers it exchanges data with. Hold repair then added 946 cells.

Clock report after the tree (``scripts/clock_report.tcl``, placement parasitics, ns)::

    group                     slow min / mean / max  skew    fast min / mean / max  skew
    core_clk, 7,798 regs      2.494 / 2.840 / 3.333  0.840   1.294 / 1.448 / 1.842  0.548
    SRAM clock pins, 12       1.581 / 1.816 / 1.990  0.409   0.849 / 0.972 / 1.078  0.230
    ctrl_clk, 62 regs         2.955 / 2.958 / 2.960  0.006   1.265 / 1.266 / 1.268  0.003

Timing after the tree, worst slack::

    corner  func setup  func hold  shift setup  shift hold
    slow      -0.124      0.069      1.595        0.070
    fast       2.075      0.008      5.512        0.008

Global routing stopped after 30 iterations with 17,190 overflows (Metal2 3,996, Metal3 3,559, Metal4 7,967, Metal5 1,668), so detailed routing was not started. The cause is placement. The global placer puts cells that share a net into different channels at the west end of the array, and over a macro there is no vertical signal layer, so such a net can only go round through the spine. Leaving out the 314 nets that join two channels inside the array cut the overflow from about 15,600 to 1,585. The owners are mostly the band buffers' read and write buses.

Open from this run: each channel's logic is to be held in its channel and logic shared between channels kept in the spine; the core tree's mean insertion (2.84 ns) is above the 2.3 ns of the plan and its skew (0.84 ns) comes mostly from gated branches; the SRAM lead is 1.02 ns at the slow corner against 1.1; ``ctrl_clk`` is matched at the slow corner only.
