P2: setup repair at placement
=============================

``TRANSFORM_WIDTH`` 14, the RTL of commit 431f9f9, placed twice with the same netlist: without and with ``repair_timing -setup`` after the placement's electrical repair.

.. list-table::
   :header-rows: 1

   * - placement
     - slow setup WNS (ns)
     - TNS (ns)
     - failing endpoints
     - slow hold WNS (ns)
   * - electrical repair only
     - -3.161
     - -273.4
     - 270
     - -0.485
   * - with setup repair
     - -1.864
     - -2.24
     - 16
     - -0.466

Setup repair resized 95 cells and added 19 buffers. What was left is logic depth in the RTL: the offset queue's head into the scheduler's status flags (-1.86 ns), the twiddle product stage of both engines and the ramp's factor products (about -0.05 ns each). Those were taken out in the RTL for run P3.
