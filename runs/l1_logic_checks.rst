L1: sign-off's logic checks on the placed database
==================================================

Sign-off's ``structure`` and ``crossings`` read the final database, which does not exist yet. They were run on the placed databases of run P3 (commit 3213ccc's configuration, with ``files.odb`` pointed at ``build/DESIGN/4_place.odb`` in a scratch copy of the configuration), and ``size`` on the synthesized netlist.

The first run failed on three points, all of them entries that the configuration lacked::

    fail constant_output: 5 constant outputs not listed: s_axi_rdata[12], s_axi_rdata[13], s_axi_rdata[15], s_axi_rdata[29], s_axi_rdata[31]
    fail unread_input: 12 unread inputs not listed: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], s_axi_wdata[12] and 7 more
    fail unlisted/func: 4 crossings with no [[crossing]] entry: ctrl_rst_n (asynchronous) to u_ctrl_reset_sync.stage_reg, rst_n (asynchronous) to u_core_reset_sync.stage_reg

The read-data bits are those that no register has, the address bits are the ignored byte offset, and the data bits are those that no register stores. The resets reach only their synchronizers. With ``[[allow]]`` entries and a ``reset`` crossing for each, giving those reasons, both revisions pass::

    PASS  size         2 of 2 items passed      synth_cells=52336
    PASS  structure    7 of 7 items passed
    PASS  crossings    4 of 4 items passed

The crossing check leaves the transfers between ``core_clk`` and ``ctrl_clk`` to timing, since the constraints time the two clocks together, and did not search the shift mode.

Sign-off's ``gatesim`` ran the same way: every bench run of the base revision on the synthesized netlist and on the placed netlist (scan stitched, ``scan_en`` held at 0), from random starts and from all ones::

    PASS  gatesim      16 of 16 items passed, 84 s

Sign-off's ``equiv`` compared the placed netlist with the synthesized one, register by register, with the scan inputs held at 0::

    PASS  equiv        6 of 6 items passed, 16 s
            note: compared only with scan_en = 0, test_mode = 0

Sign-off's ``rtl`` check, which compares the placed netlist with the RTL register by register, failed::

    FAIL  rtl          3 of 6 items passed, 184 s
            fail outputs: 3 of 96 outputs differ from the RTL: s_axi_rdata[14], s_axi_rdata[30], s_axi_rresp[1]
            fail registers: 1451 of 8635 registers' next states differ from the RTL
            note: 1318 registers of the RTL have no partner: u_transform_path.u_forward.u_f2.delay_re[6][0], ...
            note: 576 registers of the final netlist have no partner: u_offset_queue.entry_count[0], ...

The outputs are listed as unmatched rather than as shown to differ, and most of the registers that differ are fed by registers without a partner, so the first suspect is the naming of registers of two-dimensional arrays and of registers that synthesis merged, not the logic. The bench passes on the same netlist (``gatesim``) and the netlist equals the synthesized one (``equiv``). The cause was not found in this run.
