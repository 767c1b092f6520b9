C1: project checks seen to fail
===============================

Each check that the project writes was run once on a bad input, in a scratch copy, and failed as it should. The repository holds the good inputs only.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``scripts/check_floorplan.py``
     - one macro set to MY
     - 2 misses, exit 1
   * - ``scripts/check_floorplan.py``
     - top routing layer set to TopMetal1 in the settings
     - 1 miss, exit 1
   * - ``scripts/check_floorplan.py``
     - a database that does not exist
     - exit 1
   * - floorplan stage
     - outline 30 um too short
     - stops: macro outside the block
   * - power grid stage
     - macro grid removed
     - stops: SRAM supply pins unconnected
   * - placement stage
     - unplaced floorplan database
     - stops: 19,800 unplaced instances
   * - ``flow/sta_report.tcl``
     - SDC with a renamed port
     - "port not found", exit 1
   * - ``flow/sta_report.tcl``
     - shift SDC without the ``aln_*`` delays
     - 54 unconstrained endpoints, exit 1
   * - ``scripts/column_chain.sh``
     - bound lowered to 95 cycles (chain is 96)
     - exit 1
   * - ``scripts/scan_shift.sh``
     - netlist copy with one scan input of chain 5 tied to 0
     - "scan_chain 5 length 331 broken", exit 1
   * - ``scripts/scan_shift.sh``
     - chain list ending chain 22 on a synchronizer's first stage
     - refused, exit 1
   * - ``python3 -m model.selftest``
     - one twiddle factor corrupted (``--fault twiddle``), line length cut (``--fault line``)
     - exit 1
   * - ``python3 -m model.make_cases --check``
     - one generated file edited by hand
     - reported stale, exit 1
   * - ``python3 -m model.selftest``
     - ``TRANSFORM_WIDTH`` of the RTL package differing from the model's
     - exit 1
   * - unit harnesses in ``tests/unit``
     - an injected expected value (``+inject``), hand-made faults in each unit's RTL
     - each caught
   * - ``flow/views_timing.tcl``, delays stage (non-unate arcs written by input edge)
     - a copy of the script that adds one arc set of an instance that the block does not have (``no_such_instance A Y``), on run R17's final layout of the final revision, func mode, slow corner
     - "FLW-0071 1 non-unate arc sets not found", exit 1
