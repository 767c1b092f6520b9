R17: both revisions from an empty build folder, and release 1.0
================================================================

Both revisions in the frozen outline, at 7 threads each, side by side, in a fresh clone with an empty build folder:

- R17a, commit acfe67f: ``make signoff SIGNOFF_ARGS=--record``, from synthesis to the final layouts and views of both revisions, then sign-off. It was stopped during sign-off's DRC, after every other sign-off check had passed on both revisions, because the views check of the final revision was known to fail on these layouts (see below) and its fix was ready.
- R17b, commit e487283: ``make signoff SIGNOFF_ARGS=--record`` again in the same clone, pulled to e487283, and the same build folder. Between the two commits only ``flow/views_timing.tcl`` changed among the build's inputs, so make, whose stages are keyed by the content of their inputs, remade only the Liberty models of both revisions and kept R17a's layouts. Sign-off and every project check then ran in full.
- R17c, commit e487283: ``signoff run signoff/kinoite_rsmp.toml --release`` and ``signoff run signoff/kinoite_rsmp_blur.toml --release`` on R17b's build folder.

The flow of the layout stages is that of R16d (commit aeb88ae); no flow change was made for this run other than the views script.

Views of the final revision
---------------------------
R16's final revision failed the views check on one port, ``aln_ready``, at the slow corner: the model's setup slack was 63 ps below the flat block's. R17a's layouts gave the same (-64 ps). Reading the path in the flat block, in the session that makes the model, and in the check's model session showed every delay equal but one, an XNOR input on the path::

    flat block        3    0.019    0.470    0.542    9.591 ^ _49085_/Y (sg13g2_xnor2_1)
    model's session   3    0.019    0.470    0.609    9.627 ^ _49085_/Y (sg13g2_xnor2_1)

The model is made from delays that the flat block writes to an SDF file and reads back. For a non-unate arc set (the XNOR's unconditional B to Y arcs), ``write_sdf`` writes one value for each output edge, which is the value of the last input edge it visits, and ``read_sdf`` sets that value on both input edges. The B-falling delay (0.609 ns) was therefore taken for B rising (0.542 ns). The same reading of the worst hold difference (+37 ps at ``s_axi_araddr[5]``) showed the hold time of the capture register at -0.320 ns in the model's session against -0.283 ns in the block: under on-chip variation ``read_sdf`` sets the late value of a check on both sides.

Commit e487283 writes each unconditional non-unate arc set again, with one IOPATH line for each input edge from the delays of its own arcs (13,192 sets in the final revision, 12,429 in the base), and each HOLD and REMOVAL line with its early value on both sides. A non-unate set that is not found in the SDF stops the stage (FLW-71, seen to fail, see C1), and so does a conditional non-unate set (FLW-68), which the IHP cells do not have.

Layout stages (R17a)
--------------------
Times from the databases' write times; setup at the slow corner with the flow's own extraction or estimates at maximum RC.

.. list-table::
   :header-rows: 1

   * - stage
     - base: time, setup slow (ns), other
     - final revision: time, setup slow (ns), other
   * - synthesis, floorplan, grid
     - under a minute
     - under a minute
   * - placement
     - 8.3 min, +0.078 (ideal clocks)
     - 9.5 min, +0.111 (ideal clocks)
   * - tree
     - 8.2 min, +0.036
     - 9.0 min, +0.082
   * - global route, after repair
     - 3.3 min, -0.029 (TNS -0.073); control clock +0.894 / +0.218 ns late, 6 of 26 stages out; no overflow; 0 nets join two channels, 161 through the corridor; 3.89 m
     - 6.0 min, -0.121 (TNS -0.427); control clock +0.417 / +0.099 ns late, 3 of 20 stages out; no overflow; 0 nets join two channels, 172 through the corridor; 4.40 m
   * - detailed route
     - 42.7 min, -0.551 (TNS -1.296), 0 violations
     - 33.2 min, -0.569 (TNS -4.591), 0 violations
   * - ECO round 1
     - 30.5 min, -0.257 (TNS -1.196)
     - 40.8 min, -0.058 (TNS -0.066)
   * - ECO round 2, final
     - 12.9 min, -0.030 (TNS -0.030); hold at fast +0.050
     - 7.6 min, +0.009 (TNS 0); hold at fast +0.043
   * - final database, GDS and views
     - about 8 min
     - about 8 min

The layout stages of both revisions, side by side at 7 threads each, took 115 and 116 minutes from the empty folder. The base repeated R16d exactly at every stage shown. The final revision repeated R16a up to the routed layout (global route -0.121 ns, routed -0.569 ns), not R16b (-0.087 and -0.321 ns); with the ECO stage of commit aeb88ae it then closed at +0.009 ns.

Sign-off (R17b)
---------------
``make signoff SIGNOFF_ARGS=--record`` at e487283: the views of both revisions remade (423 and 471 s), ``signoff run`` on both side by side (2,051 and 2,099 s), then the project checks.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final revision
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (frozen included)
   * - setup, func: slow / typ / fast (ns)
     - +0.205 / +1.750 / +2.542
     - +0.126 / +1.895 / +2.626
   * - hold, func: slow / typ / fast (ns)
     - +0.117 / +0.099 / +0.073
     - +0.192 / +0.107 / +0.040
   * - setup, shift: slow (ns)
     - +4.940
     - +3.897
   * - recovery / removal, func, slow (ns)
     - +4.865 / +1.087
     - +4.814 / +0.997
   * - slew, load and fanout pins over
     - 0 (worst load 258.7 fF of 300)
     - 0 (worst slew 2.359 ns of 2.507, load 269.5 fF of 300)
   * - IR drop, VDD / VSS
     - 1.13% (13.6 mV) / 0.14% (1.72 mV)
     - 1.10% (13.3 mV) / 0.15% (1.85 mV)
   * - power, typical corner, bench workload
     - 97.0 mW (clock 26.7, SRAMs 15.4)
     - 99.2 mW (clock 27.2, SRAMs 15.4)
   * - clock at slow: mean latency, skew, port-register skew
     - 3.549 ns, 0.627 ns, 0.206 ns
     - 3.345 ns, 0.548 ns, 0.178 ns
   * - wire, vias
     - 3.02 m, 391,562
     - 3.46 m, 433,292
   * - placed cells, cell area
     - 61,269, 1.0214e6 um²
     - 65,849, 1.1025e6 um²
   * - DRC (862 rules), LVS, antenna
     - 0, clean (116,422 instances), 0 nets
     - 0, clean (116,980 instances), 0 nets
   * - RTL check
     - 30,147 compare points, 11 on random cycles
     - 31,920 compare points, 10 on random cycles

Project checks of the same ``make signoff``: column chain 96 cycles; floorplan check passed on both; utilization of the final layouts (spine / channels 1, 2, 3 / core) 68.2 / 70.6 / 69.6 / 82.5 / 70.6 % for the base and 71.9 / 77.7 / 81.0 / 89.6 / 76.2 % for the final revision; SRAM capture registers at most 41.8 um (base) and 24.7 um (final revision) from their pins; scan shift through all 24 chains and the four-state reset check passed on both; the views check passed on both (worst +3 ps setup, +1 ps hold, every corner and mode). The stricter antenna deck passed on both GDS files (base: 6 gates between 200 and 220, at most 205.0; final revision: 4, at most 200.7; none above 220). The match script passed on the two final layouts (same die, 315 pins, 183 supply pin shapes, 12 macros, 405 rows and 45,059 grid shapes), and so did the feed-point check. ``make signoff`` ended with 21 steps passed and 0 failed, in 63 minutes (R17a's layout stages had taken 116 minutes, and its sign-off was stopped).

Clock arrival by corner (``scripts/clock_report.tcl`` with each corner's SPEF from the views), mean over the registers in ns::

    base   core_clk  7842  slow 3.285  typ 2.066  fast 1.403   skew 0.624 / 0.351 / 0.231
    base   ctrl_clk    62  slow 3.552  typ 2.177  fast 1.430   skew 0.034 / 0.023 / 0.017
    final  core_clk  8171  slow 3.206  typ 2.020  fast 1.371   skew 0.546 / 0.370 / 0.280
    final  ctrl_clk   324  slow 3.346  typ 2.065  fast 1.369   skew 0.140 / 0.091 / 0.087

Release (R17c)
--------------
``signoff run signoff/kinoite_rsmp.toml --release`` and ``signoff run signoff/kinoite_rsmp_blur.toml --release`` at e487283, on R17b's build folder, side by side (12 and 13 minutes)::

    SIGNOFF PASS kinoite_rsmp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kinoite_rsmp_blur: 31 passed; not applicable: rebuilt, levels, faults

Against R17b's runs, the release runs add the ``record`` check (every main figure within 2% of ``runs/signoff.csv`` as R17b renewed it; 16 of 16 items on each). At a release of over 10,000 cells the tool leaves out the kit's extra DRC rules ("the kit's extra rules were not run: this is a release of over 10,000 cells"); R17b's runs had them, with the main rules (862 rules, 0 markers on each revision). ``signoff/pending`` is empty.

Release 1.0 is commit e487283. It was not made by one ``make signoff`` from an empty build folder at that commit: the layouts were built from an empty folder at acfe67f (R17a), and e487283 differs from it in the views script alone among the build's inputs.
