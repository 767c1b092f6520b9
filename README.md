# Kinoite-RSMP

Kinoite-RSMP is the reference-alignment resampler of a wafer and mask inspection ASIC, one channel of eight. It takes reference raster lines of a 200-pixel stripe, cuts them into 32x32 tiles that overlap by 8 pixels, shifts each tile by its sub-pixel offset in the frequency domain (a 32-point transform of rows and columns, a phase ramp, and the inverse transform), and delivers the aligned raster at 8.4 bits a pixel. It is a flat block in IHP SG13G2 at 120 MHz with twelve 512x64 SRAMs. The final revision (`kinoite_rsmp_blur`) adds blur matching, a 16-entry radial gain table written over AXI4-Lite, in the same outline.

![final layout of the base revision, runs R17 and R18 (the same layout): macros outlined with their pin edge in red, cells coloured by region](runs/layout_route_r17.png)

![final layout of the final revision, run R18, drawn the same way](runs/layout_route_r18_blur.png)

**Release 1.0** is commit de3a4c2, run R18. In a fresh clone at that commit, with an empty build folder, `make signoff SIGNOFF_ARGS=--record` built both revisions from synthesis to GDS and views, ran `signoff run` on both (SIGNOFF PASS, 29 checks for `kinoite_rsmp` and 30 for `kinoite_rsmp_blur`) and every project check: 21 steps passed, 0 failed, in 177 minutes. `signoff run signoff/kinoite_rsmp.toml --release` then gave SIGNOFF PASS (30 checks) and `signoff run signoff/kinoite_rsmp_blur.toml --release` SIGNOFF PASS (31 checks, the frozen outline against the base included) on that build folder. Record: `runs/r18_release.rst`; figures in `runs/signoff.csv` (renewed by R18). An earlier release of the same build inputs, run R17 at commit e487283, had its layouts built at an earlier commit (see its record `runs/r17_release.rst`); R18 replaces it.

## Targets and results

Figures of both revisions from run R18 (`make signoff` from an empty build folder at commit de3a4c2; record `runs/r18_release.rst`), unless a row names another run. R18's base layout is the same, byte for byte, as run R17's, so the base's figures equal R17's. Sign-off's figures are at its own extraction (maximum RC at the slow corner, minimum at the fast corner) with 5% OCV.

| target | limit | measured | run |
|---|---|---|---|
| throughput, cycles per 576 output pixels | at most 2,200 | 1,750 (both revisions) | testbench `workload`, sign-off's bench in R18 |
| column chain, bank 1 read to bank 2 write | at most 100 cycles | 96 cycles | `scripts/column_chain.sh`, R18 |
| cells, base (no buffers or ties) | about 31,000 (estimate) | 42,886 logic, 52,702 in all after synthesis (W = 14); 61,269 placed in the final layout | R18 |
| cells, final revision | about 33,600 (estimate) | 45,688 logic, 56,082 in all after synthesis; 65,838 placed in the final layout | R18 |
| starting utilization of the base netlist | 50% | 49.7% (outline 2305.44 x 1537.02 um, frozen) | P3 |
| utilization by region, final layout (spine / ch1 / ch2 / ch3 / core) | spine at most 60% for the final revision (plan) | base 68.2 / 70.6 / 69.6 / 82.5 / 70.6 %; final revision 71.9 / 77.7 / 81.0 / 89.6 / 76.2 % (missed for the spine) | R18 |
| SRAM read capture register to its pin | at most 100 um | base 41.8 um at most, 13.8 to 17.2 um mean per macro; final revision 24.7 um at most, 13.3 to 15.2 um mean | R18 |
| nets joining two channels | none, or a few with a reason | 0 after global route in both revisions, with 161 (base) and 170 (final revision) more through the corridor | R18 |
| global-route overflow | 0 | 0 in every route of both revisions | R18 |
| global-route setup against the routed layout at maximum RC | within about 0.2 ns | missed: base -0.029 against -0.551 ns; final revision -0.077 against -0.383 ns | R18 |
| shapes outside the die | none | none on either final layout (floorplan check) | R18 |
| setup, every mode and corner, sign-off | slack at least 0 | base +0.205 ns, final revision +0.175 ns (func, slow) | R18 |
| hold, recovery and removal, sign-off | slack at least 0 | pass in every mode and corner; hold +0.073 ns (base) and +0.032 ns (final revision), at fast | R18 |
| slew and capacitance limits | none over | none over; the closest at slow are 258.7 fF (base) and 254.9 fF (final revision) of load against 300 fF, and an SRAM address pin's slew of 0.238 ns against its 0.595 ns | R18 |
| port buffers | every switching port | passes | R18 |
| static IR drop per rail | at most 3% | base VDD 1.13% (13.6 mV), VSS 0.14% (1.72 mV); final revision VDD 1.11% (13.4 mV), VSS 0.15% (1.84 mV) | R18 |
| DRC and LVS | clean | pass for both, with the SRAMs as black boxes (density not checked) | R18 |
| routed antenna violations (sign-off) | 0 | 0 for both after the ECO stage | R18 |
| stricter antenna deck | ratio at most 220 | passes on both: base 6 gates between 200 and 220 (at most 205.0), final revision none above 200 | R18 |
| sign-off's RTL check on the layout's netlist | pass | passes for both (base 30,147 compare points, 11 on random cycles; final revision 31,920, 10) | R18 |
| views check, each Liberty model against the flat block | within 50 ps | worst +3 ps in setup and +1 ps in hold, both revisions (R16: -63 ps on the final revision) | R18 |
| clock arrival at the registers | core about 2.3 ns at slow (plan); control within 0.3 ns of core at the exchange registers | missed for the core: sign-off at slow reads a mean core arrival of 3.28 ns (base) and 3.18 ns (final revision), control 3.55 and 3.32 ns, skew 0.627 and 0.606 ns, port-register skew 0.206 and 0.186 ns (R17's table gave the control clock's 3.55 ns as the core's). Mean arrival by corner in `doc/integration.rst` | R18, `make clock_report` on R18 |
| power, bench workload, typical corner | | base 97.0 mW (clock 26.7, SRAMs 15.4); final revision 99.1 mW (clock 27.2, SRAMs 15.4) | R18 |
| accuracy against the double-precision tiled method | a quarter step rms (plan) | 0.72 steps rms at W = 14 | model figures |

## Status

The RTL was frozen at commit 1a0b681 and changed three times after the freeze. In commit 99ed641 the output band's write data is gated per band and each band's read mux reaches only its own macros, so that no register or mux joins channels 1 and 2 (run R8's worst nets). Release 1.1's commit 0c5851d adds 15 clock gates (section Release 1.1 below). Neither changed function. Commit 3ce80c9 mends two faults at a core reset, and changes function there only: the reference port takes no stripe start three stripes ahead of the offset port, so that the stripe numbers resolve the resynchronization with short stripes, and a commit of the gain table is answered while the core is held in reset (Kinoite-RSMP interface, sections Reference pixels, Where requests meet and Resets). Both benches pass after each change. The outline that the freeze fixes is in `flow/outline.tcl`: 2305.44 x 1537.02 um (3.544 mm2), derived from the base revision's standard-cell area of 777,314 um2 at 49.7% planned utilization, and the limits hold it.

Closed in this state:

- Specification, interface, integration notes and review table in `doc/`, and a bit-accurate model in `model/` that writes the testbench cases.
- Full RTL of both revisions; the testbench passes all runs of both, with coverage and mutants within their bars.
- Synthesis, floorplan, power grid, scan, placement by data flow with port buffers and reset trees, clock tree, global and detailed routing, three ECO rounds on the routed database (the third adds useful skew at registers that still miss setup), the GDS and the hand-off views (GDS, LEF, netlists, SDC by mode, SPEF and Liberty by corner, Liberty by mode), driven by make.
- Both revisions signed off by one `make signoff` from an empty build folder (run R18, commit de3a4c2): `signoff run` gives SIGNOFF PASS for `kinoite_rsmp` (29 checks) and for `kinoite_rsmp_blur` (30 checks, the frozen outline against the base included), and every project check of `make signoff` passes on both: column chain, floorplan, utilization, area by cause, scan shift through all 24 chains of the routed netlist, the four-state reset check, the views check, the stricter antenna deck, the match of the two layouts and the feed points.

Open:

- At the current head (run R25, commit efa7813) both revisions pass sign-off, and every project check of `make signoff` passes (section Release 1.1). Release 1.1's release runs are still to come. Release 1.0 (commit de3a4c2) does not have the core reset mends of commit 3ce80c9.
- The views check passes on both revisions. In R16 it failed on the final revision (`aln_ready`, model 63 ps pessimistic at slow). The cause was the delay file from which the models are made: `write_sdf` keeps one delay per output edge for a non-unate arc set and `read_sdf` sets it on both input edges, and `read_sdf` also takes the late value of every check. `flow/views_timing.tcl` now writes such arcs by input edge and hold and removal checks at their early value (commit e487283); record `runs/r17_release.rst`.
- The final revision's layout did not repeat from the same inputs: R17, R18 and R19 (a rebuild of release 1.0's inputs at commit 8f159ea) each came out different from the tree stage on, while the base repeated byte for byte. Study T4 (`runs/t4_tree_stage.rst`) found the cause: `optimize_mirroring`, run in the tree stage's own session after its multi-threaded repairs, mirrored a different set of cells on the same legal placement from run to run, and it repeated on that placement read afresh. Since commit 45de9ef placement and the tree stage mirror in a session of their own (`flow/mirror.tcl`), and two runs of the tree stage gave byte-identical databases. Release 1.1's record and release runs are to show that the whole flow repeats.
- Global-route setup is 0.31 to 0.52 ns more optimistic than the routed layout at maximum RC (R18: base -0.029 against -0.551 ns, final revision -0.077 against -0.383 ns), against about 0.2 ns; the ECO stage closes the difference.
- The tile former's slots still straddle the channel-3 mouth. Holding them whole, with the scheduler and inverse engine in the spine, cost 32% more placed wire and 9,737 overflows (run R15), and was dropped.
- Core clock insertion and skew miss the plan: sign-off reads a mean core arrival of 3.28 ns (base) and 3.18 ns (final revision) against 2.3 ns, and skew 0.627 and 0.606 ns against 0.3 ns (R18). Port buffers and the spine's root at the centre of its registers were adopted from run T1. A non-default rule on the tree (study T2) leaves the tree stage unchanged, where the skew is already 0.483 ns on the estimates; there most early registers stand behind clock gates. Delay stages above each gate made the skew worse (0.656 ns), because the spread lies inside each gated branch. Study T3 (`runs/t3_clock_gate_copies.rst`, not adopted) gave each group of up to 16 gated registers its own copy of the gate: on the tree stage's estimates the mean insertion fell by 0.72 ns (base) and 0.34 ns (final revision), and the final revision's skew from 0.583 to 0.369 ns, but the base's skew only from 0.483 to 0.441 ns, held by the spread of the ungated tree inside each region (0.375 ns). In the final revision the copies made channel 3 fail global routing (GRT-0232). With no copies in channel 3, both revisions routed globally without overflow and the skew on the estimates came to 0.335 ns (base) and 0.325 ns (final revision); this variant went into release 1.1's tree (commit 45de9ef), with the changes of study T4 (section Release 1.1 below).
- The control clock is matched before global route at both corners (late arrivals for slow, early ones for fast); in run R18 the base came out +0.894 / +0.218 ns late before the match (6 of 26 stages taken out) and the final revision +0.417 / +0.099 ns (3 of 20).
- `TRANSFORM_WIDTH` is 14, the width nearest the cell estimate, and at that width the error is 0.72 input steps rms against the planned quarter step. A width of 16 gives 0.18 steps rms for about 4,000 more cells.
- Every width exceeds the cell estimate, so the outline is larger than the plan's 2140 x 1427 um, and the spine of the final revision holds 71.9% in the final layout against the plan's 60%; its channel 3 holds 89.6%.
- No diodes stand beside the SRAM pins: the kit's SRAM LEF carries antenna values, so the router's check and repair see those nets, and the stricter antenna deck runs on each GDS instead.
- Four mutants survive sign-off's mutant draw: a constant bit in the tile former, a never-reset frame counter position, a stuck sum bit in the forward engine's first stage, and, since release 1.1's gates, `line_counted` stuck at 1 in the enable of the input band's fourth record count, which the workload never opens. No top-level run reaches them; unit harnesses in `tests/unit` (`module_run.sh`, run in CI) kill each of them (the last with `input_band_tb.sv`), but the tool's draw counts only benches of the top.

The design is one flat level, so the flat timing of a hierarchy does not apply.

## Release 1.1, in progress

Release 1.1 recovers clock-network power in both revisions, with no change of function. Release 1.0 stays as it is (commit de3a4c2). The targets, against release 1.0's sign-off figures: clock group at most 22.7 mW (base) and 23.1 mW (final revision), total power at least 4 mW lower, the sequential and combinational groups no higher, core clock skew at slow at most 0.40 ns, hold-buffer area no larger, and everything that 1.0 met.

Where the power goes: run R19 rebuilt release 1.0's inputs and `make power_table` sorted sign-off's instance power by class, unit and region (`runs/r19_power_table.rst`). The clock network and the registers' clock pins take 64.7 of the base's 97.0 mW, the tree's buffers 24.2 mW of it. `make load_share` counts, for every register group, the share of the workload's cycles in which its load condition holds: only 443 register bits carry a load condition outside the existing clock gates, and the transform engines' delay lines, the costliest registers, load every cycle.

Done so far:

- The tree stage repeats (study T4, commit 45de9ef): cell mirroring runs in a session of its own.
- The tree (study T4): a copy of each clock gate per group of up to 16 registers, none in channel 3; a buffer every 200 um; `sg13g2_buf_4` leaf buffers; no dummy loads; regions centred by their 1st and 99th percentiles after the SRAM taps. On R19's placements, at the tree stage: base skew 0.483 to 0.340 ns, mean insertion 3.40 to 2.85 ns, clock group 28.1 to 20.6 mW on OpenSTA's estimate with the clocks' own activity; final revision skew 0.583 to 0.350 ns, clock group 29.0 to 22.4 mW; global route -0.050 ns (base) and +0.003 ns (final revision).
- RTL (commit 0c5851d): 15 clock gates over 205 register bits that load in under 8% of the workload's cycles, each enabled by the group's own load condition (`doc/microarchitecture.rst`). `make gate_equivalence` proves the RTL against release 1.0's with every gate read as its enable (31,021 and 31,915 compare points), and sign-off's bench, coverage and mutants pass on both revisions.

Run R20 (`runs/r20_new_tree.rst`, commit 17eabea) built release 1.0's RTL with the new tree through `make signoff`. Against release 1.0's sign-off it reads, base / final revision: clock group 19.39 / 20.23 mW (from 26.72 / 27.17), power 89.47 / 91.93 mW (from 97.02 / 99.14), sequential 40.59 / 41.30 mW and combinational 14.06 / 14.97 mW (both a little lower), skew at slow 0.401 / 0.438 ns (from 0.627 / 0.606), mean arrival 2.90 / 2.84 ns, setup +0.151 / +0.132 ns, hold +0.068 / +0.053 ns, hold-buffer area 5,470 / 13,701 um2 (from 8,753 / 17,309). Both verdicts are SIGNOFF FAIL: the record check, as expected with the power 8% lower, and on the final revision one SRAM clock pin 0.044 ns over its slew limit at slow, whose feed the tree stage took from a cut net at the mouth of channel 2. Every other check passed.

Since then (study T5, `runs/t5_branch_balance.rst`, commits 1b5a464 and a571fac): each SRAM clock feed is cut into segments of at most 400 um with an `sg13g2_buf_8` at each; and a branch-balance step after the region insertion bypasses the tree builder's balancing delays above late branches, moves late clock gates up their own clock path, undoes a tree buffer that the legaliser pushed across a channel mouth, and delays early groups at their entry, all within 0.08 ns of the median and the fanout limit of 8. On the gated RTL the tree stage's skew estimate fell from 0.504 to 0.254 ns (base) and from 0.561 to 0.337 ns (final revision).

Run R21 (commit 1b5a464, `make signoff SIGNOFF_ARGS=--record` in a fresh clone) built the gated RTL with the tree before a571fac. The base passed sign-off (SIGNOFF PASS, 29 checks; the record check not applicable with `--record`) and met every figure target of release 1.1 (the release run itself is still to come): clock group 20.04 mW, power 89.14 mW, sequential 39.66 mW, combinational 14.02 mW, skew at slow 0.323 ns, setup +0.171 ns, hold +0.058 ns, hold-buffer area 4,409 um2, and every project check of `make signoff` passed. The SRAM clock pins' slew at slow is 0.04 to 0.12 ns, but the repeaters took the lead of the output band's first two SRAMs down to 0.31 ns. The final revision stopped in global route: 44 overflows and -1.70 ns before repair, where R20 routed globally with no overflow. `runs/signoff.csv` is therefore not renewed.

The router's guides showed why: the corridor between the macro columns, the only vertical path across the macro rows besides the spine, was full where it meets channel 2 (about 130 nets a row in R20 and R21), and R21's placement sent more nets between channels 2 and 3 through it. Two global-route adjustments and one placement variant did not cure it; a corridor of 60 um instead of 40 um did: both revisions then routed globally with no overflow, at -0.001 ns (base) and -0.161 ns (final revision) after repair, with tree-stage skews of 0.217 and 0.296 ns (study T5). The wider corridor moves the east macro column 20.16 um east (its slot starts at x = 844.80 instead of 824.64 um) and every south pin 10.08 um east, because the south pins are placed about the middle of the spine east of the array. Release 1.1's abstract is therefore not a drop-in replacement for release 1.0's, and the chip's routing to the south pins must follow them (Integration notes, section Pins).

The SRAM clock lead: since commit 302f7ed the tree stage counts 0.18 ns for each segment of an SRAM's feed when it chooses the SRAM's tap. On the 60 um corridor's placements the lead came back from 0.31 ns to 0.98 to 1.27 ns. The base's setup at global route then read -0.270 ns instead of -0.001 ns, and the paths showed why: one net at the tile former took two more channel cuts. No SRAM path was involved (study T5).

Run R22 (`runs/r22_record.rst`, commit 302f7ed, `make signoff SIGNOFF_ARGS=--record` in a fresh clone, 204 minutes) built both revisions on the 60 um corridor with the SRAM lead counted. Both routed with no overflow and no routing violation, and every project check of `make signoff` passed, but each revision failed sign-off on one item: in the base, one register clock pin at 153 ps of slew at typical against 150 ps (a leaf that drove one register 400 um away); in the final revision, one clock net with a fanout of 16 against 8 (the tree builder's H-tree skipped its middle levels under a slot clock of channel 3). `runs/signoff.csv` is therefore not renewed. Its figures, base / final revision: clock group 19.39 / 18.96 mW, power 88.78 / 89.99 mW, sequential 39.74 / 40.28 mW, combinational 14.22 / 15.33 mW (0.14 and 0.30 mW above release 1.0's, from more repair buffers), skew at slow 0.345 / 0.309 ns, setup +0.167 / +0.032 ns, hold +0.077 / +0.051 ns, hold-buffer area 3,805 / 12,851 um2. One final-revision SRAM feed had a repeater pushed into channel 2 and led by only 0.41 ns.

Since then (commits 4e62790 and 3820191) the tree stage splits any clock net over the fanout of 8 under buffers of its driver's cell, gives a stronger buffer to any leaf whose register clock pins exceed 0.18 ns at slow on its estimates, and lays each SRAM feed through the tap's region and the SRAM's channel. On R22's placements the tree stage read a skew of 0.285 ns (base) and 0.250 ns (final revision), and global route ended with no overflow at +0.005 and -0.170 ns after repair.

Run R23 (`runs/r23_record.rst`, commit 3416c96, `make signoff SIGNOFF_ARGS=--record` in a fresh clone, about 191 minutes) built both revisions with those fixes. The base passed sign-off (SIGNOFF PASS, 29 checks; the record check not applicable with `--record`), with clock group 19.35 mW, power 88.75 mW, sequential 39.74 mW, combinational 14.22 mW, skew at slow 0.356 ns, largest register clock pin slew 106 ps at typical, setup +0.185 ns, hold +0.074 ns and hold-buffer area 3,772 um2. The final revision failed sign-off on setup alone, -0.094 ns on one endpoint; every other check passed, with clock group 18.93 mW, power 89.95 mW, sequential 40.28 mW, combinational 15.32 mW, skew 0.325 ns, hold +0.071 ns and hold-buffer area 11,904 um2. Every project check of `make signoff` passed on both. `runs/signoff.csv` is therefore not renewed.

The miss came from the ECO stage: the first round's antenna diodes took two nets to 9 and 10 pins, the second round's `repair_design` counted the diodes as loads and put a buffer in series ahead of the real loads, and one path fell from -0.003 to -0.293 ns on the flow's extraction. Sign-off's fanout check counts diodes as capacitance, not as fanout. Since the next commit each ECO round leaves a net that is over the fanout limit only by diodes out of `repair_design`. With that fix, R23's second round run again on its first-round database read -0.082 ns, and sign-off's slack check alone on the resulting layout +0.027 ns (a partial run, not a sign-off). A third ECO round, tried first, made it worse (-0.538 ns) and was not adopted.

The combinational group (study W1, `runs/w1_combinational_power.rst`): R22 and R23 exceed release 1.0's by 0.14 mW (base) and 0.28 to 0.30 mW (final revision). The difference is in wire repeaters on long transform-path nets (0.542 against 0.376 mW in the base), from where global placement puts the transform path on the 60 um corridor's floorplan; R21 on the 40 um corridor met the base's target (14.02 mW), but the final revision did not route on it. Three attempts were judged and not adopted: power recovery by the resizer at global route and on the routed database (at most 0.04 mW, with TNS worse), the inverse engine's delay line held in channel 2 and the ramp held between channels 1 and 2 (0.36 to 0.68 mW more on placement estimates with sign-off's activity). The target stays missed with these figures as the best.

Run R24 (`runs/r24_record.rst`, layouts from commit 3ce80c9 with the global route fix of 1fb9d70, sign-off at 1fb9d70, `make signoff SIGNOFF_ARGS=--record` in a fresh clone) built both revisions with the ECO fix and the core reset mends of commit 3ce80c9. The base passed sign-off (SIGNOFF PASS, 29 checks) with clock group 20.59 mW, power 89.84 mW, sequential 39.76 mW, combinational 14.07 mW, skew at slow 0.371 ns, setup +0.179 ns and hold +0.067 ns, so it meets every figure target of release 1.1. The final revision failed sign-off on setup alone, -0.276 ns on 4 endpoints of the forward engine, with clock group 21.03 mW, power 91.99 mW, combinational 15.28 mW (0.25 mW above release 1.0's) and skew 0.410 ns (0.01 ns above the target). Its placement sent more nets between channels 1 and 2 than the corridor carries, and the router took some of them round through the spine, where the ECO rounds, which can resize but not buffer a routed net, left them. The first global route also left one SRAM clock wire in a gcell of zero capacity, on which the stage's incremental route stopped with GRT-0232; since commit 1fb9d70 the incremental routes allow congestion, as the first route and the ECO stage's route do. `runs/signoff.csv` is therefore not renewed.

Run R25 (`runs/r25_record.rst`, commit efa7813, `make signoff SIGNOFF_ARGS=--record` in a fresh clone whose build folder began as a copy of R24's, so that only the ECO rounds and what follows them ran) added a third ECO round. It puts buffers on the clock pin of each register that still misses setup, one at a time, while the paths that the register launches and its hold checks keep room (useful skew). In the final revision it put 24 `sg13g2_buf_2` at 6 registers of the forward engine, and the flow read +0.053 ns after routing. Both revisions passed sign-off (SIGNOFF PASS, 29 checks for the base and 30 for the final revision), and every project check of `make signoff` passed. The base's figures equal R24's. The final revision's: clock group 21.11 mW, power 92.07 mW, sequential 40.25 mW, combinational 15.28 mW (0.25 mW above release 1.0's), setup +0.241 ns, hold +0.065 ns. Its core clock skew at slow reads 0.818 ns, because the six delayed registers now end the spread; over the other 8,171 registers it is 0.408 ns, as in R24, against the target of 0.40 ns. Four placement variants that held the forward engine's first two delay lines in one channel were tried first and dropped, since each congested the first global route (19 to 335 edges against R24's 1). `runs/signoff.csv` is renewed from R25.

Open for release 1.1: the release runs (a clean rebuild without `--record`, then `--release` on both revisions), and the targets table above, which still gives release 1.0's figures. The final revision misses two of release 1.1's figure targets, the combinational group (study W1) and the core clock skew, as above.

## Using the repository

Tools, all expected on the machine: the `signoff` command (the project's sign-off; `signoff help` explains it), Yosys with `read_slang`, OpenROAD, Verilator, Python 3 with NumPy, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command is `make ci` (CI runs it through `.ci/run`). It checks the model against the committed cases, runs sign-off's lock, design, bench, coverage and mutant checks for both revisions, runs the flow through placement for both, the floorplan check, the timing report, sign-off's early checks on each placed database, the column-chain simulation, the scan shift, the four-state reset check and the unit harnesses. It took 19 minutes on 15 cores at commit dadb746, 39 minutes at commit aeb88ae while an ECO run shared the cores, and 26 minutes at commit e487283 while run R17's sign-off shared them.

| command | does |
|---|---|
| `make synth DESIGN=kinoite_rsmp` | synthesis into `build/kinoite_rsmp/synth.v` |
| `make place DESIGN=...` | floorplan, grid, scan, placement: `build/DESIGN/4_place.odb` |
| `make check_floorplan utilization place_sta DESIGN=...` | floorplan check, utilization by region, timing report |
| `make model` | model self-test, cases and figures |
| `signoff run signoff/kinoite_rsmp.toml --only lock,design,bench` | sign-off's function checks |
| `scripts/column_chain.sh` | column-chain latency |
| `scripts/scan_shift.sh build/kinoite_rsmp` | shift through every scan chain of the placed netlist |
| `make xcheck DESIGN=...` | four-state reset check of the placed netlist |
| `make cts groute route eco final DESIGN=...` | clock tree, global and detailed routing, two timing and antenna ECO rounds and a useful-skew round on the routed database, final database and GDS |
| `make final_picture DESIGN=...` | pictures of the final layout: floorplan with cells by region (`final.png`) and metals (`final_metals.png`) |
| `make rc_correlation DESIGN=...` | estimates against the routed layout's extraction, net by net |
| `tests/unit/module_run.sh` | unit harnesses of the tile former, frame counter, forward engine and input band |
| `make clock_report DESIGN=...` | insertion and skew by clock and for the port registers, on the tree stage's estimates; on the final layout with its extracted parasitics: `CLOCK_INPUT=build/DESIGN/final.odb CLOCK_SPEF=build/DESIGN/views/DESIGN_CORNER.spef CLOCK_CORNERS="slow typ fast" openroad -no_init -no_splash -exit scripts/clock_report.tcl` (after `make views`) |
| `make views check_views DESIGN=...` | hand-off views of the final layout (GDS, LEF, netlists, SDC by mode, SPEF by corner, Liberty by mode and corner) and their check against the block |
| `make area_report DESIGN=...` | cell area from synthesis to the final layout by cause |
| `make clock_tree_report DESIGN=...` | clock cells and their area, wire, levels and insertion by region, on a stage's estimates (`CLOCK_STAGE`, default `5_cts`; databases before detailed routing only, since Tcl cannot read a routed wire's length) |
| `make load_share DESIGN=...` | share of the workload's cycles in which each register group's load condition holds and in which it takes a new value |
| `make power_table DESIGN=...` | sign-off's power of the final layout by class, unit and region, with the register groups' load shares (after `signoff run` and `make load_share`) |
| `openroad -python -no_splash -exit scripts/power_compare.py build/signoff/DESIGN OTHER/signoff/DESIGN` | sign-off's power of two runs by class, and the kinds of cell in the combinational group that changed most |
| `POWER_INPUT=DB POWER_ACTIVITY=build/signoff/DESIGN/activity/activity.tcl SDC=constraints/func.sdc openroad -no_init -no_splash -exit scripts/power_estimate.tcl` | power of a flow database at typical with a sign-off run's activity, on placement estimates (or `POWER_SPEF`), to judge a placement or repair change before a full run |
| `make gate_equivalence DESIGN=...` | proof that the RTL equals release 1.0's with every clock gate read as its enable, after the core reset mends of commit 3ce80c9 are applied to release 1.0's files (`scripts/equivalence_reference.patch`) |
| `scripts/antenna_strict.sh GDS TOP REPORT` | the kit's antenna deck made stricter, on a GDS |
| `make signoff` | rebuilds both revisions to GDS and views, runs `signoff run` on both and the project's own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |

`DESIGN` is `kinoite_rsmp` (base, `design.json`) or `kinoite_rsmp_blur` (final revision, `designs/kinoite_rsmp_blur.json`); the final revision takes the base outline. The Makefile pins the tool threads of each revision (7 and 7, so that both run side by side on 15 cores); runs up to R14 used 8, runs R15 to R17 used 7. The build folder `build/` is not part of the repository.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `revision_base.sv` or `revision_blur.sv` picks the revision |
| `tb/` | top-level testbench |
| `model/` | reference model, case generator and figures |
| `tests/` | generated cases and unit harnesses |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | synthesis and place-and-route stages |
| `scripts/` | project checks: floorplan, utilization, column chain, scan shift, CI |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, microarchitecture, review table, integration notes |
| `runs/` | run table and records |
