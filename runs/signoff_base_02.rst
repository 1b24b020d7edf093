signoff_base_02: full sign-off after the first ECO round of route_base_02
=========================================================================

Inputs: route_base_02's database and GDS after its first ECO round (15_eco), flow of commit 2afde2f, `signoff run signoff/busselton_mer.toml -j 14 --record`, 55 minutes. The pending list was still route_base_01's.

::

  PASS  lock, design, size, structure, bench, crossings, placement, equiv, parasitics, corners,
        coverage, grid, exceptions, constrained, sdc, gatesim, power, routing, macros, mutants,
        ir, rtl, lvs, drc, goals                                       (25)
  FAIL  antenna      nothing fails under the pending row busselton_mer:antenna: remove the row
  OPEN  slack        setup passes in both modes at every corner (worst +0.240 ns);
                     hold -0.103 ns slow, -0.110 typical, -0.108 fast, s_axi_wdata[4] to
                     u_regs.access_data[4]/D, 1 or 2 endpoints, in both modes
  OPEN  electrical   slew at slow: 11 pins over, worst u_tdi.u_bank_8.u_macro/A_CLK 1.062 ns (at most 0.595);
                     capacitance at slow: 59 pins over, worst u_regs.u_gate_window.u_cell/GCLK 351 fF
                     (at most 300), then SRAM A_DOUT pins up to 84.9 fF (at most 64)
  OPEN  clocks       clock-pin slew at typical 568.5 ps (at most 150), u_regs.u_slave.slave_error/CLK,
                     77 of 7,602 pins; s_axi_aclk port skew passes

Main figures: setup slack +0.240 ns, hold slack -0.110 ns, 31,807 synthesized cells, cell area 1,038,600 um2 on a 14.999 mm2 core, 4.38 m of wire, 21.74 mW at typical on the workload run. DRC (the kit's main rules) and LVS clean, macros as the kit's black boxes. Against signoff_base_01 (route_base_01): setup from -4.714 to +0.240 ns, hold from -0.912 to -0.110 ns, antenna from one net to none, s_axi_aclk port skew from 0.966 ns to within its bar. The misses that remained led to the second and third ECO rounds of route_base_02; signoff_base_03 judges their result.
