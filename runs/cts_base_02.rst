cts_base_02: clock gates placed by their registers, and gated subtrees balanced by the tree builder
==================================================================================================

Inputs: the floorplan of commit that follows 5a074a3 (the table store and the previous-cell store in row 2's open column, no logic band north of the array, the pilot history hanging from row 1's top edge), placed in the build folder exp1 at 8 threads; both trees then built from the same placed database at 6 threads.

The tree of route_base_02 had a gated branch to every clock gate that the tree builder treated as a plain sink, with -no_insertion_delay, and the tree stage padded the other branches with buf_1 until the registers' late arrivals met. Before either variant below, each of the 178 clock gates moves to the register nearest its registers' centre; before the move the gates stood up to 868 um from that centre (u_tmcc.u_capture_gate, 40 registers), and u_tdi.u_gate_ring stood 673 um from its 864 registers' centre.

.. list-table:: Tree stage on the same placement, arrivals without derates at placement estimates
   :header-rows: 1

   * - Variant
     - clk insertion mean, slow / fast (ns)
     - clk skew, slow / fast (ns)
     - s_axi_aclk offset, slow / fast (ns)
     - balance buffers
   * - A: gates as plain sinks (-no_insertion_delay), as route_base_02
     - 3.447 / 1.519
     - 1.472 / 0.945
     - +0.028 / -0.054
     - 1,901
   * - B: the builder balances each gate with its subtree's insertion delay
     - 4.607 / 2.014
     - 0.632 / 0.355
     - +0.119 / -0.026
     - 521

Variant B is kept. Its insertion delay is 1.2 ns longer, which the common part of the tree takes from both ends of every path, while its skew is under half and it needs under a third of the balance buffers. The latest registers in B sit under the gated subtrees of u_interp.sum_clk and u_tmcc.received_clk (four levels of buffers each) and under the long-wire buffers that the builder's net repair put on the trunk. The SRAM advances in B were 0.66 to 1.11 ns at slow and 0.31 to 0.46 ns at fast against a target of 1.0 ns; the target is 1.2 ns from this run on (clock plan in the specification).

After B, the repair stage (11_timing) met setup (+0.033 ns) and hold (+0.062 ns slow, +0.025 ns fast) on placement estimates with 1,173 hold buffers, starting from -1.204 ns at the scan-enable pin of a coefficient register's clock gate: a gate moved to its registers has a longer enable wire, which setup repair buffered.

Variant B was carried on to the global routes (13_global_route, 222 s at 8 threads) before the full rebuild started. There the setup miss before any repair was -1.048 ns (TNS -115.4) and hold -0.390 ns at slow and -0.114 ns at fast, with no overflow. The same point of route_base_02 missed setup by 4.65 ns and hold by 1.56 ns, and that of route_base_03, the first trial of the slot for the two small macros, by 1.76 and 0.05 ns. Before tuning, the SRAM advances on the global routes were 0.64 to 1.17 ns at slow and 0.31 to 0.48 ns at fast; the tuning moved the taps of the two latest SRAMs (u_tdi.u_bank_6 and the table store) up the tree.
