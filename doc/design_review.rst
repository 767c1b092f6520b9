Design review
=============

The plan was reviewed against the specification before design work, and again when the second set of cases below came in. The changed floorplan, with regions by data flow and the placement blockage in the corridor, was reviewed once more (DR19 to DR24), and the change that keeps every shape inside the die, holds the SRAM registers at their pins and, in a first version, the tile former's slots whole, buffers the clock ports, and repairs on estimates fitted to the extraction, once again (DR25 to DR27). Release 1.1's clock-power recovery added three findings from a rebuild of release 1.0 (DR28 to DR30) and the five findings of the design review's section "Release 1.1 plan" (DR31 to DR35, numbered there DR25 to DR29); the layout work of release 1.1 found five more (DR36 to DR40). Every finding was worked through a concrete case. The table keeps the failing case, its severity, the fix now in the design, and the test or run that covers it. The status of each run is kept in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 30 12 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A band is nine tiles for 4,800 pixels. With full 1,024-sample column passes a band takes about 18,900 cycles, 2,264 cycles per 576 pixels against 2,200, and a figure per tile would hide it.
     - blocks throughput
     - Only columns 0 to 16 are stored and transformed; bins 17 to 31 are formed as conjugates in the inverse row pass. The tile period is 1,620 cycles, about 1,750 per 576 pixels, and the figure counts whole bands.
     - bench run ``workload`` (``FIGURE tile_cycles``), goal ``bench_tile_cycles``
   * - DR2
     - With bin numbers 0 to 31 in the ramp, a half-pixel offset gives bin 31 the factor exp(−jπ·31/32) instead of exp(+jπ/32). The spectrum loses its symmetry and the output is off by up to 64 input steps.
     - wrong output
     - Signed frequencies (*k* − 32 above 16) on both axes, and the cosine at the Nyquist bin.
     - model against the double-precision tiled reference at half-pixel offsets; bench runs ``stream`` and ``offsets``
   * - DR3
     - A gain near 2.0 (one integer bit) overflows the inverse engine.
     - wrong output
     - Gains from 0 to 1.0; written values above 1.0 are stored as 1.0.
     - model headroom report; bench run ``gains`` writes a value above 1.0
   * - DR4
     - Against an untiled resampler the tiled method itself errs by several input steps near tile edges, so an accuracy figure taken that way fails at any word width.
     - target unreachable
     - The accuracy is measured against the same tiled method in double precision; the method's own edge error is reported separately.
     - model figures in the specification
   * - DR5
     - A one-cycle core event on the core edge between two control edges is never sampled by the control domain, so half of all single bad lines or saturated tiles leave the status clear.
     - wrong status
     - Sticky flags live in the core domain and are read as levels; the clear is a request held for a whole control cycle.
     - bench run ``errors`` with events on both core phases
   * - DR6
     - A 16-entry gain update straddles a tile boundary, and one tile is scaled by a mix of two tables.
     - wrong output
     - Shadow table and commit bit; the working table is copied whole between two tiles' gain lookups.
     - bench run ``commit``
   * - DR7
     - After a core reset alone in mid-stripe the offset queue and the tiles lose their pairing for good, because the offset port has no stripe marker.
     - wrong output, permanent
     - ``off_sos`` on the offset port; after a core reset both ports drop to their next stripe start.
     - bench run ``core_reset``
   * - DR8
     - An asynchronous control reset reaches core logic that reads the enable and the global offset over paths of different delay, so a tile can be refused while its offset is popped, or a torn offset is used.
     - wrong output, rare
     - Registers read by the core are cleared synchronously on a control edge from the synchronized reset; only the AXI handshake is cleared asynchronously.
     - bench run ``ctrl_reset``; crossing check
   * - DR9
     - The outline first quoted was the 50% outline for 0.604 mm² of cells. Six rows and three 90 um channels need 1,418 um, more than the 50% outline gives below 0.53 mm².
     - blocks the outline
     - Outline derived from the measured area by the 50% rule; channel height derived from it, and below 75 um the plan is revisited before freeze.
     - synthesis area and floorplan run; floorplan check script
   * - DR10
     - A multiplier with its add and rounding in one stage needs more than the 6.9 ns that a stage leaves at the slow corner.
     - blocks setup at the slow corner
     - Two register stages per transform multiplier; the column chain stays within 100 cycles.
     - placed timing at the slow corner; column-chain latency script
   * - DR11
     - The clock tree reaches about 3 mm (spine, then channel 3), about 2.3 ns of insertion, and a short control tree would reach its registers 1.3 ns before the core registers it exchanges data with.
     - costs margin
     - Core tree budgeted at about 2.3 ns; control tree matched at its crossing registers; OCV of unshared branches counted in long-path budgets.
     - clock tree run, insertion and skew by clock; hold at the fast corner
   * - DR12
     - An SRAM clock 0.5 to 1.0 ns early leaves hold slack of −0.28 ns at the slow corner on about 900 SRAM inputs.
     - costs margin
     - SRAM clock lead where the tree allows, else a delay cell per driven input at its pin register.
     - clock tree and hold repair run, hold at both corners
   * - DR13
     - With only the SRAM-side registers in the channels the spine holds about 65% (base) and 72% (final) before the tree and repairs add 15 to 20%.
     - blocks the final revision
     - Planned channel share (pin registers, input band writer, offset queue, tile former, address logic, delay lines, gain table); at most 60% in the spine for the final netlist.
     - utilization by region script; final revision placement run
   * - DR14
     - Core reset near a stripe boundary: the input has already taken ``ref_sos`` and the first lines of stripe 6 while the queue still holds stripe 5's offsets. After the reset the reference side resumes at stripe 7 and the offset side at stripe 6, and every later stripe is aligned with the wrong offsets, with no flag.
     - wrong output, permanent
     - A two-bit stripe number on each port (``ref_stripe``, ``off_stripe``). After a core reset the first stripe start on each side is held; if the numbers differ, the side that is behind drops its whole stripe until they match. With stripes shorter than the 64-line buffer the reference side could lead by two to five stripes, which two bits cannot resolve, so the reference port takes no stripe start three stripes ahead of the offset port, and a difference of 1 or 2 means that the offsets are behind.
     - bench runs ``core_reset`` (the reference side a stripe ahead) and ``core_reset_short`` (short stripes, the reference side two stripes ahead with both buffers full, and a reset at full rate); ``tests/unit/front_reset_tb.sv``
   * - DR15
     - The two clock ports are timed as aligned with 50 ps of hold uncertainty, but on the chip they arrive over separate branches; 5% OCV on 1 ns of unshared clock each gives up to 100 ps of skew, so a register value can race across the crossing, invisible in the block's timing model.
     - wrong output, rare
     - An allowance of 0.3 ns for skew between the two clock ports is added to setup and hold uncertainty between the clocks in both directions, and the integration notes require the chip to hold the ports within it.
     - constraints (``func`` mode) and timing at both corners
   * - DR16
     - Final revision: a commit copied at the next admission changes the gains while the previous tile's last column-pass bins (about 47) still have to pass the ramp.
     - wrong output
     - A commit seen at an admission is armed and copied only once the previous tile's last bin has passed the gain lookup; with no tile in flight it is copied at once, also while the core is held in reset; gain writes are held while ``COMMIT`` reads 1.
     - bench runs ``commit``, which checks every tile against one whole table, and ``commit_reset`` (a commit and a gain write while ``rst_n`` is held)
   * - DR17
     - Final revision: a control reset alone returns the shadow gains to 1.0 while the core keeps using the old working table; a core reset alone could return the working table to 1.0 while software reads the old gains. Neither sets a flag.
     - wrong output
     - The working table is kept through a core reset, and a control reset sets ``COMMIT`` so that gains of 1.0 are copied before the next tile. The commit's answer is off the core reset, so the copy is made while the core is held in reset.
     - bench runs ``commit`` (both resets) and ``commit_reset`` (a control reset while ``rst_n`` is held)
   * - DR18
     - The placer puts cells that share a net into different channels, and repair buffers of long nets land in whichever channel is nearest to the straight line. After placement 316 nets, and 55 nets of the stock clock tree, join two channels inside the array. No vertical layer crosses a macro row, so each such net overflows every edge of the row it crosses, and global routing stopped at 17,190 overflows (run R1).
     - blocks routing
     - A 40 um routing corridor between the two macro slots joins the channels inside the array (run R6 tried 80 um, and the runs after it went back to 40 um). Every net that joins two channels with all its pins on one side of the corridor is cut where it leaves its driver's channel: the loads in each other channel are driven by a buffer at the corridor or at the spine, after placement and after each timing repair up to global route. The core clock has one root buffer for each channel and one for the spine, and the tree is built below them.
     - crossing-net count in the placement, clock tree and global-route logs, global-route overflow (runs R4 to R7)
   * - DR19
     - Nets whose pins lie on both sides of the corridor are not cut and pass between the channels through it. At the end of the tree stage of run R13 there were 154 of them besides the 3 nets that join two channels, and a corridor segment has 83 Metal2 and 83 Metal4 tracks, so they alone could fill a segment that they share.
     - costs margin, can block routing
     - No floorplan change. The corridor stays at 40 um, and the limit of 10 applies to nets that join two channels with all their pins on one side of it.
     - global-route overflow of each run (base revision, run R13: 0 overflow with 157 nets through the corridor)
   * - DR20
     - The last cut of nets between channels in a stage comes after that stage's last timing repair, so a path through a net cut there gains a buffer (sg13g2_buf_4) that no repair of the stage sees. The load taken off the driver also speeds up its remaining loads, against a fast-corner hold margin of +0.006 ns after the tree in run R13.
     - blocks sign-off unless a repair follows
     - The next stage repairs: the tree stage after placement's last cut, global-route repair after the tree stage's, and the ECO stage on the routed database after the cut at global route.
     - sign-off slack, setup and hold in every mode and corner
   * - DR21
     - Final revision: the working gain table, held at the east mouth of channel 1, adds 256 flops and their read mux to that channel, although its reader (the ramp) and its writer (the register file) are in the spine. The first global route of run R13 overflowed at that mouth (123 overflows).
     - blocks the final revision
     - The working gain table has a region in the spine, beside its reader and its writer.
     - final revision's placement and global route
   * - DR22
     - The capture registers of ``A_DOUT`` are held anywhere in their channel, which is 1,609 um long. In the first placement such a register has one net to its pin and one to the read mux, which is still free, so it can land hundreds of micrometres from its pin and is then held there. ``A_DOUT`` has a clock-to-output of 6.42 to 6.73 ns at the slow corner and drives at most 64 fF.
     - costs margin
     - Every pin and capture register of an SRAM wrapper is moved to the point of its channel nearest to the pins it serves before it is held (run R14 had outputs at 101 fF).
     - pin-to-register distance in the utilization report, at most 100 um for read capture; sign-off's load check
   * - DR23
     - The stricter antenna deck run on each GDS lets ratios up to 220 stand, a tenth above the kit's limit of 200, and run R8's GDS has 5 gates at 200.6 to 209.3 by that deck.
     - none
     - Not a fault. The allowance belongs to the stricter project deck, which follows the kit's advice and counts metal that the kit's deck forgives. Sign-off's own antenna check keeps the kit's limit of 200 and is unchanged.
     - sign-off antenna check on each GDS (run R8 after the ECO stage: 0 nets), stricter deck in ``make signoff``
   * - DR24
     - A keep-out 461 um wide would be 0.09 um short of a fifth of the width (461.09 um).
     - none
     - Not a fault. The frozen outline gives a keep-out 461.28 um wide (961 sites).
     - frozen outline (keep-out 461.28 by 385.56 um from x = 1,844.16 um), floorplan check of the keep-out's blockages
   * - DR25
     - A last design-rule repair after the final incremental global route, with a longest wire of 800 um and only legalization after it, puts its buffers on the Steiner points over the macros, and legalizing moves them into the neighbouring channel. Tried on run R14's base database, 52 such buffers took the nets that join two channels from 3 to 37, and nothing counted them again.
     - blocks routing
     - That repair has no longest wire, the nets between channels are cut after it, and the stage stops when more than 10 nets join two channels at its end.
     - crossing-net count at the end of global route (FLW-53), global-route overflow of both revisions
   * - DR26
     - Holding the whole tile former in channel 3 (52,804 um², 754 flops) takes channel 3 from 68.9% to about 75% placed in the base revision and further in the final one, the range in which legalization after hold repair failed in runs R10 and R11.
     - can block the tree stage
     - The slots of the second line buffer were held in the spine and the rest of the former in channel 3. With the scheduler and the inverse engine also held in the spine, the placed wire grew by 32% and the first global route overflowed over the east macro rows (run R15), so the former is left to placement as before and its slots still straddle the mouth.
     - utilization by region at placement, global-route overflow (run R15)
   * - DR27
     - The control clock's delay stages are inserted on the port's own net, so with a buffer at each clock port the control port drives the chain of delay stages and the port buffer comes last. The plan said the port drives the buffer alone.
     - none
     - The specification describes the chain between the port and its buffer.
     - clock report of each run
   * - DR28
     - A rebuild of release 1.0's final revision from the same inputs gave a different layout from the tree stage on (HPWL after mirroring 3,074,069.7 against 3,074,066.1 um, setup at sign-off +0.067 against +0.175 ns), so a before-and-after comparison of power or skew between two runs proves nothing.
     - hides results
     - Placement and the tree stage write their legal database and mirror cells in a session of their own, where the mirroring repeats.
     - study T4: fingerprints after each step of the tree stage, three fresh mirroring sessions, two byte-identical runs of the new tree stage; release 1.1's record and release runs
   * - DR29
     - Every register paid the slowest region's insertion: 26 to 28 cells from the port to a register, a buffer every 100 um along 1.5 mm channels, an ``sg13g2_buf_8`` at every cluster of 8 flops, 296 dummy loads, and delay stages on the other regions, all toggling every cycle.
     - costs power
     - A buffer every 200 um, ``sg13g2_buf_4`` leaves, no dummy loads, and regions centred after the SRAM taps by the ends of their spread.
     - study T4 (clock cells, wire, levels and insertion by region, ``make clock_tree_report``), power table of run R19
   * - DR30
     - 81% of the core registers are clocked every cycle, and which of them load a new value in only a small share of the workload was never measured.
     - costs power
     - The load share of every register group is counted on the workload; the groups with a load condition that holds in under 8% of the cycles are gated by it.
     - ``make load_share``, ``make power_table`` (run R19)
   * - DR31
     - Larger sink clusters to cut tree levels break sign-off's fanout limit of 8 on the clock nets; release 1.0's clusters and SRAM taps already sit at 8.
     - fails sign-off
     - Clusters and taps stay at 8 loads or fewer; levels are cut through the buffer distance.
     - sign-off's electrical check after the layout (run R20)
   * - DR32
     - New gates or gate copies in channel 3 (89.6% in release 1.0) gave 12 congested edges and GRT-0232 in study T3.
     - blocks the final revision
     - No new gate and no gate copy in channel 3.
     - channel 3's utilization at placement, global route of both revisions (study T4, run R20)
   * - DR33
     - A new enable on a register that is clocked every cycle without a load condition can miss one cycle, and the bench only samples.
     - wrong output
     - Only groups with a load condition are gated, with exactly that condition.
     - ``make gate_equivalence`` against release 1.0; sign-off's bench, coverage and mutants on the gated RTL; ``tests/unit/input_band_tb.sv``
   * - DR34
     - A total power target of 8% needs 7.8 mW, a 15% cut of the clock gives 4.0 mW, and the idle share of the ungated registers was never measured.
     - target unfounded
     - The total power target is 4 mW below release 1.0, with the register and logic groups held at their 1.0 figures.
     - power table by class and unit (run R19)
   * - DR35
     - A release run with ``--record`` renews the figures that its own record check compares.
     - check cannot fail
     - The figures of a full 1.1 run are committed first, then a clean rebuild runs without ``--record``, then ``--release``.
     - release 1.1's release run (not yet run)
   * - DR36
     - The tree stage fed each SRAM's clock over up to 1.3 mm from one ``sg13g2_buf_16`` at a tap by a channel mouth; in run R20 one output-band SRAM's A_CLK reached 0.639 ns of slew at slow against its 0.595 ns limit, and the ECO stage does not repair clock nets.
     - fails sign-off
     - Each feed is cut into segments of at most 400 um, each driven by an ``sg13g2_buf_8``.
     - study T5; run R21's base: sign-off's electrical check passed, A_CLK slew 0.04 to 0.12 ns at slow. The repeaters cut the output band's lead to 0.31 ns; since commit 302f7ed each segment counts 0.18 ns in the tap's choice. Run R22: both revisions' electrical checks passed on the SRAM pins (A_CLK 0.04 to 0.14 ns at slow), leads 0.95 to 1.25 ns but for one (DR40).
   * - DR37
     - On the gated RTL the final revision's global route left 44 overflows and -1.70 ns before repair (run R21), where release 1.0's RTL routed with none: more nets between channels 2 and 3 pass the corridor, which is full where it meets channel 2, and nets between channels 1 and 2 detour by the spine.
     - blocks the final revision
     - The corridor is 60 um wide instead of 40 um. Tried before without success: region adjustments at the channel mouths and over the corridor (the router's region adjustment only takes capacity away), lower Metal2 and Metal3 adjustments (10 to 16 overflows), and gated clock pins hung on the free clock during global placement (93 overflows).
     - study T5: global route of both revisions with no overflow; run R22: both revisions routed, 0 overflows, 0 routing violations, and sign-off's routing, DRC and LVS checks passed
   * - DR38
     - The tree builder's H-tree for a 64-register slot clock in channel 3 skipped its middle levels, so its root drove 16 leaf buffers; sign-off holds clock nets to a fanout of 8, and no step of the flow checked clock fanout (run R22, final revision).
     - fails sign-off
     - After the builder, a clock net over the fanout limit gets its loads split, by halving their box, under buffers of its driver's cell.
     - tree stage on R22's placements: every clock net within 8 loads, global route without overflow; run R23: sign-off's electrical check passed on both revisions
   * - DR39
     - A leaf ``sg13g2_buf_4`` drove seven registers and one 400 um away, 153 ps of slew at typical against sign-off's 150 ps (run R22, base); the flow held no clock pin slew limit, and its estimates read that slew 20% low.
     - fails sign-off
     - A leaf whose register clock pins exceed 0.18 ns at slow on the estimates takes the next stronger buffer.
     - tree stage on R22's placements: 3 leaves resized in the base, 1 in the final revision; run R23: sign-off's clock checks passed on both revisions, largest register clock pin slew 106 ps (base) and 117 ps (final revision) at typical
   * - DR40
     - An SRAM feed's repeaters stood on the straight line from a spine tap to a channel 1 SRAM; one fell on a macro and went to channel 2, and that segment took 0.69 ns at slow, leaving that SRAM a lead of 0.41 ns (run R22, final revision; the base had two repeaters of one feed in channel 2, and a lead of 0.95 ns there).
     - costs margin
     - The feed's repeaters follow a path inside the tap's region and the SRAM's channel.
     - tree stage on R22's placements: all 30 (base) and 32 (final revision) feed buffers in the spine or their SRAM's channel, by a scratch count that flags R22's three; run R23: sign-off's clock checks passed on both revisions
   * - DR41
     - The first ECO round's antenna diodes took two nets of the final revision to 9 and 10 pins; the second round's ``repair_design`` counted the diodes as loads and put a ``sg13g2_buf_4`` in series ahead of the real loads, on estimates that do not see its new wire, and one path fell from -0.003 to -0.293 ns (run R23, sign-off -0.094 ns). Sign-off's fanout check does not count the diodes.
     - fails sign-off
     - In each ECO round, a net over the fanout limit only by diodes is left out of ``repair_design``. A third ECO round was tried on R23's database and not adopted: it put another buffer in series (-0.538 ns).
     - R23's second ECO round run again with the fix on R23's first-round database: flow setup -0.082 ns against -0.293 ns; sign-off in the next full run
   * - DR42
     - The final revision's placement put the forward engine's first delay line in channel 2 and split the second between channels 1 and 2. Nets between them ran round through the spine, where no ECO round can buffer a routed net, and the second line's clock arrived 0.39 ns before the clock of the registers that launch into it. Setup missed by 0.276 ns on 4 endpoints (run R24).
     - fails sign-off
     - A third ECO round puts buffers on the clock pin of each register that still misses setup, one at a time, while the paths that it launches and the hold checks at its inputs keep 0.1 ns of room. Holding the two delay lines in one channel at placement was tried four ways and dropped. The three that reached global route left 19 to 335 congested edges at the first route, against R24's 1.
     - run R25: 24 buffers at 6 registers, sign-off setup +0.241 ns (SIGNOFF PASS); the placement trials in R25's record
