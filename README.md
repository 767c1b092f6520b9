# Kinoite-RSMP

Kinoite-RSMP is the reference-alignment resampler of a wafer and mask inspection ASIC, one channel of eight. It takes reference raster lines of a 200-pixel stripe, cuts them into 32x32 tiles that overlap by 8 pixels, shifts each tile by its sub-pixel offset in the frequency domain (a 32-point transform of rows and columns, a phase ramp, and the inverse transform), and delivers the aligned raster at 8.4 bits a pixel. It is a flat block in IHP SG13G2 at 120 MHz with twelve 512x64 SRAMs. The final revision (`kinoite_rsmp_blur`) adds blur matching, a 16-entry radial gain table written over AXI4-Lite, in the same outline.

![routed base revision, run R8](runs/layout_route_r8.png)

The block is not signed off. The base revision has been routed, streamed to GDS and taken through a full sign-off run (run R8): after the ECO stage DRC, LVS, antennas, hold in every mode and corner and IR drop pass, while setup in func mode at the slow corner, the slew, load and port-buffer limits and the RTL check still fail. The final revision is placed in the same outline but not routed (see Status and `signoff/pending`).

## Targets and results

Figures of the base revision unless stated, from the run named in each row (records in `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| throughput, cycles per 576 output pixels | at most 2,200 | 1,750 (both revisions) | testbench `workload`, commit 19f0625 |
| column chain, bank 1 read to bank 2 write | at most 100 cycles | 96 cycles | `scripts/column_chain.sh`, commit 19f0625 |
| cells, base (no buffers or ties) | about 31,000 (estimate) | 42,564 logic, 52,336 in all (W = 14) | P3 |
| cells, final revision | about 33,600 (estimate) | 45,512 logic, 55,862 in all | P3 |
| starting utilization of the base netlist | 50% | 49.7% (outline 2305.44 x 1537.02 um); 62.3% once scan and repair buffers are placed | P3 |
| channel height | at least 75 um (plan) | 126.18 um | P3 |
| spine utilization, final revision | at most 60% (plan) | 69.6% placed, 75.8% after the tree, in the 80 um corridor floorplan (base 65.6% and 69.8%) | R6 |
| setup at the slow corner, placed, 8.333 ns | slack at least -0.42 ns at this stage | -0.036 ns base, +0.023 ns final | P3 |
| setup and hold after the clock tree, placement parasitics | slack at least 0 | setup +0.128 ns (slow), hold +0.116 ns (slow), -0.087 ns (fast); final revision -0.096, +0.063, +0.039 ns | R6 |
| core clock insertion, slow corner | about 2.3 ns (plan) | 4.35 to 4.40 ns mean by region (R5); 4.07 ns mean with 0.57 ns skew in R4 | R4, R5 |
| global-route overflow | 0 | 0 for the base revision, before and after repair and antenna repair; 24 congested edges for the final revision | R7, R8 |
| setup, every mode and corner, routed | slack at least 0 | after the ECO stage: func slow -1.713 ns (29 endpoints), typ +1.684, fast +2.659; shift +4.572 ns and more. Before it: func slow -5.187 ns | R8 |
| hold, every mode and corner, routed | slack at least 0 | after the ECO stage: +0.093 ns slow, +0.061 typ, +0.010 fast (both modes). Before it: -0.091 ns fast | R8 |
| static IR drop per rail | at most 3% | VDD 0.90% (10.8 mV), VSS 0.17% (2.0 mV) | R8 |
| power, bench workload, typical corner | | 99.1 mW (before the ECO stage: clock 27.7 mW, SRAMs 15.8 mW) | R8 |
| DRC and LVS | clean | 0 markers; LVS clean with the SRAMs as black boxes | R8 |
| routed antenna violations | 0 | 22 nets before the ECO stage, 0 after it | R8 |
| accuracy against the double-precision tiled method | a quarter step rms (plan) | 0.72 steps rms at W = 14 | model figures |

## Status

The RTL is frozen at commit 1a0b681, the last commit that changed `rtl/`, `tb/` or the design files: the first full sign-off run (R8) called for no RTL change. The outline that the freeze fixes is in `flow/outline.tcl`: 2305.44 x 1537.02 um (3.544 mm2), derived from the base revision's standard-cell area of 777,314 um2 at 49.7% planned utilization. A later change of synthesis alone (run L2) keeps that outline.

Closed in this state:

- Specification, interface and review table in `doc/`, and a bit-accurate model in `model/` that writes the testbench cases.
- Full RTL of both revisions; the testbench passes all runs of both (`signoff run ... --only lock,design,bench`), with line and branch coverage and mutants within their bars.
- Synthesis, floorplan, power grid, scan replacement and stitching, placement, clock tree, global and detailed routing, a timing and antenna ECO stage on the routed database, and the GDS, driven by make.
- A shift through all 24 scan chains of the placed netlist (`scripts/scan_shift.sh`) and a four-state reset check of it in Icarus (`scripts/xcheck.sh`), both passing.
- On the routed base revision of run R8, every sign-off check ran. Placement, structure, grid, parasitics, corners, macros, crossings, equivalence, constraints, clocks, exceptions, SDC, gate-level simulation, power, routing, IR drop, LVS and DRC passed. Antennas, electrical limits, slack, the RTL check and the run record failed; after the ECO stage, antennas passed too.

Open:

- Setup in func mode at the slow corner misses by 1.71 ns after the ECO stage (5.19 ns before it) on the routed base revision (run R8). The worst nets join two channels and run round through the spine rather than through the 40 um corridor between the macro slots (2,834 um for 911 um of Manhattan distance). The same nets break the slew and load limits (92 and 67 pins at the slow corner). The corridor is the floorplan's open question: 80 um filled the channels (run R6), 40 um leaves these detours.
- Hold and recovery pass in every mode and corner after the ECO stage, hold with 0.010 ns to spare at the fast corner (run R8).
- 51 ports meet logic with no buffer between, since the flow inserts no port buffers (sign-off's electrical check, run R8).
- Sign-off's RTL check failed on 1,318 registers without a partner, because synthesis merged and widened register arrays (run L2). Synthesis now maps written arrays to flops first, and on the synthesized netlist the check then passes; a layout from that netlist has not completed sign-off.
- The final revision's first global route leaves 24 congested edges, and its repair did not finish (run R8). It is placed in the frozen outline (spine 67.9%, channel 1 67.6%, channel 2 73.9%, channel 3 70.7%, core 69.0%) with setup +0.130 ns and hold -0.468 ns at the slow corner on ideal clocks, before its tree.
- `TRANSFORM_WIDTH` is 14, the width nearest the cell estimate, and at that width the error is 0.72 input steps rms against the planned quarter step. A width of 16 gives 0.18 steps rms for about 4,000 more cells.
- Every width exceeds the cell estimate (42,564 logic cells at 14 bits against 31,000, after the register stages that timing needed), so the outline is larger than the plan's 2140 x 1427 um.
- Core clock arrival is 4.12 ns at the slow corner against the planned 2.3 ns, with 0.55 ns of skew (run R8).
- The spine of the final revision is above the plan's 60% (runs P3, P4 and R6).
- Synthesis merges the identical pin registers of macros that share a bus, so one set of registers drives macros in two channels. Keeping them apart costs 628 flops and did not reduce the global-route overflow by itself (run R3).
- The SRAM abstract has no antenna values, so nets into and out of the SRAMs can break the antenna rule in the GDS while `check_antennas` and sign-off pass. Diodes beside each SRAM pin, as the kit's notes advise, are not placed, and no stricter antenna deck has been run.
- The VSS stripes and rails reach up to 0.6 um below the die (GRT-0041).
- The hand-off views' timing model covers func mode only.

The design is one flat level, so the flat timing of a hierarchy does not apply.

## Using the repository

Tools, all expected on the machine: the `signoff` command (the project's sign-off; `signoff help` explains it), Yosys with `read_slang`, OpenROAD, Verilator, Python 3 with NumPy, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command is `make ci` (CI runs it through `.ci/run`). It checks the model against the committed cases, runs sign-off's lock, design, bench, coverage and mutant checks for both revisions, runs the flow through placement for both, the floorplan check, the timing report, sign-off's early checks on each placed database, the column-chain simulation, the scan shift and the four-state reset check. It takes about 17 minutes on 15 cores.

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
| `make cts groute route eco final DESIGN=...` | clock tree, global and detailed routing, timing and antenna ECO on the routed database, final database and GDS |
| `make final_picture DESIGN=...` | picture of the final layout's metals (`build/DESIGN/final.png`) |
| `make clock_report DESIGN=...` | insertion and skew by clock and for the port registers |
| `make views DESIGN=...` | hand-off views of the final layout: GDS, LEF, netlists, SDC, SPEF, Liberty per corner |
| `make signoff` | rebuilds both revisions to GDS, runs `signoff run` on both and the project's own checks |

`DESIGN` is `kinoite_rsmp` (base, `design.json`) or `kinoite_rsmp_blur` (final revision, `designs/kinoite_rsmp_blur.json`); the final revision takes the base outline. `THREADS` sets the tool threads (8 by default; every recorded run used 8). The build folder `build/` is not part of the repository.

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
