rebuild_07: both outlines from an empty build folder (commit dd7af9c)
=====================================================================

Inputs: commit dd7af9c on the branch rebuild07, cloned alone, ``make signoff`` (base at 8 threads, reduced
outline at 7 threads beside it from the base's stitched database), each to the GDS, its full sign-off run
(``--record``) and the own checks, as in rebuild_03 to rebuild_06.

The flow is rebuild_05's (runs/rebuild_05.rst: the tree builder's delay strings gathered at their driver,
the trim on the global routes moving delay below the branches without a late register, and twice the
default spacing on Metal4 and Metal5 for the clock tree's inner nets), with one change in the ECO rounds on
the routed database (flow/eco.tcl, commits b80200d and dd7af9c): after the diode rounds, a buffer whose
input still breaks the antenna rule is resized to the smallest buffer of the kit whose gate area brings the
ratio under 95% of the limit, its nets are routed again, and the diode rounds run once more. An input of
any other cell is left as it is and stays in the report. rebuild_06's wire limit in the ECO rounds' design
repair is not taken (it took the reduced outline's setup to -2.9 ns).

Why a resize
------------

rebuild_05's base failed sign-off on one net, net16654 between two long-wire buffers of the first ECO
round's design repair (wire16664 at y = 1,572 um to wire16663 at y = 242 um), routed on 1,378 um of Metal2
through the column gap between u_tdi.u_bank_3 and u_tdi.u_bank_4 and between u_tdi.u_bank_6 and
u_tdi.u_bank_7: ratio 363.94 on Metal2 against 200 at wire16663/A, an sg13g2_buf_8. The kit's rule is
cumulative metal area over the gate area of the input (ANTENNACUMAREARATIO 200), and the six diodes that the
ECO rounds put beside the sink left the ratio where it was.

Two trials on rebuild_05's databases of the base (scratch build folders, the flow's stages run by hand):

* Cutting the net by buffers (8 threads, second ECO round on rebuild_05's 15_eco): three sg13g2_buf_4 at
  equal steps on the line from the driver to the sink. The two macro rows that the net crosses, stacked
  8 um apart, leave no free site between them, so the legalizer put the cuts at the net's ends (one at
  y = 1,588 um, two at y = 212 and 219 um), and the piece between them took the whole Metal2 run to a
  buf_4 input: ratio 752.83, worse than before. Not taken.
* Resizing the sink (4 threads, both ECO rounds on rebuild_05's 14_route, the code of commit b80200d, whose
  later fix touches only inputs of other cells): the first round found wire16663/A still at ratio 364 after
  its diode rounds, took the buffer from sg13g2_buf_8 (gate area 0.7254 um2) to sg13g2_buf_16 (1.4508 um2),
  routed its two nets again and ended with no antenna net; the second round found none either. Setup
  +0.012 ns after the first round and +0.162 ns after the second, hold +0.106 / +0.016 ns, cell area
  1,047,803 um2: rebuild_05's figures, with 21 um2 more cell area and no antenna net (rebuild_05: one).

The run
-------

``make signoff`` at dd7af9c in a clean clone from an empty build folder, base at 8 threads and the reduced
outline at 7 beside it, started while the 4-thread trial above ran. Wall times (s), base / reduced: tree 317 /
299, repair after it 123 / 147, chains' hold 28 / 35, global routes with the clock tuning 215 / 256, repair on
the global routes 386 / 330, chains' hold and antennas 63 / 66, detailed routing 2,051 / 2,429, ECO rounds
1,417 and 649 / 1,207 and 1,069, fill and views 53 / 53; the whole ``make signoff``, both sign-off runs and
the own checks included, took 8,315 s (2 h 19 min, 02:23 to 04:42 UTC), the first hour beside the trial.

Every stage through detailed routing gave rebuild_05's figures to the last digit in both outlines
(reports/figures.txt), as the flow through those stages is rebuild_05's.

The ECO rounds, slow corner setup WNS / TNS and hold WNS at slow / fast (ns), cell area (um2), from the
flow's own extraction (reports/figures.txt, logs/15_eco.log, logs/16_eco.log)::

  base     routed +0.177 / 0, +0.045 / +0.004
           first ECO  +0.012 / 0, +0.106 / +0.016   wire16663 resized to buf_16; antenna nets 0  1,047,723
           last ECO   +0.162 / 0, +0.106 / +0.016   antenna nets 0                               1,047,803
  reduced  routed -0.753 / -13.5, -0.309 / -0.063
           first ECO  +0.081 / 0, +0.063 / +0.028   one antenna net, at a register's clock pin,
                                                    left to the diode rounds of the next round  1,048,222
           last ECO   +0.007 / 0, +0.063 / +0.030   antenna nets 0                               1,048,299

Both outlines' final figures are rebuild_05's but for the base's resized buffer (base +21 um2), as the
4-thread trial had given for the base to the last digit. No router violation in either outline.

Base outline: ``SIGNOFF PASS busselton_mer: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record`` (``signoff run signoff/busselton_mer.toml -j 8 --record``): setup +0.364 ns, hold +0.073 ns
(fast), clock-pin slew 98 ps at typical, port skew 0.222 ns, 25.64 mW at typical on the workload run
(clock 12.61, macros 7.20), static IR drop 0.076%, 52.1% utilization, cell area 1,047,803 um2, DRC (main
rules) and LVS clean, no antenna net. check-four-state and check-scan-shift pass.

Reduced outline: ``SIGNOFF PASS busselton_mer_reduced: 30 passed; not applicable: rebuilt, levels, faults,
record`` (``signoff run signoff/busselton_mer_reduced.toml -j 7 --record``): frozen 4 of 4, goals 5 of 5,
setup +0.206 ns, hold +0.065 ns, clock-pin slew 79 ps, port skew 0.251 ns, 24.62 mW (clock 11.56, macros
7.20), IR 0.105%, cell area 1,048,299 um2, DRC (main rules) and LVS clean. check-outline and
check-scan-shift pass.

scripts/check_clocks.py on the final databases fails on both, with rebuild_05's figures::

                      register skew slow / fast    SRAMs short of their least advance (slow / fast)
  base     rebuild_03   1.098 / 0.474 ns           2, up to 0.06 ns short
           rebuild_07   0.900 / 0.532 ns           3: u_pilot.u_history 0.632 / 0.204 ns, u_fdi.u_buffer_1
                                                      0.792 / 0.275 ns, u_fdi.u_buffer_0 0.321 ns at fast
  reduced  rebuild_03   1.941 / 1.043 ns           5
           rebuild_07   0.924 / 0.464 ns           3: u_tdi.u_bank_1 0.516 / 0.286 ns, u_fdi.u_buffer_1
                                                      0.588 / 0.264 ns, u_pilot.u_history 0.651 / 0.302 ns

against least advances of 0.81 / 0.33 ns. s_axi_aclk's registers stand +0.241 / -0.029 ns (base) and
+0.205 / -0.024 ns (reduced) from clk's mean, inside 0.3 ns. The latest registers are fdi_index[1] at both
corners in the base, u_tdi.g_bank[2].read_word[41] (slow) and u_fdi.buffer_word[4] (fast) in the reduced
outline.

Cells added after scan insertion (scripts/added_cells.py, reports/added_cells.txt), base / reduced: long
wires 6,434 / 6,420, fanout limit 5,405 / 5,431, slew and capacitance 209 / 267, timing repair 260 / 355,
hold 2,365 / 2,310 (21 / 17 of them driving an SRAM pin), ports 192 / 192, clock trees 2,788 / 2,878,
antenna diodes 121 / 111, tie cells 2,228 / 2,228; no SRAM pin buffer.

Hand-off and release
--------------------

``make handoff`` and ``make reduced-handoff`` in the run's clone, on its final databases, wrote every view
and their checks passed (build/*/handoff/checks.txt: LEF, pin table, GDS, both netlists, Liberty at
three corners, SDC of both modes at three corners against the project's constraints, SPEF), each timing
view in a session with its own corner alone. ``make check-pin-order``: the 64 west, 117 north and 20 south
pins identical in the two pin tables; ``make pin-order`` wrote doc/pin_order.rst unchanged. The hand-off
SDC states mean arrivals of 5.387 / 3.483 / 2.427 ns for clk and 5.650 / 3.541 / 2.413 ns for s_axi_aclk at
slow, typical and fast in the base, 4.816 / 3.117 / 2.170 and 5.039 / 3.165 / 2.160 ns in the reduced outline
(doc/integration.rst).

``signoff run --release`` on each level, on rebuild_07's databases in the run's clone, after the runs above
had written runs/signoff.csv, side by side:

* busselton_mer (``-j 8``, 1,944 s): ``SIGNOFF PASS busselton_mer: 30 passed; not applicable: frozen,
  rebuilt, levels, faults``; the record check compared the 16 recorded figures and passed. The kit's extra
  DRC rules were not run (a release of over 10,000 cells, as the command notes).
* busselton_mer_reduced (``-j 7``, 2,043 s): ``SIGNOFF PASS busselton_mer_reduced: 31 passed; not
  applicable: rebuilt, levels, faults``, with frozen, goals and record among the passed checks.

Neither release run judges the project's own clock check, which fails on both outlines as above.

What remains of the clock plan: the crossings of the column gaps
----------------------------------------------------------------

Read on rebuild_05's routed base (14_route, the same tree as this run's; scratch scripts over the odb
wires and the clock paths with the flow's extraction at slow), the base's whole tail and its three short
SRAMs are all behind one net. net13536 crosses the stacked macro rows 1 and 2 from wire13546 (1,522, 1,927 um) to
wire13545 (1,413, 3,239 um) in the 40 um gap between the array's first two columns. Its wire delay was
0.147 ns on the global routes and 0.304 ns routed. Behind it lie the clock of u_fdi.u_gate_output, whose
registers (fdi_index, fdi_q, fdi_i, fdi_length) are the base's tail at both corners, and the taps of
u_pilot.u_history, u_fdi.u_buffer_0 and u_fdi.u_buffer_1, the three SRAMs short of their least advance.
At u_pilot.u_history the SRAM's clock came 0.07 ns earlier routed than on the global routes (4.655 against
4.726 ns at the output of its pin buffer), and its registers' mean came earlier by more: its mean advance
fell by 0.28 ns between the global routes after their repair (reports/clock_tune.txt) and the final
database (scripts/check_clocks.py). For the three SRAMs behind net13536 it fell by 0.25 to 0.28 ns, for the
other thirteen it changed by -0.10 to +0.04 ns.

net13536 runs on Metal4 at x = 1,663.68 um and drops to Metal2 for 0.8 to 2.9 um every 50.4 um, 25 times
over the crossing (112 vias, 2,992 ohm against 1,097 in the trial of rebuild_04, without the rule). At each of those
points the signal nets on the next Metal4 track (net16167 and net16204 at x = 1,662.72 um) change tracks
through Metal3, and their via landings there leave less than twice the default spacing to the clock wire,
so the router takes the clock under them. The same gap carries 23 clock nets of over 200 um on Metal4 side
by side (as close as 0.96 um under the rule); the array's west edge carries 22 and the second column gap 27 (the
reduced outline: 31, 29 and 19). Of the base's 1,599 nets under the rule, 21 took more than 40 vias and two
more than 100 um of Metal2 (net13700, 614 um; net13663, 575 um, the second crossing of the same gated
clock back down to its registers). The tree builder's H-tree sends each branch across the rows on its own,
so two dozen clock nets share each gap with the signal buses that cross there.

What that points to for the next attempt: fewer clock crossings of each gap (one trunk per gap and row
crossing, with the branches fanned out in the channel beyond it) or the signal nets kept off the Metal4
tracks beside the clock crossings in the gaps, so that a crossing routes on Metal4 alone, as the global
routes assumed. Neither was tried in this run.

Decision
--------

Adopted: rebuild_07 is the first rebuild since rebuild_03 whose two outlines both pass sign-off, and its
own clock check, though still failing, stands at 0.900 / 0.532 ns on the base (rebuild_03: 1.098 /
0.474 ns) and 0.924 / 0.464 ns on the reduced outline (1.941 / 1.043 ns), with three SRAMs short in each
(two and five). The base's fast-corner spread is 0.058 ns worse than rebuild_03's; everything else of the
clock check is better. The README's figures, runs/signoff.csv and the hand-off views come from this run.

Layouts, drawn from the GDS of each outline (flow/gds_picture.py): runs/rebuild_07.png (base) and
runs/rebuild_07_reduced.png (reduced outline).
