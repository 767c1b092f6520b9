R15: estimates fitted to the extraction, design-rule margins and SRAM registers at their pins
============================================================================================

Both revisions in the frozen outline, at 7 threads each, side by side. Floorplan to the final layout of the base revision ran with the flow of commits e22374b to a1da79a (the last flow change before it is 9c16e36); the final revision stopped in global route.

Changes against run R14
-----------------------
- Pre-route estimates take per-corner layer RC fitted to run R14's routed extraction (``scripts/rc_correlation.tcl``). On R14's base layout the global-route estimate read the wire delay of the 200 longest nets 1.48 times low at the slow corner, mostly Metal5 capacitance (extracted 2.1 times the platform's value, 53% of it coupling). With the fitted values the ratio is 1.00 (0.997 median) and the estimate reads R14's global-route database at -1.098 ns against -1.481 ns routed.
- ``repair_design`` at placement and global route takes 50% slew and 30% load margins, and runs once more after the last incremental route.
- Every SRAM wrapper flop is moved to the macro pins that its D or Q reaches before the second global placement.
- No row on the die's edge, and the corridor blockages end at the die.
- A ``sg13g2_buf_16`` at each clock port; the spine's root at the centre of its registers.
- The control clock's delay stages are matched before global route, at both corners.

Tried and dropped in this run
-----------------------------
- A longest wire of 800 um in the repair. Its buffers stand on the Steiner points over the macros and are legalized into the channels off the nets' paths; 101 of the 278 nets in the vertical overflow of the first global route were driven by them.
- Holding the tile former's slots whole (first line buffer in channel 3, second in the spine), with the tile scheduler and the inverse engine in the spine. Channel 3 reached 80% placed in the final revision with the whole former there. With the split the placed wire grew from 2.68 to 3.54 m (inverse engine +154,000 um, long-wire buffers +248,000 um, scheduler +66,000 um, former +79,000 um, by half-perimeter), and the first global route left 9,737 overflows over the east macro rows, where nets between the spine and channel 2 crossed the rows on Metal4 (R14: 106 at the same settings)::

      Metal4          368413         81699           22.18%             1 / 11 / 6067
      Metal5          744664        160064           21.49%            10 /  1 / 2644
      Total          1699395        564127           33.44%            19 / 15 / 9737

- Taking the control clock's stages out inside the incremental global route. On the final revision ``remove_buffers`` crashed in ``grt::GlobalRouter::removeNet`` (signal 11); before the first route it works.

Base revision
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (ns)
     - hold, slow / fast (ns)
     - other
   * - placement (381 s)
     - +0.078 (ideal clocks)
     -
     - utilization 64.0 / 67.3 / 65.5 / 71.8 / 65.6 % (spine, channels 1 to 3, core); 0 nets join two channels
   * - tree (387 s)
     - +0.036
     - +0.107 / -0.011
     - mean insertion 3.56 to 3.64 ns by region on the fitted estimates
   * - global route (159 s), after repair
     - -0.029 (TNS -0.073)
     - +0.102 / +0.043
     - no overflow; control clock +0.894 / +0.218 ns late (slow / fast), 6 of 26 stages taken out; 0 nets join two channels, 161 through the corridor; 3.89 m of wire
   * - detailed route (2,061 s), maximum RC
     - -0.572 (TNS -1.940)
     - -0.118 / -0.029
     - 0 violations
   * - ECO round 1 (1,257 s)
     - -0.071 (TNS -0.119)
     - +0.072 / +0.022
     - 44 cells changed, 214 nets rerouted, 147 antenna violations repaired to 0; 0 violations
   * - ECO round 2 (724 s)
     - -0.053 (TNS -0.053)
     - +0.072 / +0.050
     - 7 cells, 137 nets; 0 violations

The gap between global route and the routed layout at maximum RC fell from 1.44 ns (R14) to 0.54 ns, against the target of about 0.2 ns. The ECO stage changed 51 cells in two rounds, against 275 in R14.

On the final layout the SRAM read capture registers stand at most 41.8 um from their pins (mean 13.8 to 17.2 um per macro), against up to 842 um in R14, and the floorplan check, which now counts shapes outside the die among them signal wires, passes. Routed utilization is 68.2 / 70.6 / 69.6 / 82.5 / 70.5 %.

Sign-off of the base's final layout (``signoff run signoff/kinoite_rsmp.toml``, 35 minutes, DRC 1,533 s): every check passes, slack and electrical among them, except three. ``slack`` and ``electrical`` failed only on their pending rows, which nothing under them fails any longer, and ``record`` on the figures of run R14::

    FAIL  slack        39 of 40 items passed, 68 s
            fail pending/*: nothing fails under the pending row kinoite_rsmp:slack: remove the row
    FAIL  record       15 of 16 items passed, 0 s
            fail setup_slack_ns: 0.14215, recorded as -0.040457 (within 0.167)
    SIGNOFF FAIL kinoite_rsmp (not signed off): 27 passed; failed: slack, electrical, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run R14
     - run R15
   * - setup slack, worst mode and corner (ns)
     - -0.040
     - +0.142
   * - hold slack (ns)
     - +0.071
     - +0.070
   * - slew and load pins over their limits
     - 14 and 12
     - 0 and 0
   * - IR drop VDD / VSS
     - 1.11% / 0.16%
     - 1.13% (13.6 mV) / 0.14% (1.71 mV)
   * - power at the bench workload (mW)
     - 96.8
     - 97.0
   * - clock latency, mean / skew / port skew (ns)
     - 3.27 / 0.662 / 0.252
     - 3.58 / 0.631 / 0.227
   * - routed wire (m)
     - 3.02
     - 3.02
   * - cell area (um², sign-off's figure)
     - 1.0216e6
     - 1.0213e6

The project's checks on this layout: floorplan check passed (no shape outside the die), utilization and pin-to-register distance passed, scan shift through all 24 chains of ``final.v`` passed (421 shifts), the four-state check passed, and the stricter antenna deck passed (2 gates between 200 and 220, none above). The views, their check and the match script were not run on it, since they need the final revision's layout or a make run of the views.

The pending rows for slack and electrical were removed and sign-off ran again with ``--record``, which renewed ``runs/signoff.csv``::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kinoite_rsmp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Final revision
--------------
Placement (429 s) met at +0.118 ns (utilization 68.3 / 72.4 / 72.9 / 75.5 / 70.4 %), and the tree (323 s) at +0.076 ns. The control clock came out 1.712 / 0.451 ns late before global route, and 10 of 25 stages were taken out. The first global route left no overflow, but the route after the first repair left 37 congested edges in the south-east corner (x 2,196 to 2,305 um, y 0 to 80 um), where the register file, its shadow gain table and the AXI pins meet, as in R14. The log printed 0 for it, because the incremental route writes its report under the first route's name; ``overflow_count`` reads both names since. The last design-rule repair then reran the router on every net it touched, on global-route parasitics, for two and a half hours on one thread, and stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: groute.tcl, 113 GRT-0232

Not done in this run: the final revision after global route, and its sign-off. The corner's congestion needs room for the register file and the gain table's shadow copy, and the last repair needs placement estimates or a bound on its reroutes.
