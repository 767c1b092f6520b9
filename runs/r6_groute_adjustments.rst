R6: wider corridor, lower global-route adjustments, antenna repair stops the stage
=================================================================================

Base revision, commit f54e83e's flow (80 um corridor, cells legalized before each crossing count, global-route adjustments 0.45 on Metal2, 0.25 on Metal3 and 0.1 above, up to 100 congestion iterations), 8 threads. The final revision was taken through the tree in the same floorplan.

Run R5 had left 484 overflows. Its congestion report showed two kinds. Some nets had been checked for crossings before their new repair buffers were legalized, and legalizing moved those buffers into the other channel; ``separate_channels`` now legalizes first. The rest were hops from a full channel onto Metal5 over the next macro row, one zero-capacity edge at a time, because the channels' horizontal tracks were short near the mouths. Global routes of one clock-tree database with other settings, 4 to 6 threads:

.. list-table::
   :header-rows: 1

   * - corridor, adjustments Metal2 / Metal3 / above, iterations
     - overflow
   * - 40 um, 0.65 / 0.5 / 0.15, 30 (R5)
     - 484
   * - 40 um, with a region adjustment of Metal2 and Metal4 over the corridor
     - 808 (a region adjustment takes capacity away, it does not give it back)
   * - 80 um, 0.65 / 0.5 / 0.15, 30
     - 502
   * - 80 um, 0.5 / 0.3 / 0.1, 60
     - 11
   * - 80 um, 0.5 / 0.3 / 0.1, 100
     - 13
   * - 80 um, 0.45 / 0.25 / 0.1, 60
     - 0 after 19 iterations

The wider corridor alone did not help, and the lower adjustments did. The corridor was left at 80 um in this run. It takes 40 um more of the spine than R5's, and the utilization shows it.

Results
-------

.. list-table::
   :header-rows: 1

   * -
     - base
     - final revision
   * - placed setup / hold, slow (ns)
     - +0.115 / -0.475
     - -0.425 / -0.460
   * - after the tree: setup slow, hold slow / fast (ns)
     - +0.128, +0.116 / -0.087
     - -0.096, +0.063 / +0.039
   * - utilization placed, spine / ch1 / ch2 / ch3 / core (%)
     - 65.6 / 65.1 / 72.7 / 67.0 / 66.7
     - 69.6 / 70.7 / 75.7 / 75.6 / 71.4
   * - utilization after the tree (%)
     - 69.8 / 67.8 / 77.7 / 75.8 / 71.4
     - 75.8 / 73.1 / 79.7 / 86.5 / 77.4
   * - global-route overflow, first route
     - 0
     - 5 (after 100 iterations)

On the base revision's global routes, before repair, setup was -0.695 ns at the slow corner and hold -0.235 ns (slow) and -0.171 ns (fast); repair left 38 setup endpoints. Antenna repair then found 310 and, after its first round, 198 violations, and its reroute stopped::

    [INFO GRT-0012] Found 198 antenna violations.
    [WARNING FLW-0053] antenna repair stopped: GRT-0232
    Error: groute.tcl, 45 GRT-0116

The stage goes on after a failed antenna repair with an incremental route, and that route overflowed, so no global-route database was written and detailed routing was not started.

Open
----

The antenna diodes have to fit the channels: with diodes placed before the last global route, or fewer of them (a smaller ratio margin), or with the corridor back at 40 um, which leaves the spine and channels more room. The final revision's channel 3 reaches 86.5% after the tree in this floorplan, which is too full, and is a further reason to take the corridor back to 40 um with the new adjustments. The timing after repair at global route was not read in full.
