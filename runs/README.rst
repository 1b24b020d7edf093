Runs
====

One row for each run of the flow that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainty, in the functional mode. Before the clock tree, clocks are ideal and hold is not judged. Area is the standard-cell area (macros, 6.763 mm2, apart). Each run's record names the commit of its inputs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - first_synthesis
     - 5b26172
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 626,310 (29,500 cells, INTERP_TAPS = 8)
   * - place_base_01
     - 7c2708e
     - detailed placement
     - +0.129
     - 0.000
     - not judged
     - not routed
     - not routed
     - 736,588 after scan replacement, 51% of the core after repair
   * - place_base_02
     - f96cff4
     - detailed placement, chains stitched
     - +0.094
     - 0.000
     - not judged
     - not routed
     - not routed
     - 
   * - cts_base_01
     - f96cff4
     - clock tree (failed)
     - -3.048
     - -132.8
     - -1.955 slow, -1.516 fast
     - not routed
     - not routed
     - 920,160
   * - route_base_01
     - 742fc82
     - routed, GDS
     - -3.96
     - -180
     - -1.04 slow, -0.54 fast
     - 0
     - 0 (router), 1 antenna net
     - 924,722
   * - signoff_base_01
     - 742fc82
     - full sign-off run
     - -4.714
     - (251 endpoints)
     - -0.912 slow, -0.537 fast
     - 0
     - DRC and LVS clean, 1 antenna net
     - 924,722
