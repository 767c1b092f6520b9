T2: where the core clock's skew comes from, and what a non-default rule changes before routing
================================================================================================

A study on run R17's base revision, at commit cdc8093; nothing of it was adopted.

Non-default rule on the tree
----------------------------
The tree stage (``flow/cts.tcl``) was run again from R17's placed database with ``clock_tree_synthesis -apply_ndr root_only`` and with ``-apply_ndr full`` in place of ``none``, each in a scratch folder. ``make clock_report``'s script on the three tree databases, on the placement estimates:

.. list-table::
   :header-rows: 1

   * - tree
     - core_clk at slow: min / mean / max, skew (ns)
     - core_clk at fast: skew (ns)
     - setup at slow after the tree stage (ns)
   * - R17 (``none``)
     - 3.130 / 3.400 / 3.613, 0.483
     - 0.298
     - +0.036
   * - ``root_only``
     - 3.130 / 3.400 / 3.613, 0.483
     - 0.298
     - +0.036
   * - ``full``
     - 3.130 / 3.400 / 3.613, 0.483
     - 0.298
     - +0.036

The three trees are the same: the tree builder's buffers and their places do not depend on the rule, and the placement estimates do not see it. A rule can only change the routed wires, and R17's skew at sign-off (0.627 ns at slow) is already 0.483 ns on the estimates before any routing. A rule on the trunks cannot by itself bring the skew to the plan's 0.3 ns.

Gated and ungated branches
--------------------------
On R17's tree database, with the committed SDC (5% late derate) and the placement estimates, each core register's clock arrival at slow was binned by whether a clock gate (``sg13g2_slgcp_1``) stands on its clock path:

.. list-table::
   :header-rows: 1

   * - arrival (ns)
     - 3.2
     - 3.3
     - 3.4
     - 3.5
     - 3.6
     - 3.7
   * - registers behind no gate
     - 0
     - 1
     - 8
     - 3,866
     - 1,916
     - 548
   * - registers behind a gate
     - 23
     - 210
     - 247
     - 438
     - 433
     - 152

Each bin holds the arrivals from its figure to 0.1 ns above it. 6,330 of the 6,339 registers behind no gate arrive between 3.5 and 3.8 ns. Of the 489 registers that arrive before 3.5 ns, 480 stand behind a clock gate, a third of the 1,503 gated registers. The next change to try is therefore on the gated branches: balancing each gate's branch to the ungated insertion of its region (one buffered clock gate per register group), rather than a wire rule.

Delay stages on the gated branches
----------------------------------
A scratch copy of ``flow/cts.tcl`` then brought each core clock gate's registers to the mean insertion of the ungated core registers (3.591 ns on the tree stage's estimates, with the SDC's derate), by sg13g2_buf_8 stages on the gate's output net, after the regions' insertion was matched. It was run on R17's placed base database at 4 threads. The 31 gates took 71 stages in all, 4 to 7 each. On the same estimates:

.. list-table::
   :header-rows: 1

   * - tree
     - core_clk at slow: min / mean / max, skew (ns)
     - core_clk at fast: skew (ns)
     - setup at slow after the tree stage (ns)
     - hold buffers
   * - R17
     - 3.130 / 3.400 / 3.613, 0.483
     - 0.298
     - +0.036
     - 464
   * - gated branches delayed
     - 3.203 / 3.421 / 3.859, 0.656
     - 0.420
     - -0.074
     - 401

The skew grew. A gate's registers spread widely below it, so matching a gate's mean pushes its latest registers past the ungated ones, and the earliest registers rose by only 0.07 ns. The spread lies inside each gated branch, below a single sg13g2_slgcp_1, as run T1 found. Delay stages above a gate do not remove it. The gated subtree itself has to change: each gate placed at its registers, a strong buffer after it, or one gate per register group. None of these was tried, and this change was not adopted.
