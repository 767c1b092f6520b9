# Kinoite-RSMP

Kinoite-RSMP is the reference-alignment resampler of a wafer and mask inspection ASIC, one channel of eight. It takes reference raster lines of a 200-pixel stripe, cuts them into 32x32 tiles that overlap by 8 pixels, shifts each tile by its sub-pixel offset in the frequency domain (a 32-point transform of rows and columns, a phase ramp, and the inverse transform), and delivers the aligned raster at 8.4 bits a pixel. It is a flat block in IHP SG13G2 at 120 MHz with twelve 512x64 SRAMs. The final revision (`kinoite_rsmp_blur`) adds blur matching, a 16-entry radial gain table written over AXI4-Lite, in the same outline.

![placed base revision](runs/layout_place.png)

The block is not signed off. Both revisions are placed at their targets' clock, and the base revision is taken through its clock tree into global routing, which still overflows; detailed routing and the full sign-off run are the next work (see Status and `signoff/pending`).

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
| global-route overflow | 0 | 0 on the first route of the base revision, then the antenna repair's reroute overflows; 5 for the final revision | R6 |
| setup and hold, every mode and corner, routed | slack at least 0 | not run | |
| static IR drop per rail | at most 3% | not run | |
| accuracy against the double-precision tiled method | a quarter step rms (plan) | 0.72 steps rms at W = 14 | model figures |

## Status

Closed in this state:

- Specification, interface and review table in `doc/`, and a bit-accurate model in `model/` that writes the testbench cases.
- Full RTL of both revisions; the testbench passes all runs of both (`signoff run ... --only lock,design,bench`), with line and branch coverage and mutants within their bars.
- Synthesis, floorplan, power grid, scan replacement and stitching, and placement, driven by make, for both revisions.
- A shift through all 24 scan chains of the placed netlist (`scripts/scan_shift.sh`) and a four-state reset check of it in Icarus (`scripts/xcheck.sh`), both passing.
- Sign-off's size, structure, crossing, gate-simulation and equivalence checks pass on the placed database of the base revision, run from a scratch copy of the configuration because the final database does not exist yet (run L1).

Open:

- `TRANSFORM_WIDTH` is 14, the width nearest the cell estimate, and at that width the error is 0.72 input steps rms against the planned quarter step. A width of 16 gives 0.18 steps rms for about 4,000 more cells.
- Every width exceeds the cell estimate (42,564 logic cells at 14 bits against 31,000, after the register stages that timing needed), so the outline is larger than the plan's 2140 x 1427 um.
- Global routing of the base revision is complete (run R7): no overflow on the first route or after repair, and no antenna violation after diode-only repair, in the 40 um corridor floorplan. Setup on global routes after repair is -0.676 ns at the slow corner, hold -0.046 ns at the fast corner. Detailed routing, parasitic extraction, power, IR drop, DRC and LVS have not been run, and none of sign-off's layout, timing or deck checks has a result yet. Each stands in `signoff/pending`. The final revision has not been routed in the 40 um floorplan.
- Core clock insertion is about 4.4 ns against the planned 2.3 ns, and the SRAMs' clock lead was 0.93 ns against 1.1 ns at the slow corner (run R4). After the tree, hold misses by 0.087 ns at the fast corner (base) and setup by 0.096 ns at the slow corner (final revision), run R6.
- The corridor is back at 40 um (run R7): the 80 um corridor of run R6 filled the spine and channels (final revision after the tree: channel 3 at 86.5%). Base utilization after placement at 40 um: spine 64.5%, core 64.5% (R7).
- The RTL is not frozen, because routing and sign-off, which the freeze follows, have not been reached.
- The spine of the final revision is above the plan's 60% (runs P3, P4 and R6).
- Synthesis merges the identical pin registers of macros that share a bus, so one set of registers drives macros in two channels. Keeping them apart costs 628 flops and did not reduce the global-route overflow by itself (run R3).
- Sign-off's RTL-to-netlist check fails on 1,318 registers without a partner; the cause is open (run L1).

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
| `make cts groute route final DESIGN=...` | clock tree, global and detailed routing, final database and GDS |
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
