Runs
====

Each run that decided something has a record here. Timing is at the slow
corner unless a record says otherwise. Hold is the worst over the corners.
Overflow counts global-route gcell edges, and DRC counts the detailed router's
violations.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC count
     - Cell area (um2)
   * - 01 trial synthesis, four lanes
     - eeb4db6
     - synthesis
     - +0.04 (estimate)
     - 0
     -
     -
     -
     - 729,395
   * - Placed layout, 52.0% utilization
     - 07e138e
     - 6_detail_place
     - +0.636
     - 0
     - -0.70 (before repair)
     -
     -
     - 909,804
   * - 02 clock tree, third tree
     - a30cc1b
     - 8_cts
     - +0.644
     - 0
     - +0.100
     -
     -
     - not recorded
   * - 03 global route, lane gap 10.08 um
     - a30cc1b
     - 9_global_route (stopped)
     - +0.644 (tree)
     - 0
     - +0.100 (tree)
     - 18,627
     -
     -
   * - 03 global route, lane gap 60.48 um
     - 3cae42a
     - 9_global_route
     - +0.586 (tree)
     - 0
     - +0.096
     - 6,835
     -
     -
   * - 04 first routed layout
     - 3cae42a
     - final, GDS
     - +0.945
     - 0
     - -0.710
     - 6,835
     - 0
     - 1,004,330
