# busselton-mer

busselton-mer is the ISDB-T segmented MER analyzer block of a broadcast measurement ASIC. It takes one FFT bin every 11 cycles from the OFDM front end, classifies each carrier, estimates the channel from the scattered pilots, equalizes every cell, decodes TMCC, and accumulates the modulation error ratio per carrier and per layer. It also deinterleaves one selected segment in frequency and time and sends it to the demapper. The block is hardened flat on IHP SG13G2 at 89.40 MHz, with about 32,000 standard cells and 16 SRAM macros, in a base outline for stepping A and a reduced outline for stepping B.

<img src="runs/rebuild_02.png" width="260" alt="routed base outline: logic in the west stripe and the channels, the macro array to the east with the two small stores in row 2's third column">

The documents are in doc/: the specification with its floorplan and clock plan (doc/specification.rst), the ports and registers (doc/interface.rst), the integration notes with the hand-off views (doc/integration.rst), the pin order (doc/pin_order.rst), the design review table and the test plan. Runs of the flow and their records are in runs/.

## Targets and results

Figures of the base outline come from rebuild_02 (runs/rebuild_02.rst): `make signoff OUTLINES=base BASE_THREADS=12` at commit 052ea96 from an empty build folder, every stage and the full sign-off run at 12 threads. The reduced outline's come from rebuild_01 (runs/rebuild_01.rst, commit c77b90c), the run that built both outlines side by side.

| Target | Specification | Base outline, measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS busselton_mer: 29 checks passed, none open; not applicable: frozen, rebuilt, levels, faults, record | rebuild_02 |
| Core clock | 89.40 MHz (11.186 ns), every corner with 5% OCV, 0.34 ns setup uncertainty, extracted parasitics | setup met in both modes at every corner, worst +0.290 ns | rebuild_02 sign-off (slack, 36 of 36) |
| AXI4-Lite clock | 44.70 MHz, synchronous to the core clock, 0.5 ns of pin skew allowed between the clocks | met with the core clock | rebuild_02 |
| Hold | met at every corner in both modes | met at every corner in both modes, worst +0.056 ns | rebuild_02 |
| Throughput | one bin every 11 cycles | 11.0 cycles per bin (bench_bin_interval_cycles) | rebuild_02, bench workload run |
| Testbench | self-checking, written from the specification | 6 runs pass; every dm_ cell judged from commit e830a28 on (19.8 s of simulation) | rebuild_02 bench (at 052ea96, which includes e830a28) |
| Mutants | 26 of 30 overall, 14 of 20 in control logic | 26 of 30 and 14 of 20 | rebuild_02 |
| Coverage | 90% of lines and of branches | 98.8% of lines, 96.9% of branches | rebuild_02 |
| Size | about 32,000 standard cells, INTERP_TAPS 6 to 12 | 31,786 logic cells with INTERP_TAPS = 10 | rebuild_02 (size) |
| Starting utilization | 50% base, 56% reduced | 50.0% (3.27 x 4.59 mm core); reduced 56.0% (2.92 x 4.59 mm core) | rebuild_02; rebuild_01 |
| Clock trees | fanout 8, clock-pin slew 150 ps at typical, port registers within the port-skew bar | met | rebuild_02 sign-off (clocks, 16 of 16) |
| Clock plan | register skew 0.80 ns at slow and 0.40 ns at fast; SRAM clocks ahead of every register at their pins by the clock plan's window; s_axi_aclk within 0.3 ns of clk | skew 1.250 / 0.515 ns; 14 of 16 SRAMs inside the window (pilot history and previous-cell store up to 0.05 ns short); s_axi_aclk -0.177 / -0.224 ns | scripts/check_clocks.py on rebuild_02's final database |
| Electrical | Liberty's slew, capacitance and fanout limits | met | rebuild_02 sign-off (electrical, 19 of 19) |
| Power | (no limit) | 26.3 mW at typical on the workload run (clock 13.3, macros 7.2) | rebuild_02 |
| Static IR drop | 3% per rail | 0.116%, fed over the TopMetal1 pins | rebuild_02 |
| Routing, antenna | no opens, shorts or router violations; no antenna fault | clean, no antenna net | rebuild_02 |
| Equivalence, gate-level simulation | final netlist equal to the synthesized one and to the RTL | equiv, rtl and gatesim pass | rebuild_02 |
| DRC and LVS | clean | DRC (the kit's main rules) and LVS clean | rebuild_02 |
| Own checks | four-state after reset, scan shift through every chain | both pass | rebuild_02 |
| Reduced outline | 56%, same pin coordinates, equivalent netlist, signed off | pins and utilization checked (scripts/check_outline.py); routed with no router violation, setup -0.515 ns at slow on the flow's own extraction; no sign-off run | rebuild_01 |

## Status

The sign-off command passes the base outline: SIGNOFF PASS from one `make signoff` at one commit and an empty build folder (rebuild_02). The block is not yet closed, because the project's own clock-plan check fails on that database and the reduced outline has had no full sign-off run. What is closed and what is open:

Closed
- Every sign-off check of the base outline, from one rebuild at one commit (rebuild_02), with the four-state and scan-shift checks.
- Clock gates are placed among their registers, the tree builder balances each gated subtree with its insertion delay, and clock wires are limited to 500 um in the tree stage; no routed-stage ECO touches the clock trees, and the ECO stage that buffered 765 SRAM pins is gone.
- The SRAM pins' slew and load limits are met with a margin that the flow's repairs keep.
- The floorplan keeps the table store and the previous-cell store in row 2's open column and has no logic north of the array; the global routes before repair miss setup by about 1.05 ns instead of 4.65.
- Every dm_ cell is judged by the testbench, and both former mutant survivors without a reason have one (doc/verification.rst).
- The reduced outline's configuration, start from the base's stitched database, pin and utilization checks, and its early sign-off in CI; hand-off views by `make handoff`, whose checks pass on rebuild_02's base (doc/integration.rst).

Open
- The clock plan's own check on the base (scripts/check_clocks.py, listed in signoff/pending): register skew 1.250 ns at slow and 0.515 ns at fast against 0.80 and 0.40 ns, and two SRAMs up to 0.05 ns short of their least advance. Sign-off's hold, slack and clocks checks pass regardless. rebuild_01 met the SRAM window at every SRAM and came nearer the skew bar (0.990 / 0.511 ns), but broke the clock-pin slew limit.
- The reduced outline misses setup by 0.5 ns after routing and has had no full sign-off run, so `make signoff` with both outlines has not completed in one run.
- Release 1.0 has not been made.

Known weaknesses: mutant survivors are listed with their reasons in doc/verification.rst; the design does not take the scattered pilots of symbol 0 when that symbol is under hold and the first after enable, which the specification does not define; IR drop assumes ideal supplies at the TopMetal1 pins; DRC runs the kit's main rules only and there is no fill density check.

The RTL is frozen at commit 0660cd4: the RTL files and design.json have not changed since, and the runs above did not call for a change. A later RTL change needs a reason from a report, a review or a failing test, named in its commit message.

## Building and testing

The test command is

    make test

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the flow from synthesis through global placement with its own checks (every endpoint constrained, every constraint matching, macros legal, every supply pin connected, and the floorplan and pin targets in scripts/check_floorplan.py), and the sign-off command's early checks on the placed database; then the same for the reduced outline from the base's stitched database, with scripts/check_outline.py (starting utilization, pins at the base's coordinates). `make place` runs the base flow through detailed placement. `make route gds` carries it through the clock trees and their repair, global routing with the clock tuning and timing repair on the global routes, detailed routing, two scripted ECO rounds on the routed database (flow/eco.tcl: design-rule and timing repair on the layout's own extraction), fill and the GDS. `make signoff` rebuilds both outlines from empty build folders, the reduced one beside the base from its stitched database (BASE_THREADS 8, REDUCED_THREADS 7, which together fill the build machine's 15 cores; `OUTLINES=base` rebuilds the base alone), and runs the whole sign-off and the own checks on each. `make handoff` writes the views for chip integration from an outline's final database. The project's own checks beside the sign-off command are `make check-four-state`, `make check-scan-shift`, `make check-clocks` and `make check-outline` (doc/verification.rst). `python3 model/generate_cases.py` rebuilds the bench's inputs in tests/cases from the reference model, and scripts/added_cells.py counts the cells added after scan insertion by cause.

Tools the project needs, all as installed on the build machine: `signoff` (the sign-off command, which judges every check), Yosys with read_slang, OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT` (standard cells and SRAM macros). build/ is a scratch folder; nothing under it is committed.
