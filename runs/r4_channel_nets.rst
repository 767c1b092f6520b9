R4: nets cut at the channel mouths, region clock roots, Metal5 over the macros
==============================================================================

Base revision, commit d3764f8, ``make place cts groute DESIGN=kinoite_rsmp``, 8 threads.

Cause
-----

Run R1 had traced the overflow to nets that join two channels inside the array. Counting them on the placed database of R1 gave 316 signal nets, and 55 nets of the stock clock tree, whose H-tree put branch points over the macro rows. Most signal nets were the output band's buses between channels 1 and 2, and the rest were repair buffers (``wire*``, ``fanout*``) that the resizer had dropped on the straight line across a macro row and the legalizer had moved into the nearest channel. A global route of R1's database with 250 iterations allowed stopped at 63 with 16,321 overflows, so more iterations do not find the detour through the spine.

The congestion report also showed zero horizontal capacity over every macro. The router's resources confirm it: Metal5 had 562,251 tracks, about what Metal3 has below the macros' obstructions. The global router blocks the top layer of its range over a macro that blocks the layer below it. With TopMetal1 added to the range at no capacity, Metal5 rose to 855,786::

    Layer     Direction    Resources (Metal5 on top)   Resources (TopMetal1 on top, no capacity)
    Metal5     Horizontal     562251                      855786
    TopMetal1  Vertical            -                      194828 (derated to 0)

Fix
---

``flow/channel_nets.tcl`` cuts every net whose pins lie in two channels where it leaves its driver's channel, with a buffer at the other channel's mouth in the spine. It runs after placement, after each timing repair and after the tree, and timing repair no longer removes buffers. Before the tree, the core clock gets one root buffer for each channel and one for the spine, and gated clock nets are cut the same way. The tree builder skipped the first attempt's region nets (``CTS-0105 ... already has clock buffer``), because a resizer buffer of its own cell type drives them, so the root buffers are now marked as netlist cells. SRAM clock taps are taken from the SRAM's channel or the spine.

Results
-------

.. list-table::
   :header-rows: 1

   * -
     - R1 (stock tree, no cuts)
     - R4
   * - nets joining two channels after the tree
     - 316 signal, 55 clock
     - 0
   * - channel buffers (placement, tree stage)
     - 0
     - 183, 217
   * - core insertion, slow, min / mean / max (ns)
     - 2.494 / 2.840 / 3.333
     - 3.718 / 4.068 / 4.289
   * - core skew at the registers, slow / fast (ns)
     - 0.840 / 0.548
     - 0.570 / 0.292
   * - SRAM clock lead on the mean, slow / fast (ns)
     - 1.02 / 0.48
     - 0.93 / 0.41
   * - func setup, slow (ns), after the tree
     - -0.124
     - +0.028
   * - func hold, slow / fast (ns), after the tree
     - +0.069 / +0.008
     - +0.032 / -0.111
   * - utilization spine / ch1 / ch2 / ch3 / core after the tree (%)
     - not measured
     - 68.4 / 61.9 / 72.8 / 67.4 / 68.0
   * - global-route overflow M2 / M3 / M4 / M5
     - 3,996 / 3,559 / 7,967 / 1,668
     - 0 / 30 / 4,564 / 857
   * - total overflow
     - 17,190
     - 5,451
   * - wire length (um)
     - 4,697,222
     - 5,004,424

Clock figures are from ``make clock_report`` (placement parasitics). Hold repair left 0.111 ns at the fast corner (``RSZ-0064``).

What remains
------------

The remaining overflow is still on edges of zero capacity inside macro rows 1 to 4, now on nets that run inside one channel: the channel's horizontal tracks near the mouths (Metal3 and Metal5 between x = 1000 and 1570 um in channels 1 and 2) are full, and the router escapes onto Metal5 over the macros, which it can reach only through the blocked Metal4. Metal5 over a macro row is of no use to a net that starts and ends in the channels, because no vertical layer reaches it there. Every cut net also runs its detour along two channels. The channels' horizontal capacity is therefore the limit, with the output band's traffic between channels 1 and 2 the largest share. A vertical routing corridor between the west and east macro slots would join the channels inside the array and remove most detours; it changes the macro placement and is the next run. Detailed routing was not started.

Core insertion (4.07 ns) is well above the plan's 2.3 ns, because the tree builder balances every region and gated branch to the slowest one, the far west end of channel 3. The SRAM lead is 0.93 ns at the slow corner against the planned 1.1 ns.

The final revision was placed with the same flow in the same outline (run P4 in the table): setup -0.029 ns at the slow corner before the tree, utilization spine 66.8%, channels 64.8 / 70.9 / 67.0%, core 67.1%. Its tree and routing were not run.
