R7: 40 um corridor, diode-only antenna repair, first complete global-route stage
================================================================================

Base revision ``kinoite_rsmp``, flow of the commit that adds this record (40 um corridor between the macro slots, global-route adjustments 0.45 on Metal2, 0.25 on Metal3 and 0.1 above, up to 100 congestion iterations, antenna repair with diodes only), ``make groute`` at 8 threads: placement 120 s, clock tree 392 s, global route with repair and antennas 488 s.

Cause found in run R6
---------------------
Run R6's antenna repair inserted 136 jumpers for 115 nets before its diodes. Its congestion report after the failed reroute (GRT-0232) named two vertical edges of zero capacity with one wire each, one of them on an SRAM address net at the edge of a macro. A jumper lifts a wire one layer up, and beside a macro that layer has no capacity. ``repair_antennas`` now runs with ``-diode_only``. The same change on run R6's 80 um clock-tree database inserted 425 diodes in its first round and was stopped in its reroute after 25 minutes, once this run had passed; it gave no result.

Results (``build/kinoite_rsmp/5_cts.log`` and ``6_groute.log``)
-------------------------------------------------------------
.. list-table::
   :header-rows: 1

   * - step
     - setup WNS, slow
     - hold WNS, slow
     - hold WNS, fast
   * - after the tree and its repair (placement parasitics)
     - +0.139
     - +0.096
     - -0.023
   * - global routes, before repair
     - -2.297
     - -0.298
     - -0.221
   * - global routes, after repair and antennas
     - -0.676 (TNS -2.509)
     - +0.067
     - -0.046

- Overflow: 0 on the first global route (usage 26.0%), and 0 after repair and after each antenna round.
- Antennas: 213 violations, then 31, 3 and 0, with 328, 41 and 4 diodes; ``check_antennas`` reports 0 net and 0 pin violations.
- Global-route repair found 42 setup endpoints and 241 hold endpoints; 8 setup buffers and 13 hold buffers were inserted, and 86 buffers for slew and capacitance.
- Utilization after placement (``scripts/region_utilization.py``), spine / channel 1 / channel 2 / channel 3 / core: 64.5 / 61.4 / 70.6 / 61.8 / 64.5 %.
- ``6_groute.odb`` was written. Detailed routing, GDS and sign-off were not run in this session.

Open
----
- Setup on global routes before repair is 1.6 ns worse than run R6's (-2.297 against -0.695); the paths were not read in this session. Detailed routing is to be judged against this figure after extraction.
- The final revision was not run in this floorplan in this session.
