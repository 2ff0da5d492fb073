Runs
====

Stage results of the committed flow, read from the stage reports of each level (slack at SS for setup
and at FF for hold, in ps). Overflow is from global routing.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - Cells
     - Commit
   * - dpd_lane
     - clock tree, repaired
     - +18.1
     - 0
     - +10.1
     - 
     - 
     - 765fe0d
   * - dpd_lane
     - route
     - +32.4
     - 0
     - +10.0
     - 0
     - 23,466 (53.4% utilization)
     - 765fe0d
   * - dpd_top
     - placement (before hold repair)
     - +129.2
     - 0
     - 
     - 
     - 7,026
     - 765fe0d
   * - dpd_top
     - global route
     - -2.3
     - -6.7
     - -10.6
     - 1 track on 1 edge
     - 
     - 765fe0d
   * - dpd_top
     - route
     - -3.7
     - -3.7
     - +10.0
     - 
     - 18,577 (3.5% SLVT)
     - 765fe0d

Sign-off of the routed lane at 765fe0d passed every check but the record (runs/lane-signoff-765fe0d.rst).
Flat timing of both levels fails hold at FF by 23.7 ps (runs/flat-timing-765fe0d.rst).

The records beside this file give the cause and outcome of each run that decided something.
