Run R23: record run of release 1.1's candidate with the tree-stage fixes, both revisions
========================================================================================

Commit 3416c96 (R22's inputs and the three tree-stage fixes of commits 4e62790 and 3820191), in a fresh clone with an empty build folder: ``make signoff SIGNOFF_ARGS=--record``. Both revisions were laid out side by side at 7 threads each. ``make signoff`` ended with 22 steps passed and 1 failed, the final revision's sign-off run, in about 191 minutes; layout took 5,593 s (base) and 8,294 s (final revision), sign-off 1,713 and 1,846 s.

Verdicts
--------
- ``kinoite_rsmp``: SIGNOFF PASS, 29 checks passed (``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable).
- ``kinoite_rsmp_blur``: SIGNOFF FAIL, 29 passed, failed ``slack``: setup at slow -0.094 ns on one endpoint of 18,044, ``u_input_band/stripe_lines[1]_reg/Q`` to ``u_tile_scheduler/status_flags[0]_reg/D``. Every other check passed, ``frozen`` and ``electrical`` included; R22's clock net over the fanout limit is gone.

``runs/signoff.csv`` is therefore not renewed from this run. Every project check of ``make signoff`` passed on both revisions: column chain, floorplan, utilization, area, scan shift, the four-state reset check, the views check (worst +3 ps in setup and +1 ps in hold), the stricter antenna deck (base: no gate above 200; final revision: 2 gates between 200 and 220, none above), gate equivalence, the outline match and the feed points.

The failed path
---------------
The tree stage, global route (TNS 0.000 ns in the base, -0.519 ns in the final revision), detailed routing and the first ECO round came out as the judgement of the fixes on R22's placements expected. After the first ECO round the final revision's flow read -0.140 ns at slow (three endpoints), and ``u_tile_scheduler/status_flags[0]_reg/D`` -0.003 ns. The first round's antenna repair had put 234 diodes on the routed nets; one of them took the fanout of ``fanout262`` (a ``sg13g2_buf_2`` that drives a select of the tile scheduler across 0.30 pF) from 8 to 9. The second round's ``repair_design`` mended that fanout with a ``sg13g2_buf_4`` (``fanout17007``) that took the net's loads behind it, so the path gained a stage of 0.68 ns while its wire stayed as long (0.25 and 0.29 pF). The round's setup repair ran before that buffer had a route, on estimates that do not see the new wire (EST-0027), and its final extraction read -0.293 ns on that endpoint. Sign-off read -0.094 ns.

The same weakness, a repair whose new wire only the next extraction sees, is why the flow has two ECO rounds; here the second round made the miss and no round followed it.

Figures
-------
Sign-off's figures, against release 1.0's run R18 and the targets of release 1.1 (the final revision's failed):

.. list-table::
   :header-rows: 1

   * - figure
     - R23 base
     - R18 base
     - R23 final revision
     - R18 final revision
     - target
   * - clock group (mW)
     - 19.354
     - 26.717
     - 18.929
     - 27.174
     - at most 22.7 / 23.1
   * - total power (mW)
     - 88.747
     - 97.024
     - 89.947
     - 99.143
     - at most 93.0 / 95.1
   * - sequential group (mW)
     - 39.744
     - 40.801
     - 40.278
     - 41.524
     - at most 40.8 / 41.5
   * - combinational group (mW)
     - 14.224
     - 14.082
     - 15.315
     - 15.032
     - at most R18's (missed by 0.14 and 0.28 mW; study W1)
   * - core clock skew at slow (ns)
     - 0.356
     - 0.627
     - 0.325
     - 0.606
     - at most 0.40
   * - mean core arrival at slow (ns)
     - 2.699
     - 3.279
     - 2.783
     - 3.18
     -
   * - largest register clock pin slew at typical (ps)
     - 106.1
     -
     - 117.3
     -
     - at most 150
   * - setup / hold (ns)
     - +0.185 / +0.074
     - +0.205 / +0.073
     - -0.094 / +0.071
     - +0.175 / +0.032
     - at least 0 (final revision missed)
   * - hold-buffer area (um², ``make area_report``)
     - 3,772 (231 cells)
     - 8,753
     - 11,904 (729 cells)
     - 17,309
     - not above R18's
   * - IR drop (VDD)
     - 1.29%
     - 1.13%
     - 1.46%
     - 1.11%
     - at most 3%

Flow setup at slow (the flow's estimates and extraction): base 0.000 ns of TNS at global route after repair, -0.381 ns routed, -0.218 ns after the first ECO round and 0.000 ns of TNS after the second; final revision TNS -0.519 ns at global route, worst -0.720 ns routed, -0.140 ns after the first round and -0.293 ns after the second. Both global routes had no overflow, and every detailed route ended with 0 violations.

Repeatability
-------------
R23's placements are byte for byte R22's, and its global routes ended at the TNS that the scratch runs judging the fixes on R22's placements had read (0.000 and -0.519 ns).

What follows
------------
Sign-off's fanout check counts antenna diodes as capacitance and not as fanout (its note in the electrical check), while ``repair_design`` counts every pin. Since the next commit, each ECO round leaves a net that is over the fanout limit only by diodes out of ``repair_design`` (``flow/eco.tcl``; review row DR41). Judged on R23's final revision, by running its second ECO round again on its first-round database with the fix: the round found the same two nets and left them alone, and the flow read -0.082 ns at slow (TNS -0.127 ns) after the round, against -0.293 ns. After ``flow/final.tcl`` on that database, ``signoff run --only slack`` read setup +0.027 ns and hold +0.071 ns, and ``--only electrical`` passed (fanout at most 8 with the diodes' nets at 8 and 4). These are partial runs, not a sign-off; the next full record run gives the verdicts.

A third ECO round, tried first on R23's second-round database, was not adopted: its ``repair_design`` put another buffer in series on the same net (the new wire's diode again made 9 pins), and the flow read -0.538 ns after it.

The base's second ECO round had put 6 buffers on 4 such nets as well (the same count finds those 4 on its first-round database, with 1 to 9 diodes each); with the fix its layout will differ from R23's from that round on.
