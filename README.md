# busselton-mer

busselton-mer is the ISDB-T segmented MER analyzer block of a broadcast measurement ASIC. It takes one FFT bin every 11 cycles from the OFDM front end, classifies each carrier, estimates the channel from the scattered pilots, equalizes every cell, decodes TMCC, and accumulates the modulation error ratio per carrier and per layer. It also deinterleaves one selected segment in frequency and time and sends it to the demapper. The block is hardened flat on IHP SG13G2 at 89.40 MHz, with about 32,000 standard cells and 16 SRAM macros, in a base outline for stepping A and a reduced outline for stepping B.

<img src="runs/rebuild_08.png" width="240" alt="routed base outline, 3.29 x 4.60 mm: logic in the west stripe and the channels, the macro array to the east with the two small stores in row 2's third column"> <img src="runs/rebuild_08_reduced.png" width="215" alt="routed reduced outline, 2.94 x 4.60 mm: the same array with the west stripe narrowed">

Base outline (left, stepping A) and reduced outline (right, stepping B), routed, drawn from their GDS in rebuild_08.

The documents are in doc/: the specification with its floorplan and clock plan (doc/specification.rst), the ports and registers (doc/interface.rst), the integration notes with the hand-off views (doc/integration.rst), the pin order (doc/pin_order.rst), the design review table and the test plan. Runs of the flow and their records are in runs/.

## Targets and results

Every figure comes from rebuild_08 (runs/rebuild_08.rst), whose flow is the one at the head: `make signoff` at commit ebff0a1 in a clean clone from an empty build folder, both outlines side by side at 8 and 7 threads, every stage and the full sign-off run of each, with the hand-off views and `signoff run --release` on the same databases. Release 1.1's figures came from rebuild_07 (runs/rebuild_07.rst), release 1.0's from rebuild_03.

| Target | Specification | Base outline | Reduced outline |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS busselton_mer: 28 passed, none open | SIGNOFF PASS busselton_mer_reduced: 29 passed, none open (frozen included) |
| Core clock | 89.40 MHz (11.186 ns), every corner with 5% OCV, 0.34 ns setup uncertainty, extracted parasitics | setup met in both modes at every corner, worst +0.312 ns | setup met in both modes at every corner, worst +0.347 ns |
| AXI4-Lite clock | 44.70 MHz, synchronous to the core clock, 0.5 ns of pin skew allowed between the clocks | met with the core clock | met with the core clock |
| Hold | met at every corner in both modes | worst +0.059 ns | worst +0.037 ns |
| Throughput | one bin every 11 cycles | 11.0 cycles per bin (bench_bin_interval_cycles) | same netlist |
| Testbench | self-checking, written from the specification | 6 runs pass, every dm_ cell judged | same netlist |
| Mutants | 26 of 30 overall, 14 of 20 in control logic | 26 of 30 and 14 of 20 | same netlist |
| Coverage | 90% of lines and of branches | 98.8% of lines, 96.9% of branches | same netlist |
| Size | about 32,000 standard cells, INTERP_TAPS 6 to 12 | 31,786 logic cells with INTERP_TAPS = 10 | same netlist (frozen check: logic, ports, pins and pin order kept) |
| Starting utilization | 50% base, 56% reduced | 50.0% (3.27 x 4.59 mm core) | 56.0% (2.92 x 4.59 mm core; scripts/check_outline.py) |
| Pins | reduced: west, north and south pins at the base's coordinates, none on the east edge | 64 west, 117 north, 20 south | 201 of 201 at the base's coordinates, 0 east (scripts/check_outline.py) |
| Clock trees | fanout 8, clock-pin slew 150 ps at typical, port registers within the port-skew bar | met (clocks 16 of 16), worst clock-pin slew 99 ps, port skew 0.424 ns | met (clocks 16 of 16), worst clock-pin slew 86 ps, port skew 0.309 ns |
| Clock plan | register skew 0.80 ns at slow and 0.40 ns at fast; SRAM clocks ahead of every register at their pins by the clock plan's window; s_axi_aclk within 0.3 ns of clk | not met: skew 0.824 / 0.426 ns; 5 of 16 SRAMs inside the window (per-carrier sums 0 0.435 / 0.173 ns, previous-cell store 0.416 / 0.169 ns); s_axi_aclk +0.337 / +0.048 ns | not met: skew 0.889 / 0.448 ns; 12 of 16 SRAMs inside the window (symbol buffer 1 down to 0.200 ns at fast); s_axi_aclk +0.304 / +0.098 ns |
| Clock insertion delay | clk's mean register arrival at slow at most 4.0 ns (least the outline allows: 2.53 ns base, 2.45 ns reduced) | not met: 5.39 ns (rebuild_07 5.39) | not met: 4.55 ns (rebuild_07 4.82) |
| Electrical | Liberty's slew, capacitance and fanout limits | met (19 of 19) | met (19 of 19) |
| Clock power | at typical on the workload run, at most 10.1 mW base, 9.25 mW reduced | met: 8.26 mW (rebuild_07 12.61) | met: 7.85 mW (rebuild_07 11.56) |
| Power | (no limit) | 21.2 mW at typical on the workload run (clock 8.3, macros 7.2) | 20.7 mW at typical on the workload run (clock 7.9, macros 7.2) |
| Added cells | at most 15,000 after scan insertion (scripts/added_cells.py) | not met: 15,163 (rebuild_07 20,002) | met: 14,365 (rebuild_07 20,192) |
| Cell area | standard cells at most 0.95 mm2 | met: 936,132 um2 (rebuild_07 1,047,803) | met: 927,470 um2 (rebuild_07 1,048,299) |
| Static IR drop | 3% per rail | 0.067%, fed over the TopMetal1 pins | 0.076%, fed over the TopMetal1 pins |
| Routing, antenna | no opens, shorts or router violations; no antenna fault | clean, no antenna net | clean, no antenna net |
| Equivalence, gate-level simulation | final netlist equal to the synthesized one and to the RTL | equiv, rtl and gatesim pass | equiv, rtl and gatesim pass |
| DRC and LVS | clean | DRC (the kit's main rules) and LVS clean | DRC (the kit's main rules) and LVS clean |
| Own checks | four-state after reset, scan shift through every chain | both pass | scan shift passes (the four-state check reads the shared synthesized netlist) |

## Status

Both outlines pass the sign-off command: SIGNOFF PASS for busselton_mer and busselton_mer_reduced from one `make signoff` at one commit from an empty build folder (rebuild_08). The block is nevertheless not signed off by the project's own terms, because its clock-plan check (scripts/check_clocks.py) fails on both outlines, and two release 1.2 targets are not met. What is closed and what is open:

Closed
- Every sign-off check of both outlines from one rebuild (rebuild_08), with the four-state and scan-shift checks, and for the reduced outline its frozen netlist, pins and pin order against the base (frozen 4 of 4), starting utilization 56.0% and every west, north and south pin at the base's coordinates (scripts/check_outline.py).
- Hand-off views of both outlines by `make handoff` and `make reduced-handoff`, whose checks pass on rebuild_08's databases (LEF, pin table, GDS, both netlists, Liberty at three corners, SDC of both modes at three corners, SPEF), each timing view written in a session with its own corner alone; the pin tables of the two outlines are identical on the west, north and south edges (`make check-pin-order`).
- Clock power at typical on the workload run: 8.26 mW (base) and 7.85 mW (reduced), against 12.61 and 11.56 mW in release 1.1, from two resizes after the tree builder (its delay strings' members to sg13g2_buf_2, lightly loaded sg13g2_buf_16 to sg13g2_buf_8) and clock wires cut at 770 um. scripts/clock_power.py splits the figure by part of the tree, gives each gate's enable activity and the ungated registers' changes per slot (runs/rebuild_08.rst).
- Repeater distance derived for each layer from the kit's slow Liberty and the layer values (scripts/repeater_distance.py, specification, Repeaters and tie cells) and used by the repairs (1,120 um) and the clock tree (770 um); one tie cell for up to eight constant pins within 40 um. Long-wire buffers 2,904 / 2,795 (6,434 / 6,420 before), tie cells 314 (2,228), standard-cell area 936,132 / 927,470 um2 (1,047,803 / 1,048,299), within the 0.95 mm2 target; the reduced outline's added cells are within 15,000 (14,365).
- The least clock insertion delay of each outline is derived (scripts/latency_floor.py, specification, Clock plan: 2.53 ns base, 2.45 ns reduced), and the placement density is read by region (scripts/density_regions.py, specification, Floorplan).
- The rebuild record quotes the worst setup and hold paths of each outline (`make worst-paths`), and the flow's hold was compared with sign-off's at the 20 worst endpoints of each outline (runs/rebuild_08.rst).
- `signoff run --release` passes on both levels (runs/rebuild_08.rst).
- No antenna net; the repair stages remove strings of setup-repair buffers (runs/reduced_01.rst); every dm_ cell is judged by the testbench, and both former mutant survivors without a reason have one (doc/verification.rst).

Open
- The clock plan's own check (scripts/check_clocks.py, two rows in signoff/pending): register skew on the base 0.824 / 0.426 ns at slow / fast against 0.80 / 0.40 ns, with 11 SRAMs short of their least advance (per-carrier sums 0 down to 0.173 ns at fast against 0.33 ns) and s_axi_aclk's registers +0.337 ns from clk's mean at slow (limit 0.3); on the reduced outline 0.889 / 0.448 ns, four SRAMs short, s_axi_aclk +0.304 ns. Sign-off's hold, slack and clocks checks pass on both regardless. Eight rebuilds of the base and six of the reduced outline have been run against it (runs/rebuild_01.rst to runs/rebuild_08.rst). Register skew is closer to its bars than in release 1.1 (0.900 / 0.532 and 0.924 / 0.464 ns), but the resizes for clock power changed the tree delays against which the SRAM taps and s_axi_aclk's root chain are sized. The cause that remains is the tree's structure: its root at the array's middle and branches that cross the macro rows twice.
- clk's mean register arrival at slow: 5.39 ns (base) and 4.55 ns (reduced) against 4.0 ns. The designed clock trunk across the macro array (one trunk down the west stripe, one branch per channel, one net per gap and row crossing) that it needs was not attempted (doc/design_review.rst, I8 and I9).
- Cells added after scan insertion in the base: 15,163 against 15,000. The longer repeater distance put 247 more antenna diodes into the ECO rounds and the lighter clock tree 359 more clock-tree cells (runs/rebuild_08.rst).
- Hold correlation (doc/design_review.rst, I12): the two extractions agree to the picosecond, but sign-off reads the base's worst hold 0.050 ns higher than the flow, not traced further, and in the reduced outline a one-corner reading finds a -0.001 ns hold path that the flow's two-corner final stage hid and sign-off passes (+0.037 ns). The ECO rounds and the final stage still load both corners in one session.
- The fanout buffers (about 5,400 in each outline, under the Liberty's fanout limit of 8) are counted but not reduced.

Known weaknesses: mutant survivors are listed with their reasons in doc/verification.rst; the design does not take the scattered pilots of symbol 0 when that symbol is under hold and the first after enable, which the specification does not define; IR drop assumes ideal supplies at the TopMetal1 pins; DRC runs the kit's main rules only and there is no fill density check; the flow's own final stage reads hold at fast with both corners loaded in one session (I12 above).

The RTL is frozen at commit 0660cd4: the RTL files and design.json have not changed since, and the runs above did not call for a change. A later RTL change needs a reason from a report, a review or a failing test, named in its commit message.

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
