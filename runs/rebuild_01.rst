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
