# Kinoite-RSMP

Kinoite-RSMP is the reference-alignment resampler of a wafer and mask inspection ASIC, one channel of eight. It takes reference raster lines of a 200-pixel stripe, cuts them into 32x32 tiles that overlap by 8 pixels, shifts each tile by its sub-pixel offset in the frequency domain (a 32-point transform of rows and columns, a phase ramp, and the inverse transform), and delivers the aligned raster at 8.4 bits a pixel. It is a flat block in IHP SG13G2 at 120 MHz with twelve 512x64 SRAMs. The final revision (`kinoite_rsmp_blur`) adds blur matching, a 16-entry radial gain table written over AXI4-Lite, in the same outline.

![final layout of the base revision, run R15: macros outlined with their pin edge in red, cells coloured by region](runs/layout_route_r15.png)

![final layout of the final revision, run R16a: the spine's south band, where the gain tables stand, is less dense than in R15](runs/layout_route_r16_blur.png)

Both revisions are signed off on run R16d's final layouts, flow commit aeb88ae: `signoff run signoff/kinoite_rsmp.toml --record` gives SIGNOFF PASS (29 checks; setup +0.205 ns, hold +0.073 ns, power 97.0 mW) and `signoff run signoff/kinoite_rsmp_blur.toml --record` gives SIGNOFF PASS (30 checks, frozen outline against the base included; setup +0.067 ns, hold +0.034 ns, power 99.2 mW), run by `make signoff`, which renewed `runs/signoff.csv`. The layout was not built at one commit from an empty build folder: the folder started empty at commit c3bb389 (R16b), and the ECO stage onwards was run again at aeb88ae (R16d), the stages before it having the same inputs at both commits. Release 1.0 has not been made (see Status). Record: `runs/r16_both_revisions.rst`.

## Targets and results

Figures of the base revision unless stated, from the run named in each row (records in `runs/`). Run R14's sign-off figures are at sign-off's extraction (maximum RC at the slow corner, minimum at the fast corner) with 5% OCV.

| target | limit | measured | run |
|---|---|---|---|
| throughput, cycles per 576 output pixels | at most 2,200 | 1,750 (both revisions) | testbench `workload` |
| column chain, bank 1 read to bank 2 write | at most 100 cycles | 96 cycles | `scripts/column_chain.sh`, R14 |
| cells, base (no buffers or ties) | about 31,000 (estimate) | 42,886 logic, 52,702 in all (W = 14) | R14 synthesis |
| cells, final revision | about 33,600 (estimate) | 45,688 logic, 56,082 in all | R14 synthesis |
| starting utilization of the base netlist | 50% | 49.7% (outline 2305.44 x 1537.02 um, frozen) | P3 |
| utilization by region, placed (spine / ch1 / ch2 / ch3 / core) | spine at most 60% for the final revision (plan) | base 64.0 / 67.3 / 65.5 / 71.8 / 65.6 %, final revision 68.3 / 72.4 / 72.9 / 75.5 / 70.4 % | R15 |
| SRAM read capture register to its pin | at most 100 um | base 41.8 um at most, 13.8 to 17.2 um mean per macro (R14: 842 um) | R15 |
| nets joining two channels | none, or a few with a reason | base 0 after global route, with 161 more through the corridor | R15 |
| global-route overflow | 0 | 0 in every route of both revisions (final revision R15: 37 congested edges after the first repair) | R16 |
| global-route setup against the routed layout at maximum RC | within about 0.2 ns | base -0.029 against -0.551 ns; final revision -0.087 against -0.321 ns (R16b; R16a: -0.121 against -0.569) | R16 |
| shapes outside the die | none | none on the base's final layout (R14: 43) | R15 |
| setup, every mode and corner, sign-off | slack at least 0 | base +0.142 ns (R14: -0.040) | R15 |
| hold, recovery and removal, sign-off | slack at least 0 | pass in every mode and corner, hold +0.070 ns | R15 |
| slew and capacitance limits | none over | none over (R14: 14 slew and 12 load pins) | R15 |
| port buffers | every switching port | passes | R14 |
| static IR drop per rail | at most 3% | VDD 1.13% (13.6 mV), VSS 0.14% (1.71 mV) | R15 |
| DRC and LVS | clean | pass, with the SRAMs as black boxes (density not checked) | R15 |
| routed antenna violations (sign-off) | 0 | 0 after the ECO stage (147 on the detailed routes before it) | R15 |
| stricter antenna deck | ratio at most 220 | passes: 2 gates between 200 and 220, none above | R15 |
| sign-off's RTL check on the layout's netlist | pass | passes (30,147 compare points, 10 on random cycles) | R14 |
| clock arrival at the registers, slow / typical / fast | core about 2.3 ns at slow (plan); control within 0.3 ns of core at the exchange registers | R15 sign-off at slow: mean latency 3.58 ns, skew 0.631 ns, port-register skew 0.227 ns, clock slew 85 ps. R14 by corner: core_clk 3.265 / 2.046 / 1.377 ns, ctrl_clk 4.015 / 2.439 / 1.568 ns | R15, R14 |
| power, bench workload, typical corner | | 97.0 mW (R14: 96.8 mW, clock 26.8, SRAMs 15.4) | R15 |
| accuracy against the double-precision tiled method | a quarter step rms (plan) | 0.72 steps rms at W = 14 | model figures |

## Status

The RTL was frozen at commit 1a0b681 and changed once after the freeze, in commit 99ed641: the output band's write data is gated per band and each band's read mux reaches only its own macros, so that no register or mux joins channels 1 and 2 (run R8's worst nets). Function is unchanged and both benches pass. The outline that the freeze fixes is in `flow/outline.tcl`: 2305.44 x 1537.02 um (3.544 mm2), derived from the base revision's standard-cell area of 777,314 um2 at 49.7% planned utilization, and the limits hold it.

Closed in this state:

- Specification, interface, integration notes and review table in `doc/`, and a bit-accurate model in `model/` that writes the testbench cases.
- Full RTL of both revisions; the testbench passes all runs of both, with coverage and mutants within their bars.
- Synthesis, floorplan, power grid, scan, placement by data flow with port buffers and reset trees, clock tree, global and detailed routing, two ECO rounds on the routed database, the GDS and the hand-off views (GDS, LEF, netlists, SDC by mode, SPEF and Liberty by corner, Liberty by mode), driven by make.
- On the routed base revision of run R14 every sign-off check ran; all pass but slack and electrical. The project's checks pass on its final layout: floorplan, utilization, column chain, scan shift through all 24 chains of the routed netlist, the four-state reset check and the views check (LEF and GDS against the database, each Liberty model against the flat block within 50 ps).

Open:

- Run R16 (commit 7358746 to aeb88ae): the final revision's gain tables get room in global placement (a partial blockage over the spine's south band) and the last design-rule repair of global route runs on the fitted placement estimates. The final revision then had no overflow at any step of global route and one hold buffer there (R15: 37 congested edges, 265 hold buffers, and a stop with GRT-0232). Both revisions route with no violations.
- R16a's final revision failed only `electrical` among the checks that ran: two sg13g2_nor2_2 drivers in channel 2 kept 608 and 443 fF on detoured corridor wires, which the ECO stage's `repair_design` could not buffer on extracted parasitics. The ECO stage now puts a sg13g2_buf_8 beside each driver still over a limit. In R16b and R16c the ECO stage's fanout repair (after diodes) put a sg13g2_buf_1, then a delay cell, on a critical net (-0.829 and -1.118 ns); it now takes only sg13g2_buf_4 and stronger.
- R16d's final layouts (flow timing at maximum RC: base -0.030 ns; final revision -0.085 ns, TNS -0.397): SIGNOFF PASS for both revisions (setup +0.205 / +0.067 ns, hold +0.073 / +0.034 ns). The column chain, floorplan, utilization, area, scan shift (all 24 chains, both revisions) and four-state checks passed on them in `make signoff`; the views check passed for the base (LEF and GDS agree with the database; every model within 50 ps, worst +39 ps) and FAILED for the final revision: the LEF and GDS agree, but at the slow corner the model's setup slack on `aln_ready` is 63 ps below the flat block's (0.488 against 0.552 ns in func, the same in shift), against the check's 50 ps. The model is pessimistic there, and the cause is not yet found. The stricter antenna deck passed on both GDS files (base: 6 gates between 200 and 220; final revision: 2; none above), the match script passed on the two final layouts, and so did the feed-point check. The two revisions' LEF files are identical apart from comment lines. `make signoff` ended with 20 of its steps passed and 1 failed (the final revision's views check).
- The final revision's global-route repair is not repeatable: from the same inputs R16a ended at -0.121 ns and R16b at -0.087 ns (the base repeated exactly). Not investigated.
- The last `make signoff` from an empty build folder at one commit (R16b, c3bb389) was stopped at sign-off; R16c and R16d reran the ECO stage onwards in that folder. A clean run at the release commit, and release 1.0, are open.
- The tile former's slots still straddle the channel-3 mouth. Holding them whole, with the scheduler and inverse engine in the spine, cost 32% more placed wire and 9,737 overflows (run R15), and was dropped.
- Core clock insertion is 3.56 to 3.64 ns by region on the fitted estimates in the tree stage against the plan's 2.3 ns, and sign-off reads a mean latency of 3.58 ns with 0.631 ns of skew (port skew 0.227 ns) on R15's base, against the 0.3 ns target. Port buffers and the spine's root at the centre of its registers were adopted from run T1; the non-default rule on trunk wires and one buffered clock gate per register group were not tried.
- The control clock is matched before global route at both corners (late arrivals for slow, early ones for fast); in run R16 the base came out +0.894 / +0.218 ns late before the match (6 of 26 stages taken out) and the final revision +0.417 / +0.099 ns (3 of 20).
- `TRANSFORM_WIDTH` is 14, the width nearest the cell estimate, and at that width the error is 0.72 input steps rms against the planned quarter step. A width of 16 gives 0.18 steps rms for about 4,000 more cells.
- Every width exceeds the cell estimate, so the outline is larger than the plan's 2140 x 1427 um, and the spine of the final revision holds 68.3% placed against the plan's 60%.
- No diodes stand beside the SRAM pins: the kit's SRAM LEF carries antenna values, so the router's check and repair see those nets, and the stricter antenna deck runs on each GDS instead.
- Three mutants survive sign-off's mutant draw (a constant bit in the tile former, a never-reset frame counter position, a stuck sum bit in the forward engine's first stage). No top-level run can reach them; unit harnesses in `tests/unit` (`module_run.sh`, run in CI) kill each of them, but the tool's draw counts only benches of the top.

The design is one flat level, so the flat timing of a hierarchy does not apply.

## Using the repository

Tools, all expected on the machine: the `signoff` command (the project's sign-off; `signoff help` explains it), Yosys with `read_slang`, OpenROAD, Verilator, Python 3 with NumPy, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command is `make ci` (CI runs it through `.ci/run`). It checks the model against the committed cases, runs sign-off's lock, design, bench, coverage and mutant checks for both revisions, runs the flow through placement for both, the floorplan check, the timing report, sign-off's early checks on each placed database, the column-chain simulation, the scan shift, the four-state reset check and the unit harnesses. It took 19 minutes on 15 cores at commit dadb746, and 39 minutes at commit aeb88ae while an ECO run shared the cores.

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
| `make cts groute route eco final DESIGN=...` | clock tree, global and detailed routing, two timing and antenna ECO rounds on the routed database, final database and GDS |
| `make final_picture DESIGN=...` | pictures of the final layout: floorplan with cells by region (`final.png`) and metals (`final_metals.png`) |
| `make rc_correlation DESIGN=...` | estimates against the routed layout's extraction, net by net |
| `tests/unit/module_run.sh` | unit harnesses of the tile former, frame counter and forward engine |
| `make clock_report DESIGN=...` | insertion and skew by clock and for the port registers |
| `make views check_views DESIGN=...` | hand-off views of the final layout (GDS, LEF, netlists, SDC by mode, SPEF by corner, Liberty by mode and corner) and their check against the block |
| `make area_report DESIGN=...` | cell area from synthesis to the final layout by cause |
| `scripts/antenna_strict.sh GDS TOP REPORT` | the kit's antenna deck made stricter, on a GDS |
| `make signoff` | rebuilds both revisions to GDS and views, runs `signoff run` on both and the project's own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |

`DESIGN` is `kinoite_rsmp` (base, `design.json`) or `kinoite_rsmp_blur` (final revision, `designs/kinoite_rsmp_blur.json`); the final revision takes the base outline. The Makefile pins the tool threads of each revision (7 and 7, so that both run side by side on 15 cores); runs up to R14 used 8, run R15 used 7. The build folder `build/` is not part of the repository.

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
