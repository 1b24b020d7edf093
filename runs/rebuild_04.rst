rebuild_04: both outlines from an empty build folder (commit e49305a)
=====================================================================

Inputs: commit e49305a, cloned alone, ``make signoff`` (base at 8 threads, reduced outline at 7 threads
beside it from the base's stitched database), each to the GDS, its full sign-off run (``--record``) and the
own checks, as in rebuild_03.

Against rebuild_03 the flow has one change: in the tree stage, right after the tree builder, every string
of single-load clock buffers (the builder's delay buffers between two branches) is moved to the place of
the cell that drives the string, before the clock wire repair and the legalization.

Before the run: what makes the late registers
---------------------------------------------

The own clock check failed on both of rebuild_03's outlines, the reduced one with a tail: about 5% of
clk's registers 0.4 to 1.2 ns after the median on the global routes. A scratch trace of each late
register's clock path on rebuild_03's reduced tree-stage database (placement estimates, slow corner
without derates, arrival at each buffer's input and output) showed the clock of u_fdi.buffer_word
(5.98 ns against a median of 5.04 ns) passing from the middle channel at y = 1,927 um through 15 of the
builder's delay buffers (delaybuf_163_clk to delaybuf_177_clk), up across the row of u_tdi.u_bank_0 to
u_fdi.u_buffer_1 to y = 3,239 um, down again to 1,924 um and up a third time, three wires of 1,317 to
1,348 um, before reaching its leaf buffer above the row::

  wire13788          sg13g2_buf_16  (1584, 1927)  in 3.119 out 3.258  net fanout 1 hpwl 1317
  delaybuf_175_clk   sg13g2_buf_16  (1569, 3258)  in 3.542 out 3.645
  wire13790          sg13g2_buf_16  (1579, 3243)  in 3.968 out 4.109  net fanout 1 hpwl 1338
  delaybuf_164_clk   sg13g2_buf_16  (1601, 1920)  in 4.393 out 4.498
  wire13781          sg13g2_buf_16  (1584, 1924)  in 4.704 out 4.848  net fanout 1 hpwl 1348
  clkbuf_leaf_20_clk sg13g2_buf_8   (1517, 3405)  in 5.144 out 5.275

The rows from y = 1,934 to 3,236 um are one placement blockage of two macro rows, 1.3 mm tall. The builder
puts its delay buffers at points of its H-tree over that blockage, and each buffer went to whichever edge
of the blockage was nearer, so that the string went to and fro. u_tdi.g_bank[4]'s registers, in the middle
channel, took their clock through the same string and two of its crossings.

Trials on rebuild_03's placed databases (9_place of both outlines), the tree stage and, where named, the
stages through the global routes with the trim; spread of clk's registers, slow / fast (ns), from
reports/clock_tree.txt and reports/clock_tune.txt. The first two rows ran at 8 and 7 threads, the rest at
4 threads, beside one another.

.. list-table::
   :header-rows: 1

   * - Tree stage variant
     - Base, tree stage
     - Base, global routes before / after the trim
     - Reduced, tree stage
     - Reduced, global routes before / after the trim
   * - rebuild_03 as run
     - 0.780 / 0.398 (603 balance buffers)
     - 0.842 / 0.432, 0.556 / 0.308
     - 1.045 / 0.563 (1,034)
     - 1.378 / 0.768, 1.307 / 0.733
   * - strings gathered at their driver (adopted)
     - 0.572 / 0.238 (555)
     - 0.792 / 0.279, 0.588 / 0.248
     - 1.018 / 0.541 (714)
     - not carried on
   * - every builder buffer moved to its subtree's least wire (a tree dynamic programme)
     - 0.577 / 0.347 (1,917)
     - 0.851 / 0.374, 0.750 / 0.374
     - 1.023 / 0.494 (1,275)
     - 1.079 / 0.528, 1.079 / 0.528
   * - the same, a move only where it saves 100 um
     - 0.896 / 0.402 (1,360)
     - not carried on
     - 1.054 / 0.507 (941)
     - 1.109 / 0.527, 1.109 / 0.527
   * - strings gathered, each clock gate at the register with the least distance to its registers
     - 0.502 / 0.219 (515)
     - 0.978 / 0.508, 0.500 / 0.391
     - 1.015 / 0.541 (714)
     - 1.349 / 0.761, 1.279 / 0.726
   * - least wire with 100 um, gates as in the row above
     - 0.761 / 0.359 (1,087)
     - 1.230 / 0.475, 1.117 / 0.476
     - 1.056 / 0.511 (925)
     - 1.105 / 0.524, 1.105 / 0.524

The least-wire placement did what it was written for: counted by the clock nets over 900 um on each
register's clock path, it left 5,101 of the reduced outline's 7,504 clk registers with no such net at all
and 43 with three or more (rebuild_03: 1,840 with four or more), and the reduced tree's late tail
went (0.5th to 99.5th percentile 0.49 ns at the tree stage, against 0.99 ns with the strings gathered;
scratch readings of the tree-stage databases). What is left of its spread
is a few groups of gated registers on the far side of a macro row from the rest of their gate's registers
(fdi_length, below u_fdi.u_gate_output, 0.8 ns after the median), which one crossing of the row keeps late
whatever the buffers do, and which no delay cell above them lets the trim take back. In the base it moved
1,700 buffers, 1,100 of them for less than 100 um of wire, the balance then needed three times the
buffers, and on the global routes the base's spread was wider than with the strings gathered.
Gathering the strings alone did not lower the count of long clock nets (64 over 900 um in the base, 62 in
rebuild_03), since the branches of the H-tree still cross; it took the string of the trace above back to
one crossing, and the base's tree came out 0.21 / 0.16 ns tighter at the tree stage, 0.05 / 0.15 ns on
the global routes before the trim and 0.06 ns tighter at fast after it, though 0.03 ns wider at slow.
Placing each gate at the register nearest all its registers did not help on the global routes. The run
takes the gathered strings, the variant best for the base, whose closure comes first; the crossing groups of the reduced outline stay a known cause, below.

The run
-------

``make signoff`` at e49305a in a clean clone from an empty build folder, base at 8 threads and the reduced
outline at 7 beside it. Both trees came out as in the trial, figure for figure (reports/clock_tree.txt:
0.572 / 0.238 ns and 1.018 / 0.541 ns), and the trim on the global routes gave the trial's 0.588 / 0.248 ns
for the base and 1.278 / 0.726 ns for the reduced outline. Wall times (s):

.. list-table::
   :header-rows: 1

   * - Stage
     - Base (8 threads)
     - Reduced (7 threads)
   * - synthesis, scan, floorplan to grid, global placement
     - 42, 3, 13, 54
     - 12, 24 (from the base's stitched database)
   * - placement repair, detailed placement
     - 174, 4
     - 173, 3
   * - tree, repair after it, chains' hold
     - 446, 205, 39
     - 441, 223, 37
   * - global routes with the clock tuning
     - 284
     - 356
   * - repair on the global routes, chains' hold and antennas
     - 508, 95
     - 591, 96
   * - detailed routing
     - 1,993
     - 2,302
   * - first and second ECO rounds, fill and views
     - 826, 860, 83
     - 1,154, 600, 99

The flow's own figures, slow corner setup WNS / TNS and hold WNS at slow / fast (ns), cell area (um2)::

  base     tree -2.259 / -107.3, -0.852 / -0.665    repaired +0.033 / 0, +0.053 / +0.025   1,017,936
           global routes -1.043 / -90.1, -0.103 / -0.043; repaired +0.103 / 0, +0.158 / +0.014   1,039,103
           routed +0.367 / 0, +0.091 / +0.036; first ECO +0.045, +0.164 / -0.005; last +0.143 / 0, +0.164 / -0.005   1,045,550
  reduced  tree -4.000 / -372.3, -0.811 / -0.623    repaired +0.010 / 0, +0.095 / -0.361   1,018,105
           global routes -1.364 / -110.2, +0.076 / -0.372; design repair -2.489 / -356.5; repaired -0.489 / -12.5, +0.085 / +0.017   1,043,995
           routed -0.844 / -17.2, -0.154 / -0.024; first ECO -0.022 / -0.039, +0.098 / +0.002; last +0.056 / 0, +0.098 / +0.013   1,055,246

No global-route overflow, no router violation and no antenna net at the end of either outline. The chain
removal took out nothing in the base and 82 + 102 cells in the reduced outline (reports/buffer_chains.txt).

Base outline: ``SIGNOFF PASS busselton_mer: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record`` (``signoff run signoff/busselton_mer.toml -j 8 --record``): setup +0.335 ns, hold +0.055 ns (fast),
clock-pin slew 116 ps at typical, port skew 0.259 ns, 26.53 mW at typical, static IR drop 0.082%, cell area
1,045,550 um2, no DRC (main rules) or LVS fault. check-four-state and check-scan-shift pass (eight chains,
3,280 shift cycles). scripts/check_clocks.py fails::

  slow: clk 7504 registers, 5.599 to 6.645 ns, skew 1.046 ns (u_interp.g_tap[3].value_i[15] to u_tdi.symbol_count[6])
  fast: clk skew 0.451 ns (u_tmcc.is_tmcc to u_tdi.g_bank[8].u_gate_read.enable)
  s_axi_aclk against clk: -0.028 ns (slow), -0.167 ns (fast), inside 0.3 ns
  SRAM short of its least advance: u_mer.u_sum_0 (0.774 ns at slow, 0.81 needed); every other inside at both corners

Against rebuild_03 (1.098 / 0.474 ns, two SRAMs short) the base is a little better, and its spread
between the 1st and 99th percentiles is 0.56 ns at slow; the skew comes from a tail of 22 registers more
than 0.8 ns after the earliest: u_tdi's symbol counters, lengths and modes (u_tdi.u_gate_symbol),
u_fdi.read_* (u_fdi.u_gate_sequence) and fdi_length[1] (u_fdi.u_gate_output).

Reduced outline: ``SIGNOFF FAIL busselton_mer_reduced (not signed off): 29 passed; failed: clocks``
(``signoff run signoff/busselton_mer_reduced.toml -j 7 --record``)::

  FAIL  clocks       15 of 16 items passed
        fail port_skew/func/slow_1p08V_125C/clk: 0.57045 ns (at most 0.5), dm_mod[0]$_DFF_PN0_/CLK at 5.758, mean 5.188; 8 of 85 port registers over

Everything else passed: frozen 4 of 4, goals 5 of 5, setup +0.278 ns, hold +0.049 ns, clock-pin slew 75 ps,
25.42 mW, IR 0.123%, cell area 1,055,246 um2, 58.4% utilization, DRC (main rules) and LVS clean.
scripts/check_outline.py passes (56.00%, 201 of 201 pins at the base's coordinates, none east) and the scan
shift passes through all eight chains. scripts/check_clocks.py fails, worse than rebuild_03::

  slow: clk skew 1.904 ns (u_tdi.g_bank[7].u_gate_read.enable to u_fdi.buffer_word[4]); fast 1.016 ns
  s_axi_aclk against clk: -0.046 ns (slow), -0.154 ns (fast)
  SRAMs short of their least advance: 11 at slow and 10 at fast, down to u_fdi.u_buffer_1 at 0.184 / 0.060 ns

Decision: rebuild_03's flow stays. Its reduced outline passes sign-off's clocks check (port skew inside
0.5 ns) and this one does not, and the base gains 0.05 / 0.02 ns of register skew, not enough to pass its
own check. Commit 0dda21c takes the string gathering out again; the flow at the head is rebuild_03's.

What the late tail is
---------------------

Traced on the base's final database (scratch script, clock path of u_tdi.symbol_count[6] from the register
up, placement of each cell in um)::

  u_tdi.symbol_count[6]          (1663, 1882)   middle channel, below the row of u_tdi.u_bank_0 to u_bank_2
  wire13627                      (1707, 1928)
  wire13628                      (1707, 3239)   one wire of 1,311 um across that row
  wire13629, wire13630           (1707, 3255), (1699, 3470)
  clkbuf_2_1_0_u_tdi.symbol_clk  (1688, 3633)
  clkbuf_0_u_tdi.symbol_clk      (1666, 3243)
  u_tdi.u_gate_symbol.u_cell     (1671, 3258)   the gate, in the band above the row
  clock_pad_* (6), delaybuf_175  (1604 to 1680, 3262 to 3326)
  clkbuf_leaf_23_clk             (1544, 3266)
  wire13529 to wire13532         (1747, 3239), (2476, 2657), (2114, 1928)   the feed of the gate, from the
                                                                            middle channel through the gap
                                                                            between macro columns

The gate serves registers on both sides of a macro row, and its subtree reaches the far side by one more
crossing after the gate. The tree stage balances on placement estimates; on the global routes these registers stood 0.33 / 0.14 ns after the median (scratch reading of the 13_global_route
database), 0.49 / 0.19 ns after the repair there (13_repair), and 0.81 ns at slow once routed. The trim on
the global routes cannot take the six pad cells above the gate out, because the gate's registers on its own
side would fall under the median. The other late groups hang from u_fdi.u_gate_sequence and
u_fdi.u_gate_output, whose registers the trials above found on both sides of a row too (their paths in this
run were not traced); the reduced outline's port registers whose skew failed sign-off (dm_mod[0] and seven
more) were not traced either.

After the run: trial of moving a delay cell below the gate
----------------------------------------------------------

Where the trim on the global routes finds a delay cell above a late register that it may not take out
because other registers below the cell would fall under the median, the trial takes the cell out all the
same and puts its delay back, as sg13g2_buf_1 cells (as many as the cell's step over a buf_1's), on every
branch below the cell that holds no late register but some register that would fall under the median; a
register that shares its leaf net with a late one gets them at its own clock pin. At most eight branches a
cell. Commit bb74a55 on the branch trim-moves-delay (not on the main line), run on rebuild_04's 12_shift
databases of both outlines through the global-route stage and the repair on the global routes, 4 threads
each. reports/clock_tune.txt::

  base     clk registers on the global routes: spread 0.792 / 0.279 ns; window up to 6.047 / 2.595 ns (median 5.751 / 2.477)
             57 late registers, 21 delay cells taken out, 12 registers left outside; predicted spread 0.436 / 0.209 ns
             3 delay cells moved below the branches without a late register, with 12 buf_1
             after the round: spread 0.500 / 0.210 ns
  reduced  clk registers on the global routes: spread 1.348 / 0.761 ns; window up to 5.478 / 2.351 ns (median 5.138 / 2.207)
             805 late registers, 37 delay cells taken out, 492 registers left outside; predicted spread 0.734 / 0.498 ns
             12 delay cells moved below the branches without a late register, with 30 buf_1
             after the round: spread 0.790 / 0.515 ns

Read again in a fresh session on the databases after the repair on the global routes (scratch reading
without derates, every clk register; spread, and in brackets the 0.5th to 99.5th percentile)::

  base     rebuild_04 0.673 (0.445) / 0.276 (0.212) ns     trial 0.636 (0.412) / 0.225 (0.193) ns
  reduced  rebuild_04 1.299 (1.278) / 0.735 (0.719) ns     trial 0.815 (0.795) / 0.526 (0.506) ns

Timing after the repair on the global routes: base +0.010 ns setup, hold +0.163 / +0.015 ns; reduced
-0.477 ns (TNS -7.6), hold +0.051 / +0.031 ns. Both were then routed (detailed routing with its antenna
round, 4 threads; routed setup +0.242 ns in the base, -0.875 ns in the reduced outline, no router
violation) and scripts/check_clocks.py was run on the routed databases with the flow's extraction at the
two corners, beside the same reading of rebuild_04's own routed databases (the ECO rounds were stopped
unfinished; in rebuild_04 they moved the base's figures by under 0.01 ns, 1.037 / 0.447 ns routed against
1.046 / 0.451 ns final)::

  base     rebuild_04 routed  skew 1.037 / 0.447 ns, u_mer.u_sum_0 0.783 ns at slow (0.81 needed)
           trial routed       skew 0.880 / 0.454 ns, every SRAM inside its window; latest u_fdi.read_mode[0] and read_mod[2]
  reduced  rebuild_04 routed  skew 1.904 / 1.017 ns, 11 SRAMs short
           trial routed       skew 1.609 / 0.956 ns, 11 SRAMs short (u_pilot.u_history 0.010 / 0.067 ns); latest u_fdi.buffer_word[4]

The trial takes the base's slow skew to 0.88 ns, 0.08 ns from the bar, and leaves its fast skew where it
was; it does not rescue the reduced outline, whose spread grows from 0.82 ns on the global routes to 1.61 ns
routed, at u_fdi.buffer_word and the other groups at the east macros' pins. It sits on top of the string
gathering that the main line has taken out, and is the base's next attempt, to be judged with the ECO
rounds and in a full rebuild; for the reduced outline the growth from the global routes to the routed
database at the east macros is the cause to take up first.

Layouts, drawn from the GDS of each outline (flow/gds_picture.py): runs/rebuild_04.png (base) and
runs/rebuild_04_reduced.png (reduced outline). The sign-off runs wrote runs/signoff.csv in the run's clone;
the committed runs/signoff.csv stays rebuild_03's, the adopted run.
