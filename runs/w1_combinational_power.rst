Study W1: the combinational group of release 1.1
================================================

Release 1.1's targets hold sign-off's combinational group at or below release 1.0's (run R18: 14.082 mW for the base, 15.032 mW for the final revision). Run R22 missed it by 0.14 and 0.30 mW. This study finds where the difference lies and records three attempts to remove it. None was adopted.

Where the difference lies
-------------------------
``scripts/power_compare.py`` sorts the instance power of two sign-off runs by the classes of ``make power_table`` and lists the kinds of cell in the combinational group whose power changed most. Run R19 (release 1.0's inputs rebuilt, ``runs/r19_power_table.rst``) stands for release 1.0 here, since R18's build folder is gone; R19's base equals R18's to the digit.

.. list-table:: R19 against R22, sign-off's power at typical with the bench's workload (mW)
   :header-rows: 1

   * - class or kind
     - base R19
     - base R22
     - final rev. R19
     - final rev. R22
   * - logic
     - 10.602
     - 10.535
     - 10.964
     - 11.077
   * - setup and electrical buffers
     - 3.392
     - 3.634
     - 3.893
     - 4.046
   * - of these, wire repeaters (``wire*``)
     - 0.376
     - 0.542
     -
     -
   * - of these, ``wire*`` ``sg13g2_buf_4``
     - 0.183
     - 0.333
     - 0.335
     - 0.414
   * - register data (sequential group)
     - 2.776
     - 2.808
     - 3.103
     - 2.953
   * - register data and combinational group
     - 16.858
     - 17.033
     - 18.135
     - 18.283

The fanout buffers of the placement stage's repair are as many as in R19 (3,963 and 3,946 ``sg13g2_buf_1`` in the base, 2.913 and 2.936 mW). The trees with more buffers than the fanout limit of 8 needs are the scan enable, reset and other constant nets, which do not switch in the workload. The setup repair's own cells add little: the base's rebuffers take 0.009 mW; in the final revision rebuffers rose from 0.039 to 0.120 mW and logic cells above the smallest drive from 0.378 to 0.462 mW.

The rise is in long wires. In R22's base, 65 wire repeaters (0.22 mW) drive the D nets of the phase ramp multiplier's output registers (``u_ramp/u_multiplier/out_re``, ``out_im``). Those registers stand beside the inverse engine's first stage, 500 um west of the multiplier: the multiplier sits at x = 1,836, y = 427 um in the spine, and the inverse engine's first stage at x = 1,270, y = 764 um, inside channel 2. In R19 and in run R21 (the 40 um corridor) that stage stood at the mouth of channel 2 (x = 1,586 and 1,691 um), and all wire repeaters of the base took 0.376 and 0.372 mW. R22's global placement, on the 60 um corridor, put the transform path elsewhere as a whole: the ramp's registers have their median at y = 1,009 um against 609 and 605 um in R19 and R21, and the inverse engine's last stage (476 registers, the 16-sample delay line) at x = 2,193 um, the spine's east edge, against 1,670 and 1,639 um.

Attempt 1: power recovery by the resizer
----------------------------------------
``repair_timing -recover_power 100`` downsizes cells on paths with slack to spare.

- At global route, right after the setup repair, on R22's placements (the session before this study): it downsized 1,616 cells (base) and 579 (final revision), and took the global route's TNS from 0.000 to -0.703 ns and from -0.519 to -1.787 ns.
- On R22's routed databases after the second ECO round (``9_eco``), with the flow's extracted parasitics, after ``global_route -start_incremental`` as the ECO stage runs it, and with ``-setup_margin 0.1``: it downsized 1,463 cells (base) and 686 (final revision), and stopped after 500 tries in a row left negative slack. With sign-off's activity (below), the combinational group at slow fell from 12.135 to 12.094 mW in the base, and by 0.001 mW (13.105 mW) in the final revision. TNS went from -0.022 to -0.079 ns and from -0.260 to -0.528 ns.

Sizing cannot reach the group: two thirds of it (67% in R22's base, 68% in its final revision) is the switching power of nets, wire and pins, which a smaller driver leaves as it is.

Attempts 2 and 3: the transform path placed as the plan places it
------------------------------------------------------------------
The plan puts the forward engine at the mouth of channel 1, the inverse engine at the mouth of channel 2, the phase ramp between them, and the engines' 16-sample delay lines at the channels' mouths (architecture, section on the floorplan). Both attempts use the flow's own mechanism for units that take a region from the data flow (``channel_units`` in ``flow/settings.tcl``, held by ``anchor_channel_flops``), from R22's power grid, at 7 threads like R22:

- attempt 2: the inverse engine's last stage (``u_transform_path/u_inverse/u_i5/``) held in channel 2;
- attempt 3: the ramp's registers (``u_transform_path/u_ramp/``, the gain table excepted) held in the spine between the north edge of channel 1 and the south edge of channel 2, a new placement kind of the anchoring step (study copy only).

Each was judged at placement with ``scripts/power_estimate.tcl``: OpenSTA at typical on placement estimates, with the activity of R22's sign-off set on every pin of synthesis's cells by name; the flow's buffers, whose names differ from run to run, take their activity by propagation. The same script on R22's own placements gives 14.583 mW (base) and 15.433 mW (final revision); with R19's activity on R19's placement it reads lower than with R22's on R22's, as sign-off does.

.. list-table:: combinational group on placement estimates (mW), and placed wire (HPWL after legalization, um)
   :header-rows: 1

   * - placement
     - base
     - base HPWL
     - final rev.
     - final rev. HPWL
   * - R22 (the flow)
     - 14.583
     - 2,549,954
     - 15.433
     - 2,871,633
   * - attempt 2, inverse delay line in channel 2
     - 14.940
     - 2,648,269
     - 16.108
     - 2,970,230
   * - attempt 3, ramp between channels 1 and 2
     - 15.180
     - 2,621,785
     - 15.849
     - 2,911,990

Both raised the group by 0.36 to 0.68 mW and the placed wire by 1.4 to 3.9%; attempt 3 raised register data as well (2.858 to 3.007 mW in the base). Held registers pull their logic after them, and the nets that the unheld placement kept short grow. Neither went on to the tree stage.

Result
------
The target stays missed. What limits it is where global placement puts the transform path on the 60 um corridor's floorplan, which adds about 0.17 mW of wire repeaters in the base against release 1.0; the 40 um corridor met the base's target (run R21, 14.02 mW) but the final revision did not route globally on it (44 overflows). The group's figures at release are the release run's.
