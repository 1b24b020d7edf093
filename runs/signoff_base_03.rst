signoff_base_03: full sign-off of route_base_02 after its three ECO rounds
==========================================================================

Inputs: route_base_02's final database and GDS after the rounds 15_eco, 16_clock_eco and 17_eco (flow of commit 7e33d81), `signoff run signoff/busselton_mer.toml -j 10 --record --out build/signoff_eco2`, 50 minutes. The pending list was still route_base_01's, so the two checks that now pass, slack and antenna, failed on their stale rows ("nothing fails under the pending row ...: remove the row"); the rows were removed after the run. A partial run on the same database with the new pending list (`--only slack,antenna,clocks,electrical --out build/signoff_pendcheck`) then gave PASS for slack (36 of 36 items) and antenna and OPEN for electrical and clocks, with the same figures. The main figures are in runs/signoff.csv.

::

  PASS  lock, design, size, structure, bench, crossings, coverage, equiv, placement, grid,
        parasitics, corners, gatesim, power, routing, exceptions, constrained, sdc, macros,
        ir, mutants, rtl, drc, lvs, goals                                   (25)
  FAIL  antenna      nothing fails under the pending row busselton_mer:antenna: remove the row
  FAIL  slack        36 of 37 items passed; the one that failed is the stale pending row
  OPEN  electrical   slew at slow: 7 pins over, worst u_pilot.u_history.u_macro/A_BM[25] 0.783 ns
                     (at most 0.5952), in both modes; capacitance and fanout met everywhere
  OPEN  clocks       clock-pin slew at typical 587.39 ps (at most 150),
                     u_regs.u_slave.slave_error/CLK, 76 of 7602 pins over, in both modes
  SIGNOFF FAIL busselton_mer (not signed off): 25 passed; failed: antenna, slack; open: clocks, electrical

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast
     - +0.260 / +3.072 / +4.044 ns
   * - hold slack, func, slow / typical / fast
     - +0.097 / +0.082 / +0.022 ns
   * - setup and hold slack, shift, slow
     - +24.95 / +0.097 ns (fast hold +0.022 ns)
   * - clock latency (clk mean at slow), skew, port skew
     - 3.74 ns, 2.57 ns, 0.55 ns
   * - clock-pin slew at typical, worst
     - 587 ps
   * - power (typical, workload run)
     - 21.80 mW (clock 8.66, macros 7.20, leakage 0.04)
   * - static IR drop
     - 0.065% (0.78 mV), fed over the TopMetal1 pin shapes
   * - DRC (main rules) and LVS
     - clean, macros taken as the kit's black boxes; no density check
   * - router violations, vias, wire
     - 0, 404,827, 4.41 m
   * - cells
     - 31,807 synthesized, 54,035 placed, 7,602 registers
   * - cell area, utilization
     - 1,051,641 um2, 52.1%
   * - coverage, mutants
     - 98.8% lines, 96.9% branches; 86.7% and 70% (26 of 30, 14 of 20)

Against signoff_base_02, the second ECO round cleared the capacitance misses (59 pins at slow, the clock gate at 351 fF and the SRAM outputs), four of the SRAM slew misses and the hold miss at u_regs.access_data[4]; the clock-pin slew at typical barely moved (77 pins at 568.5 ps before, 76 at 587.4 ps after). The clock tree's skew of 2.57 ns at slow comes from the same two causes as the clock-pin slews: gated trees whose root the tree builder put far from its gate (the buffer beside the gate fixed the gate's slew, not the wire's delay), and leaf nets driven from channel 1 to registers north of the pilot history round the macro, such as clknet_2_3__leaf_s_axi_aclk with 0.48 pF of wire. Setup and hold absorb that skew at every corner. A next ECO round would put a leaf buffer beside each such group of registers and resize the buf_1 fanout buffers that drive the pilot history's byte-mask pins; neither has been run.

The project's own checks: the scan shift through all eight chains of the final netlist passes, the four-state check of the synthesized netlist passes, and scripts/check_clocks.py on the final database with its extraction finds s_axi_aclk 0.18 ns before clk's mean at both corners (inside 0.3 ns) but 8 of 16 SRAM clocks outside 0.6 to 1.0 ns at slow and 5 under 0.35 ns at fast.
