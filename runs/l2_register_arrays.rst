L2: register arrays mapped to flops ahead of synthesis
=====================================================

Sign-off's ``rtl`` check failed on the placed base revision in run L1 and again on the placed database of run R8, with the same figures: 1,318 registers of the RTL and 576 of the netlist without a partner, 1,451 registers and 632 SRAM inputs whose next states differ. Each run below synthesised the netlist, wrote it to a database without placement and ran ``signoff run ... --only rtl`` on it from a scratch copy of the configuration, at 2 threads.

Cause
-----
read_slang turns each unpacked register array into a memory. Inside ``synth`` the memory passes merge the write ports of the shift arrays (``delay_re`` and ``delay_im`` of the feedback stages, ``tag_line``, ``pipe_row``, ``capture_slot`` and others) and widen their words; the log reads "Widening base width of memory u_f1.delay_re ... by factor 8". The flops then come out as ``delay_re[0][100]`` where the RTL has ``delay_re[7][2]``, and the check, which reads the RTL's arrays without merging, pairs none of them. The other misses (``pin_data``, ``pin_mask``, ``entry_count``, the SRAM inputs and three outputs) are fed by those registers.

Fix
---
``flow/synth.tcl`` runs ``proc``, ``memory_collect`` and ``memory_map`` on every memory that is written, before ``synth``. The read-only tables that ``proc`` builds from case statements are left to ``synth`` as before.

.. list-table::
   :header-rows: 1

   * - netlist
     - rtl check
     - unpartnered, RTL / netlist
     - logic cells
     - cell area (um²)
     - flops
   * - base, before
     - 3 of 6 items
     - 1,318 / 576
     - 42,564
     - 777,313.9
     - 7,860
   * - base, all memories mapped
     - every item but the pending row
     - 12 / 0
     - 42,641
     - 777,567.7
     - 7,860
   * - base, written memories mapped (committed)
     - every item but the pending row
     - 12 / 0
     - 42,585
     - 776,999.4
     - 7,860
   * - final revision, before
     - 3 of 6 items
     - 1,321 / 576
     - 45,512
     - 832,687.7
     - 8,451
   * - final revision, written memories mapped
     - every item but the pending row
     - 16 / 0
     - 45,514
     - 832,702.5
     - 8,451

With the change, 11 of 30,147 points of the base revision rest on the check's random runs, with no difference in 64 runs. The 12 registers of the RTL that remain without a partner (16 in the final revision) are the low bits of ``u_ramp.phasor_sum_re`` and ``phasor_sum_im`` (1:0), of ``scaled_re_sum`` and ``scaled_im_sum`` (3:0), and in the final revision of ``gen_gain.gain_sum`` (3:0). No flop of these names is in either netlist; synthesis is taken to have removed them as constant, which was not proved.

Not run in L2: gate-level simulation, ``equiv`` and timing of the new netlist. They follow in the layout run that uses it.
