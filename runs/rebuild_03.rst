rebuild_03: both outlines from an empty build folder (commit b19bb3a)
=====================================================================

Inputs: commit b19bb3a, cloned alone, ``make signoff``: the base outline's stages through global placement
at 8 threads, then the base (8 threads) and the reduced outline (7 threads, from the base's stitched
database) side by side, each to the GDS, its full sign-off run (``--record``) and the own checks. The two
thread counts fill the build machine's 15 cores. Three earlier starts of the same target stopped, as below.

Against rebuild_02 (base) and rebuild_01 (reduced), the flow has three changes:

* the repair stages remove chains of six or more setup-repair buffers and repair again
  (runs/reduced_01.rst);
* on the global routes, before the SRAM tuning, clk's late registers are brought into a window of 0.45 ns
  at slow and 0.20 ns at fast above the 0.5th percentile of the arrivals, by taking out the tree stage's
  delay cells above them (clock plan; the trial below);
* where the legalization after the tree stage's clock wire repair fails within the default reach, it runs
  again with a reach of 3,000 sites and 300 rows (the first three starts below).

Before the run
--------------

Trial of the register trim, on rebuild_02's 12_shift database at commit 799e151's global-route stage
(7 threads; the stage's timing figures came out identical to rebuild_02's at 12 threads: -1.047 ns,
TNS -105.0, hold -0.042 / -0.039 ns, no overflow). reports/clock_tune.txt, with the trial's window of
0.50 / 0.25 ns::

  clk registers on the global routes: spread 0.842 / 0.432 ns; window up to 6.023 / 2.622 ns (median 5.663 / 2.448)
    61 late registers, 13 delay cells taken out, 40 registers left outside; predicted spread 0.532 / 0.300 ns
    after the round: spread 0.556 / 0.308 ns

The 40 registers left outside are the 40 coefficient registers below u_regs.g_coefficient[21]'s gate
(6.064 ns at slow), whose delay cells also serve registers below the median. Each register's growth from
the global routes (rebuild_02's 13_repair database, scratch measurement without derates) to the routed
database (scripts/check_clocks.py on rebuild_02's final extraction) spread over 0.34 ns at slow and 0.19 ns
at fast between the 1st and 99th percentiles, with the largest growth (0.52 ns at slow) at
u_fdi.read_address and its neighbours below u_fdi.u_gate_sequence, whose gate is fed across the 1.38 mm
gap between macro columns. Adding each register's rebuild_02 growth to its arrival after the trial's trim
predicts a routed spread of 0.78 ns at slow and 0.43 ns at fast; the window was then set to the bar less
that growth spread, 0.45 / 0.20 ns, for the run.

First start, at commit 799e151 (8 and 7 threads): the reduced outline's tree stage stopped in the
legalization after the clock wire repair::

  [INFO DPL-0034] Detailed placement failed on the following 1 instances:
  [INFO DPL-0035]  delaybuf_1_s_axi_aclk
  [ERROR DPL-0036] Detailed placement failed.

In the reduced outline s_axi_aclk's registers stand in channel 1, and the tree builder put the delay
buffers of its root between the north pin and those registers. The stage run again in a scratch folder on
that start's placement with the legalizer's reach widened to 3,000 sites and 300 rows completed (largest
move 2,050 um, eleven clk balance rounds). The change was committed as be8536a and the run started again
from an empty build folder; the base had finished its tree and chains' hold stages in the first start.

Second start, at commit be8536a (8 and 7 threads), stopped by hand after the global-route stage of both
outlines. The base's tree came out unlike rebuild_02's (reports/clock_tree.txt)::

  clk        slow registers  7504  insertion mean 5.848  min 5.724  max 7.266  skew 1.542 ns
  clk        fast registers  7504  insertion mean 2.535  min 2.436  max 3.240  skew 0.805 ns

against 0.780 / 0.398 ns in rebuild_02; repair after the tree left setup at -0.043 ns and hold at -0.395 /
-0.736 ns (rebuild_02: met). On the global routes (reports/clock_tune.txt)::

  clk registers on the global routes: spread 2.501 / 1.381 ns; window up to 6.233 / 2.704 ns (median 5.936 / 2.558)
    1080 late registers, 81 delay cells taken out, 1036 registers left outside; predicted spread 2.501 / 1.381 ns

882 of the late registers were u_tdi's, up to 8.23 ns at slow. The latest, u_tdi.symbol_frame, hangs from
u_tdi.u_gate_symbol, which stood in the gap between macro columns 2 and 3 at (2488, 2620) um with its
registers in channels 1 and 2; its branch runs west to x = 815 um, east to 2476 um and back to 1699 um
through wire buffers of the clock wire repair, and the trim cannot take that back. The reduced outline's
tree at 7 threads spread 1.81 / 0.97 ns at the tree stage and 1.71 / 1.12 ns on the global routes (1.64 / 1.13 ns after the trim, which took out 15 cells).

Third start, at commit efec68b, with the base at 12 threads, stopped by hand after the tree stage: the
base's figures after the tree were the second start's to the last digit (setup -3.588 ns, TNS -143.684,
hold -1.545 / -0.866 ns), not rebuild_02's (-2.342 ns, -112.946, -0.822 / -0.651), so the thread count was
not the cause. Of the flow changes since rebuild_02, the chain removal took nothing out of the base
(reports/buffer_chains.txt: none of six or more at placement or after the tree), which leaves the wider
legalization reach: it places every cell differently, not only the one that failed, and the tree
built on that placement is the one above. Commit b19bb3a runs the wider reach only where the default
legalization fails (the reduced outline) and returns to 8 and 7 threads.

Stage times
-----------

Wall times of each stage (s), with both outlines running side by side from the base's global placement on:

.. list-table::
   :header-rows: 1

   * - Stage
     - Base (8 threads)
     - Reduced (7 threads)
   * - synthesis, scan, floorplan to grid
     - 47, 2, 12
     - (base's)
   * - floorplan to grid of the reduced outline
     - 
     - 14
   * - global placement
     - 71
     - 33
   * - placement repair, detailed placement
     - 214, 6
     - 221, 5
   * - tree
     - 479
     - 499
   * - repair after the tree, chains' hold
     - 199, 37
     - 210, 36
   * - global routes with the clock tuning
     - 212
     - 279
   * - repair on the global routes, chains' hold and antennas
     - 274, 94
     - 570, 101
   * - detailed routing
     - 2,170
     - 2,719
   * - first and second ECO rounds
     - 1,377, 417
     - 1,068, 1,120
   * - fill and views
     - 80
     - 89

The base took 95 minutes from the start to its GDS.

Base outline
------------

.. list-table:: Flow figures (slow corner unless named; the flow's own estimates and extraction)
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold WNS, slow / fast (ns)
     - Cell area (um2)
   * - tree, before repair (as rebuild_02)
     - -2.342 / -112.9
     - -0.822 / -0.651
     - 989,570
   * - after repair (as rebuild_02)
     - +0.033 / 0
     - +0.081 / +0.033
     - 1,018,281
   * - global routes, before repair (no overflow; as rebuild_02)
     - -1.047 / -105.0
     - -0.042 / -0.039
     - 1,018,444
   * - after repair on the global routes
     - +0.135 / 0
     - +0.062 / +0.025
     - 1,039,310
   * - routed and extracted (no router violation, 2 antenna nets)
     - +0.393 / 0
     - +0.006 / +0.023
     - 1,040,001
   * - first ECO round, start (own extraction)
     - +0.406 / 0
     - +0.008 / -0.186 (TNS -11.1)
     - 1,040,001
   * - first ECO round
     - -0.045 / -0.200
     - +0.158 / +0.015
     - 1,046,617
   * - second ECO round (43 nets rerouted, no router violation, no antenna net)
     - +0.111 / 0
     - +0.167 / +0.019
     - 1,046,961

Up to the global routes the base's figures are rebuild_02's to the last digit: the chain removal found no
chain of six or more (reports/buffer_chains.txt), and the tree stage's legalization succeeded within the
default reach. The trim on the global routes (reports/clock_tune.txt)::

  clk registers on the global routes: spread 0.842 / 0.432 ns; window up to 5.973 / 2.572 ns (median 5.663 / 2.448)
    90 late registers, 18 delay cells taken out, 69 registers left outside; predicted spread 0.532 / 0.300 ns
    after the round: spread 0.556 / 0.308 ns

No SRAM clock left its tuning window on the global routes, and s_axi_aclk's root chain lost one buffer.
The repair stage's fresh session on the same database read a spread of 0.741 / 0.308 ns (scratch
measurement on 13_repair without derates), with u_tdi's symbol registers back at 6.25 ns at slow, and the
routed spread grew from there; why the trimmed group came back between the two sessions (the stored global
routes of the nets that the trim merged are one candidate) was not traced. Each register's growth from
13_repair to the routed database spread over 0.33 ns at slow (1st to 99th percentile; largest 0.57 ns at
u_fdi.read_address, below u_fdi.u_gate_sequence) and 0.19 ns at fast, as in rebuild_02.

scripts/check_clocks.py on the final database and its extraction::

  clk               7504    5.654    5.923    6.751    1.098  u_tmcc.previous_word[3]$_DFF_PN0_, u_tdi.symbol_length[0]$_DFF_PN0_
  s_axi_aclk          98    5.586    5.646    5.697    0.111  u_regs.u_slave.slave_error$_DFFE_PN0P_, u_regs.access_strobe[0]$_DFF_P_
  s_axi_aclk registers against clk: -0.277 ns (limit 0.3 ns)
  FAIL: slow: clk register skew 1.098 ns, over 0.8 ns
  FAIL: slow: u_pilot.u_history.u_macro clock is only 0.762 ns ahead of its earliest register, under 0.81 ns
  FAIL: fast: clk register skew 0.474 ns, over 0.4 ns
  FAIL: fast: u_pilot.u_history.u_macro clock is only 0.311 ns ahead of its earliest register, under 0.33 ns
  FAIL: fast: u_tmcc.u_prev.u_macro clock is only 0.261 ns ahead of its earliest register, under 0.32 ns

Against rebuild_02 the register skew fell from 1.250 / 0.515 ns to 1.098 / 0.474 ns; the earliest and latest
registers are the same groups (u_tmcc.previous_word at the previous-cell store, u_tdi's symbol registers),
and the same two SRAMs stay short of their least advance by up to 0.06 ns.

Cells added after scan insertion, by cause (scripts/added_cells.py on the final database): long wires 6,359
(120,320 um2), fanout limit 5,403 (40,748), clock trees 2,816 (85,540), hold 2,396 (39,126), of which 11 drive
an SRAM pin, tie cells 2,228 (16,170), the rest 789 (7,596); 19,991 cells and 309,500 um2 in all.

Sign-off run (``signoff run signoff/busselton_mer.toml -j 8 --record``, 46 minutes beside the reduced
outline's flow; ``make signoff`` then ran the own checks: four-state and scan shift pass, the clock check
fails as above)::

  PASS  electrical   19 of 19 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          13 of 13 items passed
  SIGNOFF PASS busselton_mer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Main figures of the sign-off runs (runs/signoff.csv)
   :header-rows: 1

   * - Figure
     - Base, rebuild_03
     - Reduced, rebuild_03
     - Base, rebuild_02
   * - worst setup / hold slack (ns)
     - +0.315 / +0.054
     - +0.305 / +0.060
     - +0.290 / +0.056
   * - clk latency (mean, slow), skew, port skew (ns)
     - 5.87, 1.10, 0.19
     - 5.35, 1.94, 0.40
     - 5.77, 1.25, 0.27
   * - clock-pin slew at typical, worst
     - 117 ps
     - 88 ps
     - 118 ps
   * - cell area (um2), placed cells, utilization
     - 1,046,961; 51,777; 52.1%
     - 1,058,378; 52,779; 58.4%
     - 1,050,093; 51,984; 52.1%
   * - power at typical (workload run)
     - 26.34 mW (clock 13.32, macros 7.20)
     - 25.51 mW (clock 12.41, macros 7.20)
     - 26.34 mW (clock 13.33, macros 7.20)
   * - static IR drop
     - 0.116%
     - 0.129%
     - 0.116%
   * - DRC (main rules), LVS, antenna, router violations
     - clean, clean, none, 0
     - clean, clean, none, 0
     - clean, clean, none, 0

``make handoff`` on the base's final database wrote every view and its checks passed; its SDC states mean
arrivals of 5.869 / 3.823 / 2.677 ns for clk and 5.612 / 3.517 / 2.400 ns for s_axi_aclk at slow, typical and
fast.

Reduced outline
---------------

.. list-table:: Flow figures (slow corner unless named; the flow's own estimates and extraction)
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold WNS, slow / fast (ns)
     - Cell area (um2)
   * - tree, before repair
     - -3.891 / -366.7
     - -0.863 / -0.615
     - 988,173
   * - after repair
     - -0.027 / -0.074
     - +0.057 / -0.359
     - 1,020,228
   * - global routes, before repair (no overflow)
     - -1.154 / -128.3
     - +0.006 / -0.372
     - 1,020,359
   * - after repair on the global routes
     - -0.519 / -23.9
     - +0.069 / -0.028
     - 1,047,299
   * - routed and extracted (no router violation, no antenna net)
     - -0.798 / -16.1
     - -0.079 / -0.001
     - 1,047,789
   * - first ECO round, start (own extraction)
     - -0.305 / -2.6
     - -0.144 / -0.312 (TNS -50.7)
     - 1,047,789
   * - first ECO round (1,279 nets rerouted)
     - -0.026 / -0.107
     - +0.120 / -0.007
     - 1,058,214
   * - second ECO round (58 nets rerouted, no router violation, no antenna net)
     - +0.094 / 0
     - +0.128 / -0.010
     - 1,058,378

The chain removal took out 82 cells in three chains at placement (49, 24 and 9 long) and 90 in five after
the tree (46, 22, 9, 7 and 6), none on the global routes (reports/buffer_chains.txt). The tree stage's first
legalization after the clock wire repair failed as in the first start and passed with the wider reach.
Its tree spread clk's registers over 1.045 / 0.563 ns on placement estimates; on the global routes the
spread was 1.378 / 0.768 ns, and the trim took out 54 delay cells and left 513 of 600 late registers
outside the window (1.307 / 0.733 ns after it): the late ones, about 5% of the registers, are whole groups
at the macros' pins in the east of the array (u_tdi.g_bank, u_tracker.u_search.g_sum, u_fdi.buffer_word,
u_equalizer.g_symbol, 5.6 to 6.4 ns at slow against a median of 5.18 ns on the global routes), with no
delay cell above them to take out. The tree stage pads early branches only up to the 90th percentile of the
arrivals, so such a tail stays. On the global routes the worst setup path (slot_phase[0] to
u_equalizer.operand_b[11], -0.519 ns) was launched 0.78 ns after its capture clock. Design repair on the
global routes took setup from -1.140 to -2.274 ns before timing repair brought it to -0.519 ns, as in
rebuild_01 (-1.110 to -2.327 ns); which nets it buffered to that effect was not traced.

The flow's last figure keeps one hold miss of 10 ps at the fast corner; sign-off's own timing passes it
(below). The own checks: scripts/check_outline.py on the final database::

  die 2940.00 x 4600.26 um, core 2920.80 x 4585.14 um, starting utilization 56.00% (base 50.00%)
  pins: 64 west, 117 north, 20 south, 0 east; 201 of 201 at the base's coordinates; north and south limit 1960.00 um
  outline check passed

The scan shift passes through all eight chains (3,280 shift cycles). scripts/check_clocks.py fails (its tables, condensed)::

  slow: clk 7504 registers, 5.110 to 7.051 ns, skew 1.941 ns (u_tdi.g_bank[0].read_word[42] to u_fdi.buffer_word[4])
  fast: clk skew 1.043 ns (u_pilot.input_tag[23] to u_fdi.buffer_word[43])
  s_axi_aclk against clk: -0.236 ns (slow), -0.249 ns (fast), inside 0.3 ns
  SRAMs short of their least advance: u_fdi.u_buffer_1 (0.350 / 0.159 ns), u_tdi.u_bank_4 (0.491 / 0.182 ns),
  u_tdi.u_bank_1 (0.800 / 0.322 ns), u_tmcc.u_prev (0.701 / 0.233 ns), u_tracker.u_table (0.720 / 0.250 ns)

Cells added after scan insertion, by cause: long wires 6,328 (120,670 um2), fanout limit 5,426 (41,677),
clock trees 3,159 (85,834), hold 2,899 (47,330), of which 21 drive an SRAM pin, tie cells 2,228 (16,170),
the rest 953 (9,119); 20,993 cells and 320,800 um2 in all.

The reduced outline's sign-off run inside ``make signoff`` failed one check, crossings, because its
configuration had related_clocks under the [vars] header, where it is read as a variable::

  FAIL  crossings    1 of 2 items passed, 92 s
          fail unlisted/func: 5437 crossings with no [[crossing]] entry: u_regs.access_address[9] (s_axi_aclk) to ...
          note: if clk and s_axi_aclk keep a fixed phase, say so: related_clocks = [["clk", "s_axi_aclk"]]

That run was stopped once the failure stood (frozen, slack, electrical and clocks had passed by then), the
configuration was fixed at commit a99b656, and the full run repeated on the same databases in the same
checkout (``signoff run signoff/busselton_mer_reduced.toml -j 7 --record``, 57 minutes)::

  PASS  frozen       4 of 4 items passed
  PASS  crossings    2 of 2 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          13 of 13 items passed
  PASS  goals        5 of 5 items passed
  SIGNOFF PASS busselton_mer_reduced: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures are in the table above. The flow's own extraction ends at a 10 ps hold miss at fast,
after the second ECO round's rerouting (its hold repair had ended at +0.030 ns before the reroute), where
sign-off's timing reads +0.060 ns; the difference was not traced.
``make signoff`` ended with exit status 2 after 9,299 s (2 h 35 min), from the own clock checks of both
outlines and the stopped reduced run.

``make reduced-handoff`` first wrote the reduced outline's views under the base's name, because
HANDOFF_LEVEL came from the base's make; with that fixed (commit be79b18, copied into the run's checkout)
it wrote every view and its checks passed, and ``make check-pin-order`` found the 64 west, 117 north and 20
south pins identical in the two pin tables. Its SDC states mean arrivals of 5.350 / 3.494 / 2.445 ns for clk
and 5.132 / 3.228 / 2.209 ns for s_axi_aclk.

Release runs
------------

``signoff run --release`` on each level, on rebuild_03's databases in the run's checkout, after the runs
above had written runs/signoff.csv:

* busselton_mer (``-j 8``, 52 minutes): ``SIGNOFF PASS busselton_mer: 30 passed; not applicable: frozen,
  rebuilt, levels, faults``; the record check compared the 16 recorded figures and passed. The kit's extra
  DRC rules were not run (a release of over 10,000 cells, as the command notes).
* busselton_mer_reduced (``-j 7``, 56 minutes): ``SIGNOFF PASS busselton_mer_reduced: 31 passed; not
  applicable: rebuilt, levels, faults``, with frozen, goals and record among the passed checks.

Neither release run judges the project's own clock check, which fails on both outlines as above.
