rebuild_08: repeater distance, shared tie cells and a lighter clock tree (commit ebff0a1)
========================================================================================

Inputs: commit ebff0a1 on main, cloned alone, ``make signoff`` (base at 8 threads, reduced outline at 7
threads beside it from the base's stitched database), each to the GDS, its full sign-off run
(``--record``) and the own checks, as in rebuild_03 to rebuild_07.

The flow is rebuild_07's with four changes, each traced below on trial databases before the run:

* Design repair at placement and on the global routes leaves a wire of up to 1,120 um without a buffer
  (the repeater distance of the flow's signal wire values, specification, Repeaters and tie cells), where
  it cut at 400 um.
* One tie cell serves up to eight constant pins whose own tie cells stand within 40 um (flow/repair.tcl,
  share_tie_cells in flow/common.tcl).
* Clock wires between two buffers are cut at the clock trunk's repeater distance, 770 um, where they were
  cut at 500 um (flow/cts.tcl).
* Two resizes in the tree stage, before balancing (flow/clock_procs.tcl): the inner members of the tree
  builder's delay strings become sg13g2_buf_2, and each sg13g2_buf_16 clock buffer whose net loads at most
  0.15 pF becomes sg13g2_buf_8.

Trials
------

All on one base placement: the stages up to 7_global_place at the head (commit 72a08ce, 8 threads) in a
scratch build folder, then the placement repair with tie sharing and a first repeater distance (990 um,
Metal2's figure for sg13g2_buf_4), detailed placement, and each trial's tree stage from that 9_place
(scratch folders, 5 to 8 threads). Figures from each trial's reports/clock_tree.txt (placement estimates,
no derates); the clock power is an estimate of this project's own, not sign-off's: OpenSTA's report_power
(group Clock) at typical on the tree stage's database, placement parasitics, propagated clocks and the
tool's default activity for data and enables, in a session of its own (same script for every row).

Placement repair (scripts/added_cells.py, 8_repair against the scan-inserted netlist, base):

.. list-table::
   :header-rows: 1

   * - Placement repair
     - Long-wire buffers
     - Fanout buffers
     - Tie cells
     - Cells added
     - Their area
   * - head flow (400 um, one tie a pin)
     - 5,383
     - 5,414
     - 2,228
     - 13,486
     - 156,859 um2
   * - 990 um, ties shared within 20 um
     - 2,681
     - 5,414
     - 566
     - 9,146
     - 92,954 um2

Tree stage:

.. list-table::
   :header-rows: 1

   * - Trial
     - clk mean, slow / fast (ns)
     - Spread, slow / fast (ns)
     - Balance buffers
     - Clock power estimate
   * - head flow
     - 5.596 / 2.407
     - 0.447 / 0.210
     - 578
     - 17.6 mW
   * - builder's ``-delay_buffer_derate 0``, then 0.01
     - stopped: the builder still put in 246 delay buffers
     -
     -
     -
   * - builder's ``-distance_between_buffers 500``
     - stopped: first balance target 5.778 ns against 5.687
     -
     -
     -
   * - clock wires cut at 1,000 um
     - 5.004 / 2.169
     - 0.560 / 0.270
     - 704
     - 16.0 mW
   * - 1,000 um and the builder's ``-no_insertion_delay``
     - 3.543 / 1.553
     - 1.323 / 0.815
     - 2,162
     - not read
   * - delay strings' inner members sg13g2_buf_2, 500 um
     - 5.711 / 2.428
     - 0.497 / 0.261
     - 759
     - 15.7 mW
   * - the same at 800 um
     - 5.218 / 2.226
     - 0.513 / 0.280
     - 750
     - 14.6 mW
   * - the flow of this run (strings, light sg13g2_buf_16 made sg13g2_buf_8, 770 um)
     - 5.324 / 2.228
     - 0.405 / 0.227
     - 1,164
     - 12.5 mW

The builder (``clock_tree_synthesis``) takes its root buffer, sg13g2_buf_16, for its latency-balancing
delay strings (246 buffers in the base) and for 1,095 of the gated subtrees' level buffers, and
``repair_clock_nets`` at 500 um cut the root chain from the north pin, 4.6 mm to the tree's root at the
array's middle, into nine sg13g2_buf_16 (1.76 ns at slow). At typical, sg13g2_buf_16 takes 0.143 pJ of
internal energy a cycle against 0.019 pJ for sg13g2_buf_2 and 0.072 pJ for sg13g2_buf_8, and gives about
the same delay into a single load of its own size (the kit's Liberty), so a string member that drives only
the next member is made sg13g2_buf_2, and a sg13g2_buf_16 that drives at most 0.15 pF is made sg13g2_buf_8.
The second resize takes the tree's area at 12_shift from 85,698 um2 to 60,516 um2 and adds about 400
balance buffers, since the buf_8 levels differ more from one another than the buf_16 levels did.

The continuation of the last trial through the tree repair, the chains' hold and the global routes (8
threads) gave 13_timing at setup +0.056 ns, no overflow, cell area 936,582 um2, and 15,223 cells added
(long wires 2,985, fanout 5,406, hold 2,175, clock trees 3,346, tie cells 566), before the rise of the
repeater distance to 1,120 um and of the tie reach to 40 um that the run takes.

Where clk's insertion delay goes
--------------------------------

Traced on the last trial's tree stage (clock paths at slow, placement estimates), the register at the
median (5.57 ns) is reached through the root chain (1.57 ns to the root buffer at the array's middle,
2,051 / 1,927 um), a ten-member delay string below the root's first level (1.3 ns), three more tree
levels, three balance buffers, the clock gate and its subtree. Every register's path carries some of the
builder's delay strings or of the flow's balance buffers: of the 7,504 registers, 36 have no delay string
above them (the frequency deinterleaver's output registers fdi_*), 1% less than 0.34 ns and half more
than 1.9 ns. The 36 define the tree's latency on their own route: from the north pin down to the root at
the array's middle, 1.3 mm back north to their gate (u_fdi.u_gate_output at 1,584 / 3,247 um) with nine
balance buffers above it, and 1.3 mm south again across two macro rows to the registers at y = 1,927 um.
The least insertion delay that the outline allows (specification, Clock plan) is 2.53 ns, so about 2.8 ns
of the 5.3 ns is the tree's own structure: its root at the array's middle, the gated branches that cross
the macro rows twice, and the balancing to the latest of them. A tree built to 4.0 ns needs its root
chain and gates placed along a designed trunk, not the builder's H-tree from the middle.

The run
-------

``make signoff`` at ebff0a1 in a clean clone from an empty build folder, base at 8 threads and the reduced
outline at 7 beside it, 18:14 to 20:10 UTC (1 h 56 min, the sign-off runs and own checks included). Wall
times (s), base / reduced: synthesis 30, global placement 34, placement repair 101 / 102, tree 281 / 237,
repair after it 99 / 103, chains' hold 23 / 23, global routes with the clock tuning 661 / 176, repair on the
global routes 212 / 218, chains' hold and antennas 63 / 52, detailed routing 1,630 / 1,873, ECO rounds 722
and 675 / 1,101 and 418, fill and views 66 / 70. The base's global-route stage took 661 s against 176 s
for the reduced outline because its trim took out 207 delay cells (reports/clock_tune.txt).

Tie cells (logs/8_repair.log, both outlines): 2,107 tie-low pins on 264 cells and 119 tie-high pins on
48 cells, 312 in all against 2,228. Repeater distance 1,120 um, clock repeater distance 770 um.

The tree stage (reports/clock_tree.txt): clk 5.334 / 2.231 ns mean at slow / fast, spread 0.510 / 0.236 ns,
1,116 balance buffers in the base; 4.827 / 2.018 ns, 0.916 / 0.546 ns, 560 in the reduced outline. 143
and 123 string members made sg13g2_buf_2, 1,175 and 1,147 sg13g2_buf_16 made sg13g2_buf_8. On the global
routes the trim took the base's spread from 1.158 / 0.688 to 0.774 / 0.543 ns and the reduced outline's
from 1.162 / 0.664 to 1.118 / 0.606 ns (485 registers it could not bring in).

Slow corner setup WNS / TNS and hold WNS at slow / fast (ns), cell area (um2), from the flow's own
extraction (reports/figures.txt)::

  base     routed     -0.394 / -8.967, -0.211 / -0.099   router violations 0, antenna nets 7    932,456
           first ECO  +0.118 / 0, +0.023 / +0.009       471 nets rerouted, antenna nets 0     936,033
           last ECO   +0.118 / 0, +0.030 / +0.009       16 nets rerouted                       936,132
  reduced  routed     +0.463 / 0, -0.041 / -0.031       router violations 0, antenna nets 3    924,658
           first ECO  +0.094 / 0, +0.031 / +0.008       400 nets rerouted                      927,427
           last ECO   +0.134 / 0, +0.031 / +0.008       8 nets rerouted                        927,470

Base outline: ``SIGNOFF PASS busselton_mer: 28 passed; not applicable: lock, frozen, rebuilt, levels,
faults, record`` (``signoff run signoff/busselton_mer.toml -j 8 --record``): setup +0.312 ns, hold
+0.059 ns, clock-pin slew 99 ps at typical, port skew 0.424 ns (bar 0.5), 21.18 mW at typical on the
workload run (clock 8.26, macros 7.20, sequential 3.71, combinational 2.01), static IR drop 0.067%,
51.3% utilization, cell area 936,132 um2, DRC (main rules) and LVS clean, no antenna net. The lock check
had nothing to judge in the clone (no lock beside it). check-four-state and check-scan-shift pass.

Reduced outline: ``SIGNOFF PASS busselton_mer_reduced: 29 passed; not applicable: lock, rebuilt, levels,
faults, record``: frozen 4 of 4, setup +0.347 ns, hold +0.037 ns, clock-pin slew 86 ps, port skew
0.309 ns, 20.75 mW (clock 7.85, macros 7.20), IR 0.076%, 57.4% utilization, cell area 927,470 um2, DRC
(main rules) and LVS clean. check-outline (56.00%, pins at the base's coordinates) and check-scan-shift
pass.

Against rebuild_07: clock power 12.61 -> 8.26 mW (base, -35%) and 11.56 -> 7.85 mW (reduced, -32%);
total power 25.64 -> 21.18 and 24.62 -> 20.75 mW; cell area 1,047,803 -> 936,132 and 1,048,299 -> 927,470
um2; setup +0.364 -> +0.312 and +0.206 -> +0.347 ns; hold +0.073 -> +0.059 and +0.065 -> +0.037 ns; port
skew 0.222 -> 0.424 and 0.251 -> 0.309 ns, both within the 0.5 ns bar.

Cells added after scan insertion (scripts/added_cells.py, reports/added_cells.txt), base / reduced::

  long wires        2,904 / 2,795    (rebuild_07: 6,434 / 6,420)
  fanout limit      5,441 / 5,440    (5,405 / 5,431)
  slew and cap        221 / 284      (209 / 267)
  timing repair       272 / 342      (260 / 355)
  hold              2,300 / 2,055    (2,365 / 2,310)
  ports               192 / 192
  clock trees       3,147 / 2,695    (2,788 / 2,878)
  antenna diodes      368 / 248      (121 / 111)
  tie cells           314 / 314      (2,228 / 2,228)
  other                 4 / 0
  total            15,163 / 14,365   (20,002 / 20,192)

The base misses the 15,000 target by 163 cells. The longer repeater distance put 247 more antenna diodes
into the base's ECO rounds (longer unbuffered runs on one layer collect more metal per gate), and the
lighter clock tree 359 more clock-tree cells (mostly balance buffers); together they take back most of what the tie cells and the
long-wire buffers gave. Neither was traded against the other in this run.

The own clock check (scripts/check_clocks.py on the final databases) fails on both, as in every rebuild::

                      register skew slow / fast   SRAMs short of their least advance   s_axi_aclk from clk
  base     rebuild_07   0.900 / 0.532 ns            3                                   +0.241 / -0.029 ns
           rebuild_08   0.824 / 0.426 ns            11 (u_mer.u_sum_0 0.435 / 0.173,    +0.337 / +0.048 ns
                                                    u_tmcc.u_prev 0.416 / 0.169 ns)
  reduced  rebuild_07   0.924 / 0.464 ns            3                                   +0.205 / -0.024 ns
           rebuild_08   0.889 / 0.448 ns            4 (u_fdi.u_buffer_1 0.476 / 0.200)  +0.304 / +0.098 ns

Register skew is closer to its bars in both outlines, but more SRAMs fall short of their advance in the
base, and s_axi_aclk's registers stand just over 0.3 ns after clk's mean at slow in both: the SRAM taps and
s_axi_aclk's root chain are sized against tree delays that the resizes changed.

clk's mean register arrival at slow on the final database (scripts/check_clocks.py): 5.392 ns in the base
(rebuild_07's hand-off SDC: 5.387) and 4.545 ns in the reduced outline (4.816); the hand-off SDC states
5.344 / 3.432 / 2.356 ns (slow / typical / fast) in the base and 4.497 / 2.862 / 1.942 ns in the reduced
outline. The 4.0 ns target is not met (Where clk's insertion delay goes, above).

Worst paths
-----------

Read on each final database with the flow's own extraction, one corner a session
(``make worst-paths``, scripts/worst_paths.tcl). Clock arrivals are the launching register's late (setup)
or early (hold) arrival and the capturing register's other one, in ns; locations in um from the die's
lower left corner; channel 1 runs from about y = 3,200 to 3,950 um.

Base, setup at slow::

  slack   launch / capture   start -> end
  0.118   5.959 / 4.944      u_regs.access_address[3] (1,839.8, 3,832.9) -> cfg_coefficients[195]/D (1,547.5, 3,753.5)
  0.137   5.959 / 4.943      u_regs.access_address[3] -> cfg_coefficients[198]/D (1,462.6, 3,746.0)
  0.158   5.959 / 4.938      u_regs.access_address[3] -> cfg_coefficients[199]/D (1,455.4, 3,855.6)

Base, hold at fast::

  0.009   2.178 / 2.547      u_pilot.input_q[1] (1,583.5, 3,598.6) -> u_tracker.bin_q[12]/SCD (1,579.7, 3,575.9)
  0.011   2.184 / 2.506      u_pilot.input_q[2] (1,625.3, 3,666.6) -> u_tracker.bin_i[4]/SCD (1,621.0, 3,655.3)
  0.012   2.154 / 2.521      eq_tag[57] (1,684.3, 3,919.9) -> u_mer.carrier[7]/D (1,703.5, 3,916.1), beside u_mer.u_sum_0

Reduced outline, setup at slow::

  0.134   5.019 / 4.051      u_regs.access_address[5] (1,712.2, 3,825.4) -> cfg_coefficients[82]/D (1,366.6, 3,855.6)
  0.160   5.019 / 4.079      u_regs.access_address[5] -> cfg_coefficients[42]/D (1,363.7, 3,851.8)
  0.187   5.019 / 4.045      u_regs.access_address[1] (1,662.7, 3,844.3) -> cfg_coefficients[178]/D (1,258.1, 3,704.4)

Reduced outline, hold at fast::

  -0.001  - / 2.235          port s_axi_wstrb[0] (393.6, 4,599.9) -> u_regs.access_strobe[0]/D (1,695.8, 3,810.2)
                             (start read again after the script was corrected to name a port as start)
  0.008   1.773 / 2.123      sum_address[1] (1,674.2, 3,836.7) -> u_mer.sum_word[0]/D (1,690.1, 3,866.9)
  0.031   1.731 / 2.095      eq_tag[45] (1,601.3, 3,572.1) -> event_mer_done/D (1,644.0, 3,753.5)

All of them lie in channel 1. The setup paths are crossings from s_axi_aclk (the register file's address
register, late at 5.0 to 6.0 ns) to clk registers that capture 1.0 ns earlier; the 0.84 ns of setup
uncertainty between the clocks and that 1.0 ns are most of what they spend.

Hold: the flow against sign-off
-------------------------------

Sign-off reads hold +0.059 ns (base) and +0.037 ns (reduced outline); the flow's final stage, which loads
both corners in one session, reads +0.009 and +0.008 ns. Three readings of the 20 worst hold endpoints at
fast, each in a session with the fast corner alone:

* With the flow's extraction and with sign-off's own fast extraction (its parasitics/fast_1p32V_m40C.spef),
  the 20 endpoints, their order and their slacks are identical to the picosecond in both outlines. The
  parasitics are not the cause.
* In the base, the one-corner session reads +0.009 ns, as the two-corner final stage did. Sign-off's
  +0.059 ns is 0.050 ns more, exactly the hold uncertainty within clk; the setup figures differ by 0.194 ns
  (+0.118 against +0.312). What sign-off does differently was not read: its analysis is its own.
* In the reduced outline the one-corner session finds the path from the port s_axi_wstrb[0] into
  u_regs.access_strobe[0]/D at -0.001 ns,
  which the two-corner final stage did not show (its worst, +0.008 ns, is the second endpoint here). This
  is the trap that the sign-off command's notes name for hand-off views: with several corners loaded, the
  fast view takes delays that are not its own. Sign-off passes that path. The flow's ECO rounds and final
  stage still load both corners in one session; splitting them is not done in this run.

The flow repairs hold to its own margins (repair_timing -hold_margin 0.03 to 0.05 ns) on its own reading,
which sign-off reads 0.050 ns higher in the base, so part of the flow's hold buffers (2,300 in the base)
buy slack that sign-off does not ask for. Lowering the margins was not tried, since the reduced outline's
one-corner reading shows that the flow's own final figure can also be optimistic.

Clock power
-----------

scripts/clock_power.py on each final database splits sign-off's clock power (its power/instances.tsv, the
workload run at typical) by part of the tree, the switching power of each tree cell divided by its output
net's load (wire capacitance from the flow's nominal extraction, pin capacitance from the kit's typical
Liberty); the parts add up to sign-off's clock figure to the microwatt::

                            base: cells   mW      reduced: cells   mW
  tree above the gates            769   6.563              732   6.189
  gated subtrees (177 / 176 gates) 2,697 1.400            2,272  1.368
  register clock pins                   0.287                    0.287
  SRAM clock pins                       0.008                    0.008
  clock in all                          8.258                    7.852

The same breakdown of rebuild_07 was not made: its databases are no longer kept, and rebuilding them
takes a full run. Its sign-off figure (12.61 / 11.56 mW) is the only one
before. The trials' estimates (Trials, above) show where the difference came from: the delay strings and
the gated subtrees' sg13g2_buf_16 levels.

Of clk's 7,504 register clock pins, 7,159 (95.4%) sit under a clock gate; of s_axi_aclk's 98, 82. Each
gate's enable activity on the workload run, as the share of clock cycles that it passes (its switching
power over its output net's load at 1.2 V and the clock's frequency): of the base's 177 gates, 110 pass
under 1% of the cycles, the median 0.3%, and five over half (u_equalizer's operand gates 0.92 and 0.83,
u_tracker.u_prbs power 0.89, u_pilot.u_history 0.54, u_tracker.u_mapper divide 0.53).

The 345 clk registers without a gate, with their outputs' changes per slot (11 cycles) on the workload run
(sign-off's activity), fall in two groups. Changing at most once per slot, and so candidates for a gate:
the configuration and event registers (cfg_*, event_*, u_regs.*), u_mer.use_param (22, no change on the
run), u_tdi.g_bank (27, no change), u_mer.sum_word and sweep_word (11 each, at most 0.34), u_mer's
modulation registers, u_pilot.clear_address (10, 0.05), the reset synchronizers and the flags of the
stage handshakes (most under 0.4). Changing more often, so a gate would save nothing: u_equalizer's
partial sums (49, up to 5.0), slot_phase (4, up to 10), history_address and u_pilot.memory_address (10
each, up to 8.1 and 6.4), table_read_data (16, up to 1.9) and the valid flags that follow each bin (1.9).
All register clock pins together take 0.287 mW, so gating the candidates would save at most a part of
that and of their leaves; no RTL change was made.

Placement density by region
---------------------------

scripts/density_regions.py, standard-cell area over free area, on the placed (9_place) and final
databases:

.. list-table::
   :header-rows: 1

   * - Region
     - Base, placed
     - Base, final
     - Reduced, placed
     - Reduced, final
   * - West stripe
     - 2.9%
     - 3.2%
     - 0.8%
     - 0.9%
   * - Channel 1
     - 27.9%
     - 31.9%
     - 31.4%
     - 35.3%
   * - Channel 2
     - 12.1%
     - 14.3%
     - 15.3%
     - 17.4%
   * - Channel 3
     - 5.2%
     - 6.0%
     - 5.3%
     - 6.4%
   * - Rest of the array
     - 7.9%
     - 8.5%
     - 8.0%
     - 8.5%

Channel 1 takes 7,854 of the base's added cells at the end (8,056 in the reduced outline); no region is
more than 36% full.

Hand-off and release
--------------------

``make handoff`` and ``make reduced-handoff`` in the run's clone, on its final databases, wrote every view
and their checks passed (build/*/handoff/checks.txt), each timing view in a session with its own corner
alone. ``make check-pin-order``: the 64 west, 117 north and 20 south pins identical in the two pin tables;
``make pin-order`` wrote doc/pin_order.rst unchanged. The hand-off SDC states mean arrivals of
5.344 / 3.432 / 2.356 ns for clk and 5.697 / 3.557 / 2.414 ns for s_axi_aclk at slow, typical and fast in
the base, 4.497 / 2.862 / 1.942 and 4.820 / 3.018 / 2.051 ns in the reduced outline (doc/integration.rst).

``signoff run --release`` on each level, on rebuild_08's databases in the run's clone, after the runs above
had written runs/signoff.csv, side by side (``-j 8`` and ``-j 7``):

* busselton_mer: ``SIGNOFF PASS busselton_mer: 29 passed; not applicable: lock, frozen, rebuilt, levels,
  faults``; the record check compared the 16 recorded figures and passed. The kit's extra DRC rules were
  not run (a release of over 10,000 cells, as the command notes).
* busselton_mer_reduced: ``SIGNOFF PASS busselton_mer_reduced: 30 passed; not applicable: lock, rebuilt,
  levels, faults``, with frozen, goals and record among the passed checks.

Neither release run judges the project's own clock check, which fails on both outlines as above. The lock
check had nothing to judge in the clone; ``signoff lock`` passes in the project's checkout.

Decision
--------

Adopted: both outlines pass sign-off, clock power falls by a third in both, cell area by 11%, and the
own clock check's register skew comes closer to its bars in both, though more SRAMs fall short of their
advance in the base. Not met from this run: the base's added cells (15,163 against 15,000), clk's mean
arrival (5.39 / 4.55 ns against 4.0), the designed trunk across the macro array (not attempted), and the
own clock check. The README's figures, runs/signoff.csv and the hand-off views come from this run.

Layouts, drawn from the GDS of each outline (flow/gds_picture.py): runs/rebuild_08.png (base) and
runs/rebuild_08_reduced.png (reduced outline).
