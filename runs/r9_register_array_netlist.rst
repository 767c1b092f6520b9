R9: the netlist of run L2 through routing and the ECO stage
==========================================================

Base revision ``kinoite_rsmp`` synthesized with the register-array change of run L2 (42,585 logic cells, 52,357 in all, 7,860 flops, 776,999 um²), in the outline frozen in ``flow/outline.tcl``, 8 threads. Flow of the commit that adds this record: global-route reroutes after the first take 10 congestion iterations, global-route antenna repair runs one round, and the ECO stage repairs antennas on the detailed routes.

Stages: placement 80 s, clock tree 367 s, global route 195 s, detailed route 1,581 s. A first global-route attempt with five antenna rounds was stopped after 32 minutes in the reroute after the second round's diodes, one thread busy in the maze router (a backtrace showed ``FastRouteCore::mazeRouteMSMD`` under ``repairAntennas``); a second with ten reroute iterations was in the same reroute 5 minutes later and was stopped too, which led to the single round.

Results
-------
- Global route: no overflow (usage 25.7%), 0 congested edges after repair; 260 antenna violations, 385 diodes, 29 nets left for the ECO stage.
- Slack after global-route repair, slow corner: setup -0.633 ns, hold -0.114 ns; fast corner hold -0.108 ns.
- Detailed route: 0 violations, 3,295,381 um of wire, 389,757 vias; 39 nets break an antenna rule.
- Routed timing (SPEF read for each corner): setup -4.869 ns at the slow corner (TNS -9.739), hold -0.151 ns slow and -0.156 ns fast.
- Utilization without fill, spine / channel 1 / channel 2 / channel 3 / core: placed 64.0 / 61.0 / 71.0 / 63.4 / 64.5 %, routed 68.7 / 63.8 / 75.9 / 74.3 / 69.7 %.
- ECO stage: after repair (138 hold buffers), two resized flops beside an SRAM found no room between locked neighbours (DPL-0036). The stage now legalizes again with every cell free when that happens; the second attempt changed 277 cells and rerouted 784 nets.

Not finished
------------
The ECO stage's first detailed route was still at 160 to 300 violations 20 minutes in, against 0 after the same step in run R8, when this record was written. Its result, the GDS and the sign-off run of this netlist were not reached in the session, so run R8 stays the reference for sign-off's figures.
