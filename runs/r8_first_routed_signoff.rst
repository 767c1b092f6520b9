R8: first detailed route and full sign-off run of the base revision
==================================================================

Base revision ``kinoite_rsmp`` with the netlist of run R7 (before the register-array change of run L2), flow of commit fc6032e with the overflow hand-over of commit 445392a, 8 threads. ``make groute`` gave the same figures as run R7 (placement 124 s, clock tree 382 s, global route 440 s, no overflow, 0 antenna violations after 373 diodes). ``make route``: 1,703 s, of which detailed routing took 26 minutes over 49 optimization iterations (22,175 violations after the first, 0 at the end).

Sign-off of the routed database
-------------------------------
The ECO stage did not yet run, so the routed database went to ``flow/final.tcl`` unchanged in a scratch build folder, and ``signoff run`` checked it from a scratch copy of the configuration with ``files.odb`` and ``files.gds`` pointed there. Every check ran. Those that fail only on their own stale pending row passed on this database::

    PASS  lock, design, size, bench, coverage, mutants, goals
    pass but for the pending row: placement, structure, grid, parasitics, corners, macros, crossings,
        equiv, constrained, clocks, exceptions, sdc, gatesim, power, routing, ir, lvs, drc (1,560 s)
    OPEN  antenna      22 nets break an antenna rule, worst ratio 371 on Metal2 (at most 200)
    OPEN  electrical   slow corner: 259 slew and 92 capacitance pins over; worst 9.35 ns, 731 fF
    OPEN  slack        setup -5.187 ns (func, slow), 86 endpoints; recovery -0.840 ns, 67 endpoints;
                       hold -0.091 ns (fast), 28 endpoints
    OPEN  rtl          1,318 / 576 unpartnered registers (cause and fix in run L2)
    OPEN  record       no row in runs/signoff.csv

.. list-table:: Slack in ns by mode and corner (sign-off)
   :header-rows: 1

   * - mode
     - setup slow
     - setup typ
     - setup fast
     - hold slow
     - hold typ
     - hold fast
   * - func
     - -5.187
     - +0.458
     - +2.650
     - -0.055
     - -0.029
     - -0.091
   * - shift
     - +0.094
     - +3.604
     - +5.592
     - -0.055
     - -0.029
     - -0.091

Other figures of the same run: power 99.04 mW at the typical corner over the bench's workload (clock 27.7 mW, SRAMs 15.8 mW, leakage 0.02 mW); static IR drop 0.92% on VDD (11.1 mV) and 0.18% on VSS (2.2 mV); core clock arrival 4.12 ns at the slow corner, 1.75 ns at the fast corner, control clock 5.18 ns; skew 0.55 ns; port-register skew 0.16 ns; clock slew 91 ps; 0 DRC markers and LVS clean, with the SRAMs as black boxes; wire 3,325,779 um and 395,166 vias; utilization 79.8% with the macros. Utilization of the standard-cell rows, without fill: spine 69.8%, channel 1 64.4%, channel 2 76.9%, channel 3 72.7%, core 70.4%.

Causes
------
Setup. The worst paths end on nets that join two channels, and their lengths show that they were routed round through the spine rather than through the corridor between the macro slots: ``u_output_band/gen_macro[1]/address[2]`` runs 2,834 um for a Manhattan distance of 911 um, and ``u_output_band/band_data[0][15]`` 3,345 um. Their drivers then see 0.56 to 0.73 pF. The recovery misses are the core reset's buffer tree, which is built of ``sg13g2_buf_1`` and ``buf_2`` cells with slews up to 2.2 ns.

Timing inside the flow. Timed straight after ``extract_parasitics`` in a session with both corners, the routing stage read setup +1.286 ns and hold -0.967 ns at the slow corner. The same SPEF read for each corner gives -4.088 and -0.102 ns, close to sign-off. The routing and ECO stages now read the SPEF back for each corner.

ECO attempts
------------
Each attempt ran ``flow/eco.tcl`` on this run's routed database and stopped:

1. ``DRT-0352`` (route guides congested): the incremental route had left overflow.
2. ``DRT-1010`` (non-orthogonal wires on SRAM pin nets): the stage had extracted parasitics in its own session before detailed routing, which drops the router's patches. It now reads the routing stage's SPEF.
3. ``DPL-0033``: 21 resized cells overlapped their neighbours, because they were locked with the rest. Resized cells now move.
4. Repair found 14 setup and 85 hold endpoints, added 62 buffers for slew and load and 73 hold buffers, and resized 20 cells (173 cells in all, 541 nets rerouted). Detailed routing ended with 0 violations. ``check_antennas`` then found 35 nets, and the detailed route after their 62 diodes stopped on ``DRT-0352`` again, since the diodes' reroute marks guides congested.
5. With the congested guides written again unmarked (649 after the first round of diodes, 16 after the second), the stage completed in 28 minutes at 6 threads: antenna violations went 35, 1, 0 with 62 and 1 diodes, detailed routing ended with 0 violations after each round, and ``8_eco.odb`` was written.

.. list-table:: Flow's timing after the ECO stage (its own extraction, SPEF read for each corner), ns
   :header-rows: 1

   * - 
     - setup slow
     - recovery slow
     - hold slow
     - hold fast
   * - routed, before
     - -4.088
     - -0.357
     - -0.102
     - -0.090
   * - after the ECO stage
     - -1.071 (TNS -4.136)
     - +0.527
     - +0.098
     - -0.024

The setup repair reported that it could not mend every endpoint (RSZ-0062). The paths that remain were not read in this run.

Sign-off after the ECO stage
----------------------------
The ECO stage's database went through ``flow/final.tcl`` and a second full ``signoff run`` in the same way (``files.synth`` was the netlist of run L2 by then, and ``equiv`` passed against it)::

    pass but for the pending row: antenna (0 nets), drc (0 markers), lvs, ir, power, routing and the rest
    OPEN  slack        setup -1.713 ns (func, slow), 29 endpoints, by 10.54 ns in all; every other
                       mode, corner and check passes: hold +0.0098 ns (fast), recovery +0.152 ns (slow)
    OPEN  electrical   slow corner: 92 slew and 67 capacitance pins over; 51 ports without a buffer
    OPEN  rtl          as before (the layout's netlist predates run L2)

.. list-table:: Slack in ns by mode and corner after the ECO stage (sign-off)
   :header-rows: 1

   * - mode
     - setup slow
     - setup typ
     - setup fast
     - hold slow
     - hold typ
     - hold fast
   * - func
     - -1.713
     - +1.684
     - +2.659
     - +0.093
     - +0.061
     - +0.010
   * - shift
     - +4.572
     - +6.110
     - +6.969
     - +0.093
     - +0.061
     - +0.010

Power 99.09 mW; IR drop 0.90% on VDD (10.8 mV) and 0.17% on VSS (2.0 mV); clock skew 0.56 ns; 61,581 placed cells with 1,022,959 um² of cell area.

The port-buffer item of ``electrical`` failed in both runs (52 ports before the ECO stage, 51 after it). The flow places no buffer between a port and its logic.

Views and project checks on the routed database
-----------------------------------------------
``make views_lef views_netlist views_sdc views_spef views_lib`` on the ECO stage's final database (its copy given as ``VIEWS_INPUT``) wrote the LEF abstract with the keep-out opened, the netlists, both modes' SDC, the SPEF and a Liberty model for each corner, each in its own session. The LEF writer first crashed with a double free in its keep-out scan of the routed wires, where it created and deleted a wire decoder for each net; with one decoder for all nets it took 10 s. ``scripts/xcheck.sh`` on the view's netlist passed (98 s of simulation). The scan shift was not run on this layout, since its placement's chain list had been overwritten by run R9's build, and ``make signoff`` was not run end to end.

Final revision
--------------
The final revision's first global route left 24 congested edges, 23 of them single wires on edges of zero capacity at the SRAM pin rows, and one in channel 2 (26 wires for 25 tracks). With the overflow handed on, its ``repair_design`` ran for 45 minutes on one thread without finishing its first pass, and the run was stopped. It was not routed.
