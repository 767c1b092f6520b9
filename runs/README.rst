Runs
====

Each run that decided something has a record in this folder. Slack is in ns at the slow corner with ideal clocks and parasitics estimated from placement, unless the stage says otherwise. Area is the synthesized standard-cell area. Overflow and DRC counts stand empty until a run reaches routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - design
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um²)
   * - S1
     - f697a30
     - kinoite_rsmp, W = 14 to 16
     - synthesis
     -
     -
     -
     -
     -
     - 703,147 to 756,237
   * - P1
     - around 4e1a1d9
     - kinoite_rsmp, W = 15
     - placement
     - -4.458
     - -958
     - -0.570
     -
     -
     - 806,005
   * - P2
     - 431f9f9
     - kinoite_rsmp
     - placement, with setup repair
     - -1.864
     - -2.24
     - -0.466
     -
     -
     - 703,147
   * - P3
     - 19f0625
     - kinoite_rsmp
     - placement
     - -0.036
     - -0.036
     - -0.479
     -
     -
     - 777,314
   * - P3
     - 19f0625
     - kinoite_rsmp_blur
     - placement
     - +0.023
     - 0
     - -0.481
     -
     -
     - 832,688
   * - R4
     - d3764f8
     - kinoite_rsmp
     - global route (clock tree slack on placement parasitics)
     - +0.028
     - 0
     - -0.111 (fast)
     - 5,451
     -
     - 777,314
   * - R5
     - d696a52
     - kinoite_rsmp, corridor between the slots
     - global route (clock tree slack on placement parasitics)
     - -0.108
     - -1.338
     - +0.041 (fast)
     - 484
     -
     - 777,314
   * - R6
     - f54e83e
     - kinoite_rsmp, 80 um corridor
     - global route with repair; stopped in antenna repair
     - +0.128 (tree)
     -
     - -0.087 (fast, tree)
     - 0 (first route)
     -
     - 777,314
   * - R6
     - f54e83e
     - kinoite_rsmp_blur, 80 um corridor
     - global route
     - -0.096 (tree)
     -
     - +0.039 (fast, tree)
     - 5
     -
     - 832,688
   * - R7
     - see record
     - kinoite_rsmp, 40 um corridor
     - global route with repair and antennas
     - -0.676 (global route)
     - -2.509
     - -0.046 (fast, global route)
     - 0
     -
     - 777,314
   * - R8
     - see record
     - kinoite_rsmp, 40 um corridor
     - detailed route, GDS, full sign-off run; ECO stage
     - -5.187 (sign-off, func slow); -1.071 after the ECO (flow)
     - -4.136 after the ECO (flow)
     - -0.091 (sign-off, fast); -0.024 after the ECO (flow)
     - 0
     - 0
     - 777,314
   * - R9
     - see record
     - kinoite_rsmp, netlist of run L2
     - detailed route; ECO stage not finished in the session
     - -4.869 (routed, flow)
     - -9.739 (routed, flow)
     - -0.156 (fast, routed, flow)
     - 0
     - 0
     - 776,999
   * - R13
     - 47df514
     - kinoite_rsmp, placement by data flow
     - global route
     - -0.488 (global route; -0.052 with the control tree matched again)
     - -3.719
     - -0.02 (fast, global route)
     - 0
     -
     - 781,276
   * - R13
     - 47df514
     - kinoite_rsmp_blur, placement by data flow
     - first global route, stopped
     -
     -
     -
     - 123
     -
     - 836,480
   * - R14
     - see record
     - kinoite_rsmp, full flow with two ECO rounds
     - GDS, full sign-off run
     - -0.040 (sign-off, func slow, 1 endpoint); -1.481 routed at maximum RC before the ECO stage
     - -0.485 (flow, after the ECO stage)
     - +0.071 (sign-off)
     - 0
     - 0
     - 781,276
   * - R14
     - see record
     - kinoite_rsmp_blur
     - detailed route; ECO stage not finished
     - -8.833 (routed, maximum RC, ctrl_clk); -2.946 core_clk
     - -648.8 (routed)
     - -0.028 (fast, routed)
     - 68 in the first route, 0 after repair
     - 0
     - 836,480
   * - R15
     - e22374b to a1da79a
     - kinoite_rsmp, estimates fitted to the extraction
     - final layout, two ECO rounds
     - -0.053 (flow, maximum RC, after the ECO stage); -0.572 routed before it; -0.029 at global route
     - -0.053
     - +0.050 (fast, flow)
     - 0
     - 0
     - 781,276
   * - R15
     - e22374b to a1da79a
     - kinoite_rsmp_blur
     - global route, stopped (GRT-0232 in the last repair)
     - +0.076 (tree)
     -
     - -0.011 (fast, tree)
     - 37 after the first repair
     -
     - 836,480
   * - R16
     - 7358746 to aeb88ae
     - kinoite_rsmp
     - final layout, two ECO rounds (R16d)
     - -0.030 (flow, maximum RC, after the ECO stage); -0.551 routed before it; -0.029 at global route
     - -0.030
     - +0.076 (fast, flow)
     - 0
     - 0
     - 781,276
   * - R16
     - 7358746 to aeb88ae
     - kinoite_rsmp_blur
     - final layout, two ECO rounds (R16d)
     - -0.085 (flow, maximum RC, after the ECO stage); -0.321 routed before it; -0.087 at global route
     - -0.397
     - +0.080 (fast, flow)
     - 0
     - 0
     - 836,480
   * - R17
     - acfe67f (layout), e487283 (views, sign-off)
     - kinoite_rsmp
     - final layout, sign-off: SIGNOFF PASS (R17b)
     - +0.205 (sign-off, func, slow); -0.030 flow after the ECO stage; -0.551 routed before it; -0.029 at global route
     - -0.030 (flow)
     - +0.073 (sign-off, fast)
     - 0
     - 0
     - 781,276
   * - R17
     - acfe67f (layout), e487283 (views, sign-off)
     - kinoite_rsmp_blur
     - final layout, sign-off: SIGNOFF PASS (R17b)
     - +0.126 (sign-off, func, slow); +0.009 flow after the ECO stage; -0.569 routed before it; -0.121 at global route
     - 0.000 (flow)
     - +0.040 (sign-off, fast)
     - 0
     - 0
     - 836,480
   * - R18
     - de3a4c2
     - kinoite_rsmp
     - final layout, sign-off: SIGNOFF PASS, release 1.0 (the same layout as R17)
     - +0.205 (sign-off, func, slow); -0.030 flow after the ECO stage; -0.551 routed before it; -0.029 at global route
     - -0.030 (flow)
     - +0.073 (sign-off, fast)
     - 0
     - 0
     - 781,276
   * - R18
     - de3a4c2
     - kinoite_rsmp_blur
     - final layout, sign-off: SIGNOFF PASS, release 1.0
     - +0.175 (sign-off, func, slow); +0.005 flow after the ECO stage; -0.383 routed before it; -0.077 at global route
     - 0.000 (flow)
     - +0.032 (sign-off, fast)
     - 0
     - 0
     - 836,480
   * - R19
     - 8f159ea
     - kinoite_rsmp
     - final layout, sign-off: SIGNOFF PASS (release 1.0's inputs rebuilt; the same layout as R18)
     - +0.205 (sign-off, func, slow); -0.029 at global route
     - 0 (sign-off)
     - +0.073 (sign-off, fast)
     - 0
     - 0
     - 781,276
   * - R19
     - 8f159ea
     - kinoite_rsmp_blur
     - final layout, sign-off: SIGNOFF PASS (release 1.0's inputs rebuilt; not R18's layout)
     - +0.067 (sign-off, func, slow); -0.087 at global route
     - 0 (sign-off)
     - +0.034 (sign-off, fast)
     - 0
     - 0
     - 836,480
   * - R20
     - 17eabea
     - kinoite_rsmp
     - final layout, sign-off: SIGNOFF FAIL (record only: release 1.0's figures); release 1.1's tree on release 1.0's RTL
     - +0.151 (sign-off, func, slow); +0.029 flow after the ECO stage; -0.361 routed before it; -0.047 at global route
     - 0 (sign-off)
     - +0.068 (sign-off, fast)
     - 0
     - 0
     - 781,346
   * - R20
     - 17eabea
     - kinoite_rsmp_blur
     - final layout, sign-off: SIGNOFF FAIL (record, and one SRAM clock pin's slew); release 1.1's tree on release 1.0's RTL
     - +0.132 (sign-off, func, slow); -0.089 flow after the ECO stage; -0.328 routed before it; +0.003 at global route
     - 0 (sign-off)
     - +0.053 (sign-off, fast)
     - 0
     - 0
     - 836,560
   * - R21
     - 1b5a464
     - kinoite_rsmp
     - final layout, sign-off: SIGNOFF PASS with ``--record`` (record not applicable); release 1.1's gated RTL with study T5's tree A
     - +0.171 (sign-off, func, slow); +0.010 flow after the ECO stage; -0.648 routed before it; -0.100 at global route
     - 0 (sign-off)
     - +0.058 (sign-off, fast)
     - 0
     - 0
     - 778,524
   * - R21
     - 1b5a464
     - kinoite_rsmp_blur
     - global route: 44 overflows, -1.702 at slow before repair; stopped after 95 minutes of repair
     - -1.702 at global route before repair
     -
     - -0.188 at global route before repair (fast)
     - 44 (global route)
     -
     - 835,218
   * - R22
     - 302f7ed
     - kinoite_rsmp
     - final layout, sign-off: SIGNOFF FAIL (one register clock pin at 153 ps of slew at typical); 60 um corridor, SRAM taps with the feeds counted
     - +0.167 (sign-off, func, slow); -0.022 flow after the ECO stage; -0.654 routed before it; -0.270 at global route
     - 0 (sign-off)
     - +0.077 (sign-off, fast)
     - 0
     - 0
     - 778,524
   * - R22
     - 302f7ed
     - kinoite_rsmp_blur
     - final layout, sign-off: SIGNOFF FAIL (one clock net with a fanout of 16); 60 um corridor, SRAM taps with the feeds counted
     - +0.032 (sign-off, func, slow); -0.102 flow after the ECO stage; -0.387 routed before it; -0.103 at global route
     - 0 (sign-off)
     - +0.051 (sign-off, fast)
     - 0
     - 0
     - 835,218
   * - R23
     - 3416c96
     - kinoite_rsmp
     - final layout, sign-off: SIGNOFF PASS (record not applicable with ``--record``); R22 with the tree-stage fixes
     - +0.185 (sign-off, func, slow); TNS 0.000 flow after the ECO stage; -0.381 routed before it; TNS 0.000 at global route
     - 0 (sign-off)
     - +0.074 (sign-off, fast)
     - 0
     - 0
     - 778,524
   * - R23
     - 3416c96
     - kinoite_rsmp_blur
     - final layout, sign-off: SIGNOFF FAIL (setup -0.094 ns on one endpoint, after a buffer that the second ECO round put in series for a diode's fanout); R22 with the tree-stage fixes
     - -0.094 (sign-off, func, slow); -0.293 flow after the ECO stage; -0.720 routed before it; TNS -0.519 at global route
     - -0.094 (sign-off)
     - +0.071 (sign-off, fast)
     - 0
     - 0
     - 835,218
   * - R24
     - 1fb9d70
     - kinoite_rsmp
     - final layout, sign-off: SIGNOFF PASS (record not applicable with ``--record``); the core reset mends of 3ce80c9
     - +0.179 (sign-off, func, slow); +0.010 flow after the ECO stage; -0.233 routed before it; +0.002 at global route
     - 0 (sign-off)
     - +0.067 (sign-off, fast)
     - 0
     - 0
     - 779,962
   * - R24
     - 1fb9d70
     - kinoite_rsmp_blur
     - final layout, sign-off: SIGNOFF FAIL (setup on 4 endpoints of the forward engine, whose nets between channels 1 and 2 ran round through the spine); the core reset mends of 3ce80c9, and the global route stage's incremental routes allowing congestion
     - -0.276 (sign-off, func, slow); -0.532 flow after the ECO stage; -1.669 routed before it; -0.904 at global route
     - -0.775 (sign-off)
     - +0.065 (sign-off, fast)
     - 8 congested edges after global route
     - 0
     - 835,429
   * - R25
     - efa7813
     - kinoite_rsmp
     - final layout, sign-off: SIGNOFF PASS (record not applicable with ``--record``); R24's layout through detailed routing, with the third ECO round, which changed no cell
     - +0.179 (sign-off, func, slow); +0.010 flow after the ECO stage; -0.233 routed before it; +0.002 at global route
     - 0 (sign-off)
     - +0.067 (sign-off, fast)
     - 0
     - 0
     - 779,962
   * - R25
     - efa7813
     - kinoite_rsmp_blur
     - final layout, sign-off: SIGNOFF PASS (record not applicable with ``--record``); R24's layout through detailed routing, with the third ECO round's useful skew at 6 registers
     - +0.241 (sign-off, func, slow); +0.053 flow after the ECO stage; -1.669 routed before it; -0.904 at global route
     - 0 (sign-off)
     - +0.065 (sign-off, fast)
     - 8 congested edges after global route
     - 0
     - 835,429
   * - P4
     - d3764f8
     - kinoite_rsmp_blur
     - placement
     - -0.029
     - -0.033
     - -0.473
     -
     -
     - 832,688

Runs R4 to R20 have records of their own (``r4_channel_nets.rst``, which also covers P4, ``r5_slot_corridor.rst``, ``r6_groute_adjustments.rst``, ``r7_diode_antenna_repair.rst``, ``r8_first_routed_signoff.rst``, ``r9_register_array_netlist.rst``, ``r13_data_flow_placement.rst``, which also covers R10 to R12, ``r14_both_revisions.rst``, ``r15_correlated_estimates.rst``, ``r16_both_revisions.rst``, ``r17_release.rst`` ``r18_release.rst`` and ``r19_power_table.rst``, the power table of release 1.0). Run R21's record is part of study T5's (``t5_branch_balance.rst``); runs R22 to R25 have their own (``r22_record.rst``, ``r23_record.rst``, ``r24_record.rst``, ``r25_record.rst``, which also covers the placement trials A, B, D and E). So have T1 (``t1_clock_tree_diagnosis.rst``), a clock-tree study that was not adopted, T2 (``t2_clock_skew_sources.rst``), a study of the core clock's skew on R17's base, T3 (``t3_clock_gate_copies.rst``), a study of clock-gate copies on R17's placed databases, adopted later with T4, T4 (``t4_tree_stage.rst``), the repeatability of the tree stage and release 1.1's tree on R19's placements, T5 (``t5_branch_balance.rst``), the SRAM clock feeds, the branch balance of the tree on release 1.1's gated RTL and the final revision's global route on it, L2 (``l2_register_arrays.rst``), a synthesis change checked by sign-off's RTL check alone, and W1 (``w1_combinational_power.rst``), where release 1.1's combinational group rose against release 1.0's and three attempts on it, judged at global route, on the routed database and at placement. Runs R1 (clock tree, global route with 17,190 overflows), R2 (channel fences, 77,405 overflows, not kept) and R3 (pin registers kept apart, 17,633 overflows, not kept), L1 (sign-off's logic checks on the placed database) and C1 (project checks seen to fail) have records of their own but no row, since they reached no new stage of the committed flow.

``layout_place.png`` is the base revision after placement in the floorplan of run R5, written by ``make picture`` at commit 8780b4c: macros in grey, the routing corridor between the slots in white, the keep-out outlined in red.

``layout_route_r25_blur.png`` is the final revision's final layout of run R25, drawn by ``scripts/layout_picture.py`` as ``make final_picture`` draws it. R25's base has the same cells in the same places as R24's, whose picture ``layout_route_r24.png`` stands for it. ``layout_route_r22.png`` and ``layout_route_r22_blur.png`` are the final layouts of run R22, base and final revision, drawn by ``scripts/layout_picture.py`` as ``make final_picture`` draws them. ``layout_route_r21.png`` is the base revision's final layout of run R21, drawn by ``make final_picture``. ``layout_route_r20_blur.png`` is the final revision's final layout of run R20, drawn the same way. ``layout_route_r18_blur.png`` is the final revision's final layout of run R18, drawn by ``make final_picture`` (the README shows it). ``layout_route_r17.png`` and ``layout_route_r17_blur.png`` are the final layouts of run R17, base and final revision, drawn the same way; the README shows the base one, since R18's base layout is the same. ``layout_route_r16.png`` and ``layout_route_r16_blur.png`` are the final layouts of run R16a, base and final revision, drawn the same way; the base one equals R15's picture, since the base's placement did not change. ``layout_route_r15.png`` is the base revision's final layout of run R15, drawn by ``make final_picture``: macros as outlines with their pin edge in red, the keep-out hatched, the corridor outlined, and the standard cells coloured by region. ``layout_route_r14.png`` is the base revision's final layout of run R14, drawn the old way. ``layout_route_r8.png`` is the routed base revision of run R8 before its ECO stage, drawn from its GDS by ``scripts/gds_picture.py``: the metals from Metal1 to TopMetal1, the SRAMs at the left in two columns with the corridor between them, the spine at the right and the keep-out in its top corner.
