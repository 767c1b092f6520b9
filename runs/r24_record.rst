Run R24: record run with the core reset mends, both revisions
=============================================================

Commit 3ce80c9 (R23's inputs, the ECO round's diode fix of 6de3cef and the core reset mends) in a fresh clone with an empty build folder: ``make signoff SIGNOFF_ARGS=--record``, both revisions side by side at 7 threads each. The final revision stopped in global route, and the run was taken up again at commit 1fb9d70 (section Global route). Sign-off and the project checks ran at 1fb9d70, whose bench has the runs ``core_reset_short`` and ``commit_reset``.

Verdicts
--------
- ``kinoite_rsmp``: SIGNOFF PASS, 29 checks (``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable).
- ``kinoite_rsmp_blur``: SIGNOFF FAIL, failed ``slack`` alone: setup -0.276 ns at slow in mode ``func``, ``u_transform_path/u_forward/u_f2_position/position[4]_reg/Q`` to ``u_transform_path/u_forward/u_f2/delay_re[0][13]_reg/D``, 4 of 18,067 endpoints, 0.775 ns in all (TNS). Every other check passed, ``frozen`` included.

``runs/signoff.csv`` is therefore not renewed. The project checks of ``make signoff`` are listed under Project checks.

Global route
------------
At 3ce80c9 the final revision's first global route ended with one overflow: the SRAM clock feed ``sram_clock_5_3`` crossed a gcell of zero capacity at the pin row of the macro below channel 1. The first incremental update inside ``repair_design`` then stopped the stage::

    global route: 1 congested edges
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The first route allows congestion, and so did the ECO stage's incremental route, but the global route stage's incremental routes did not. Since commit 1fb9d70 they do. The stage then completes. Only ``flow/groute.tcl`` and the bench's list in the design files changed between the commits. The changed design file made ``make`` run synthesis again, and its netlists were byte-identical to those of CI's build at ac912c6 (same RTL), whose placed databases were byte-identical to this run's. The databases from floorplan to the tree stage were therefore marked current, and the run went on from global route. The base's global and detailed routes came out with the same figures as before the stop.

The final revision's timing
---------------------------
Before repair on global routes, the final revision read -2.682 ns at slow. The worst net, ``_10850_`` in the forward engine, runs from channel 1 (449, 293 um) to a crossing buffer in the corridor's mouth at channel 2 (812, 732 um). Its guides go east over the array to x = 1,706 um and back, 2,124 um on Metal5, 0.567 pF. The corridor between channels 1 and 2 was full. Counted in guide gcells of Metal2 and Metal4 per gcell row, it carried 144 in the final revision against 99 in the base, and channel 1 near the corridor 1,427 against 946 on Metal3 and Metal5. After anchoring, 189 nets joined two channels in the final revision and 135 in the base. The same count first, with 30 congestion iterations in place of 100, gave -2.752 ns, so the detour does not come from the router's iterations on the pin-row overflow.

.. list-table::
   :header-rows: 1

   * - stage (flow, slow)
     - base
     - final revision
   * - global route, before repair
     - -0.007
     - -2.682 (TNS -19.7), 1 congested edge
   * - global route, after repair
     - +0.002, no overflow
     - -0.904 (TNS -4.05), 8 congested edges
   * - detailed route
     - -0.233, 0 violations
     - -1.669 (TNS -14.67), 0 violations
   * - first ECO round
     - +0.010 (TNS 0)
     - -0.591 (TNS -2.46)
   * - second ECO round
     - +0.010 (TNS 0), for one antenna violation and hold at +0.047 ns
     - -0.532 (TNS -1.97)
   * - sign-off
     - +0.179
     - -0.276 (TNS -0.775)

The ECO rounds resized 42 cells in the first round and cannot buffer a routed net (``makeBufferedNet failed``, EST-0027). Two gates are left driving detoured wires on the failing paths: ``_55783_`` (``sg13g2_a21oi_2``, 0.261 pF, 1.25 ns) and ``_56027_`` (``sg13g2_nand2_2``, 0.250 pF, 0.95 ns). The launch registers in channel 1 see the clock about 0.5 ns later than the capture registers of ``u_f2`` in channel 2.

Figures
-------
Sign-off's figures, against release 1.0's run R18 and the targets of release 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - R24 base
     - R18 base
     - R24 final revision
     - R18 final revision
     - target
   * - clock group (mW)
     - 20.591
     - 26.717
     - 21.034
     - 27.174
     - at most 22.7 / 23.1
   * - total power (mW)
     - 89.842
     - 97.024
     - 91.987
     - 99.143
     - at most 93.0 / 95.1
   * - sequential group (mW)
     - 39.760
     - 40.801
     - 40.250
     - 41.524
     - at most R18's
   * - combinational group (mW)
     - 14.066
     - 14.082
     - 15.278
     - 15.032
     - at most R18's (final revision missed by 0.25 mW)
   * - core clock skew at slow (ns)
     - 0.371
     - 0.627
     - 0.410
     - 0.606
     - at most 0.40 (final revision missed)
   * - mean core arrival at slow (ns)
     - 3.167
     - 3.279
     - 3.166
     - 3.18
     -
   * - register clock pin slew, sign-off's figure (ps)
     - 106.5
     -
     - 109.6
     -
     - at most 150
   * - setup / hold (ns)
     - +0.179 / +0.067
     - +0.205 / +0.073
     - -0.276 / +0.065
     - +0.175 / +0.032
     - at least 0 (final revision missed)
   * - IR drop (VDD)
     - 1.36%
     - 1.13%
     - 1.30%
     - 1.11%
     - at most 3%

The bench's tile period is 1,750 cycles in both revisions, line coverage 99.2%, and 90% of the mutants (95% of the control mutants) are killed.

Project checks
--------------
``make signoff`` ended with 22 steps passed and 1 failed, the final revision's sign-off run. Layout took 4,787 s (base) and 5,270 s (final revision) from global route on, and sign-off 2,111 and 2,169 s. Every project check passed on both revisions:

- column chain, 96 cycles;
- floorplan, utilization, area by cause, scan shift, the four-state reset check;
- the views check, worst +3 ps in setup and +1 ps in hold;
- the stricter antenna deck, with 2 gates between 200 and 220 in each revision (at most 203.1 and 205.0) and none above;
- gate equivalence against release 1.0 with the core reset mends applied to its files (31,036 and 31,930 compare points);
- the outline match and the feed points.

The LEF files of both revisions give every pin position of the integration notes' pin table.

What follows
------------
The final revision's placement sends more nets between channels 1 and 2 than the corridor carries. Two directions are open. At the routed database, a buffer beside a gate that drives a long wire on a failing path, as the ECO stage already places beside a driver over its limit: tried in a scratch third round on this run's second-round database, it placed two ``sg13g2_buf_16`` beside ``_55783_`` and ``_56027_`` and the flow read -0.482 ns (TNS -1.23 ns) against -0.532 ns. The worst path then ran from ``u_f1/out_re[0]`` through the carry chain of ``u_f2`` with the 0.5 ns of clock against it. At placement, fewer nets between channels 1 and 2 in the final revision.
