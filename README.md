# busselton-mer

busselton-mer is the ISDB-T segmented MER analyzer block of a broadcast measurement ASIC. It takes one FFT bin every 11 cycles from the OFDM front end, classifies each carrier, estimates the channel from the scattered pilots, equalizes every cell, decodes TMCC, and accumulates the modulation error ratio per carrier and per layer. It also deinterleaves one selected segment in frequency and time and sends it to the demapper. The block is hardened flat on IHP SG13G2 at 89.40 MHz, with about 32,000 standard cells and 16 SRAM macros, in a base outline for stepping A and a reduced outline for stepping B.

<img src="runs/route_base_02.png" width="260" alt="routed base outline: logic in the west stripe and channels, the 3 by 5 macro array to the east">

The documents are in doc/: the specification with its floorplan and clock plan (doc/specification.rst), the ports and registers (doc/interface.rst), the integration notes, the design review table and the test plan. Runs of the flow and their records are in runs/.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 89.40 MHz (11.186 ns), every corner with 5% OCV, 0.34 ns setup uncertainty, extracted parasitics | setup met in both modes at every corner, worst +0.260 ns | full sign-off run signoff_base_03 on route_base_02 (7e33d81) |
| AXI4-Lite clock | 44.70 MHz, synchronous to the core clock, 0.5 ns of pin skew allowed between the clocks | met with the core clock, same run | signoff_base_03 |
| Hold | met at every corner in both modes | met in both modes at every corner, worst +0.022 ns (fast) | signoff_base_03 |
| Throughput | one bin every 11 cycles | 11.0 cycles per bin (bench_bin_interval_cycles) | bench, workload run |
| Testbench | self-checking, written from the specification | 6 runs pass in 22 s of simulation | signoff bench |
| Mutants | 26 of 30 overall, 14 of 20 in control logic | 26 of 30 and 14 of 20 | signoff mutants |
| Coverage | 90% of lines and of branches | 98.8% of lines, 96.9% of branches | signoff coverage |
| Size | about 32,000 standard cells, INTERP_TAPS 6 to 12 | 31,807 cells with INTERP_TAPS = 10 | signoff size |
| Starting utilization | 50% base, 56% reduced | 50.0% base (3.27 x 4.59 mm core) | place_base_01 |
| Clock plan | SRAM clocks 0.6 to 1.0 ns early at slow; s_axi_aclk within 0.3 ns of clk | 8 of 16 SRAMs outside at slow (0.45 to 1.65 ns), 5 under 0.35 ns at fast; s_axi_aclk -0.18 ns at slow, inside | route_base_02, scripts/check_clocks.py on the final database |
| Clock tree | fanout 8, clock-pin slew 150 ps at typical, port registers within the port-skew bar | fanout 8 and port skew met (0.55 ns); clock-pin slew at typical over 150 ps at 76 of 7,602 pins, worst 587 ps; clk skew 2.57 ns at slow | signoff_base_03 |
| Electrical | Liberty's slew, capacitance and fanout limits | 7 byte-mask pins of the pilot history over the SRAM's 0.595 ns slew limit at slow (worst 0.783 ns); every other pin met | signoff_base_03 |
| Power | (no limit) | 21.8 mW at typical on the workload run | signoff_base_03 |
| Static IR drop | 3% per rail | 0.065% (0.78 mV), fed over the TopMetal1 pins | signoff_base_03 |
| Routing | no opens, shorts or router violations; no antenna fault | clean, no antenna net | signoff_base_03 |
| Equivalence, gate-level simulation | final netlist equal to the synthesized one and to the RTL | equiv, rtl and gatesim pass | signoff_base_03 |
| DRC and LVS | clean | DRC (main rules) and LVS clean | signoff_base_03 |
| Reduced outline | 56%, same pin coordinates, equivalent netlist | not built yet | |

The block is not signed off. The base outline has been taken through every stage to a routed database and GDS, and the full sign-off run on it (runs/signoff_base_03.rst, on route_base_02 after its three ECO rounds) passes setup and hold in both modes at every corner, antenna, DRC (the kit's main rules), LVS, equivalence, gate-level simulation, IR drop, power, routing, coverage and mutants. Its verdict was FAIL only because the pending list still held the slack and antenna rows of the first routed run, which now pass; those rows are removed. Two sign-off checks stay open, each in signoff/pending with its figure and cause: electrical (7 SRAM byte-mask pins slightly over the macro's slew limit) and clocks (clock-pin slew at typical over 150 ps on 76 pins). The project's own check of the clock plan's SRAM window (design review R6) stays open as well. The reduced outline has not been started.

The RTL is frozen at commit 0660cd4: the RTL files and design.json have not changed since, and the runs above did not call for a change. A later RTL change needs a reason from a report, a review or a failing test, named in its commit message.

## Building and testing

The test command is

    make test

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the flow from synthesis through global placement with its own checks (every endpoint constrained, every constraint matching, macros legal, every supply pin connected, and the floorplan and pin targets in scripts/check_floorplan.py), and the sign-off command's early checks on the placed database. `make place` runs the flow through detailed placement and writes the timing report and the layout picture under build/busselton_mer/reports. `make route gds` carries it through the clock trees and their repair, global routing with the clock tuning and timing repair on the global routes, detailed routing, three scripted ECO rounds on the routed database (flow/eco.tcl: timing on the layout's own extraction; then buffers for clock gates and SRAM pins on long wires; then a last repair), fill and the GDS, and `make signoff` rebuilds every stage from an empty build folder and runs the whole sign-off. The project's own checks beside the sign-off command are `make check-four-state`, `make check-scan-shift` and `make check-clocks` (doc/verification.rst). `python3 model/generate_cases.py` rebuilds the bench's inputs in tests/cases from the reference model.

Tools the project needs, all as installed on the build machine: `signoff` (the sign-off command, which judges every check), Yosys with read_slang, OpenROAD with OpenSTA, Verilator, KLayout with its Python module, Python 3 with NumPy, GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT` (standard cells and SRAM macros). build/ is a scratch folder; nothing under it is committed.
