Design review
=============

The plan was reviewed against the statement of work before design work started, in two rounds. The first round covered ordinary operation, limits and mode changes, and budgets. The second round was a reading of the plan and the requirements with no runs. Every finding below was fixed in the specification before the RTL was written. The last column names the bench run (doc/verification.rst) or flow run (runs/) that covers the finding.

.. list-table:: First round
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Mode 3, selected segment in a 64QAM layer announced at I = 2. The time deinterleaver delayed every carrier by 4 (95 - m), so the total delay ran from 190 to 380 symbols and each output symbol mixed cells of 96 transmitted symbols.
     - high
     - Delay I (95 - m) with I from the parameters in use. Regions still hold the greatest depth. I = 0 bypasses the memory. A restart keeps dm_valid low until the lines refill.
     - Bench run interleave (mode 1, I = 4, the shortest nonzero delay) and runs workload and resets at I = 0, checked cell by cell against the model. Passes.
   * - R2
     - Shift mode with rst_n = 1. Both reset synchronizer flops sit in a chain, and a 0 shifted into the second stage clears about 6,300 flops mid-shift.
     - high
     - In scan mode each reset_sync passes its raw pin through. The shift mode holds rst_n and s_axi_aresetn at 1 by case analysis. The reset crossing entry is limited to the functional mode.
     - scripts/check_scan_shift.py, which shifts zeros and ones through every chain, across the synchronizer positions. Runs once the chains are stitched.
   * - R3
     - Mode 3 with all 13 segments differential needs 626 list entries against 512, and 364 previous-cell places against 256.
     - high
     - List from word 384 with 640 entries. Previous cells stored as 4-bit I and Q, two to a word, 512 places. AC2 classified and not demodulated. MAP_ERROR flags a segment with too many data cells.
     - Bench run mode3_differential: mode 3 with all 13 segments differential and the 626-entry list, checking class counts, TMCC decoding and dm_ output. Passes.
   * - R4
     - Mode 1, flat channel. Column 468 (carrier Nc-1) was never written, so carriers 1402 and 1403 interpolated from zero, and taps reached columns that do not exist.
     - high
     - The pilot unit updates the Nc-1 column and each differential segment's carrier-0 column from continual pilots. Taps outside the valid columns take the nearest valid column. The equalizer releases the last cells after carrier Nc-1.
     - Bench run edges: per-carrier sums at both band edges and on each side of both differential segments of a mode 2 signal, against the model. Passes.
   * - R5
     - A sum read waits in the clk domain, s_axi_aresetn pulses, and the first new read receives the old answer.
     - medium
     - The AXI reset also clears the clk-side request, posted data and answer by a synchronous clear. A queued access is dropped.
     - Bench run resets: an AXI reset while a sum read waits, then a read in the first cycle after release. Passes.
   * - R6
     - The 2048x64 inputs need 0.82 to 1.06 ns of hold at the slow corner, and a pin-edge flop launches at about 0.36 ns, so hold fails by about 0.76 ns.
     - high
     - Each SRAM clock pin arrives ahead of every register at its pins by at least the input hold that the macro's Liberty gives, less the register's launch (clock plan). The tree aims 1.2 ns ahead of the registers' mean at slow.
     - scripts/check_clocks.py on the final databases with their extraction. rebuild_01: every SRAM clock leads each register at its pins by 0.93 to 1.38 ns at slow and 0.37 to 0.63 ns at fast, inside the window that the clock plan derives from the macros' Liberty. rebuild_02, with a deeper tree: the pilot history and the previous-cell store fall short of it by up to 0.05 ns (implementation review I3). Hold at every SRAM pin meets sign-off in both runs. Open.
   * - R7
     - clk's tree is about 3 ns deep and s_axi_aclk's about 0.5 ns, so every crossing bit from s_axi_aclk to clk misses hold by about 2.4 ns.
     - medium
     - s_axi_aclk's tree is built to clk's latency, its registers within 0.3 ns of clk's mean arrival, by a delay at its root.
     - scripts/check_clocks.py on the final databases: s_axi_aclk -0.005 / -0.116 ns from clk's mean at slow / fast in rebuild_01 and -0.177 / -0.224 ns in rebuild_02, inside 0.3 ns. Crossing paths meet setup and hold at sign-off in both (runs/rebuild_01.rst, runs/rebuild_02.rst).
   * - R8
     - An 8-tap interpolator with full multipliers for every tap would take 1.4 to 1.9 times its estimate.
     - medium
     - INTERP_TAPS/2 multiplier pairs, each serving two taps per slot, with 10-bit coefficients. INTERP_TAPS is set after the first synthesis.
     - runs/first_synthesis.rst: cells per unit, and INTERP_TAPS = 10 chosen for 31,837 cells.

.. list-table:: Second round
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Mode 3, layer A QPSK on segments 0 to 3 and layer B 64QAM on segments 4 to 12, all coherent. Inter-segment interleaving spreads both layers over every segment, so taking the layer from the segment position slices about a third of the cells with the wrong constellation.
     - high
     - The tracker maps every data cell back to its original segment through the randomization table, the rotation and the inter-segment interleaver, and the MER unit slices by that segment's layer. The frequency deinterleaver writes with the same address.
     - Bench run workload: layer A QPSK on segments 0 to 3 and layer B 64QAM on 4 to 12, both layers' MER and all per-carrier sums against the model. Passes.
   * - S2
     - The block is timed with clk and s_axi_aclk arriving together. A pin skew of 0.25 ns from the divider outside breaks hold on answers from clk to s_axi_aclk.
     - medium
     - The constraints add 0.5 ns of uncertainty between the two clocks in both directions, for setup and hold, and the integration notes state that the block tolerates 0.5 ns of skew between the pins either way.
     - constraints/func.sdc carries the skew as inter-clock uncertainty. Crossing paths meet setup and hold with it in the full sign-off runs on route_base_02 (runs/signoff_base_03.rst) and rebuild_01 (runs/rebuild_01.rst).
   * - S3
     - An asynchronous reset of one domain clears a waiting request bit by bit, so the other domain can see a partly cleared address or a metastable request.
     - medium
     - Address and data wait in registers without reset. Request and answer flags pass through two-flop synchronizers in the receiving domain, so an access happens whole or not at all.
     - Bench run resets, with each reset alone during transfers. The bit-level race itself is not simulated.
   * - S4
     - A new selected segment with unchanged parameters. The delay lines still hold the old segment, so the demapper receives a mixture of both segments with dm_valid high for up to 380 symbols.
     - medium
     - A new selection is taken at a symbol start and restarts the time deinterleaver, with dm_valid low until the lines refill.
     - Bench runs workload (a change at I = 0, new segment in the next symbol) and interleave (changes at I = 4, no dm_valid until the lines refill). Pass.
   * - S5
     - A layer changes from QPSK to DQPSK at a switching frame, and the special-carrier list in the table store no longer matches the segment types. Cells land in wrong places and leave with dm_valid high.
     - medium
     - A parameter change that changes any segment's type clears LIST_READY and holds the block. MER accumulation stops and the time deinterleaver stays in restart until firmware loads the new list and sets LIST_READY.
     - Bench run tmcc: a switch at a frame start that makes a segment differential, with HOLD, LIST_STALE and no output until LIST_READY. Passes.

The implementation of the base outline was reviewed against the plan after its first full sign-off run (runs, signoff_base_03). Each finding below names its fix and the run or test that covers it.

.. list-table:: Implementation review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The figures of the base outline came from stages run at several commits, with two ECO rounds run by hand in a copy of the build folder. They were not a rebuild that chip integration could repeat.
     - high
     - ``make signoff`` rebuilds both outlines from empty build folders at one commit, with pinned thread counts (8 for the base, 7 for the reduced outline beside it), and runs the sign-off command and the own checks on each. The README's figures come from that run.
     - rebuild_03 (runs/rebuild_03.rst): both outlines side by side from an empty build folder at commit b19bb3a, the base to SIGNOFF PASS and the reduced outline to SIGNOFF PASS (its sign-off run repeated after a configuration fix). Earlier: rebuild_02 (the base alone at 052ea96) and rebuild_01 (both at c77b90c, stopped in the reduced outline's ECO round).
   * - I2
     - The tree was built with each clock gate as a plain sink, and a routed-stage ECO put buf_8 beside 14 gates. At sign-off clk's skew was 2.57 ns at slow and 76 clock pins were over 150 ps at typical (worst 587 ps), on leaf nets that ran round the pilot history.
     - high
     - No logic band north of the array, so no leaf spans a macro. Each gate is placed among its registers before the tree, and the builder balances each gated subtree with the gate's insertion delay. The register skew bar is in the clock plan, and scripts/check_clocks.py measures it. No routed-stage ECO touches the clock trees.
     - cts_base_02 (skew 0.63 / 0.36 ns against 1.47 / 0.95 at the tree stage). Sign-off clocks passes in rebuild_02 (33 clock pins over 150 ps at typical in rebuild_01, on trunk nets that runs/cts_base_03.rst removes). scripts/check_clocks.py fails the register skew bar in all four rebuilds: 0.99 / 0.51 ns (rebuild_01), 1.25 / 0.52 ns (rebuild_02), with late registers trimmed on the global routes 1.10 / 0.47 ns (rebuild_03), and with the builder's delay strings gathered at their driver 1.05 / 0.45 ns (rebuild_04, not adopted: its reduced outline failed sign-off's port skew), against 0.80 and 0.40; the reduced outline 1.94 / 1.04 ns in rebuild_03 and 1.90 / 1.02 ns in rebuild_04. The late tail sits under clock gates that serve both sides of a macro row (runs/rebuild_04.rst). With the delay above such a gate moved below its other branches and the tree's inner nets routed at twice the spacing, rebuild_05 read 0.90 / 0.53 ns on the base and 0.92 / 0.46 ns on the reduced outline (runs/rebuild_05.rst), but was not adopted: its base failed sign-off on an antenna net of the ECO rounds, and rebuild_06, which gave the ECO rounds a wire limit for it, failed setup on the reduced outline (runs/rebuild_06.rst). rebuild_07, the adopted flow, is rebuild_05's with the antenna net mended by a buffer resize: both outlines SIGNOFF PASS, register skew 0.900 / 0.532 ns on the base and 0.924 / 0.464 ns on the reduced outline. The base's tail and its three short SRAMs are behind one crossing of the macro rows that routed down to Metal2 25 times beside the signal nets' track changes, with two dozen clock nets side by side in each column gap (runs/rebuild_07.rst). rebuild_09 brought the base inside both bars (0.620 / 0.226 ns), and rebuild_10, with the builder's delay strings trimmed against the tree's floor, reads 0.618 / 0.248 ns on the base and 0.564 / 0.209 ns on the reduced outline, inside both bars in both (runs/rebuild_10.rst). The register skew is met; the base's other clock-plan items are open under I3 and in signoff/pending.
   * - I3
     - 8 of 16 SRAM clock pins were outside 0.6 to 1.0 ns early at slow and 5 under 0.35 ns at fast, and the clock ECO buffered 765 SRAM pins.
     - high
     - The window is derived again from the macros' Liberty at slow and fast (clock plan), against every register at the SRAM's pins. Each SRAM clock is a tap of the tree aimed 1.2 ns ahead of its registers' mean at slow, with a buffer beside pins more than 250 um from the tap, and tuned on the global routes.
     - rebuild_01: every SRAM inside the window at both corners, no hold buffer on an SRAM pin. rebuild_02: 14 of 16 inside; the pilot history leads its earliest register by 0.763 ns at slow (0.81 needed) and 0.312 ns at fast (0.33), the previous-cell store by 0.271 ns at fast (0.32), and 22 hold buffers drive SRAM pins. rebuild_03: the same two SRAMs up to 0.06 ns short, 11 hold buffers on SRAM pins; the reduced outline has 5 SRAMs short (down to 0.16 ns at fast against 0.33). rebuild_04 (not adopted): one SRAM of the base short (u_mer.u_sum_0, 0.774 ns at slow), eleven of the reduced outline. rebuild_05 (not adopted): three of each outline short, the pilot history down to 0.632 / 0.204 ns in the base; the taps are tuned on global-route estimates, which do not see the spacing rule on the tree's inner nets. rebuild_07 (adopted): the same three of each outline short; in the base all three are behind the crossing net13536, whose routed delay doubled (0.147 to 0.304 ns at slow), and 21 hold buffers drive SRAM pins (17 in the reduced outline). rebuild_10: every SRAM of the reduced outline inside its window; in the base u_fdi.u_buffer_1 0.750 ns at slow and 0.312 ns at fast, short by 0.060 and 0.018 ns, after the tuning on the global routes put three delay buffers at its pin, and s_axi_aclk +0.314 ns from clk's mean at slow against 0.3 (runs/rebuild_10.rst). Open for the base.
   * - I4
     - 7 byte-mask pins of the pilot history broke the SRAM's 0.595 ns slew limit after routing, each driven by a buf_1 of placement repair, and no design-rule repair ran on the routed database.
     - medium
     - The flow reads run-time copies of the SRAM Liberty with pin slew limits at two thirds of the kit's, so every repair keeps that margin, and both ECO rounds on the routed database run design-rule repair before timing repair.
     - rebuild_02: electrical passes (19 of 19). In rebuild_01 the input slews passed and 40 SRAM outputs were over 64 fF, which led to the output limit in the Liberty copies. The ECO rounds' design repair runs without a wire limit; in rebuild_05 it left a 1.3 mm Metal2 net between two of its buffers whose antenna no diode mended (sign-off antenna failed on the base), and with the 400 um limit of the earlier repairs (rebuild_06) it added 700 to 850 buffers and took the reduced outline's setup to -2.9 ns, so neither is adopted (runs/rebuild_05.rst, runs/rebuild_06.rst). The ECO rounds now resize a buffer whose input still breaks the antenna rule after the diode rounds to the buffer whose gate area brings the ratio under the limit: in rebuild_07 that took the base's net16654 from ratio 364 to none (buf_8 to buf_16, +21 um2), both outlines pass electrical and antenna at sign-off (runs/rebuild_07.rst).
   * - I5
     - route_base_03 moved the table store and the previous-cell store into row 2's open column, which cut the setup miss on the global routes from 4.65 to 1.76 ns, but was dropped after a routed run with an older ECO stage.
     - medium
     - The slot is kept, with the rest of the column under a soft blockage, and the north band is removed. The floorplan script checks the west stripe against the widest channel bus for either outline (467.4 um in the reduced outline against 288 um).
     - cts_base_02, rebuild_01 and rebuild_02 (global routes: -1.03 and -1.05 ns before repair, met after it).
   * - I6
     - Cell area grew from 0.737 mm2 after scan insertion to 1.052 mm2 at the end (+43%), with 1,157 balance buffers in the tree and 765 SRAM pin buffers.
     - medium
     - The tree change removes most balance buffers and the SRAM pin buffers. scripts/added_cells.py counts added cells by cause and long-wire buffers by the bus they serve.
     - rebuild_01 and rebuild_02 (breakdown of added cells in their records). Balance buffers fell from 1,157 to 521; the SRAM pin buffers are gone; the long-wire and fanout buffers, which follow the netlist and the array, were not reduced up to rebuild_07 (6,359 and 5,403 in rebuild_03's base, 6,328 and 5,426 in its reduced outline; 6,434 and 5,405, 6,420 and 5,431 in rebuild_07). rebuild_08 took the long-wire buffers to 2,904 and 2,795 with the derived repeater distance, and rebuild_10 the fanout buffers to 4,187 and 4,189 with the flow's own fanout trees: 12,961 and 12,147 cells added in all, under the 15,000 target (runs/rebuild_10.rst). Closed.
   * - I7
     - Two mutant survivors had no known reason, and the testbench left 12 cells per checked mode 3 symbol unjudged because the update order of the Nc-1 column was open.
     - medium
     - The specification states that a cell takes its window's columns once the pilot unit has processed the 16th bin after it, or carrier Nc-1. The model follows it, and the testbench judges every cell. The two survivors change behaviour only outside what the specification defines (doc/verification.rst, Mutants).
     - Bench run mode3_differential (1,152 cells judged), signoff mutants (26 of 30, 14 of 20).
   * - I8
     - clk reaches its registers 5.39 ns after the pin at slow in the base and 4.82 ns in the reduced outline (hand-off SDC of rebuild_07), half the 11.186 ns period. 5% on-chip variation then costs about 0.27 ns on each side of every path, and chip integration absorbs the latency at the fe_ and dm_ ports.
     - medium
     - The clock plan derives the least insertion delay (scripts/latency_floor.py: repeated sg13g2_buf_16 at 0.295 ns/mm on Metal4 and 0.211 ns/mm on Metal5 at slow over the route from the pin to the farthest register, plus gate, subtree root and leaf): 2.53 ns in the base, 2.45 ns in the reduced outline, so the target stays 4.0 ns. Clock wires are cut at the derived 770 um instead of 500 um, which shortened the root chain.
     - rebuild_08: 5.392 ns in the base and 4.545 ns in the reduced outline (scripts/check_clocks.py on the final databases), not met; the builder's delay strings and the balance buffers brought every register to the latest branch. rebuild_10 trims the strings against the tree's floor, the latest register with no string above it: 3.857 ns and 3.360 ns (runs/rebuild_10.rst). Closed.
   * - I9
     - The tree builder sends each branch across the macro rows on its own: 22 to 31 clock nets share each column gap and the array's west edge, and net13536, the crossing behind the base's late tail and its three short SRAMs, routed at 0.304 ns against 0.147 ns on the global routes (runs/rebuild_07.rst).
     - high
     - Planned: a designed trunk, written as a script that finds the gaps, rows and sinks by query: one trunk down the west stripe, one branch along each channel, one clock net per column gap and row crossing, routed with its own non-default rule on Metal4 and Metal5, with the leaf clusters built under it. Each crossing's routed delay is to lie within 10% of its global-route estimate.
     - No run. Open: not attempted. rebuild_08 traced where the latency goes and named this trunk as the next step; rebuild_10 meets the insertion-delay target of I8 without it, and the base's clock plan still misses on s_axi_aclk's offset and one SRAM's advance.
   * - I10
     - The clock costs about half of the block's power: 12.61 of 25.64 mW at typical on the workload run in the base, 11.56 of 24.62 mW in the reduced outline (rebuild_07 sign-off).
     - medium
     - The tree builder's delay-string members become sg13g2_buf_2 and its lightly loaded sg13g2_buf_16 (at most 0.15 pF) become sg13g2_buf_8 (specification, Clock plan). scripts/clock_power.py splits sign-off's clock power by part from its per-instance figures and gives each gate's enable activity and the ungated registers' changes per slot.
     - rebuild_08: 8.26 mW (base) and 7.85 mW (reduced), targets 10.1 and 9.25 met. Tree above the gates 6.56 mW, gated subtrees 1.40, register clock pins 0.29, SRAM clock pins 0.01 (base); 95.4% of clk's register clock pins under a gate; 110 of 177 gates pass under 1% of the cycles. No breakdown of rebuild_07 (its databases are no longer kept); no RTL change, since all register clock pins together take 0.29 mW.
   * - I11
     - Placement and global-route repair cut wires at 400 um, which gives 6,434 long-wire buffers in the base, and one tie cell stands at each constant pin (2,228, mostly the SRAMs' BIST and mask pins and the reset pins of registers without a reset). 20,002 cells are added after scan insertion in the base, 20,192 in the reduced outline, and standard-cell area ends at 1,047,803 and 1,048,299 um2.
     - medium
     - Repeater distance derived per layer (scripts/repeater_distance.py, specification, Repeaters and tie cells): design repair uses 1,120 um, the figure for the flow's signal wire values. One tie cell serves up to eight pins within 40 um. Placement density read by region (scripts/density_regions.py, specification, Floorplan).
     - rebuild_08: long-wire buffers 2,904 / 2,795, tie cells 314 / 314; cells added 15,163 (base, target 15,000 missed by 163) and 14,365 (reduced, met); cell area 936,132 and 927,470 um2 (met). 247 more antenna diodes and 359 more clock-tree cells took back part of the gain in the base. rebuild_10, with the flow's fanout trees and the trimmed delay strings: cells added 12,961 and 12,147, cell area 921,490 and 907,610 um2 (runs/rebuild_10.rst). Closed.
   * - I12
     - The flow's own extraction reads hold at fast +0.016 ns (base) and +0.030 ns (reduced outline) where sign-off reads +0.073 and +0.065 ns. The repairs act on the flow's figures, so a pessimistic flow buys hold buffers (2,365 in the base).
     - medium
     - Compared at the 20 worst hold endpoints at fast, one corner a session (scripts/worst_paths.tcl), with the flow's extraction and with sign-off's.
     - rebuild_08: the two extractions give the same 20 endpoints and slacks to the picosecond in both outlines, so the parasitics are not the cause. In the base the one-corner reading (+0.009 ns) equals the flow's; sign-off reads +0.059 ns, 0.050 ns more, not traced further. In the reduced outline the one-corner reading finds a -0.001 ns path (port s_axi_wstrb[0] to u_regs.access_strobe[0]) that the flow's two-corner final stage hid (+0.008 ns) and sign-off passes (+0.037 ns). Open: the ECO rounds and final stage still load both corners in one session.
   * - I13
     - The rebuild records give no final worst paths.
     - low
     - ``make worst-paths`` (scripts/worst_paths.tcl) gives the three worst setup paths at slow and the worst hold endpoints at fast of a final database, with the clock arrival at each end and the location of both.
     - rebuild_08's record quotes them for both outlines, read with the flow's extraction in sessions of one corner each, not taken from the sign-off run's own reports. Closed.
