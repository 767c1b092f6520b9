R16: both revisions from one flow, with room at the gain tables and a safer ECO stage
====================================================================================

Both revisions in the frozen outline, at 7 threads each, side by side, by ``make signoff`` in a fresh clone with an empty build folder. The run went in four parts, each started by a flow change that the part before it showed to be needed:

- R16a, commit 7358746: synthesis to the final layout and views of both revisions, then sign-off, stopped during DRC.
- R16b, commit c3bb389: the same from a new empty build folder, stopped during sign-off after the layout stages.
- R16c, commit 25032e1: the ECO stage onwards in R16b's build folder (the stages before it have the same inputs at both commits and were not run again), stopped after the ECO stage.
- R16d, commit aeb88ae: the ECO stage onwards in the same build folder, then sign-off and the project's checks.

Changes against run R15
-----------------------
- The final revision's gain tables get room (``global_placement_banded`` in ``flow/channel_nets.tcl``). In R15's tree stage the shadow gain table and the working table stood along the spine's south edge at 85 to 106% utilization in 50 um bins (x 1,700 to 2,250 um, y 0 to 150 um), against the target of 72%. A partial blockage over the spine's south band (from the array's east edge to the die's, y 0 to 160 um) holds the global placer to 60% there. It stands only while the global placer runs: the detailed placer takes a partial blockage as a full one, and in a trial it emptied the band and left two inverters without a row (DPL-0036). The base revision has no gain tables and gets no band.
- The last design-rule repair of the global-route stage runs on the placement estimates fitted to the extraction, not on global-route parasitics, on which every change rerouted its nets at once (R15: two hours in the maze router, then GRT-0232).
- The ECO stage buffers each driver that is still over its slew or load limit after ``repair_design``, with a sg13g2_buf_8 beside it (from R16b). A round also runs when only such drivers are left. The drivers are read from the flow's own limit report, and a line of no known form stops the stage (FLW-56, seen to fail on a made-up line).
- The ECO stage's ``repair_design`` may use only sg13g2_buf_4 and stronger buffers (from R16c and R16d).
- The project checks of ``make signoff`` run as one chain per revision, the two chains side by side.

What each part showed
---------------------
R16a. With the band, the final revision's global route had no overflow after the first route, after the first repair and after the last one, and took one hold buffer at global route (R15: 265, and 37 congested edges). Both revisions routed with no violations, and the layout stages of both ran in 80 and 83 minutes. Sign-off of the final revision passed every check it reached but ``electrical``: two sg13g2_nor2_2 drivers in channel 2 kept 608 and 443 fF (limit 300 fF) and 4.10 ns of slew on four pins (limit 2.507 ns), on detoured wires to the cut buffers of their nets in channel 1, through the corridor. The ECO stage's ``repair_design`` had found them on the extracted parasitics and changed nothing: it has no estimate for the wires of a new buffer there (EST-0027). The base revision passed every check before DRC. The run was stopped, and the first ECO change made.

R16b. The base revision repeated R16a exactly up to its final layout. The final revision did not: from the same inputs its global-route repair ended at -0.087 ns (R16a: -0.121 ns) and its routed layout at -0.321 ns (R16a: -0.569 ns). The first ECO round reached -0.045 ns. In the second, ``repair_design`` found three fanout violations, made by the first round's antenna diodes, and buffered one of them with a sg13g2_buf_1 (``fanout17378``) whose net came out at 216 fF once routed, with 1.12 ns of slew, and setup fell to -0.829 ns (TNS -8.996)::

    3    0.184    0.955    1.006    4.452 v u_tile_former/pix_valid_reg/Q (sg13g2_sdfrbpq_1)
    2    0.160    0.426    0.660    5.112 v fanout3627/X (sg13g2_buf_2)
    8    0.216    1.119    0.991    6.104 v fanout17378/X (sg13g2_buf_1)
    1    0.096    0.797    1.056    7.160 ^ _53082_/Y (sg13g2_inv_1)
    ...
                                   -0.829   slack (VIOLATED)

The run was stopped, and the second ECO change made.

R16c. With sg13g2_buf_1 and sg13g2_buf_2 barred, the second round's ``repair_design`` took a sg13g2_dlygate4sd3_1 for the same fanout buffer (1.618 ns through it), and setup fell to -1.118 ns on the final revision and to -0.378 ns on the base (R16b: -0.053 ns). The run was stopped, and the delay cells barred as well.

R16d, commit aeb88ae: the ECO stage onwards again in the same build folder, with ``repair_design`` in the ECO stage limited to sg13g2_buf_4 and stronger.

Stages of R16b (layout stages, both revisions side by side from an empty build folder) and of R16d's ECO rounds:

.. list-table::
   :header-rows: 1

   * - stage
     - base: time, setup slow (ns), other
     - final revision: time, setup slow (ns), other
   * - synthesis, floorplan, grid
     - under a minute
     - under a minute
   * - placement
     - about 8 min (R16a: 332 s), +0.078 (ideal clocks)
     - about 9 min (R16a: 377 s), +0.111 (ideal clocks)
   * - tree
     - about 8 min, +0.036, hold fast -0.011; 464 hold buffers
     - about 9 min, +0.082, hold fast +0.044; 665 hold buffers
   * - global route, after repair
     - about 3 min, -0.029 (TNS -0.073); control clock +0.894 / +0.218 ns late, 6 of 26 stages out; 28 hold buffers; no overflow; 0 nets join two channels, 161 through the corridor; 3.89 m
     - about 6 min, -0.087 (TNS -0.524); control clock +0.417 / +0.099 ns late, 3 of 20 stages out; 1 hold buffer; no overflow; 0 nets join two channels, 172 through the corridor; 4.40 m
   * - detailed route, maximum RC
     - about 40 min (R16a: 1,715 s), -0.551 (TNS -1.296), 0 violations, 151 antenna nets
     - about 29 min (R16a: 1,363 s), -0.321 (TNS -4.547), 0 violations, 140 antenna nets
   * - ECO round 1 (R16d)
     - -0.257 (TNS -1.196); 43 cells, 212 nets; antennas to 1
     - -0.045; 101 cells, 332 nets; antennas to 0
   * - ECO round 2 (R16d)
     - -0.030 (TNS -0.030), hold fast +0.076; 15 cells, 155 nets
     - -0.085 (TNS -0.397), hold fast +0.080; 14 cells, 147 nets

The wall times of R16b are longer than R16a's for the same work, and were not looked into. The flow's setup figure is the flow's own extraction at maximum RC; in R15 sign-off read the base 0.195 ns better than the flow did.

Sign-off of R16d
----------------
``make signoff SIGNOFF_ARGS=--record`` in the clone at aeb88ae (sign-off 2,096 s and 2,143 s, side by side)::

    SIGNOFF PASS kinoite_rsmp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS kinoite_rsmp_blur: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - base, R15
     - base, R16d
     - final revision, R16d
   * - setup slack, worst mode and corner (ns)
     - +0.142
     - +0.205
     - +0.067
   * - hold slack (ns)
     - +0.070
     - +0.073
     - +0.034
   * - power at the bench workload (mW)
     - 97.0
     - 97.0
     - 99.2
   * - routed wire (m)
     - 3.02
     - 3.02
     - 3.46
   * - cell area (um², sign-off's figure)
     - 1.0213e6
     - 1.0214e6
     - 1.1026e6

Project checks of the same ``make signoff``, as far as they had run when this was written: column chain, floorplan, utilization, area by cause, scan shift through all 24 chains and the four-state check passed for both revisions. The views check passed for the base (worst model difference +39 ps, func and shift at slow) and failed for the final revision on one port::

    FAIL timing func_slow aln_ready setup: flat 0.552 ns, model 0.488 ns (-63 ps)
    FAIL timing shift_slow aln_ready setup: flat 32.219 ns, model 32.155 ns (-63 ps)
    check_views: FAIL, 2 differences (timing 2)

The stricter antenna deck passed on both GDS files (base: 6 gates between 200 and 220; final revision: 2; none above 220), and the match script and the feed-point check passed. The two LEF files are identical apart from comment lines. ``make signoff`` ended: ``signoff: 20 passed, 1 failed``.
