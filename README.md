# busselton-mer

busselton-mer is the ISDB-T segmented MER analyzer block of a broadcast measurement ASIC. It takes one FFT bin every 11 cycles from the OFDM front end, classifies each carrier, estimates the channel from the scattered pilots, equalizes every cell, decodes TMCC, and accumulates the modulation error ratio per carrier and per layer. It also deinterleaves one selected segment in frequency and time and sends it to the demapper. The block is hardened flat on IHP SG13G2 at 89.40 MHz, with about 32,000 standard cells and 16 SRAM macros, in a base outline for stepping A and a reduced outline for stepping B.

<img src="runs/route_base_01.png" width="260" alt="routed base outline: logic in the west stripe and channels, the 3 by 5 macro array to the east">

The documents are in doc/: the specification with its floorplan and clock plan (doc/specification.rst), the ports and registers (doc/interface.rst), the integration notes, the design review table and the test plan. Runs of the flow and their records are in runs/.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 89.40 MHz (11.186 ns), slow corner with 5% OCV, 0.34 ns setup uncertainty | WNS +0.094 ns, TNS 0 at detailed placement with the scan chains, ideal clocks | place_base_02 (f96cff4) |
| AXI4-Lite clock | 44.70 MHz, synchronous to the core clock | met at placement, with 0.5 ns of pin skew allowed between the clocks | place_base_01 |
| Throughput | one bin every 11 cycles | 11.0 cycles per bin (bench_bin_interval_cycles) | bench, workload run |
| Testbench | self-checking, written from the specification | 6 runs pass in 22 s of simulation | signoff bench |
| Mutants | 26 of 30 overall, 14 of 20 in control logic | 26 of 30 and 14 of 20 | signoff mutants |
| Coverage | 90% of lines and of branches | 98.8% of lines, 96.9% of branches | signoff coverage |
| Size | about 32,000 standard cells, INTERP_TAPS 6 to 12 | 31,837 cells with INTERP_TAPS = 10 | first_synthesis |
| Starting utilization | 50% base, 56% reduced | 50.0% base (3.27 x 4.59 mm core) | place_base_01 |
| Routed timing | met at every corner with 5% OCV and extracted parasitics | setup -4.71 ns (251 endpoints), hold -0.91 ns slow and -0.54 ns fast | full sign-off run on route_base_01 (742fc82) |
| Clock plan | SRAM clocks 0.6 to 1.0 ns early at slow; s_axi_aclk within 0.3 ns of clk | 8 of 16 SRAMs outside at slow; s_axi_aclk +0.37 ns | route_base_01, scripts/check_clocks.py |
| Power | (no limit) | 21.2 mW at typical on the workload run | full sign-off run |
| Static IR drop | 3% per rail | 0.04% VDD, 0.06% VSS, fed over the TopMetal1 pins | full sign-off run |
| Routing | no opens, shorts or router violations; no antenna fault | clean; one antenna net (ratio 245 against 200) | full sign-off run |
| Equivalence, gate-level simulation | final netlist equal to the synthesized one and to the RTL | equiv, rtl and gatesim pass | full sign-off run |
| DRC and LVS | clean | DRC (main rules) and LVS clean | full sign-off run |
| Reduced outline | 56%, same pin coordinates, equivalent netlist | not built yet | |

The block is not signed off. The base outline has been taken to a routed database and GDS, and the sign-off command has been run on it in full (runs/route_base_01.rst and runs/signoff_base_01.rst). Routed setup and hold, the clock plan's windows, port skew on s_axi_aclk, electrical limits on long nets and one antenna net are still missed; each stands in signoff/pending with its figure. The reduced outline has not been started. The RTL is not frozen yet.

## Building and testing

The test command is

    make test

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the flow from synthesis through global placement with its own checks (every endpoint constrained, every constraint matching, macros legal, every supply pin connected, and the floorplan and pin targets in scripts/check_floorplan.py), and the sign-off command's early checks on the placed database. `make place` runs the flow through detailed placement and writes the timing report and the layout picture under build/busselton_mer/reports. `make route gds` carries it through the clock trees, timing repair, routing and the GDS, and `make signoff` rebuilds every stage from an empty build folder and runs the whole sign-off. The project's own checks beside the sign-off command are `make check-four-state`, `make check-scan-shift` and `make check-clocks` (doc/verification.rst). `python3 model/generate_cases.py` rebuilds the bench's inputs in tests/cases from the reference model.

Tools the project needs, all as installed on the build machine: `signoff` (the sign-off command, which judges every check), Yosys with read_slang, OpenROAD with OpenSTA, Verilator, KLayout with its Python module, Python 3 with NumPy, GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT` (standard cells and SRAM macros). build/ is a scratch folder; nothing under it is committed.
