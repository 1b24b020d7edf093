rebuild_10: the special-carrier list at one entry per slot, fanout trees and trimmed delay strings
==================================================================================================

Inputs: commit f9af0a8 on main, cloned alone, ``make signoff`` from an empty build folder (base at 8
threads, reduced outline at 7 beside it from the base's stitched database), each to the GDS, its full
sign-off run (``--record``) and the own checks, as in rebuild_03 to rebuild_09. Against rebuild_09 the RTL
changes in the carrier tracker, the testbench gains the jump run, and the flow changes in the placement
repair and the tree stage.

The RTL and the bench
---------------------

After a jump in carrier index the specification passes the special-carrier list entries below the new
carrier at one per slot. The tracker read an entry only in phase 0 of a slot that carried a cell, and
moved its list position by at most one entry per cell, so the list went by at one entry per bin whatever
the bins' spacing. The tracker now reads the list in every slot until the list ends, and an entry at or
below the last carrier is passed in a slot without a cell as well; a new symbol's first cell still starts
the list again (rtl/carrier_tracker.sv, commit 3d56035). The list position has its own clock gate, since
it now moves in slots without a cell.

The jump run (doc/verification.rst) forces one DQPSK layer of 13 segments, so that every segment has 12
list entries, and starts symbol 3 at carrier 679, above 76 entries, with its bins four slots apart. Its
first listed carrier, AC2 carrier 703, arrives 96 slots after its first bin. The start lies above the
carrier 595 of the report that found the defect, because with the model's list only 67 entries lie below
595 and the first listed carrier after it (AC1 606) comes 44 slots after the first bin, too early for any
design that passes one entry per slot. On the RTL of release 1.3 the run fails with 17 errors::

  ERROR 950217000 ns symbol 4 carrier 19: output symbol 3 cell 0 is (-58, -52), model (-43, -49)
  ERROR 991124000 ns symbol 4 carrier 352: CLASS_COUNT_0 reads 0000028f, expected 00000285 (mask 03ff1fff)
  dm_ cells checked against the model: 435, 13 outside 1 LSB, 45 sent unwritten

The class counts are ten data cells too many (listed carriers 703 to 762 taken as data, the continual
pilot at 756 among them). With INTERP_TAPS = 6 (a scratch copy of the bench and of the model's cases, not
committed) it fails the same way. On the mended RTL all eleven runs pass, at 10 taps, and the jump run
also at 6. Mutants: 26 of 30 and 16 of 20 (15 of 20 in release 1.3), coverage 99.0% of lines and 97.8% of
branches.

The flow
--------

Both changes come from traces on the base at the new RTL, placed by the flow of rebuild_09.

Fanout trees (flow/repair.tcl, commit 99e6980). Design repair met the Liberty's fanout limit of 8 with
about 5.5 loads a buffer: 5,483 fanout buffers on 933 nets, where full groups of eight need 4,025
(net10255, a reset branch with 3,076 loads, took 558 buffers for a least of 439). Each net with more than
eight loads now gets its tree from the flow before design repair: the loads nearest the driver stay on it,
and the rest are split by place into groups of eight, each behind a sg13g2_buf_1 at its centre. On the same
placement, after the stage's timing repair::

                       fanout buffers   cells added   area added    setup
  design repair alone      5,483            8,895      89,757 um2   +0.100 ns
  groups, sg13g2_buf_2     4,176            7,455      86,821 um2   +0.119 ns
  groups, sg13g2_buf_1     4,176            7,628      81,369 um2   +0.088 ns

sg13g2_buf_1 was taken for the area, since the base's cell area in release 1.3 stood 1,259 um2 under its
0.95 mm2 target.

Delay strings (flow/cts.tcl, commit f9af0a8). At the tree stage clk's mean at slow was 4.98 ns, of which
1.26 ns is the root chain to the array's middle, 1.56 ns the builder's delay strings, 1.11 ns tree levels,
0.27 ns balance buffers and 0.20 ns clock gates. Only 36 registers had no string above them, the frequency
deinterleaver's outputs under u_fdi.u_gate_output, whose gate stands at y = 3,250 um and half of whose
registers stand at y = 1,700 to 1,920 um below a macro row. The builder balances every other branch to
such a route on its own estimates, before the flow's resizes and the repeaters on long clock wires.
Measured after them, before balancing, those 36 arrived about 1.2 ns before the rest, and the balance
rounds gave fdi_i[0] eleven balance buffers (1.4 ns). Which of the later steps moved the route most was not
traced. The tree stage now takes out string members from the root down while the latest
register below each stays at or after the latest register without a string above it, and the balance
rounds then bring the early branches up. At the tree stage (reports/clock_tree.txt)::

                                clk mean slow / fast   spread slow / fast   balance buffers
  base     strings as built       4.982 / 2.098          0.402 / 0.240             743
           trimmed                4.138 / 1.747          0.350 / 0.190             683
  reduced  strings as built       3.961 / 1.675          0.480 / 0.219             606
           trimmed                3.619 / 1.535          0.311 / 0.181             611

The trim took out 41 of 191 members in the base and 20 of 110 in the reduced outline. A first form, which
took a member out only while the earliest register below it stayed at the floor, took out 67 members but
left a tail of ungated registers in the north (u_mer, the tracker's search) under a string of 18 members
that also serves registers at the floor: mean 4.493 ns, spread 0.649 / 0.347 ns. It was not used.

The run
-------

``make signoff`` at f9af0a8 in a clean clone, 17:15 to 19:16 UTC. Wall times (s), base / reduced: tree 250 /
250, repair after it 81 / 64, global routes with the clock tuning 142 / 152, repair on them 225 / 182,
detailed routing 1,949 / 2,022, ECO rounds 768 and 670 / 1,130 and 406. The first ECO round resized one
balance buffer of the reduced outline (clock_pad_40010034, sg13g2_buf_1 with 0.378 ns at its output, now
sg13g2_buf_8) and put no buffer at any register clock pin.

Slow corner setup WNS / TNS and hold WNS at slow / fast (ns), cell area (um2), from the flow's own
extraction (reports/figures.txt)::

  base     routed     +0.209 / 0, -0.024 / +0.003       router violations 0, antenna nets 0   919,801
           first ECO  -0.001 / -0.001, +0.112 / +0.011  260 nets rerouted                      921,441
           last ECO   +0.123 / 0, +0.112 / +0.011       19 nets rerouted                       921,490
  reduced  routed     -0.694 / -15.575, +0.054 / -0.005 router violations 0, antenna nets 2    906,494
           first ECO  +0.012 / 0, +0.129 / +0.030       151 nets rerouted                      907,570
           last ECO   +0.107 / 0, +0.129 / +0.030       9 nets rerouted                        907,610

Base outline: ``SIGNOFF PASS busselton_mer: 28 passed; not applicable: lock, frozen, rebuilt, levels,
faults, record``: setup +0.288 ns, hold +0.065 ns, clock-pin slew 86 ps at typical, port skew 0.326 ns,
21.29 mW at typical on the workload run (clock 8.40, macros 7.20), static IR drop 0.097%, 51.2%
utilization, cell area 921,490 um2, 32,112 logic cells, DRC (main rules) and LVS clean, no antenna net.
check-four-state and check-scan-shift pass.

Reduced outline: ``SIGNOFF PASS busselton_mer_reduced: 29 passed; not applicable: lock, rebuilt, levels,
faults, record``: frozen 4 of 4, setup +0.280 ns, hold +0.061 ns, clock-pin slew 86 ps, port skew 0.285 ns,
20.21 mW (clock 7.35), IR 0.081%, 57.2% utilization, cell area 907,610 um2, DRC (main rules) and LVS clean.
check-outline (56.00%, 201 of 201 pins at the base's coordinates, none east) and check-scan-shift pass.

Cells added after scan insertion (scripts/added_cells.py, reports/added_cells.txt), base / reduced::

  long wires        3,024 / 2,878    (rebuild_09: 2,966 in the base)
  fanout limit      4,187 / 4,189    (5,462)
  slew and cap        215 / 293
  timing repair       273 / 250
  hold              1,542 / 991      (2,546)
  ports               192 / 192
  clock trees       2,995 / 2,816    (3,191)
  antenna diodes      219 / 221
  tie cells           313 / 317
  other                 1 / 0        (axi_root_tune_0, a buffer of the clock tuning on the global routes)
  total            12,961 / 12,147   (15,350 / 15,099; rebuild_08 15,163 / 14,365)

The hold buffers fall with the insertion delay, since 5% of derate on a shorter tree leaves less hold to
repair.

The own clock check (scripts/check_clocks.py on the final databases)::

                      clk mean     register skew   SRAMs short of their          s_axi_aclk
                      at slow      slow / fast     least advance                 from clk
  base     rebuild_09  4.889 ns    0.620 / 0.226   1 (u_mer.u_sum_1 0.255 at     +0.390 / +0.132 ns
                                                   fast against 0.33)
           rebuild_10  3.857 ns    0.618 / 0.248   1 (u_fdi.u_buffer_1 0.750 at  +0.314 / +0.086 ns
                                                   slow against 0.81, 0.312 at
                                                   fast against 0.33)
  reduced  rebuild_09  4.828 ns    0.897 / 0.343   1 (u_fdi.u_buffer_1 0.742)     +0.230 / +0.061 ns
           rebuild_10  3.360 ns    0.564 / 0.209   none                          +0.202 / +0.041 ns

The reduced outline passes the own clock check for the first time. The base fails it on s_axi_aclk's
offset (0.014 ns over the bar at slow) and on u_fdi.u_buffer_1, whose clock the tuning on the global routes
delayed by three buffers at its pin (its advance read 1.624 / 0.621 ns there) and which routed 0.060 ns
short at slow and 0.018 ns short at fast. clk's mean register arrival at slow meets the 4.0 ns target in
both outlines.

Against release 1.3 (rebuild_09), the figures that missed their targets there: added cells 15,350 ->
12,961 and 15,099 -> 12,147 (target 15,000; release 1.2: 15,163 and 14,365), clk insertion delay 4.889 ->
3.857 and 4.828 -> 3.360 ns (target 4.0; release 1.2: 5.392 and 4.545), s_axi_aclk offset +0.390 ->
+0.314 ns in the base. Register skew stays inside both bars in the base (0.620 / 0.226 -> 0.618 / 0.248 ns)
and comes inside them in the reduced outline. One SRAM of the base stays short of its least advance, now at
both corners by up to 0.060 ns where rebuild_09's was short at fast by 0.075 ns. Met figures that moved:
setup +0.302 -> +0.288 and +0.331 -> +0.280 ns, hold +0.062 -> +0.065 and +0.040 -> +0.061 ns, clock-pin
slew 80 -> 86 and 101 -> 86 ps, port skew 0.351 -> 0.326 and 0.315 -> 0.285 ns, clock power 8.69 -> 8.40
and 8.20 -> 7.35 mW, cell area 948,741 -> 921,490 and 941,441 -> 907,610 um2, IR drop 0.069 -> 0.097% and
0.092 -> 0.081%.

Hand-off and release
--------------------

``make handoff`` and ``make reduced-handoff`` in the run's clone, on its final databases, wrote every view,
and their checks passed (17 of 17 in each build/*/handoff/checks.txt), each timing view in a session with
its own corner alone. ``make check-pin-order``: the 64 west, 117 north and 20 south pins identical in the
two pin tables; ``make pin-order`` left doc/pin_order.rst unchanged (the base's die is rebuild_09's). The
hand-off SDC states mean arrivals of 3.817 / 2.450 / 1.671 ns for clk and 4.144 / 2.598 / 1.767 ns for
s_axi_aclk at slow, typical and fast in the base, 3.325 / 2.134 / 1.454 and 3.538 / 2.218 / 1.504 ns in the
reduced outline (doc/integration.rst). The reduced outline's core is 2,922.24 um wide, one site narrower
than in rebuild_09, the width at which the mended scan-inserted netlist and the macros fill 56% of it.

``signoff run --release`` on each level, on rebuild_10's databases in the run's clone, after the runs above
had written runs/signoff.csv, side by side (``-j 7`` each):

* busselton_mer: ``SIGNOFF PASS busselton_mer: 29 passed; not applicable: lock, frozen, rebuilt, levels,
  faults``, the record check among the passed ones.
* busselton_mer_reduced: ``SIGNOFF PASS busselton_mer_reduced: 30 passed; not applicable: lock, rebuilt,
  levels, faults``, with frozen, goals and record among the passed checks.

Neither release run judges the project's own clock check, which fails on the base as above. The lock check
had nothing to judge in the clone; ``signoff lock`` passes in the project's checkout.

Decision
--------

Adopted: both outlines pass sign-off with the list mended, the reduced outline passes the own clock check,
clk's insertion delay meets its target in both outlines and the added cells are under the target in both.
Not met from this run: the base's own clock check (s_axi_aclk's offset and one SRAM). The README's figures,
runs/signoff.csv and the hand-off views come from this run.

Layouts, drawn from the GDS of each outline (flow/gds_picture.py): runs/rebuild_10.png (base) and
runs/rebuild_10_reduced.png (reduced outline).
