signoff_base_01: first full sign-off run of the base outline
============================================================

Inputs: the routed database and GDS of route_base_01 (commit 742fc82), `signoff run signoff/busselton_mer.toml -j 10`, 52 minutes. The configuration then had no related clocks and no listed constant outputs or unread inputs; with those added (commit after 742fc82), structure and crossings were run again on the same database and passed. The main figures were written to runs/signoff.csv by a later `--only placement,slack,clocks,power --record` run on the same database.

::

  PASS  lock, design, size, bench, equiv, coverage, placement, parasitics, corners, grid,
        gatesim, constrained, exceptions, sdc, power, routing, macros, ir, mutants, rtl, drc, lvs, goals
  FAIL  structure    constant_output s_axi_bresp[0], s_axi_rresp[0]; unread_input s_axi_awaddr[1:0],
                     s_axi_araddr[1:0], s_axi_wdata[31]        (listed with reasons, passes on rerun)
  FAIL  crossings    5437 crossings with no entry, all between clk and s_axi_aclk
                                                                (related clocks, passes on rerun)
  FAIL  antenna      net7314 on Metal2 at _47011_/B (ratio 245.51, at most 200.00)
  FAIL  electrical   slew at slow: 188 pins over, worst u_tracker.store_enable/D 6.003 ns (at most 2.507)
                     capacitance at slow: 127 pins over, worst u_tdi.g_bank[7].lane_cell[11]/Q 541.2 fF
  FAIL  slack        setup/func/slow -4.7139 ns, cell_tag[51]/Q to u_tracker.g_running[2].u_running_gate/GATE,
                     251 of 17608 endpoints; hold/func/slow -0.912 ns, scan_in[7] to u_regs.access_data[1]/SCD;
                     hold/func/fast -0.537 ns; hold/shift/slow -0.820 ns, s_axi_wstrb[1] to u_regs.access_strobe[1]/D
  FAIL  clocks       port_skew s_axi_aclk 0.966 ns (at most 0.671), 31 of 90 port registers;
                     clock-pin slew at typical 432.78 ps (at most 150), 53 of 7602 pins
  ERROR record       no runs/signoff.csv yet

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast
     - -4.714 / +1.702 / +4.771 ns
   * - hold slack, func, slow / typical / fast
     - -0.912 / -0.634 / -0.537 ns
   * - hold slack, shift, slow / fast
     - -0.820 / -0.304 ns
   * - clock latency (s_axi_aclk mean), skew
     - 4.07 ns, 1.82 ns
   * - power (typical, workload run)
     - 21.16 mW (clock 8.34, macros 7.20, leakage 0.03)
   * - static IR drop
     - 0.063% (0.76 mV), fed over the TopMetal1 pin shapes
   * - DRC (main rules) and LVS
     - clean, macros taken as the kit's black boxes
   * - router violations, vias
     - 0, 353,053
   * - cells, registers
     - 31,786 synthesized, 47,041 placed, 7,602 registers
   * - utilization
     - 51.3%
   * - coverage, mutants
     - 98.8% lines, 96.9% branches; 86.7% and 70% (26 of 30, 14 of 20)

The timing misses have the causes described in route_base_01: long routed nets that no repair saw, the gates' early clocks, and an s_axi_aclk tree that was delayed at its root but not balanced, which also gives the port skew, the clock-pin slew and most of the hold misses at port registers. The IR figure assumes ideal supplies at every TopMetal1 pin shape of the block, so it leaves out the chip grid's own drop. DRC ran the kit's main rules only, as a release of this size does, and density was not checked because no metal fill has been added yet.
