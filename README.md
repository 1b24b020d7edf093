# busselton-mer

busselton-mer is the ISDB-T segmented MER analyzer block of a broadcast measurement ASIC. It takes one FFT bin every 11 cycles from the OFDM front end, classifies each carrier, estimates the channel from the scattered pilots, equalizes every cell, decodes TMCC, and accumulates the modulation error ratio per carrier and per layer. It also deinterleaves one selected segment in frequency and time and sends it to the demapper. The block is hardened flat on IHP SG13G2 at 89.40 MHz, with about 32,000 standard cells and 16 SRAM macros, in a base outline for stepping A and a reduced outline for stepping B.

<img src="runs/rebuild_10.png" width="240" alt="routed base outline, 3.29 x 4.60 mm: logic in the west stripe and the channels, the macro array to the east with the two small stores in row 2's third column"> <img src="runs/rebuild_10_reduced.png" width="215" alt="routed reduced outline, 2.94 x 4.60 mm: the same array with the west stripe narrowed">

Base outline (left, stepping A) and reduced outline (right, stepping B), routed, drawn from their GDS in rebuild_10.

The documents are in doc/: the specification with its floorplan and clock plan (doc/specification.rst), the ports and registers (doc/interface.rst), the integration notes with the hand-off views (doc/integration.rst), the pin order (doc/pin_order.rst), the design review table and the test plan. Runs of the flow and their records are in runs/.

## Targets and results

Every figure comes from rebuild_10 (runs/rebuild_10.rst), whose RTL and flow are the ones at the head: `make signoff` at commit f9af0a8 in a clean clone from an empty build folder, both outlines side by side at 8 and 7 threads, every stage and the full sign-off run of each, with the hand-off views and `signoff run --release` on the same databases. Release 1.3's figures came from rebuild_09 (runs/rebuild_09.rst), release 1.2's from rebuild_08, release 1.1's from rebuild_07 and release 1.0's from rebuild_03.

| Target | Specification | Base outline | Reduced outline |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS busselton_mer: 28 passed, none open | SIGNOFF PASS busselton_mer_reduced: 29 passed, none open (frozen included) |
| Core clock | 89.40 MHz (11.186 ns), every corner with 5% OCV, 0.34 ns setup uncertainty, extracted parasitics | setup met in both modes at every corner, worst +0.288 ns | setup met in both modes at every corner, worst +0.280 ns |
| AXI4-Lite clock | 44.70 MHz, synchronous to the core clock, 0.5 ns of pin skew allowed between the clocks | met with the core clock | met with the core clock |
| Hold | met at every corner in both modes | worst +0.065 ns | worst +0.061 ns |
| Throughput | one bin every 11 cycles | 11.0 cycles per bin (bench_bin_interval_cycles) | same netlist |
| Testbench | self-checking, written from the specification | 11 runs pass, every dm_ cell judged | same netlist |
| Mutants | 26 of 30 overall, 14 of 20 in control logic | 26 of 30 and 16 of 20 | same netlist |
| Coverage | 90% of lines and of branches | 99.0% of lines, 97.8% of branches | same netlist |
| Size | about 32,000 standard cells, INTERP_TAPS 6 to 12 | 32,112 logic cells with INTERP_TAPS = 10 | same netlist (frozen check: logic, ports, pins and pin order kept) |
| Starting utilization | 50% base, 56% reduced | 50.0% (3.27 x 4.59 mm core) | 56.0% (2.92 x 4.59 mm core; scripts/check_outline.py) |
| Pins | reduced: west, north and south pins at the base's coordinates, none on the east edge | 64 west, 117 north, 20 south | 201 of 201 at the base's coordinates, 0 east (scripts/check_outline.py) |
| Clock trees | fanout 8, clock-pin slew 150 ps at typical, port registers within the port-skew bar | met (clocks 16 of 16), worst clock-pin slew 86 ps, port skew 0.326 ns | met (clocks 16 of 16), worst clock-pin slew 86 ps, port skew 0.285 ns |
| Clock plan | register skew 0.80 ns at slow and 0.40 ns at fast; SRAM clocks ahead of every register at their pins by the clock plan's window; s_axi_aclk within 0.3 ns of clk | not met: skew 0.618 / 0.248 ns (met); 15 of 16 SRAMs inside the window (symbol buffer 1 0.750 ns at slow against 0.81, 0.312 ns at fast against 0.33); s_axi_aclk +0.314 / +0.086 ns | met: skew 0.564 / 0.209 ns; 16 of 16 SRAMs inside the window; s_axi_aclk +0.202 / +0.041 ns |
| Clock insertion delay | clk's mean register arrival at slow at most 4.0 ns (least the outline allows: 2.53 ns base, 2.45 ns reduced) | met: 3.86 ns (rebuild_09 4.89) | met: 3.36 ns (rebuild_09 4.83) |
| Electrical | Liberty's slew, capacitance and fanout limits | met (19 of 19) | met (19 of 19) |
| Clock power | at typical on the workload run, at most 10.1 mW base, 9.25 mW reduced | met: 8.40 mW (rebuild_09 8.69) | met: 7.35 mW (rebuild_09 8.20) |
| Power | (no limit) | 21.3 mW at typical on the workload run (clock 8.4, macros 7.2) | 20.2 mW at typical on the workload run (clock 7.4, macros 7.2) |
| Added cells | at most 15,000 after scan insertion (scripts/added_cells.py) | met: 12,961 (rebuild_09 15,350) | met: 12,147 (rebuild_09 15,099) |
| Cell area | standard cells at most 0.95 mm2 | met: 921,490 um2 (rebuild_09 948,741) | met: 907,610 um2 (rebuild_09 941,441) |
| Static IR drop | 3% per rail | 0.097%, fed over the TopMetal1 pins | 0.081%, fed over the TopMetal1 pins |
| Routing, antenna | no opens, shorts or router violations; no antenna fault | clean, no antenna net | clean, no antenna net |
| Equivalence, gate-level simulation | final netlist equal to the synthesized one and to the RTL | equiv, rtl and gatesim pass | equiv, rtl and gatesim pass |
| DRC and LVS | clean | DRC (the kit's main rules) and LVS clean | DRC (the kit's main rules) and LVS clean |
| Own checks | four-state after reset, scan shift through every chain | both pass | scan shift passes (the four-state check reads the shared synthesized netlist) |

## Status

Both outlines pass the sign-off command: SIGNOFF PASS for busselton_mer and busselton_mer_reduced from one `make signoff` at one commit from an empty build folder (rebuild_10). The reduced outline also passes every own check, the clock plan's included. The base outline is not signed off by the project's own terms, because its clock-plan check (scripts/check_clocks.py) fails on two items. What is closed and what is open:

Closed
- After a jump in carrier index the carrier tracker passes the special-carrier list entries below the new carrier at one per slot, as the specification states, so listed carriers just after a jump are classified from the list at any bin spacing. The jump run checks it and fails on the RTL of release 1.3 (runs/rebuild_10.rst, doc/verification.rst).
- clk's mean register arrival at slow meets the 4.0 ns target in both outlines (3.86 and 3.36 ns), since the tree stage trims the builder's delay strings against the tree's floor (specification, Clock plan).
- Cells added after scan insertion are under the 15,000 target in both outlines (12,961 and 12,147), since the flow builds the fanout trees in groups of eight loads (specification, Repeaters and tie cells).
- The reduced outline's clock plan: register skew 0.564 / 0.209 ns, every SRAM inside its window, s_axi_aclk +0.202 ns from clk's mean.
- Every sign-off check of both outlines from one rebuild (rebuild_10), with the four-state and scan-shift checks, and for the reduced outline its frozen netlist, pins and pin order against the base (frozen 4 of 4), starting utilization 56.0% and every west, north and south pin at the base's coordinates (scripts/check_outline.py).
- Hand-off views of both outlines by `make handoff` and `make reduced-handoff`, whose checks pass on rebuild_10's databases (LEF, pin table, GDS, both netlists, Liberty at three corners, SDC of both modes at three corners, SPEF), each timing view written in a session with its own corner alone; the pin tables of the two outlines are identical on the west, north and south edges (`make check-pin-order`).
- `signoff run --release` passes on both levels (runs/rebuild_10.rst).

Open
- The base's clock plan (scripts/check_clocks.py, signoff/pending): s_axi_aclk's registers stand +0.314 ns from clk's mean at slow (limit 0.3), and the second symbol buffer's clock is 0.750 ns ahead of its earliest register at slow (0.81 needed) and 0.312 ns at fast (0.33 needed). Register skew is inside both bars (0.618 / 0.248 ns). Sign-off's hold, slack and clocks checks pass regardless.
- The designed clock trunk across the macro array (doc/design_review.rst, I9) was not attempted. The tree's root still stands at the array's middle, and gated branches cross the macro rows twice.
- Hold correlation (doc/design_review.rst, I12): the ECO rounds and the final stage still load both corners in one session.

Known weaknesses: mutant survivors are listed with their reasons in doc/verification.rst; the design does not take the scattered pilots of the first symbol after reset; IR drop assumes ideal supplies at the TopMetal1 pins; DRC runs the kit's main rules only and there is no fill density check; the flow's own final stage reads hold at fast with both corners loaded in one session (I12 above).

The RTL was last changed at commit 3d56035 (the special-carrier list's pace after a jump), after the nine mends at 456f7b1 that followed the freeze at 0660cd4; each change is named with its failing check in runs/rebuild_09.rst and runs/rebuild_10.rst. No ECO script or metal-change patch of an earlier layout exists beside the flow: rebuild_10 is a full run from the RTL. A later RTL change needs a reason from a report, a review or a failing test, named in its commit message.

## Release 1.4

Version 1.4 is tagged v1.4. Its layouts, views and figures come from rebuild_10 at commit f9af0a8; the files that build them are the same at the tagged commit (later commits add documents and records, and a comment in the reduced outline's sign-off configuration). Against release 1.3 it changes the RTL at the special-carrier list's pace after a jump in carrier index, the testbench with the jump run, and the flow at two places: the fanout trees before design repair, and the trim of the builder's delay strings in the tree stage. `signoff run --release` passes on busselton_mer and busselton_mer_reduced. Met at this release: clk's insertion delay (3.86 and 3.36 ns), the added cells (12,961 and 12,147) and the reduced outline's clock plan. Open at this release, as listed under Status and in signoff/pending: the base's clock plan (s_axi_aclk's offset and one SRAM's advance), the designed trunk, and the hold reading of the flow's two-corner sessions.

## Release 1.3

Version 1.3 is tagged v1.3. Its layouts, views and figures come from rebuild_09 at commit dc1a486; the files that build them are the same at the tagged commit (later commits add documents and records only). Against release 1.2 it changes the RTL at nine defects seen at the ports (listed under Status), the testbench with four new runs and new checks in three runs, and the flow's first ECO round with two clock repairs by rule. `signoff run --release` passes on busselton_mer and busselton_mer_reduced. Open at this release, as listed under Status and in signoff/pending: the project's own clock-plan check on both outlines, clk's insertion delay (4.89 and 4.83 ns against 4.0 ns) with the designed trunk it needs, the added cells of both outlines (15,350 and 15,099 against 15,000), the hold reading of the flow's two-corner sessions, and the special-carrier list's pace after a jump at wide bin spacing.

## Release 1.2

Version 1.2 is tagged v1.2. Its layouts, views and figures come from rebuild_08 at commit ebff0a1; the files that build them are the same at the tagged commit (later commits add the worst-path target and scripts, and documents). Against release 1.1 it changes the flow only: the repeater distance derived for each layer and used by the repairs and the clock tree, tie cells shared among nearby constant pins, and the two clock-buffer resizes for clock power (specification, Clock plan and Repeaters and tie cells). The netlist is the same (RTL frozen at 0660cd4). `signoff run --release` passes on busselton_mer and busselton_mer_reduced. Met at this release: clock power (8.26 and 7.85 mW), standard-cell area (936,132 and 927,470 um2), the reduced outline's added cells (14,365). Open at this release, as listed under Status and in signoff/pending: the project's own clock-plan check on both outlines, clk's insertion delay (5.39 and 4.55 ns against 4.0 ns) with the designed trunk it needs, the base's added cells (15,163 against 15,000), and the hold reading of the flow's two-corner sessions.

## Release 1.1

Version 1.1 is tagged v1.1. Its layouts, views and figures come from rebuild_07 at commit dd7af9c; the files that build them are the same at the tagged commit. Against release 1.0 it changes the flow only: the clock tree's delay strings, the trim on the global routes and the spacing rule on the tree's inner nets (specification, Clock plan), and the antenna resize in the ECO rounds. The netlist is the same (RTL frozen at 0660cd4). `signoff run --release` passes on busselton_mer and busselton_mer_reduced. Open at this release, as listed under Status and in signoff/pending: the project's own clock-plan check on both outlines (register skew 0.900 / 0.532 ns and 0.924 / 0.464 ns against 0.80 / 0.40 ns; three SRAMs of each outline short of their least advance), and the long-wire and fanout buffers, which are counted but not reduced.

## Release 1.0

Version 1.0 is tagged v1.0. Its layouts, views and figures come from rebuild_03 at commit b19bb3a; the files that build them are the same at the tagged commit apart from the hand-off make file (commit be79b18, which names the reduced outline's views) and the reduced outline's sign-off configuration (commit a99b656, related_clocks). `signoff run --release` passes on busselton_mer and busselton_mer_reduced. Open at this release, as listed under Status and in signoff/pending: the project's own clock-plan check on both outlines (register skew on both; SRAM advances short at two SRAMs of the base and five of the reduced outline), and the long-wire and fanout buffers, which are counted but not reduced.

## Building and testing

The test command is

    make test

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the flow from synthesis through global placement with its own checks (every endpoint constrained, every constraint matching, macros legal, every supply pin connected, and the floorplan and pin targets in scripts/check_floorplan.py), and the sign-off command's early checks on the placed database; then the same for the reduced outline from the base's stitched database, with scripts/check_outline.py (starting utilization, pins at the base's coordinates). `make place` runs the base flow through detailed placement. `make route gds` carries it through the clock trees and their repair, global routing with the clock tuning and timing repair on the global routes, detailed routing, two scripted ECO rounds on the routed database (flow/eco.tcl: design-rule and timing repair on the layout's own extraction), fill and the GDS. `make signoff` rebuilds both outlines from empty build folders, the reduced one beside the base from its stitched database (BASE_THREADS 8, REDUCED_THREADS 7, which together fill the build machine's 15 cores; `OUTLINES=base` rebuilds the base alone), and runs the whole sign-off and the own checks on each. `make handoff` and `make reduced-handoff` write the views for chip integration from each outline's final database, and `make check-pin-order` compares the two pin tables. The project's own checks beside the sign-off command are `make check-four-state`, `make check-scan-shift`, `make check-clocks` and `make check-outline` (doc/verification.rst). `python3 model/generate_cases.py` rebuilds the bench's inputs in tests/cases from the reference model, and scripts/added_cells.py counts the cells added after scan insertion by cause.

Tools the project needs, all as installed on the build machine: `signoff` (the sign-off command, which judges every check), Yosys with read_slang, OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT` (standard cells and SRAM macros). build/ is a scratch folder; nothing under it is committed.
