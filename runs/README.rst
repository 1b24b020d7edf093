Runs
====

One row for each run of the flow that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainty, in the functional mode. Before the clock tree, clocks are ideal and hold is not judged. Area is the standard-cell area (macros, 6.763 mm2, apart). Each run's record names the commit of its inputs. From route_base_02 on, the flow's own figures carry the sign-off corners' capacitance scale (1.12 at slow, 0.88 at fast); earlier ones do not, which made them read about 0.75 ns better than sign-off.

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
   * - route_base_02, global routes
     - 0c4e25d
     - repair on the global routes
     - -0.291
     - -0.44
     - -0.027 slow, +0.007 fast
     - 0
     - not routed
     - 1,034,239
   * - route_base_02, routed
     - 0c4e25d
     - routed and extracted, before the ECO
     - -0.078
     - -0.148
     - -1.029 slow, -0.363 fast
     - 0
     - 0 (router), 1 antenna net
     - 1,035,235
   * - route_base_02, first ECO round
     - 2afde2f
     - 15_eco, GDS
     - +0.034
     - 0.000
     - +0.028 slow, +0.010 fast
     - 0
     - 0 (router), no antenna net
     - 1,038,624
   * - signoff_base_02
     - 2afde2f
     - full sign-off run
     - +0.240
     - 0.000
     - -0.110 (1 or 2 endpoints)
     - 0
     - DRC and LVS clean, no antenna net
     - 1,038,600
   * - route_base_02, third ECO round
     - 7e33d81
     - 17_eco, GDS
     - +0.063
     - 0.000
     - +0.038 slow, +0.025 fast
     - 0
     - 0 (router), no antenna net
     - 1,051,641
   * - route_base_03 (experiment)
     - 0c4e25d and a floorplan change not in the repository
     - routed and extracted; the ECO stopped
     - -0.534
     - -15.9
     - -0.104 slow, -0.161 fast
     - 0
     - 0 (router), 1 antenna net
     - 997,595
   * - signoff_base_03
     - 7e33d81
     - full sign-off run
     - +0.260
     - 0.000
     - +0.022 (fast)
     - 0
     - DRC and LVS clean, no antenna net
     - 1,051,641
   * - cts_base_02
     - c77b90c (before its SRAM target of 1.2 ns)
     - tree stage, then global routes
     - -1.048 (global routes, before repair)
     - -115.4
     - -0.390 slow, -0.114 fast
     - 0
     - not routed
     - 998,466
   * - cts_base_03 (trials)
     - 052ea96 and two variants
     - tree stage and repair after it
     - 
     - 
     - 
     - not routed
     - not routed
     - 
   * - rebuild_01, base
     - c77b90c
     - full sign-off run
     - +0.343
     - 0.000
     - +0.055
     - 0
     - DRC and LVS clean, no antenna net
     - 1,021,874
   * - rebuild_01, reduced
     - c77b90c
     - routed and extracted; stopped in its first ECO round
     - -0.515
     - -11.9
     - +0.077 slow, -0.000 fast
     - 0
     - 0 (router), 2 antenna nets
     - 1,028,496
   * - rebuild_02, base
     - 052ea96
     - full sign-off run
     - +0.290
     - 0.000
     - +0.056
     - 0
     - DRC and LVS clean, no antenna net; SIGNOFF PASS
     - 1,050,093
   * - reduced_01 (analysis and a partial run)
     - c77b90c, ac60b00
     - repair after the tree (scratch session); placement repair
     - -0.286 before, +0.050 after the buffer chains went
     - -2.9 before, 0 after
     - +0.040 (fast, after hold repair)
     - not routed
     - not routed
     - 
   * - rebuild_03, three stopped starts
     - 799e151, be8536a, efec68b
     - tree stage (reduced, DPL-0036); global routes; tree stage
     - 
     - 
     - 
     - 0
     - not routed
     - 
   * - rebuild_03, base (release 1.0)
     - b19bb3a
     - full sign-off run
     - +0.315
     - 0.000
     - +0.054
     - 0
     - DRC and LVS clean, no antenna net; SIGNOFF PASS
     - 1,046,961
   * - rebuild_03, reduced (release 1.0)
     - b19bb3a (sign-off configuration a99b656)
     - full sign-off run
     - +0.305
     - 0.000
     - +0.060
     - 0
     - DRC and LVS clean, no antenna net; SIGNOFF PASS
     - 1,058,378
   * - rebuild_04 trials (tree stage variants, on rebuild_03's placed databases)
     - e49305a and scratch variants
     - global routes
     - -1.043 (base, strings gathered)
     - -90.1
     - -0.103 / -0.043
     - 0
     - not routed
     - 1,018,769
   * - rebuild_04, base (not adopted)
     - e49305a
     - full sign-off run
     - +0.335
     - 0.000
     - +0.055
     - 0
     - DRC and LVS clean, no antenna net; SIGNOFF PASS
     - 1,045,550
   * - rebuild_04, reduced (not adopted)
     - e49305a
     - full sign-off run
     - +0.278
     - 0.000
     - +0.049
     - 0
     - DRC and LVS clean, no antenna net; SIGNOFF FAIL (clocks: port skew 0.570 ns)
     - 1,055,246
   * - rebuild_04, trial of moving delay below the gate
     - bb74a55 (branch trim-moves-delay)
     - detailed routing (ECO rounds stopped unfinished)
     - +0.242 base, -0.875 reduced (routed)
     - 
     - +0.015 base, +0.031 reduced (fast, on the global routes)
     - 0
     - no router violation
     - 1,039,219 base (global routes)
   * - rebuild_05, base (not adopted)
     - 54995f4 (branch ndr-clock)
     - full sign-off run
     - +0.364
     - 0.000
     - +0.073
     - 0
     - DRC and LVS clean; one antenna net (net16654, Metal2); SIGNOFF FAIL (antenna)
     - 1,047,792
   * - rebuild_05, reduced (not adopted)
     - 54995f4 (branch ndr-clock)
     - full sign-off run
     - +0.206
     - 0.000
     - +0.065
     - 0
     - DRC and LVS clean, no antenna net; SIGNOFF PASS
     - 1,048,299
   * - rebuild_06, base (not adopted)
     - 03eaa50
     - full sign-off run
     - +0.234
     - 0.000
     - +0.074
     - 0
     - DRC and LVS clean, no antenna net; SIGNOFF PASS
     - 1,062,729
   * - rebuild_06, reduced (not adopted)
     - 03eaa50
     - full sign-off run
     - -2.916
     - -158
     - +0.061
     - 0
     - DRC and LVS clean, no antenna net; SIGNOFF FAIL (slack)
     - 1,067,626
   * - antenna trials on rebuild_05's base (cut by buffers; buffer resize)
     - b80200d (branch rebuild07)
     - ECO rounds
     - +0.162 (resize)
     - 0.000
     - +0.016 (fast, flow extraction)
     - 
     - cut: ratio 753 on one piece, worse; resize: no antenna net, no router violation
     - 1,047,803
   * - rebuild_07, base (adopted)
     - dd7af9c (branch rebuild07)
     - full sign-off run
     - +0.364
     - 0.000
     - +0.073
     - 0
     - DRC and LVS clean, no antenna net; SIGNOFF PASS
     - 1,047,803
   * - rebuild_07, reduced (adopted)
     - dd7af9c (branch rebuild07)
     - full sign-off run
     - +0.206
     - 0.000
     - +0.065
     - 0
     - DRC and LVS clean, no antenna net; SIGNOFF PASS
     - 1,048,299
   * - rebuild_08 trials, base (tie sharing, repeater distance; tree-stage variants)
     - 72a08ce and working files (scratch folders)
     - placement repair, tree stage; one carried to the global routes
     - +0.056 (global routes)
     - 0.000
     - 
     - 0 overflow
     - tree-stage clock power estimate 17.6 -> 12.5 mW; cells added at the global routes 15,223
     - 936,582
   * - rebuild_08, base (adopted)
     - ebff0a1
     - full sign-off run
     - +0.312
     - 0.000
     - +0.059
     - 0
     - DRC and LVS clean, no antenna net; SIGNOFF PASS; clock power 8.26 mW
     - 936,132
   * - rebuild_08, reduced (adopted)
     - ebff0a1
     - full sign-off run
     - +0.347
     - 0.000
     - +0.037
     - 0
     - DRC and LVS clean, no antenna net; SIGNOFF PASS; clock power 7.85 mW
     - 927,470
   * - rebuild_09 first run, base (RTL mends)
     - 456f7b1
     - full sign-off run
     - +0.308
     - 0.000
     - +0.062
     - 0
     - DRC and LVS clean; SIGNOFF FAIL on port skew (0.939 ns at u_fdi.buffer_word[127])
     - 948,775
   * - rebuild_09 first run, reduced (RTL mends)
     - 456f7b1
     - sign-off run stopped after its clocks check
     - 
     - 
     - 
     - 0
     - clocks check failed on clock-pin slew (227 ps at typical at seven u_tdi registers)
     - 941,334
   * - rebuild_09, base (adopted)
     - dc1a486
     - full sign-off run
     - +0.302
     - 0.000
     - +0.062
     - 0
     - DRC and LVS clean, no antenna net; SIGNOFF PASS; clock power 8.69 mW
     - 948,741
   * - rebuild_09, reduced (adopted)
     - dc1a486
     - full sign-off run
     - +0.331
     - 0.000
     - +0.040
     - 0
     - DRC and LVS clean, no antenna net; SIGNOFF PASS; clock power 8.20 mW
     - 941,441
   * - rebuild_10 placement repair, base (trials)
     - 3d56035
     - placement repair
     - +0.088
     - 
     - 
     - 
     - 
     - 81,369 added (fanout groups of sg13g2_buf_1; 86,821 with sg13g2_buf_2, 89,757 with design repair alone)
   * - rebuild_10 tree stage, base (trials)
     - 99e6980
     - tree stage
     - 
     - 
     - 
     - 
     - 
     - clk mean 4.982 ns with the strings as built, 4.493 ns with the first trim form, 4.138 ns with the adopted form
   * - rebuild_10, base (adopted)
     - f9af0a8
     - full sign-off run
     - +0.288
     - 0.000
     - +0.065
     - 0
     - DRC and LVS clean, no antenna net; SIGNOFF PASS; clk mean 3.857 ns; 12,961 cells added
     - 921,490
   * - rebuild_10, reduced (adopted)
     - f9af0a8
     - full sign-off run
     - +0.280
     - 0.000
     - +0.061
     - 0
     - DRC and LVS clean, no antenna net; SIGNOFF PASS; own clock check passes; clk mean 3.360 ns; 12,147 cells added
     - 907,610
