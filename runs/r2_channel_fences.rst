R2: channel fences during global placement (failed, not kept)
=============================================================

Run R1 traced the global-route overflow to nets that join two channels at the west end of the array. This run tried to hold each channel's logic in its channel: flops, clock gates and macros grouped by instance name (output band buffer A and transpose bank 1 in channel 1, buffer B and bank 2 in channel 2, input band, offset queue and tile former in channel 3), logic gates joining a group when every flop and macro around them belongs to it, and an exclusive region per channel during global placement only. Commit 950bc4d's flow in a scratch copy, base revision, 4 threads.

.. list-table::
   :header-rows: 1

   * -
     - committed flow
     - fenced (T7)
     - fenced, offset queue in channel 3 (T8)
   * - placed setup slack, slow (ns)
     - -0.036
     - -0.571
     - -0.189
   * - utilization spine / ch1 / ch2 / ch3 (%)
     - 62.9 / 58.1 / 67.7 / 57.7
     - 62.3 / 59.8 / 58.1 / 69.5
     - 59.7 / 59.8 / 57.9 / 83.3
   * - nets joining two channels
     - 317
     - 132
     - 121
   * - clock tree
     - passes
     - passes
     - fails in legalization (DPL-0036)
   * - global-route overflow M2 / M3 / M4 / M5
     - 3,996 / 3,559 / 7,967 / 1,668
     - 21,054 / 31,636 / 14,301 / 10,414
     - not reached

Fencing made routing worse. The placer packed each fenced group at about 0.86 density at the east end of its channel, so most of the overflow moved onto the horizontal tracks over the macros, which the channel logic now had to cross to reach the spine. The planned groups alone would have filled the spine to 97% of its rows, so the engines' delay lines had to move into channels 1 and 2, beyond the plan's share. Two workarounds were needed to make global placement finish at all: the keep-out's placement blockage counted against every region (GPL-0301) and was lifted during global placement, and the initial placement ignored the regions, so the global placer diverged (GPL-0307) until each cell was first moved into its own region.

Most of the cross-channel nets that remain are the output band's write-data and read-data nets between channels 1 and 2. Synthesis merged the identical write-data pin registers of band buffers A and B, which the plan puts in separate channels, so one register set drives six macros in two channels. That is the next fix to try, together with fencing only the west parts of the channels and soft blockages at the channel mouths. The committed flow was left unchanged.
