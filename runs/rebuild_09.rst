rebuild_09: the RTL mended at nine defects seen at the ports (commit 456f7b1)
=============================================================================

Inputs: commit 456f7b1 on main, cloned alone, ``make signoff`` (base at 8 threads, reduced outline at 7
threads beside it from the base's stitched database), each to the GDS, its full sign-off run
(``--record``) and the own checks, as in rebuild_03 to rebuild_08. The flow files are rebuild_08's
(commit ebff0a1), unchanged. Only the RTL and the testbench differ.

The RTL and the bench
---------------------

Nine defects were found at the block's ports and registers against the specification and the
interface. Each was mended at its cause, and each has a check in the testbench that fails on the RTL
before the mends (commit 0660cd4) and passes after them. The bench was built from the specification and
the model, separately from the mends.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Defect
     - Mend
     - Check, and its result on 0660cd4
   * - MER slices the last cells of the old symbol with the new modulation at a parameter switch, and a
       whole symbol after a ``PARAM_FORCED`` write inside it
     - The MER unit takes each layer's slicing from the tracker's per-symbol parameters as the symbol's
       first cell leaves the tracker, and passes it on when that cell arrives (12 flip-flops, two clock
       gates)
     - Run switch: 204 errors. Carriers 1384 to 1403 read 2,003 to 3,173 against 32 to 92, layer B
       26.66 dB against 33.98 dB; the forced windows 91 of 104 carriers outside
   * - A listed continual pilot at carrier 0 of a coherent segment writes the pilot history during a
       hold
     - The pilot unit updates a column at a continual pilot only at carrier Nc-1 or at carrier 0 of a
       segment that is differential in the cell's own symbol
     - Run switch_hold: all 18 carriers beside the former carrier-0 columns outside (carrier 540 error sum
       51,987 against 170 to 214)
   * - The time deinterleaver goes on across symbols dropped while ``ENABLE`` was clear
     - The first symbol after enable carries restart
     - Run interleave, now with a gap of four dropped symbols after symbol 393: dm_valid for output
       symbols 398 to 777 (380 errors), ``TDI_FILLED`` still set
   * - The next symbol's first cells leave the equalizer early while the previous symbol is flushed
     - Each delay-line stage has its own clock gate, and flush slots move only the old symbol's cells
     - Run spacing: carrier 1 error sum 1,173 against 301 to 357
   * - A cell misses the pilot of the 16th bin after it unless that bin comes in the next slot
     - The equalizer holds 3 INTERP_TAPS/2 + 1 cells, and the pilot unit writes each update after the
       interpolator's reads of the slot
     - Run spacing: the dm_ cells of carriers 416 and 740 (for example (0, -56) against (-1, -65))
   * - The channel estimate saturates at 16 bits
     - The interpolator passes 17 + clog2(INTERP_TAPS + 1) bits of each part with the count of redundant
       sign bits, and the equalizer shifts by that count
     - Run switch_hold: 428 of 462 carriers 3c + 2 outside, 58 dm_ cells
   * - The first symbol after enable keeps the previous symbol's scattered-pilot phase
     - The phase search evaluates its sums at every symbol start but the first after reset
     - Run enable: ``STATUS`` in symbol 4 reads 00020406 where SP_PHASE 3 is due, 245 of 384 cells outside
       1 LSB
   * - dm_mod changes without a cell while the delay lines fill
     - The output registers load only cells that are sent
     - A check in every run: in interleave, dm_mod goes from 0 to 2 without a cell with dm_first
   * - Readys in the first s_axi_aclk edges after rst_n falls
     - The slave's view of the clk domain and its ready flops are reset by s_axi_aresetn and by the clk
       domain's own reset, so they fall with rst_n and rise through the synchronizer
     - Run resets: 10 failures (a ready at the first s_axi_aclk edge after rst_n fell)

The bench on 0660cd4 (Verilator, the sign-off command's build lines): workload, edges,
mode3_differential and tmcc pass, interleave fails with 384 errors, resets 10, switch 204, enable 246,
spacing 6 and switch_hold 504. On the mended RTL every run passes. The spacing run was extended after the
first mutant run on the mended RTL, in which a new control-logic mutant survived (the open symbol's
parity stuck at 1 in one stage's flush test, which delays or drops a held cell only in every other
symbol): symbol 9 now starts at carrier 410 with its first 11 bins 11 cycles apart, and the mutant then
drops the cell of carrier 416 (``output symbol 9 cell 88 is (-6, 66), model (5, 65)``).

Synthesis gives 32,146 standard cells with INTERP_TAPS = 10 (32,129 logic cells in sign-off's count,
against 31,786 before the mends), 7,613 registers and 190 clock gates. INTERP_TAPS = 10 stays the
setting nearest 32,000 cells.

The first run and its two clock faults
--------------------------------------

``make signoff`` at 456f7b1, base at 8 threads and the reduced outline at 7 beside it, 07:20 to 09:30 UTC,
flow files unchanged. Every sign-off check of the base passed but one: setup +0.308 ns, hold +0.062 ns,
cell area 948,775 um2, DRC, LVS and antennas clean, IR drop 0.069%, 21.6 mW. The clocks check failed on
port skew::

  fail port_skew/func/slow_1p08V_125C/clk: 0.93865 ns (at most 0.5), u_fdi.buffer_word[127]$_DFF_PN0_/CLK
       at 5.789, mean 4.85; 1 of 85 port registers over

The register (a scan-chain head, so a port register through scan_in) sits under a delay string of the
tree builder. The tree stage had made the string's inner members sg13g2_buf_2 while their nets were short,
and then hung the SRAM tap of u_mer.u_sum_1 on the net of one of them, delaybuf_110_clk, about 2.7 mm
away. Routed, that sg13g2_buf_2 drove 0.28 pF with 0.88 ns of transition at slow, and everything after it
came 0.6 ns late. It was the only clock buffer of either outline with more than 0.3 ns of transition at
its output.

The reduced outline's clocks check failed on clock-pin slew::

  fail slew/func/typ_1p20V_25C: 227.49 ps (at most 150), u_tdi.cell_index[3]$_DFF_PN0_/CLK; 7 of 7613 pins over

Its leaf buffer wire10801 (sg13g2_buf_16) stood above the time deinterleaver's macro row and drove seven
u_tdi registers 1.34 mm away below it, with no place for a repeater in the row between. At slow those pins
saw 0.279 ns, and no other register clock pin of either outline more than 0.21 ns.

Both faults are repaired in the first ECO round (flow/eco.tcl), by rules rather than by name: register
clock pins that see more than 0.18 ns at slow get a sg13g2_buf_8 at their centroid (150 ps at typical is
about 185 ps at slow on such a wire), and a clock buffer of up to sg13g2_buf_4 with more than 0.3 ns at its
output becomes sg13g2_buf_8. On the first run's routed databases the first rule adds one buffer in the
reduced outline and none in the base, and the second resizes delaybuf_110_clk in the base and nothing in
the reduced outline. The resize comes after the round's repair, since the resizer stops on a netlist
changed under the read extraction (EST-0104, seen on the first try on the routed base), and the second
round mends the setup and hold that it moves. The first run's sign-off of the reduced outline was stopped
after its clocks check, and its databases serve only this diagnosis.

The run
-------

``make signoff`` at dc1a486 (the two ECO rules above, and the spacing run's symbol 9 in the bench) in a
clean clone from an empty build folder, base at 8 threads and the reduced outline at 7 beside it, 08:51 to
11:45 UTC, beside the diagnosis of the first run on the same machine. Wall times (s), base / reduced: tree
330 / 359, repair after it 125 / 105, global routes with the clock tuning 179 / 229, repair on the global
routes 321 / 293, detailed routing 2,198 / 2,499, ECO rounds 790 and 660 / 1,404 and 1,209. Every stage up
to detailed routing gave the first run's figures to the picosecond and the square micron, as expected at
a fixed thread count. The first ECO round logged::

  base     clock buffer delaybuf_110_clk (sg13g2_buf_2): 0.882 ns at its output, now sg13g2_buf_8
  reduced  clock net net10791: 7 register clock pins over 0.18 ns, a sg13g2_buf_8 at 1358.8 1909.7

Slow corner setup WNS / TNS and hold WNS at slow / fast (ns), cell area (um2), from the flow's own
extraction (reports/figures.txt)::

  base     routed     -0.361 / -1.449, -0.096 / -0.068   router violations 0, antenna nets 3    945,716
           first ECO  +0.109 / 0, +0.046 / +0.016       389 nets rerouted, antenna nets 0     948,610
           last ECO   +0.109 / 0, +0.046 / +0.016       14 nets rerouted                       948,741
  reduced  routed     +0.009 / 0, +0.068 / +0.023       router violations 0, antenna nets 1    938,754
           first ECO  +0.152 / 0, +0.032 / +0.012       339 nets rerouted, antenna nets 0     941,231
           last ECO   +0.152 / 0, +0.018 / +0.004       16 nets rerouted                       941,441

Base outline: ``SIGNOFF PASS busselton_mer: 28 passed; not applicable: lock, frozen, rebuilt, levels,
faults, record`` (``--record``): setup +0.302 ns, hold +0.062 ns, clock-pin slew 80 ps at typical, port
skew 0.351 ns (0.939 in the first run), 21.63 mW at typical on the workload run (clock 8.69, macros 7.20),
static IR drop 0.069%, 51.4% utilization, cell area 948,741 um2, 32,129 logic cells, DRC (main rules) and
LVS clean, no antenna net, lines 99.0% and branches 97.8% covered, mutants 26 of 30 and 15 of 20.
check-four-state and check-scan-shift pass (eight chains, no mismatch).

Reduced outline: ``SIGNOFF PASS busselton_mer_reduced: 29 passed; not applicable: lock, rebuilt, levels,
faults, record``: frozen 4 of 4, setup +0.331 ns, hold +0.040 ns, clock-pin slew 101 ps (227 in the first
run), port skew 0.315 ns, 21.13 mW (clock 8.20), IR 0.092%, 57.5% utilization, cell area 941,441 um2, DRC
(main rules) and LVS clean. check-outline (55.99%, 201 of 201 pins at the base's coordinates, none east)
and check-scan-shift pass.

Cells added after scan insertion (scripts/added_cells.py), base / reduced: 15,350 / 15,099 (rebuild_08:
15,163 / 14,365), of which clock trees 3,191 in the base, hold 2,546, fanout 5,462 and long wires 2,966.
Both miss the 15,000 target now; the mends add no cells of their own to this count, which moves with the
layout.

The own clock check (scripts/check_clocks.py on the final databases)::

                      register skew slow / fast   SRAMs short of their least advance     s_axi_aclk from clk
  base     rebuild_08   0.824 / 0.426 ns            11                                     +0.337 / +0.048 ns
           rebuild_09   0.620 / 0.226 ns            1 (u_mer.u_sum_1 0.255 ns at fast)     +0.390 / +0.132 ns
  reduced  rebuild_08   0.889 / 0.448 ns            4                                      +0.304 / +0.098 ns
           rebuild_09   0.897 / 0.343 ns            1 (u_fdi.u_buffer_1 0.742 ns at slow)  +0.230 / +0.061 ns

In the base the register skew is inside both bars for the first time, but s_axi_aclk's registers stand
0.390 ns after clk's mean at slow and one SRAM is short at fast, so the check still fails on both
outlines. clk's mean register arrival at slow is 4.889 ns (base) and 4.828 ns (reduced) against the
4.0 ns target.

Hand-off and release
--------------------

``make handoff`` and ``make reduced-handoff`` in the run's clone, on its final databases, wrote every view
and their checks passed (build/*/handoff/checks.txt), each timing view in a session with its own corner
alone. ``make check-pin-order``: the 64 west, 117 north and 20 south pins identical in the two pin tables;
``make pin-order`` rewrote doc/pin_order.rst with the base's new die width (3292.32 um). The hand-off SDC
states mean arrivals of 4.842 / 3.075 / 2.088 ns for clk and 5.250 / 3.282 / 2.232 ns for s_axi_aclk at
slow, typical and fast in the base, 4.779 / 3.039 / 2.060 and 5.030 / 3.144 / 2.134 ns in the reduced
outline (doc/integration.rst). The reduced outline's views were written in a second call, after a
picture target started with the wrong folder variables had rewritten its early stage files in the
clone; those files were put back from the first run's identical copies before the views were written, and
the final database, netlist, GDS and extractions were never touched.

``signoff run --release`` on each level, on rebuild_09's databases in the run's clone, after the runs above
had written runs/signoff.csv, side by side (``-j 6`` each):

* busselton_mer: ``SIGNOFF PASS busselton_mer: 29 passed; not applicable: lock, frozen, rebuilt, levels,
  faults``, the record check among the passed ones.
* busselton_mer_reduced: ``SIGNOFF PASS busselton_mer_reduced: 30 passed; not applicable: lock, rebuilt,
  levels, faults``, with frozen, goals and record among the passed checks.

Neither release run judges the project's own clock check, which fails on both outlines as above. The lock
check had nothing to judge in the clone; ``signoff lock`` passes in the project's checkout.

Decision
--------

Adopted: both outlines pass sign-off with the mended RTL, the two clock faults of the first run are
repaired by rules that any later layout goes through, and the base's register skew is inside the clock
plan's bars for the first time. Not met from this run: the own clock check on both outlines (s_axi_aclk's
offset and one SRAM in the base, register skew and one SRAM in the reduced outline), clk's mean arrival
(4.89 / 4.83 ns against 4.0), and the added cells of both outlines (15,350 / 15,099 against 15,000). The
README's figures, runs/signoff.csv and the hand-off views come from this run.

Layouts, drawn from the GDS of each outline (flow/gds_picture.py): runs/rebuild_09.png (base) and
runs/rebuild_09_reduced.png (reduced outline).
