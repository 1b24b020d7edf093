rebuild_01: both outlines from empty build folders (commit c77b90c)
===================================================================

Inputs: commit c77b90c, checked out alone, ``make signoff`` with empty build folders, the base at 9 threads and the reduced outline at 5 beside it (the Makefile's defaults at that commit). The base went through every stage and the full sign-off run; the reduced outline reached its routed database and was then stopped in its first ECO round, since its setup miss on the global routes had already shown that its closure needs work of its own and the machine was needed for rebuild_02. The own checks ran on the base's final database after the sign-off run.

Stage times (s), base: synthesis 52, scan 3, floorplan to grid 12, global placement 61, placement repair 223, detailed placement 5, tree 437, repair after the tree 208, chains' hold 48, global routes and clock tuning 239, repair on the global routes 299, chains' hold and antennas 95, detailed routing 2,120, ECO rounds 842 and 468, fill and views 92: 87 minutes to GDS. Reduced: floorplan to grid 12, global placement 31, placement repair 239, tree 563, repair after the tree 250, chains' hold 41, global routes 422, repair on the global routes 790, chains' hold and antennas 154, detailed routing 3,636.

Base outline
------------

.. list-table:: Flow figures (slow corner unless named; the flow's own estimates and extraction)
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold WNS, slow / fast (ns)
     - Cell area (um2)
   * - tree, before repair
     - -1.643 / -65.5
     - -0.588 / -0.651
     - 976,269
   * - after repair (1,173 hold buffers)
     - +0.033 / 0
     - +0.086 / +0.030
     - 998,140
   * - global routes, before repair (no overflow)
     - -1.030 / -111.0
     - -0.389 / -0.103
     - 998,287
   * - after repair on the global routes
     - +0.011 / 0
     - +0.048 / +0.013
     - 1,017,457
   * - routed and extracted (no router violation, 1 antenna net)
     - +0.348 / 0
     - +0.148 / -0.005
     - 1,018,094
   * - first ECO round (457 nets rerouted)
     - +0.148 / 0
     - +0.031 / +0.027
     - 1,021,825
   * - second ECO round (6 nets rerouted, no antenna net)
     - +0.148 / 0
     - +0.031 / +0.031
     - 1,021,874

Against route_base_02, the global routes before repair missed setup by 1.03 ns instead of 4.65, and the repair on them took 299 s instead of 1,434 s. The SRAM advances after the tuning and repair on the global routes were 1.14 to 1.38 ns at slow and 0.47 to 0.56 ns at fast (target 1.2 ns at slow), and s_axi_aclk stood +0.028 / -0.074 ns from clk's mean. The tree stage gave a clk skew of 0.576 ns at slow and 0.333 ns at fast, with 521 balance buffers.

.. list-table:: Cells added after scan insertion, by cause (scripts/added_cells.py on the final database)
   :header-rows: 1

   * - Cause
     - route_base_02 (cells, um2)
     - rebuild_01 (cells, um2)
   * - long wires
     - 5,833 / 111,137
     - 5,776 / 107,365
   * - fanout limit of 8
     - 5,482 / 41,238
     - 5,410 / 40,751
   * - clock trees (with balance and delay buffers)
     - 4,674 / 87,946
     - 2,752 / 85,331
   * - hold
     - 2,501 / 40,839
     - 1,693 / 27,646
   * - SRAM pin buffers of the clock ECO
     - 765 / 9,342
     - none (stage removed)
   * - tie cells
     - 2,228 / 16,170
     - 2,228 / 16,170
   * - slew and capacitance, timing repair, ports, antenna diodes
     - 766 / 7,660
     - 752 / 7,270
   * - total
     - 22,249 / 314,332
     - 18,611 / 284,534

Hold buffers driving an SRAM pin fell from 279 (and 361 SRAM pin buffers of the clock ECO) to none. The long-wire buffers serve mostly the time deinterleaver's buses to the banks (u_tdi.bank_data 555, bank_address_next 250, the lane cells 234, cell_q and cell_i 367) and the AXI4-Lite write data (262): the first run down the stripe and along channels 2 and 3 to nine banks, the second from the north pins to the register file. Fanout buffers come from the kit's fanout limit of 8 (tie nets, enables and address bits). Both causes follow the netlist and the macro array and were not reduced here.

Sign-off run on the base (``signoff run signoff/busselton_mer.toml -j 9 --record``, 57 minutes)::

  FAIL  electrical   15 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 40 pins over; worst u_fdi.u_buffer_0.u_macro/A_DOUT[4] 77.13 fF (at most 64),
             u_tdi.u_bank_2.u_macro/A_DOUT[43] 75.27 fF (at most 64)
  PASS  slack        36 of 36 items passed
  FAIL  clocks       14 of 16 items passed
        fail slew/func/typ_1p20V_25C: 321.41 ps (at most 150), fdi_length[4]$_DFF_PN0_/CLK; 33 of 7602 pins over
  PASS  lvs          13 of 13 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF FAIL busselton_mer (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Main figures of the sign-off run
   :header-rows: 1

   * - Figure
     - rebuild_01
     - signoff_base_03 (route_base_02)
   * - worst setup / hold slack (ns)
     - +0.343 / +0.055
     - +0.260 / +0.022
   * - clk latency (mean, slow), skew, port skew (ns)
     - 4.59, 0.98, 0.41
     - 3.74, 2.57, 0.55
   * - clock-pin slew at typical, worst; pins over 150 ps
     - 321 ps; 33
     - 587 ps; 76
   * - electrical misses
     - 40 SRAM outputs over 64 fF at slow
     - 7 byte-mask inputs over 0.595 ns at slow
   * - cell area (um2), placed cells, utilization
     - 1,021,874; 50,397; 51.9%
     - 1,051,641; 54,035; 52.1%
   * - power at typical (workload run)
     - 23.79 mW (clock 10.83, macros 7.20)
     - 21.80 mW (clock 8.66, macros 7.20)
   * - static IR drop
     - 0.092%
     - 0.065%
   * - DRC (main rules), LVS, antenna, router violations
     - clean, clean, none, 0
     - clean, clean, none, 0

All 16 SRAM clocks are inside the clock plan's window at both corners, and no hold buffer drives an SRAM pin. The clock-pin slews over 150 ps all sit on trunk nets of about 1.4 mm between buffers that the tree builder's own wire repair had put in (for example net13163, driven by wire13173, with loads from y = 1785 to 3245 um in the gap between columns 1 and 2) and on one delay buffer of the builder (delaynet_145_clk, 1.4 mm); runs/cts_base_03.rst tries three fixes. The capacitance misses are SRAM data outputs whose routed nets came out longer than their estimates; the first ECO round's design repair found 110 capacitance misses and inserted only 17 buffers. Both are addressed in commit 052ea96 and run in rebuild_02. Power rose by 2 mW with the deeper tree (clock power 10.8 mW against 8.7).

The project's own checks on the final database: the four-state check of the synthesized netlist passes, and the scan shift passes through all eight chains (1,072 flops each, 98 in the s_axi_aclk chain). scripts/check_clocks.py with the final extraction::

  slow corner: clk 7504 registers, 4.331 to 5.322 ns, skew 0.990 ns; s_axi_aclk 98 registers, skew 0.086 ns
  s_axi_aclk registers against clk: -0.005 ns (limit 0.3 ns)
  SRAM least advance over their registers 0.933 to 1.383 ns (window from 0.72 or 0.81 ns)
  fast corner: clk skew 0.511 ns; s_axi_aclk against clk -0.116 ns; SRAM least advance 0.369 to 0.630 ns (from 0.32 or 0.33 ns)
  FAIL: slow: clk register skew 0.990 ns, over 0.8 ns
  FAIL: fast: clk register skew 0.511 ns, over 0.4 ns

The tree stage gave 0.576 / 0.333 ns on placement estimates; routed, the trunk nets that broke the slew bar also spread the arrivals. The earliest register at slow, u_interp.g_tap[3].value_i[15], and the latest, u_fdi.read_address[2], lie under different top branches.

Reduced outline
---------------

The reduced outline started from the base's 7_global_place.odb 90 seconds after it was written and ran beside the base. Its die is 2940.00 x 4600.26 um and its west stripe 467.4 um, and scripts/check_outline.py and scripts/check_floorplan.py --outline reduced passed on its placed database in the trials that preceded this run.

.. list-table:: Flow figures of the reduced outline (slow corner)
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold WNS, slow / fast (ns)
     - Cell area (um2)
   * - after the tree and its repair
     - -0.286 / -2.90
     - +0.078 / -0.405
     - 1,000,620
   * - global routes, before repair (no overflow)
     - -1.110 / -158.4
     - -0.015 / -0.397
     - 1,000,701
   * - after repair on the global routes
     - -1.332 / -78.4
     - +0.036 / +0.035
     - 1,027,729
   * - routed and extracted (no router violation, 2 antenna nets)
     - -0.515 / -11.9
     - +0.077 / -0.000
     - 1,028,496

Setup repair on the global routes reached -0.822 ns and the hold repair after it took setup back to -1.332 ns; the worst paths end at u_equalizer.quotient[9] (the equalizer's divider) and at the scan-enable pin of the clock gate u_fdi.u_gate_issue. The run was stopped during its first ECO round, so the reduced outline has no final database and no sign-off run from this commit.
