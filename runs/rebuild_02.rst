rebuild_02: the base outline from an empty build folder (commit 052ea96)
========================================================================

Inputs: commit 052ea96, checked out alone, ``make signoff OUTLINES=base BASE_THREADS=12``: every stage of the base outline from an empty build folder at 12 threads, then the full sign-off run (``-j 12 --record``) and the own checks. The reduced outline was left out of this run (OUTLINES) so that the base finished within the working session; rebuild_01 covers its stages up to routing at c77b90c. Against rebuild_01, the tree stage limits clock wires to 500 um after the build and runs twelve balance rounds (runs/cts_base_03.rst), and the flow's SRAM Liberty copies also take two thirds of the output capacitance limit.

Stage times (s): synthesis 39, scan 1, floorplan to grid 14, global placement 65, placement repair 192, detailed placement 5, tree 444, repair after the tree 187, chains' hold 52, global routes and clock tuning 221, repair on the global routes 283, chains' hold and antennas 90, detailed routing 1,699, first ECO round 982, second ECO round 716, fill and views 79: 85 minutes from the start to the GDS.

.. list-table:: Flow figures (slow corner unless named; the flow's own estimates and extraction)
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold WNS, slow / fast (ns)
     - Cell area (um2)
   * - tree, before repair
     - -2.342 / -112.9
     - -0.822 / -0.651
     - 989,570
   * - after repair
     - +0.033 / 0
     - +0.081 / +0.033
     - 1,018,281
   * - global routes, before repair (no overflow)
     - -1.047 / -105.0
     - -0.042 / -0.039
     - 1,018,444
   * - after repair on the global routes
     - +0.135 / 0
     - +0.075 / +0.020
     - 1,039,653
   * - routed and extracted (no router violation, 2 antenna nets)
     - +0.393 / 0
     - +0.030 / +0.023
     - 1,040,442
   * - first ECO round, start (own extraction)
     - +0.335 / 0
     - -0.030 / -0.158 (TNS -10.5)
     - 1,040,442
   * - first ECO round (1,123 nets rerouted, no antenna net)
     - +0.036 / 0
     - +0.081 / +0.007
     - 1,049,620
   * - second ECO round (63 nets rerouted, no router violation, no antenna net)
     - +0.078 / 0
     - +0.081 / +0.008
     - 1,050,093

The tree stage gave a clk skew of 0.780 ns at slow and 0.398 ns at fast on placement estimates, at 5.55 ns of insertion delay. After the tuning and repair on the global routes the SRAM advances were 1.12 to 1.38 ns at slow and 0.44 to 0.57 ns at fast, and s_axi_aclk stood +0.037 / -0.080 ns from clk's mean. The deeper tree cost more hold repair after routing than in rebuild_01 (TNS -10.5 ns at fast against -6.8), and the first ECO round's hold buffers took setup from +0.335 to +0.036 ns on the flow's extraction.

Clock-pin slew at typical on the routed database (a scratch measurement with the typical Liberty and the router's extraction, before the ECO rounds): one pin over 150 ps, against 33 in rebuild_01. It is the clock gate u_fdi.u_gate_sequence (240 ps), which stands at the top of channel 2 among its registers and is driven by a wire buffer at the bottom of channel 1 (wire13508, sg13g2_buf_8) across the 40 um gap between macro columns 1 and 2, about 1.38 mm with no place for a buffer between: the gap is all halo. The gate's 36 registers lie on both sides of rows 2 and 3 (their box is 150 by 1,678 um), so this is the case the implementation review names for a cloned gate per side.

.. list-table:: Cells added after scan insertion, by cause (scripts/added_cells.py on the final database)
   :header-rows: 1

   * - Cause
     - rebuild_01 (cells, um2)
     - rebuild_02 (cells, um2)
   * - long wires
     - 5,776 / 107,365
     - 6,360 / 120,329
   * - fanout limit of 8
     - 5,410 / 40,751
     - 5,403 / 40,751
   * - clock trees
     - 2,752 / 85,331
     - 2,834 / 85,785
   * - hold
     - 1,693 / 27,646
     - 2,566 / 41,902
   * - tie cells
     - 2,228 / 16,170
     - 2,228 / 16,170
   * - slew and capacitance, timing repair, ports, antenna diodes
     - 752 / 7,270
     - 807 / 7,694
   * - total
     - 18,611 / 284,534
     - 20,198 / 312,632

Against rebuild_01 there are about 870 more hold buffers, 22 of them at SRAM pins, which follow the deeper tree's larger routed skew, and about 580 more long-wire buffers, which were not traced to a cause (the SRAM output load margin is one candidate).

The project's own checks on the final database: the scan shift passes through all eight chains, and the four-state check of the synthesized netlist passes. scripts/check_clocks.py with the final extraction::

  slow corner: clk 7504 registers, 5.561 to 6.810 ns, skew 1.250 ns (u_tmcc.previous_word[3] to u_tdi.symbol_length[1])
               s_axi_aclk 98 registers, skew 0.121 ns, -0.177 ns against clk's mean
  fast corner: clk skew 0.515 ns (u_tmcc.previous_word[3] to cfg_coefficients[159]); s_axi_aclk -0.224 ns against clk
  FAIL: slow: clk register skew 1.250 ns, over 0.8 ns
  FAIL: slow: u_pilot.u_history.u_macro clock is only 0.763 ns ahead of its earliest register, under 0.81 ns
  FAIL: fast: clk register skew 0.515 ns, over 0.4 ns
  FAIL: fast: u_pilot.u_history.u_macro clock is only 0.312 ns ahead of its earliest register, under 0.33 ns
  FAIL: fast: u_tmcc.u_prev.u_macro clock is only 0.271 ns ahead of its earliest register, under 0.32 ns

The other 14 SRAMs lead each of their registers by 0.87 to 1.87 ns at slow. The tree stage had met the skew bar on placement estimates (0.780 / 0.398 ns). Routed, the spread grew by half at slow. The earliest register at both corners is u_tmcc.previous_word[3], one of the registers at the previous-cell store in row 2's third column, which is also one of the two SRAMs short of their window; which branches the latest registers hang from, and where the tree stage's wire buffers went, has not been traced. Sign-off's hold check passes at every SRAM pin all the same, with 22 hold buffers there. Balancing on the routed clock nets, or a tree stage that balances after the wire repair with the routed layers' capacitance, are the next steps; neither has been run.

Sign-off run (``signoff run signoff/busselton_mer.toml -j 12 --record``, 48 minutes; ``make signoff`` then ran the own checks and ended with exit status 2, because scripts/check_clocks.py failed as below)::

  PASS  electrical   19 of 19 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  lvs          13 of 13 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS busselton_mer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Main figures of the sign-off run (runs/signoff.csv)
   :header-rows: 1

   * - Figure
     - rebuild_02
     - rebuild_01
   * - worst setup / hold slack (ns)
     - +0.290 / +0.056
     - +0.343 / +0.055
   * - clk latency (mean, slow), skew, port skew (ns)
     - 5.77, 1.25, 0.27
     - 4.59, 0.98, 0.41
   * - clock-pin slew at typical, worst
     - 118 ps
     - 321 ps (33 pins over 150)
   * - electrical misses
     - none
     - 40 SRAM outputs over 64 fF at slow
   * - cell area (um2), placed cells, utilization
     - 1,050,093; 51,984; 52.1%
     - 1,021,874; 50,397; 51.9%
   * - power at typical (workload run)
     - 26.34 mW (clock 13.33, macros 7.20)
     - 23.79 mW (clock 10.83, macros 7.20)
   * - static IR drop
     - 0.116%
     - 0.092%
   * - DRC (main rules), LVS, antenna, router violations
     - clean, clean, none, 0
     - clean, clean, none, 0

Sign-off's worst clock-pin slew at typical is 118 ps. The scratch measurement on the router's extraction before the ECO rounds had put the clock gate above at 240 ps; whether the ECO rounds or the difference between the two extractions account for the change was not traced. The deeper tree costs 2.5 mW of clock power against rebuild_01. ``make handoff`` on this database wrote every view and its checks passed (LEF, pin table, GDS, both netlists, Liberty at three corners, SDC of both modes at three corners); the SDC states mean arrivals of 5.770 / 3.741 / 2.609 ns for clk and 5.613 / 3.518 / 2.400 ns for s_axi_aclk at slow, typical and fast.
