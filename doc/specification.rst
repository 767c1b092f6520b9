Kinoite-RSMP specification
==========================

Kinoite-RSMP resamples the reference raster of one sensor stripe so that it lines up with the test image. The stripe is 200 pixels wide with 8-bit pixels. It is cut into 32x32 tiles on a 24-pixel grid, so neighbouring tiles overlap by 8 pixels. Each tile is transformed into the frequency domain, multiplied by a phase ramp for its sub-pixel offset, and transformed back. Its 24x24 core is written into an output band, which is read out as raster. The block is one channel of eight on the inspection ASIC. It is built flat in IHP SG13G2 at 120 MHz, with about 31,000 standard cells and twelve 512x64 single-port SRAMs.

The final revision adds blur matching. Every bin is also scaled by a real gain from a 16-entry table, indexed by radial frequency, so that the reference matches the optics of the test image. Both revisions have the same top module (``kinoite_rsmp``), ports, outline, pins, macro placement and power grid.

The ports and registers are specified in the interface document. This document gives the function, the number formats that make the reference model and the RTL agree bit for bit, the schedule, the memories, the clocks and resets, and the floorplan.

Function
--------

Tiles
~~~~~

A band is 24 output lines. Band *b* of a stripe covers lines 24\ *b* to 24\ *b* + 23 and is cut into nine tiles. Tile *k* of band *b* takes input lines 24\ *b* − 4 to 24\ *b* + 27 and input columns 24\ *k* − 4 to 24\ *k* + 27. A column outside the stripe is replaced by the nearest stripe column (0 or 199). A line above the first line repeats the first line, and a line below the last line of the stripe repeats the last line. The tile's core, rows and columns 4 to 27, becomes output lines 24\ *b* to 24\ *b* + 23 and columns 24\ *k* to 24\ *k* + 23. The ninth tile contributes only columns 192 to 199, and a last band with fewer than 24 lines contributes only its lines.

Pixels enter the transform centred: *x* = *p* − 128, where *p* is the 8-bit pixel.

Transform
~~~~~~~~~

The forward transform of a tile is a 32-point transform of each row, followed by a 32-point transform of each column. Because the rows are real, the bins 17 to 31 of a row spectrum are conjugates of bins 15 to 1. Only columns *u* = 0 to 16 are stored and transformed in the column pass.

Each bin (*u*, *v*) is multiplied by the factor

    f(u, v) = fx(u) · fy(v),   fx(u) = exp(−j2π·ku·dx/32),   fy(v) = exp(−j2π·kv·dy/32)

where *dx* and *dy* are the tile's effective offsets in pixels, and *ku*, *kv* are the signed frequencies: *k* for *k* < 16 and *k* − 32 for *k* > 16. At the Nyquist bin (index 16) the factor of that axis is replaced by its cosine, cos(π·d), so that the spectrum stays Hermitian. The final revision multiplies the factor by the gain *g*\ [*r*], with *r* = min(15, floor(sqrt(*ku*\ ² + *kv*\ ²))).

The inverse transform runs over the columns (giving 17 columns of rows), then over each row, where bins 17 to 31 are formed as conjugates of the stored bins 15 to 1. The real part is kept and the imaginary part is discarded. The result is rounded to 1/16 of an input step and saturated to 0 to 4095 (8.4 format).

Fixed-point transform
~~~~~~~~~~~~~~~~~~~~~

``TRANSFORM_WIDTH`` (*W*) is the width of the real and the imaginary part of every sample that the engines and the transpose banks carry, from 14 to 16. Samples are two's complement. All shifts below are arithmetic, and ``>>`` is a floor shift.

Twiddle factors and ramp tables are 16-bit signed values with 14 fraction bits (1.0 is 16384). A complex product is rounded per part as (*p* + 8192) >> 14. A butterfly stage that scales rounds each part of its sum and of its difference as (*s* + 1) >> 1.

The forward engine is a radix-2² decimation-in-frequency transform in five stages. It takes a frame of 32 samples *a*\ [*n*] in natural order and returns the bins in bit-reversed order, so that output position *p* holds bin bitrev5(*p*). Stage *s* pairs positions *i* and *i* + *h* in blocks of 2\ *h*, and writes the sum to *i* and the difference to *i* + *h*.

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - step
     - span
     - operation on position *p*
   * - F1
     - 16
     - butterfly
   * - F2
     - 8
     - butterfly; where *p*\ [4] = 1 the second input *b* is first replaced by −j·\ *b* (exact)
   * - T1
     -
     - multiply by W^e, e = *p*\ [2:0] · (*p*\ [4] + 2·\ *p*\ [3])
   * - F3
     - 4
     - butterfly
   * - F4
     - 2
     - butterfly; where *p*\ [2] = 1 the second input is first replaced by −j·\ *b*
   * - T2
     -
     - multiply by W^e, e = 4 · *p*\ [0] · (*p*\ [2] + 2·\ *p*\ [1])
   * - F5
     - 1
     - butterfly

W^e is the quantized twiddle (round(16384·cos(2π\ *e*/32)), −round(16384·sin(2π\ *e*/32))). A twiddle of 1 or −j leaves the sample unchanged or rotates it exactly, so an engine may skip those multiplications.

The inverse engine is the transpose of the forward one. It takes bins in bit-reversed order, position *p* holding bin bitrev5(*p*), and returns samples in natural order, scaled by 32 against a normalized inverse transform.

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - step
     - span
     - operation on position *p*
   * - I1
     - 1
     - butterfly
   * - U2
     -
     - multiply by conj(W^e), e = 4 · *p*\ [0] · (*p*\ [2] + 2·\ *p*\ [1])
   * - I2
     - 2
     - butterfly; where *p*\ [2] = 1 the difference is replaced by j·(*a* − *b*) (exact) before it is scaled
   * - I3
     - 4
     - butterfly
   * - U1
     -
     - multiply by conj(W^e), e = *p*\ [2:0] · (*p*\ [4] + 2·\ *p*\ [3])
   * - I4
     - 8
     - butterfly; where *p*\ [4] = 1 the difference is replaced by j·(*a* − *b*)
   * - I5
     - 16
     - butterfly

The butterfly stages that scale by one half are fixed for each pass:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - pass
     - stages that scale
     - sample at the pass output
   * - forward row
     - none
     - row bins times 2^(W−14)
   * - forward column
     - F1, F2, F3, F4
     - 2-D bins times 2^(W−18)
   * - inverse column
     - I1, I2
     - times 2^(W−20)
   * - inverse row
     - I1, I2
     - output pixel minus 128, times 2^(W−12)

The forward row pass takes *x* · 2^(W−14) as the real part and 0 as the imaginary part. The stitcher converts the real part *c* of an inverse row output to the pixel min(4095, max(0, *c* · 2^(16−W) + 2048)).

Phase ramp
~~~~~~~~~~

The effective offsets *Dx* and *Dy* are integers in 1/256 pixel, from −1024 to +1024. A phase is a 13-bit index *P*, which stands for the angle 2π\ *P*/8192. The unit phasor of *P* is exp(−j2π\ *P*/8192), built from two tables:

* *A*\ [*a*] = (round(16384·cos(2π\ *a*/256)), −round(16384·sin(2π\ *a*/256))), *a* = 0 to 63
* *B*\ [*b*] = (round(16384·cos(2π\ *b*/8192)), −round(16384·sin(2π\ *b*/8192))), *b* = 0 to 31

With *q* = *P*\ [12:11], *a* = *P*\ [10:5] and *b* = *P*\ [4:0], *M* = *A*\ [*a*] · *B*\ [*b*] is rounded as a complex product, and the phasor is *M* rotated by (−j)^q, exactly: (*Mr*, *Mi*), (*Mi*, −\ *Mr*), (−\ *Mr*, −\ *Mi*) or (−\ *Mi*, *Mr*) for *q* = 0 to 3.

For the bin (*u*, *v*) of the column pass, with *u* = 0 to 16 and *v* = bitrev5(*p*):

1. *ku'* is 0 for *u* = 16 and *u* otherwise; *kv'* is 0 for *v* = 16, *v* for *v* < 16 and *v* − 32 for *v* > 16.
2. *P* = (*ku'* · *Dx* + *kv'* · *Dy*) mod 8192, and *U* is its phasor.
3. For each tile, *cx* and *cy* are the real parts of the phasors of (16·\ *Dx*) mod 8192 and (16·\ *Dy*) mod 8192, and *cxy* = (*cx* · *cy* + 8192) >> 14.
4. The scale *s* is 16384 where neither index is 16, *cx* where only *u* is 16, *cy* where only *v* is 16, and *cxy* where both are.
5. Final revision only: *s* is replaced by (*s* · *g*\ [*r*] + 16384) >> 15, with the gain *g* from 0 to 32768.
6. The factor is (*U* · *s* + 8192) >> 14 for each part, and the bin is multiplied by it as a complex product.

With every gain at 1.0 the final revision gives exactly the output of the base revision.

Headroom and accuracy
~~~~~~~~~~~~~~~~~~~~~

The scaling is chosen so that no stage overflows for any 8-bit input and any offset with gains up to 1.0. The row pass output is bounded by 32 · 128 · 2^(W−14), half of full scale. The forward column output reaches full scale only at DC for an all-zero tile, where no rounding occurs. A Fourier shift by half a pixel has a 1-D interpolation kernel whose absolute sum is 2.73, so a worst-case tile reaches 2.73² ≈ 7.4 times the input swing. The inverse passes scale early enough to hold that with about a factor of two to spare.

The reference model reports the error against the same tiled method in double precision (same tiles, margins and Nyquist rule), the largest magnitude reached at each pass for worst-case tiles, and, separately, the error of the tiled method itself against a whole-stripe resampler. Those figures and the command that makes them are in the section on model results.

Schedule
--------

The forward engine runs the row pass of a tile (32 frames of 32 pixels) and writes bins 0 to 16 of each row into transpose bank 1. Once the last row is written, it runs the column pass, 17 frames, one for each stored column, read out of the same bank. The column pass streams through the phase ramp into the inverse engine, which writes transpose bank 2 column by column. When the last column is written, the inverse engine runs its row pass out of bank 2, 32 frames in which bins 17 to 31 are conjugates of stored ones, and hands each row to the stitcher.

The row pass of the next tile starts directly after the column pass of the current one has read bank 1, and the inverse engine works on the row pass of the current tile meanwhile. Each engine is busy for 1,024 + 544 samples and about 50 cycles of turnaround a tile. The shortest period at which no two streams meet at an engine input is 1,615 cycles, and the tile period is set at 1,620. A band of nine tiles takes 14,580 cycles for 4,800 output pixels, 1,750 cycles for each 576 pixels, against the limit of 2,200.

The engines run freely and carry a valid bit and a pass tag with each sample. Once a tile is admitted nothing can stall it, so the scheduler admits a tile only when all of the following hold:

* ``CONTROL.ENABLE`` is 1;
* the tile's 32 input lines are in the input band buffer, or the stripe has ended and all its lines are there;
* an offset is queued;
* its output band buffer is free or already assigned to its band;
* 1,620 cycles have passed since the last admission.

The offset, the global offset and (final revision) the working gain table that a tile uses are fixed when it is admitted.

The column chain, from the bank 1 read to the bank 2 write, is limited to 100 cycles:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - segment
     - cycles
   * - bank 1 read: request, pin registers, SRAM, capture register at the pins
     - 3
   * - forward engine: 31 in delay lines, 12 register stages
     - 43
   * - phase ramp: complex multiply and rounding
     - 4
   * - inverse engine
     - 43
   * - bank 2 write: bus register, pin registers, SRAM
     - 3
   * - total
     - 96

The chain is counted from the cycle in which the bank 1 read request of a column's first word is presented to the clock edge on which the bank 2 macro writes that column's first sample. ``scripts/column_chain.sh`` measures it in a simulation of the transform path and fails above 100 cycles.

A stage at the slow corner leaves about 6.9 ns of logic once clock-to-output, setup, uncertainty and derate are taken off 8.333 ns. A 16x16 multiplier with its add and rounding does not fit in that, so each transform multiplier registers its Booth digits with the data, reduces the partial products to carry-save form in the next stage, and adds in two more. Its products therefore span two register stages, and a complex product takes four cycles with three multipliers. The factor of the phase ramp, the radial index and the gain are computed ahead of the data from the bin counters, so the blur gain adds no cycle to the chain.

Memories
--------

All twelve macros are RM_IHPSG13_1P_512x64_c2_bm_bist. BIST inputs are tied off, ``A_DLY`` is tied high, and every ``A_DOUT`` bit is captured by a register next to the macro with no logic in between, because the clock-to-output is about 6.5 ns at the slow corner. The capture register must stand within 100 um of its pin (Manhattan distance between the pins), so that the output's load stays under its 64 fF limit. ``scripts/region_utilization.py`` reports that distance, largest and mean per macro, for read capture and for the registers that drive the macro's inputs, and fails on a read output above 100 um.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - memory
     - organisation
   * - input band buffer (4)
     - A ring of 64 lines. Ring line *L* is in macro *L* mod 4 at address 32·(*L* div 4) + *w*, word *w* = 0 to 24. Each stripe's lines follow the previous stripe's in the ring. A tile read and a write on one macro in one cycle are resolved read first.
   * - transpose bank 1
     - 272 words. Address 16·\ *u* + *y* div 2 holds rows *y* (bits 31:0) and *y* + 1 (bits 63:32) of column *u* = 0 to 16. A sample is stored as imaginary part in bits 31:16 and real part in bits 15:0 of its half, sign-extended. The row pass writes one half a cycle through ``A_BM``. The column pass reads a word every other cycle.
   * - transpose bank 2
     - The same layout as bank 1, written one half a cycle by the inverse column pass. The inverse row pass reads one word a cycle: for row *y* and input position *p*, bin *u* = bitrev5(*p*) is read from column *u* for *u* ≤ 16 and from column 32 − *u*, conjugated, otherwise.
   * - output band buffer (6)
     - Band buffer A in macros 0 to 2, B in 3 to 5. Line *l* of a band is in macro 3·\ *band* + *l* div 8 at address 64·(*l* mod 8) + *w*, *w* = 0 to 49, with four 12-bit pixels in bits 47:0 and zero in bits 63:48. Bands alternate between A and B.

Each bank is written or read, never both, at any one time, so single-port macros serve.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - use
   * - ``core_clk``
     - ``clk``
     - 8.333 ns
     - everything but the AXI slave and register file
   * - ``ctrl_clk``
     - ``ctrl_clk``
     - 16.666 ns
     - AXI slave and register file

``ctrl_clk`` comes from the chip's divider and is synchronous to ``clk``, its rising edges on every other ``clk`` rising edge. The two are timed together, and register values pass between them without synchronizers. A control register changes only on a control edge and holds for two core cycles. Every signal from the core to the control domain is a level that holds for at least two core cycles: the sticky status flags live in the core domain and are cleared by a request that the control domain holds for one control cycle, and the gain commit is a four-phase handshake of levels.

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain (``sync_cell``). In ``test_mode`` the synchronizer is bypassed, so that scan controls the reset directly. The registers that the core reads are cleared synchronously on a control edge from the synchronized control reset, so the core never sees a torn value; only the AXI handshake registers are cleared asynchronously. The outcome of each reset alone is given in the interface document.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 25 MHz with ``scan_en`` and ``test_mode`` at 1. Scan is full, one clock domain a chain and at most 400 flops a chain: chains 0 to 21 on ``core_clk`` and 22 to 23 on ``ctrl_clk``, stitched by placement. Every clock gate is a ``clock_gate`` wrapper around sg13g2_slgcp_1 with its test enable on ``scan_en``.

Floorplan
---------

The outline is a rectangle of width 1.5 *H* and height *H*. It is sized from the base netlist's standard-cell area *A* so that the cells fill half of the core less the twelve macros and the keep-out: 0.95 · 1.5 *H*\ ² = 2 *A* + 12 · 784.48 · 191.34 um². With *A* = 777,314 um² this gives *H* = 1,534.6 um, and putting every macro row on the row grid makes the outline 2,305.44 by 1,537.02 um. The outline was frozen with the RTL and serves both revisions. The keep-out, at least a fifth of the width by a quarter of the height, takes the north-east corner. It is 461.28 by 385.56 um (961 sites by 102 rows) and starts at x = 1,844.16 um and y = 1,151.46 um. It carries a placement blockage and routing blockages on Metal1 to Metal4, and the grid leaves it alone below Metal5.

The twelve macros stand in six rows of two, unrotated, on the west of the core. Rows face each other in pairs across three horizontal channels, and the two rows of a back-to-back pair are 5.22 um apart, so that every row lies on the row grid. The south row is flush with the south edge and the north row with the north edge, so the three channels share the rest of the height, (1,537.02 − 6 · 191.34 − 2 · 5.22) / 3 = 126.18 um each, which holds 33 rows of cells.

.. list-table::
   :header-rows: 1

   * - row (from south)
     - y (um)
     - orientation
     - west slot
     - east slot
     - channel
   * - 1
     - 0
     - MX, pins north
     - output band A0
     - output band A2
     - 1
   * - 2
     - 317.52
     - R0, pins south
     - output band A1
     - transpose bank 1
     - 1
   * - 3
     - 514.08
     - MX, pins north
     - output band B0
     - output band B2
     - 2
   * - 4
     - 831.60
     - R0, pins south
     - output band B1
     - transpose bank 2
     - 2
   * - 5
     - 1,028.16
     - MX, pins north
     - input band 0
     - input band 2
     - 3
   * - 6
     - 1,345.68
     - R0, pins south
     - input band 1
     - input band 3
     - 3

The west slot starts at the west edge and the east slot at x = 844.80 um, so the two slots of a row stand 60 um apart (60.32 um on the site grid). The array is therefore 1,629.28 um wide, and the logic region east of it, the spine, is 676.16 um wide. The corridor between the slots carries the vertical routes between neighbouring channels on Metal2 and Metal4, which no macro row lets through. Beside the macro rows it has no rows of cells, because the grid could not feed their rails there, and a placement blockage keeps global placement out of it as well. Run R6 widened the corridor to 80 um. The width alone did not lower the global-route overflow (502 against 484 at the same router settings), while lower layer adjustments in the global router removed it, so the corridor went back to 40 um from run R7 on and left the spine and the channels their room. Release 1.1's gated RTL filled it where it meets channel 2 (about 130 vertical nets a row, its capacity), and the final revision's nets between channels 1 and 2 then detoured by the spine (run R21: 44 overflows); since study T5 the corridor is 60 um wide, and both revisions route globally without overflow. The spine also joins the channels. Metal5 over a macro is of no use to a net that starts and ends in the channels, because no vertical layer reaches it there, so every channel carries its own horizontal traffic.

Placement follows the data flow. After a first global placement, every flop that serves one region is given that region. A flop that lies outside its region is moved to the nearest point inside it, and every pin or capture register of an SRAM wrapper is moved to the point of its channel nearest to the macro pins that it drives or reads. The flops are then legalized and held, and a second global placement places the rest of the netlist around them. The held flops are released again before legalization and timing repair. All other flops and all logic are free.

.. list-table::
   :header-rows: 1

   * - flops
     - region
   * - pin and capture registers of each SRAM wrapper
     - the channel that the macro's pins face, at the pins they serve
   * - address logic of each transpose bank
     - the bank's channel
   * - read register of each output band (``band_data``)
     - the east mouth of the band's channel, channel 1 for band A and channel 2 for band B
   * - raster counters, read pipeline, skid queue and output registers of the output band
     - spine
   * - stitcher
     - spine
   * - working gain table (final revision)
     - spine, beside its reader (the ramp) and its writer (the register file)

The tile former's slots straddle the channel-3 mouth, which gave run R14's last setup miss and the clock tree's slowest gated branches, where one clock gate drives registers on both sides. Holding each slot whole on one side was tried in run R15 and dropped. The whole former in channel 3 filled it to 81% placed in the final revision, and with the second line buffer's slots, the tile scheduler and the inverse engine held in the spine the placed wire grew by 0.86 m (32%) and the first global route left 9,700 overflows over the east macro rows, where nets between the spine and channel 2 crossed the rows. The input band, the tile former and the offset queue together were tried in channel 3 and dropped as well. Channel 3 then reached 76 to 78% placed, and legalization after hold repair in the tree stage failed (runs R10 and R11). Two details of the output band keep its logic apart by channel. Its write data is gated per band, so synthesis keeps one set of 44 write-data pin registers for each band rather than one set that drives both, and the read mux of each band selects among the band's own three macros only.

No net may join two channels with all its pins on one side of the corridor, since it could only cross a macro row on a vertical layer that the row blocks. A net whose pins lie on both sides of the corridor, or within 20 um of it, routes through it. Every other net whose pins lie in two channels is cut where it leaves its driver's channel, and the loads in each other channel are driven by a buffer in that channel at the corridor or at the spine, whichever is nearer (``flow/channel_nets.tcl``). The cut runs after placement and after each timing repair at placement, in the tree stage and at global route, in up to six passes. At most 10 nets that are still joined after the sixth pass are left to the router, and more stop the flow, at placement and at the end of global route. A buffer at the spine stands 15 um east of the array, so that legalizing does not push it back into the channel.

The reference and offset pins sit on the west edge at the mouth of channel 3 and the aligned-pixel pins on the east edge below the keep-out, both on Metal3. The clock, reset, AXI and test pins sit on the south edge within the spine, on Metal4. A pin under a macro row could not be reached. Every input and every output that switches meets a buffer (sg13g2_buf_2, or the buffer that synthesis already put there), except the clock ports, which meet the first buffers of the clock trees.

The core area equals the die. Rows whose edge lies on the die's edge are left out (only the spine's southmost row), since their rails and the via stacks on them would reach up to 0.63 um outside the die, and the placement blockages beside the corridor end at the die's edge. No shape of the layout lies outside the die, which the floorplan check confirms.

The grid uses Metal5 and TopMetal1 only. TopMetal1 stripes, 2.2 um wide at a pitch of 75.6 um, run north to south over the whole core and are the block's supply pins. The Metal1 rails reach them through via stacks in the spine and the channels. Metal5 straps, 2 um wide at a pitch of 25.2 um, run east to west over every macro row and cross the macros' Metal4 supply pins. They take about 16% of Metal5 over the array and leave the rest to the buses that cross it.

Each clock port drives a sg13g2_buf_16 beside its pin, which drives the tree. The core clock has one root buffer (sg13g2_buf_16) for each channel and one for the spine, the spine's at the centre of its registers, so each channel gets a tree of its own that enters from the spine and no branch crosses a macro row. Gated clocks are split by region in the same way. Each clock gate has a copy for each group of up to 16 of its registers, except in channel 3. The SRAM clock pins are kept off the tree. Each is then hung, through a sg13g2_buf_16 of its own and a sg13g2_buf_8 repeater every 400 um of feed, on a tap in its channel or in the spine (the feed runs inside the tap's region and the SRAM's channel, never across a macro row) from which the SRAM, with 0.18 ns counted for each segment of its feed, arrives 1.1 ns ahead of the core registers' mean insertion, or on the earliest tap where none gives that lead. The lead gives read data, which leaves the macro about 6.5 ns after its clock at the slow corner, more of the cycle, and meets the SRAM inputs' hold time (about 1.0 ns at slow) without delay cells at their pin registers. Counted on the tap alone, the repeaters took the output band's first two SRAMs to a lead of 0.31 ns in run R21; with the feeds counted the tree stage gives 0.98 to 1.27 ns (study T5). A clock net that the tree builder leaves over the fanout limit of 8 gets its loads split under buffers of its driver's cell, and a leaf whose register clock pins exceed 0.18 ns of slew at slow on the tree stage's estimates (sign-off's 150 ps at typical, with margin) takes a stronger buffer. Once the trees are built, each region is centred on the latest region by delay stages (sg13g2_buf_8) at its root, and a branch balance then bypasses the tree builder's balancing delays above late branches, moves late clock gates up their own clock path and delays early groups, within 0.08 ns of the median arrival (study T5). The control clock is delayed between its port and its port buffer by sg13g2_buf_2 stages to the core tree's mean insertion at the core registers that exchange data with the control registers. On global routes the match is made again at the slow corner by taking stages out. After routing, a register that still misses setup can take its clock through up to 8 sg13g2_buf_2 beside it (useful skew, the third ECO round), as long as the paths that it launches and the hold checks at its inputs other than the scan input keep 0.1 ns of room. In run R25 the final revision has 24 such buffers at 6 registers, which arrive up to 0.41 ns after the latest of the rest, and the base has none.

Each asynchronous reset gets a buffer tree of its own at placement, with a fanout of at most 8 and no hop longer than 600 um. The loads of each channel hang on a subtree that starts at the channel's mouth in the spine, so no reset net joins two channels.

Scan chains are stitched after global placement. The flops of each clock are laid on one path that runs through the spine and makes a side trip into each channel, and the path is cut into chains of equal length.

The final revision takes the same floorplan. Its netlist is 55,204 um² larger in synthesis (836,480 against 781,276 um² in run R13), which raises the starting utilization from 49.9 to 53.5%. The additions, the gain table with its shadow copy and the gain lookup in the ramp, serve no channel. Their room is in the spine, which has about 0.89 mm² of rows against 0.20 mm² in each channel, and the working gain table is held there.

The measured utilization by region of each run is in the run records.

Model results
-------------

The reference model in ``model/`` writes the testbench cases (``python3 -m model.make_cases``) and reports its figures with ``python3 -m model.figures``. The figures below come from that command at the commit that set ``TRANSFORM_WIDTH``. Errors are in input steps, one step being one code of the 8-bit input.

.. list-table::
   :header-rows: 1

   * - ``TRANSFORM_WIDTH``
     - testbench images, rms
     - testbench images, peak
     - natural test images, rms
     - natural test images, peak
   * - 14
     - 0.715
     - 6.57
     - 0.632
     - 3.55
   * - 15
     - 0.359
     - 2.99
     - 0.315
     - 1.91
   * - 16
     - 0.179
     - 1.60
     - 0.158
     - 0.89

``TRANSFORM_WIDTH`` is 14, the width whose netlist comes nearest the estimated cell count (see the run records). At that width the error is about three times the planned quarter step rms. Only a width of 16 meets the planned rms figure, and none meets the planned peak of one step on every testbench image. The output of a 14-bit engine has a resolution of a quarter step, so the two low bits of the 8.4 pixel are 0 except on a pixel saturated at 4095, where they are 1.

The headroom at every pass, for every width, with worst-case tiles (all zero, all 255, checkerboards, and tiles built to maximise the half-pixel kernel) is 2.0 at the forward row output, exactly 1.0 at the forward column output (reached only by the DC bin of an all-zero tile, with no rounding), 1.0 at the ramp and the inverse column input, and 2.15 at the inverse row output with gains of 1.0. The half-pixel interpolation kernel has an absolute sum of 2.728 in each axis. With adversarial gain tables (gains of 0 and 1.0 on alternate rings) the inverse row output reaches 16,337 of 16,384 at W = 15, so the final revision has almost no headroom left for such tables. Only offsets on a 32-step grid were searched, so an overflow at finer offsets is not excluded.

The tiled method itself, in double precision, against a resampler of the whole stripe with the same offset, errs by 0.76 steps rms (5.0 peak) on the natural image and by 6.2 steps rms (53 peak) over all test images at half a pixel on both axes, most of it on sharp edges and noise. The 4-pixel margin is too small for sub-pixel Fourier shifts of high-contrast content. No word width changes this figure.
