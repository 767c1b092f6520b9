Run R25: record run with the useful-skew ECO round, both revisions
=================================================================

Commit efa7813 (R24's inputs and a third ECO round) in a fresh clone: ``make signoff SIGNOFF_ARGS=--record``, both revisions side by side at 7 threads each. The build folder started as a copy of R24's two design folders. Only ``flow/eco.tcl``, ``flow/route.mk`` and ``flow/final.tcl`` differ from R24's commit, so ``make`` kept synthesis to detailed routing, whose inputs had the same content, and ran the three ECO rounds, the final database and GDS, the views, sign-off and the project checks. The first two ECO rounds repeated R24's: their databases are byte-identical to R24's in both revisions.

Verdicts
--------
- ``kinoite_rsmp``: SIGNOFF PASS, 29 checks (``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable).
- ``kinoite_rsmp_blur``: SIGNOFF PASS, 30 checks (``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable), ``frozen`` included.

``runs/signoff.csv`` is renewed from this run.

The third ECO round
-------------------
R24's final revision missed setup by 0.276 ns on 4 endpoints of the forward engine's second delay line (``u_f2``). Their capture clock arrived 0.39 ns before the clock of the registers that launch into them, and their nets ran round through the spine, where the ECO rounds can resize but not buffer. The new round (``ECO_USEFUL_SKEW=1`` in ``flow/route.mk``) gives each register at a failing endpoint its clock through ``sg13g2_buf_2`` buffers beside it, one at a time, as long as the endpoint still misses, the paths that the register launches keep 0.1 ns and its hold checks 0.1 ns above the round's hold target of 0.05 ns. Hold at the scan data input is left to the hold repair that follows. The round runs no ``repair_timing -setup``, which stopped with RSZ-0074 on R24's second-round database in a trial.

::

    eco: before, setup -0.532 ns, hold 0.052 ns, 0 antenna violations, 0 drivers over a slew or load limit
    eco: 6 clock buffers at u_transform_path/u_forward/u_f2/delay_re[0][13]_reg, setup slack 0.007 ns
    eco: 6 clock buffers at u_transform_path/u_forward/u_f2/delay_re[0][12]_reg, setup slack 0.048 ns
    eco: 5 clock buffers at u_transform_path/u_forward/u_f2/out_im[13]_reg, setup slack 0.032 ns
    eco: 4 clock buffers at u_transform_path/u_forward/u_f2/out_im[12]_reg, setup slack 0.042 ns
    eco: 2 clock buffers at u_transform_path/u_forward/u_f2/delay_im[0][13]_reg, setup slack 0.070 ns
    eco: 1 clock buffers at u_tile_former/pix_data[7]_reg, setup slack 0.027 ns
    eco: 24 clock buffers at 6 registers
    eco detailed route: 0 violations

In the base the round ran because hold read +0.047 ns at fast, below the round's target. It changed no cell, and the base's sign-off figures equal R24's.

.. list-table::
   :header-rows: 1

   * - stage (flow, slow)
     - base
     - final revision
   * - detailed route
     - -0.233, 0 violations
     - -1.669 (TNS -14.67), 0 violations
   * - first ECO round
     - +0.010 (TNS 0)
     - -0.591 (TNS -2.46)
   * - second ECO round
     - +0.010, hold +0.047 at fast
     - -0.532 (TNS -1.97)
   * - third ECO round
     - +0.010, no cell changed
     - +0.053, hold +0.052 at fast, 0 violations
   * - sign-off, setup / hold
     - +0.179 / +0.067
     - +0.241 / +0.065

At sign-off the final revision's worst setup path now lies in the input band (``u_input_band/entry_read_reg`` to ``marker_error_reg``), and ``u_f2/delay_re[0][13]_reg``, R24's worst endpoint, has +0.313 ns.

Placement trials
----------------
Before the ECO round, four placement variants were judged on the final revision in scratch builds of the flow at commit 81da683, each from R24's synthesized netlist. Each holds the forward engine's first two delay lines (``u_f1`` and ``u_f2``) in one channel during the second global placement. After R24's first global placement the first line lay in channel 2 and the second mostly in channel 2 with a few flops in channel 1. In the base both lay in channel 1 and the spine.

.. list-table::
   :header-rows: 1

   * - variant (final revision)
     - placed setup (ns)
     - tree stage (ns)
     - first global route
     - after repair
   * - R24, lines free
     - -0.601 (TNS -1.975)
     - +0.222
     - 1 congested edge, -2.682 ns
     - 8 edges, -0.904 ns
   * - A: both lines held in channel 1, both revisions
     - -0.302
     - not run
     - not run
     - not run
   * - B: moved into channel 1 only from another channel
     - +0.016
     - +0.359
     - 19 edges, -3.206 ns
     - 45 edges, -2.093 ns
   * - D: B, and the first twiddle multiplier held in the spine
     - -0.415 (TNS -0.909)
     - +0.146
     - 335 edges, -6.539 ns
     - stopped
   * - E: both lines gathered in the channel that holds most of them (channel 2)
     - +0.144
     - +0.212
     - 108 edges, -3.607 ns
     - stopped

A also moved the base's first delay line from the spine to the mouth of channel 1, and the base's placed wire grew from 2.50 to 2.90 m, so it went no further. B left the base's placement byte-identical to R24's. In B and E the first twiddle multiplier (``u_t1``) was split between channels 1 and 2. Channel 1 reached 80.7% placed in B and channel 2 83.8% in E (R24: 73.9 and 78.2%), and the congested edges lay along the pin rows of channel 2, where the multiplier's nets met the macro pins. Every variant was dropped, and the flow's placement stays R24's.

Figures
-------
Sign-off's figures, against release 1.0's run R18 and the targets of release 1.1. The base's equal R24's.

.. list-table::
   :header-rows: 1

   * - figure
     - R25 base
     - R18 base
     - R25 final revision
     - R18 final revision
     - target
   * - clock group (mW)
     - 20.591
     - 26.717
     - 21.114
     - 27.174
     - at most 22.7 / 23.1
   * - total power (mW)
     - 89.842
     - 97.024
     - 92.069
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
     - 15.280
     - 15.032
     - at most R18's (final revision missed by 0.25 mW)
   * - core clock skew at slow, sign-off (ns)
     - 0.371
     - 0.627
     - 0.818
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
     - +0.241 / +0.065
     - +0.175 / +0.032
     - at least 0

The final revision's skew is the spread of every core register's clock arrival, and the six registers that the third round delays on purpose now end it (3.845 ns at slow, against 3.434 ns for the latest of the rest). ``scripts/clock_report.tcl`` on the final layout with its slow SPEF reads 0.819 ns over all 8,177 registers, and 0.408 ns over the other 8,171 in a scratch copy that skips registers behind the round's buffers (R24: 0.408 ns). The 24 buffers take 0.080 mW (``scripts/power_compare.py`` against R24), which sign-off counts in the clock group (21.034 mW in R24).

Project checks
--------------
``make signoff`` ended with 23 steps passed and 0 failed. Layout took 3,168 s (base) and 2,858 s (final revision) from the first ECO round on, and sign-off 1,923 and 1,963 s. Every project check passed on both revisions:

- column chain, 96 cycles;
- floorplan, utilization, area by cause, scan shift, the four-state reset check;
- the views check, worst +3 ps in setup and +1 ps in hold;
- the stricter antenna deck, with 2 gates between 200 and 220 in each revision (at most 203.1 and 205.0) and none above;
- gate equivalence against release 1.0 with the core reset mends applied to its files (31,036 and 31,930 compare points);
- the outline match and the feed points.

What follows
------------
Release 1.1's release runs: a clean rebuild without ``--record``, then ``signoff run ... --release`` on both revisions.
