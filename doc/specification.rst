busselton-mer specification
===========================

busselton-mer measures the modulation error ratio (MER) of an ISDB-T signal segment by segment and carrier by carrier, and hands one selected segment, deinterleaved, to the demapper. It takes one FFT bin every 11 cycles of its 89.40 MHz clock from the OFDM front end, which is 11 times the 512/63 MHz FFT sample clock, so the block keeps up with the front end in all three modes. The block is hardened flat on IHP SG13G2 with 16 SRAM macros and about 32,000 standard cells. Ports and registers are given in the interface document (Interface).

Standard figures
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - FFT size
     - Nc (active carriers)
     - Carriers per segment (Ns)
     - Data carriers per segment (Nd)
     - Interleave lengths I (codes 0 to 3)
   * - 1
     - 2048
     - 1405
     - 108
     - 96
     - 0, 4, 8, 16
   * - 2
     - 4096
     - 2809
     - 216
     - 192
     - 0, 2, 4, 8
   * - 3
     - 8192
     - 5617
     - 432
     - 384
     - 0, 1, 2, 4

Segment position p (0 to 12, from low frequency) holds carriers p Ns to p Ns + Ns - 1. Carrier Nc-1 lies above every segment and is a continual pilot. Positions 0 to 12 hold segment numbers 11, 9, 7, 5, 3, 1, 0, 2, 4, 6, 8, 10, 12. A frame is 204 symbols.

Data flow
---------

Every unit works on a common slot of 11 cycles. The carrier tracker runs a free-running slot counter (phase 0 to 10) from reset, and each unit takes at most one cell per slot, moving it on at phase 0 of a later slot. Shared memories are accessed at fixed phases of the slot, so an access never waits for another unit of the datapath. Firmware accesses take the phases that the datapath leaves free. Every register-to-register path is single-cycle; there is no multicycle path.

.. list-table::
   :header-rows: 1

   * - Unit
     - Takes
     - Gives
   * - carrier_tracker
     - fe_ bins
     - cells with class, PRBS bit, segment, layer and deinterleaver address
   * - pilot_unit
     - cells
     - the same cells, after updating the pilot-column history
   * - equalizer (with interpolator)
     - cells
     - equalized cells
   * - tmcc_ac
     - TMCC and AC1 cells
     - frame position, decoded TMCC, parameters in use
   * - mer_unit
     - equalized data cells
     - per-carrier and per-layer error power
   * - freq_deinterleaver
     - equalized data cells of the selected group
     - the selected segment's cells in data carrier order
   * - time_deinterleaver
     - those cells
     - dm_ output
   * - axi_regs
     - AXI4-Lite
     - register file and memory windows

Carrier tracker
---------------

Input
~~~~~

A bin with ``fe_valid`` is registered at the pin and taken into the pipeline at the next slot boundary. A bin whose carrier index is lower than the previous one, or the first bin after reset or enable, starts a symbol. ``BIN_COUNT`` counts every bin taken and ``SYMBOL_COUNT`` every symbol started. The tracker works in the mode of ``CONTROL.MODE``.

Classes
~~~~~~~

Each carrier is one of six classes: data, scattered pilot (SP), continual pilot (CP), TMCC, AC1 and AC2. The special-carrier list gives CP, TMCC, AC1 and AC2 carriers. A carrier that is not on the list is a scattered pilot if its segment is coherent and its index k satisfies k mod 12 = 3 (s mod 4), where s is the symbol number counted from the frame start. Every other carrier is data. A carrier on the list keeps the list's class even in a coherent segment.

Until the frame is locked, s mod 4 comes from the scattered-pilot phase search. In every symbol the tracker sums the amplitude estimate max(|I|, |Q|) + min(|I|, |Q|)/2 over the carriers with k mod 3 = 0 of coherent segments, in four sums by (k mod 12)/3. The plain |I| + |Q| would let QPSK cells near 45 degrees outweigh the pilots. The phase with the largest sum is the SP phase of that symbol, and the next symbol's phase is one more, modulo 4. The search is locked (``STATUS.SP_LOCKED``) after two consecutive symbols agree with the prediction, and unlocked after two that disagree. A tie goes to the lowest phase, so with every segment differential the four sums are equal and the search stays unlocked. The search runs on while the frame is locked. Once the frame is locked, s mod 4 is the frame symbol number modulo 4.

PRBS
~~~~

The pilot reference bit w(k) comes from an 11-bit shift register r[10:0] with the polynomial x^11 + x^9 + 1. At carrier 0 the register holds all ones. w(k) is r[0]. To advance, the register shifts toward bit 0 and bit 10 takes r[0] XOR r[2]. The register advances once per carrier index. A scattered or continual pilot transmits +4/3 where w(k) = 0 and -4/3 where w(k) = 1.

Special-carrier list
~~~~~~~~~~~~~~~~~~~~

Firmware loads the table store (1024 words of 16 bits). Words 0 to 383 hold the intra-segment randomization table. Words 384 to 1023 hold the special-carrier list in ascending carrier order, each entry with the carrier index in bits 12:0 and the class in bits 15:13: 1 CP, 2 TMCC, 3 AC1, 4 AC2, 7 terminator. The list ends with a terminator or at word 1023. The tracker reads it once per symbol, one entry per slot, ahead of the carriers. After a jump in carrier index the entries below the carrier are passed over at one per slot, so listed carriers just after the jump can be misclassified. The list holds 640 entries, which covers mode 3 with all 13 segments differential (13 x 48 + 2 = 626).

Segment types follow the parameters in use: a segment of a DQPSK layer is differential, every other segment coherent. When the parameters in use change the type of any segment, the list no longer matches the signal. The tracker then clears ``CONTROL.LIST_READY``, sets ``LIST_STALE``, and holds the block: MER accumulation stops and the time deinterleaver is kept in restart. It does so at the start of the symbol that takes the new parameters, so that symbol is itself under hold, and firmware therefore sets ``LIST_READY`` again only after ``LIST_STALE``. A symbol is also under hold when ``LIST_READY`` is 0 at its start, so the hold ends at the first symbol start after firmware has loaded the new list and set ``LIST_READY``. ``STATUS.HOLD`` shows the hold. ``LIST_READY`` is 0 after reset, so firmware must load the tables before the first measurement.

Layers and groups
~~~~~~~~~~~~~~~~~

Layer A holds segment numbers 0 to nA-1, layer B the next nB numbers and layer C the next nC, with the counts from the parameters in use. With partial reception, segment number 0 forms an interleave group of its own. The other segments of the used layers form two groups: the differential segments and the coherent segments. A segment that belongs to no used layer is in no group, and its data cells are unmapped. The rank of a segment in its group is the number of segments of the group with a lower segment number, and n_g is the number of segments in the group.

Deinterleaver address
~~~~~~~~~~~~~~~~~~~~~

The data cells of a segment are counted in carrier order from 0, giving the data index r. A segment that yields more than Nd data cells in a symbol sets ``MAP_ERROR``, and its extra cells are left unmapped, so they enter neither the MER sums nor the deinterleaver. ``MAP_ERROR`` is not defined for a symbol under hold. Data cell r of the segment with number n, which has rank g in a group of n_g segments, came from the transmitter as follows:

1. a = T(r), the randomization table entry r.
2. b = (a + n) mod Nd, which undoes the intra-segment rotation.
3. q = g Nd + b, the position in the inter-segment interleaver's output.
4. The cell is data carrier j = floor(q / n_g) of the segment with rank i = q mod n_g in the same group.

The cell's layer is that of segment rank i of the group. The deinterleaver address is i Nd + j. Only cells of the group that holds the selected segment are stored by the frequency deinterleaver. Firmware loads T with the table of the mode in use, T(r) for r from 0 to Nd-1.

Selected segment
~~~~~~~~~~~~~~~~

``CONTROL.SEGMENT`` and ``CONTROL.LIST_READY`` are taken at a symbol start, in the first cycles of the slot after the symbol's first bin. A register write that completes within one slot of a symbol's first bin may therefore apply to that symbol or to the next. The tracker marks the first cell of each symbol with restart when the parameters in use or the selected segment differ from those of the previous symbol, when the symbol is the first after ``CONTROL.ENABLE`` is set or is under hold, or when the previous symbol was under hold. The restart flag travels with the symbol through the equalizer and the frequency deinterleaver to the time deinterleaver.

Pilot unit
----------

For each scattered pilot, for the continual pilot at carrier Nc-1, and for the continual pilot at carrier 0 of each differential segment, the pilot unit removes the reference, p = x (1 - 2 w(k)), and updates the estimate of column c = k / 3:

e(c) = e(c) + (p - e(c)) / 2^SMOOTH_SHIFT

The estimates are kept as 16-bit I and Q with two fraction bits below the input LSB, two to a word of the pilot-column history (column c in word c / 2, the low 32 bits for even c, I in the low half). The division by 2^SMOOTH_SHIFT is an arithmetic shift. The history is cleared in the first 1024 cycles after reset, so estimates start from 0, and pilots in that time are not taken. The history is read and written at fixed phases of the slot. A column is valid if its carrier 3c lies in a coherent segment, if it is carrier 0 of a differential segment, or if it is carrier Nc-1. Other columns are never written.

Interpolator and equalizer
--------------------------

The equalizer holds every cell for 3 INTERP_TAPS/2 + 1 bins, which is 16 bins. A cell takes the columns of its interpolation window as the pilot-column history stands after the pilot unit has processed the 16th bin after the cell, or carrier Nc-1 if that comes first. Bins are counted as they arrive, so after a jump in carrier index that point lies more than 16 carriers above the cell. Every column up to c + INTERP_TAPS/2 then holds its estimate of the current symbol, and a column whose pilot comes later holds that of the previous symbol. The later columns matter where a tap takes the next segment's carrier-0 column inside a differential segment, or the column of carrier Nc-1. The cell takes that column's current estimate only if the column's pilot is one of the 16 bins after it. The hold is the same for every cell because the three cells of a column complete their windows at the same carrier, and the equalizer passes on one cell per slot. The last cells of a symbol leave in the slots after carrier Nc-1, whether or not the next symbol has started.

The interpolator computes the channel estimate h for carrier k = 3c + f. For f = 0, h = e(c), or the nearest valid column's estimate where column c is not valid. For f = 1 and f = 2 it is the sum over taps t = 0 to INTERP_TAPS-1 of C(f-1, t) e(c - INTERP_TAPS/2 + 1 + t), with C the 10-bit signed coefficients in units of 1/256. A tap column that is not valid takes the nearest valid column. Below column 0 this is column 0, above the last column it is the last column, and inside a differential segment it is the nearer of that segment's carrier-0 column and the next segment's carrier-0 column (the lower one on a tie). Every e() is the estimate that the cell took with its window. INTERP_TAPS/2 multiplier pairs serve the taps, each pair used for two taps in the slot. INTERP_TAPS is 10, chosen at the first synthesis to bring the block nearest 32,000 cells (runs, first synthesis), and throughput does not depend on it.

The equalizer divides each cell by its estimate:

z = (4/3) x / h = (4/3) x conj(h) / |h|^2

z is kept as 16-bit I and Q with 4096 standing for 1.0, the unit average power of every constellation. An estimate of zero gives z = 0. The equalized cell is accurate to within 2^-9 of the unit radius for estimates with |h| of at least 256 input LSB.

TMCC and AC
-----------

Each TMCC and AC1 carrier is demodulated differentially against the same carrier in the previous symbol. The previous cell is kept in the 256x16 memory as 4-bit I and Q, each the input value shifted right by ``TMCC_SHIFT`` and saturated to -8 to 7, two cells to a word. The n-th TMCC or AC1 carrier of a symbol uses place n, which covers 364 places for mode 3 with all segments differential. The bit is 1 when the real part of x conj(previous) is negative. AC2 carriers are classified but not demodulated.

The TMCC bit of a symbol is the majority of its TMCC carriers' bits (a tie gives 0). B0 is the reference. The frame is found when the last 16 bits equal 0011010111101110 or its inverse, the first bit received being the leftmost: that symbol is frame symbol 16. ``FRAME_LOCKED`` is set when the word is found, and the next symbol is then frame symbol 17. While locked, the word is looked for only at frame symbol 16, and the lock is cleared after two frames in a row without it. Each change of ``FRAME_LOCKED`` sets ``LOCK_CHANGE``. The frame symbol count runs on while unlocked.

At frame symbol 203 of a locked frame the parity is checked. B20 to B121 are the 102 information bits and B122 to B203 the 82 parity bits of the shortened (184,102) difference-set cyclic code with the generator x^82+x^77+x^76+x^71+x^67+x^66+x^56+x^52+x^48+x^40+x^36+x^34+x^24+x^22+x^18+x^10+x^4+1. The parity is the remainder of the information polynomial times x^82 divided by the generator, with B20 the highest power of the information and B122 the coefficient of x^81. A good frame updates ``TMCC_INFO`` and the good count, and a bad one the bad count and ``PARITY_ERROR``.

Information fields (first bit is the most significant): B22 to B25 countdown, B27 partial reception, B28 to B40 layer A (modulation 3 bits, coding rate 3, interleave code 3, segments 4), B41 to B53 layer B, B54 to B66 layer C, B67 to B106 the next information with the same layout. Modulation codes are 0 DQPSK, 1 QPSK, 2 16QAM, 3 64QAM and 7 unused.

Parameters in use
~~~~~~~~~~~~~~~~~

With ``PARAM_FORCE`` set, the parameters in use are ``PARAM_FORCED``. The TMCC-derived parameters are kept up to date underneath. Otherwise the parameters in use follow TMCC: a good frame whose current information differs from the parameters in use, or a good frame with countdown 0 and valid next information (next layer A modulation other than 7), sets the new parameters for the next frame (the next information in the second case). New parameters are decided when ``PARAM_FORCE`` or ``PARAM_FORCED`` is written, or at the end of frame symbol 203 for a switch from TMCC. ``PARAM_IN_USE``, ``PARAM_SWITCH`` and the DQPSK bits of ``STATUS`` change as soon as new parameters are decided, and the datapath takes the new parameters at the next symbol start. A change of the parameters in use sets ``PARAM_SWITCH`` and restarts the time deinterleaver. After reset the parameters in use are all unused, and the tracker then treats every segment as coherent and every data cell as unmapped.

MER unit
--------

The MER unit slices each equalized data cell of a QPSK, 16QAM or 64QAM layer to the nearest point of its layer's constellation in the parameters in use of the cell's own symbol (QPSK (+-1 +-j)/sqrt(2), 16QAM levels +-1 and +-3 over sqrt(10), 64QAM levels +-1 to +-7 over sqrt(42)), and adds the error power |z - ideal|^2 to the sum of the cell's carrier and to its layer's error sum, the ideal point's power |ideal|^2 to the layer's reference sum, and 1 to the layer's cell count. Powers are in units of 2^-16, and each cell's error power is rounded to that unit. Cells of a DQPSK layer are not accumulated, and the layer's bit in ``STATUS`` is set. MER in dB is 10 log10(reference / error) for a layer, and 10 log10(cells / error) for a carrier, with the carrier's cell count taken from the window length.

A window starts with ``MER_CONTROL.START``, and ``STATUS.MER_BUSY`` is high from then until ``MER_DONE``. The unit first clears the per-carrier sums and the layer registers, which takes 2,048 cycles plus one for each firmware read of a sum in that time, and cells that reach the unit during the clear are not accumulated. It then accumulates from the next symbol start for ``MER_WINDOW`` symbols, and sets ``MER_DONE``. A symbol start here is the symbol's first cell reaching the MER unit, about 20 slots after its first bin, so a window started in symbol s covers symbol s+1 only if the clear ends before that. Symbols under hold are not counted. The per-carrier sums saturate at 2^32-1. The sum of carrier k is in word (k / 2) mod 2048 of memory k / 4096, the low 32 bits for even k.

Frequency deinterleaver
-----------------------

Two symbol buffers alternate. During symbol s the data cells of the selected group are written to one buffer at their deinterleaver address, as 8-bit I and Q (z scaled to 64 for 1.0, rounded to nearest with ties away from zero, saturated to -127 to 127), four cells to a word, one 16-bit lane at a time. After the last cell of symbol s, the other buffer is read: the Nd cells of the selected segment in data carrier order j, one per slot, during symbol s+1. A symbol shorter than Nd slots plus the pipeline latency (a partial symbol after a jump in carrier index) has its output run on into the symbol after. A cell of the selected segment that was not written in symbol s reads as whatever the buffer held. A symbol under hold, or one whose selected layer is unused (modulation code 7), is not read out.

Time deinterleaver
------------------

Data carrier j of the selected segment is delayed by I (95 - m) symbols, with m = (5 j) mod 96 and I the interleave length of the selected segment's layer. Each class m has a region of 4 (95 - m) words at word address 2 m (191 - m), which holds the greatest depth in every mode (18,240 words of 18,432 in nine banks of 2048). The four cells of a word belong to one class: in mode 3 the four carriers j, j+96, j+192 and j+288 of one symbol, in mode 2 two carriers over two symbols, in mode 1 one carrier over four symbols. Each class pointer steps once per word's worth of symbols and wraps after I (95 - m) / (4 / carriers per class) words, and every access reads the old cell before writing the new one, which gives the exact delay. I = 0 bypasses the memory, and so does class 95, whose delay is 0 at every length. The class pointers form a ring in carrier order that turns once per cell, so the current cell's pointer is always at its head. A symbol that ends before data carrier Nd-1 makes the next symbol restart, since the ring would otherwise stay out of step.

A symbol that arrives with restart is symbol 0 of a new sequence: every class pointer and the symbol count start again from 0. Output symbol t of a sequence sends ``dm_valid`` only when t is at least 95 I, once every delay line has refilled. ``STATUS.TDI_FILLED`` is set as the read-out of output symbol 95 I starts and, for I above 0, cleared as the read-out of a restarted symbol starts, so it keeps its value through symbols under hold. A symbol under hold always carries restart, so the first symbol after a hold overwrites whatever the held symbols left in the memory.

The read takes five register stages from the bank address register to the west output register: the bank address register, the SRAM access, the read register at the bank's pins, a 16-bit lane register after the 4-to-1 lane select at the bank, and the output register after the nine-way bank select. ``dm_frame`` marks the output symbol that the frequency deinterleaver took from frame symbol 0.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - clk
     - 11.186 ns
     - datapath and register file
   * - s_axi_aclk
     - 22.372 ns
     - AXI4-Lite slave and irq

s_axi_aclk is divided from clk outside the block and enters rising-edge aligned with it. The two are timed together as synchronous clocks. Requests cross from the s_axi_aclk domain to clk as a request flag through two clk flops with the address and data held stable and unreset in s_axi_aclk registers, and answers return the same way. An asynchronous reset of either side therefore never lets the other side see a partly cleared request. The clk side also drops its request, data and answer when the s_axi_aclk domain is reset.

rst_n and s_axi_aresetn each reset their own domain through a reset synchronizer. In scan mode each synchronizer passes its raw reset pin through.

Clock plan
~~~~~~~~~~

clk's tree serves the whole block, from the north pin down the west stripe and east along the three channels. Each clock gate is placed among the registers that it gates, and the tree builder builds a subtree under each gate and balances it against the rest of the tree with the gate's insertion delay, so gated and free registers end level without padding the free ones to the slowest gate. Clock wires between two buffers are cut at the clock trunk's repeater distance, 770 um (Repeaters and tie cells, below; 500 um up to release 1.1, because longer trunk wires broke the clock-pin slew limit after routing, runs, rebuild_01), except where a wire crosses two stacked macro rows of the array, which leave no site for a buffer over about 1.3 mm; the design repair sizes the buffer that drives such a crossing (sg13g2_buf_16 on the crossings traced in rebuild_05). Four rules shape the tree.

* Within each clock, the register clock pins arrive within 0.40 ns of one another at the fast corner and 0.80 ns at the slow corner, SRAM clock pins aside. Hold sets the fast figure. The shortest register-to-register path is a flop output wired straight to the next flop's D or SCD input. At the fast corner, with a 30 ps clock edge and a 4 fF load, sg13g2_sdfrbpq_1 switches 0.133 ns after its clock (0.126 ns with the 5% early derate) against a hold time of -0.094 ns, so such a path tolerates 0.126 + 0.094 - 0.05 = 0.17 ns of skew after the hold uncertainty. Hold repair may add one delay cell (sg13g2_dlygate4sd3_1, at least 0.24 ns at the fast corner) to a path between the extremes of the tree, which gives 0.41 ns, rounded down to 0.40 ns. The tree's delays at the slow corner are about twice those at the fast corner for the kit's buffers, so the same tree spreads about 0.80 ns there, which the slow corner's own hold tolerance (0.48 ns) and one delay cell also cover. Setup does not bind: timing repair after the tree works on propagated clocks, and 0.80 ns is 7% of the period.
* Each SRAM clock pin arrives ahead of every register that feeds or captures the SRAM, by an advance within the window of the table below. Input hold sets the least advance. At the slow corner the 2048x64 and 1024x64 macros need 1.056 ns of hold on A_DIN and A_BM for a 0.23 ns clock edge at the macro (the 150 ps sign-off limit at typical, scaled by the kit's buffers) and the 72 ps edge that a register at the pins gives through the 20 um halo. That register's output follows its clock by at least 0.317 ns, or 0.301 ns derated, so the least advance is 1.056 + 0.05 - 0.301 = 0.81 ns. The 1024x16 and 256x16 macros are limited by 0.978 ns of hold on A_ADDR instead. At the fast corner the same terms are 0.406 ns of hold (0.392 ns on the smaller macros) for a 0.10 ns clock edge, against a launch of 0.135 ns. Read hold sets the greatest advance, which is 0.95 times the SRAM's least clock to output, less the read register's hold time (-0.18 ns at slow, -0.08 ns at fast) and the hold uncertainty. The 256x16 at the fast corner, with 1.81 ns clock to output, has the narrowest window. No other SRAM path limits the advance. The read path (9.09 ns clock to output for the 2048x64 at the slow corner, 9.55 ns derated) keeps 0.96 ns of setup slack into the read register with no advance and gains the advance on top, and input setup keeps over 9.8 ns.

  .. list-table:: SRAM clock advance over each register at its pins (ns)
     :header-rows: 1

     * - Macro
       - Slow, least
       - Slow, greatest
       - Fast, least
       - Fast, greatest
     * - 2048x64
       - 0.81
       - 8.59
       - 0.33
       - 3.17
     * - 1024x64
       - 0.81
       - 6.96
       - 0.33
       - 2.54
     * - 1024x16
       - 0.72
       - 6.81
       - 0.32
       - 2.49
     * - 256x16
       - 0.72
       - 4.79
       - 0.32
       - 1.75

  The window is in arrivals without derates. The 5% derates that sign-off puts on the clock branches below the point that an SRAM shares with its registers are left to hold repair. The tree aims each SRAM clock 1.2 ns ahead of the mean arrival of its registers at the slow corner. Tree delay at the fast corner is about 0.4 times that at slow for the kit's buffers, which gives about 0.48 ns there, so both least advances hold for registers that arrive up to 0.39 ns (slow) and 0.15 ns (fast) before their bank's mean.
* s_axi_aclk's tree serves about a hundred registers of the register file, which placement puts in channel 1, about 2 mm from the north pin in both outlines (rebuild_03). It is built to clk's latency by a delay at its root, sized after clk's tree, so that its registers arrive within 0.3 ns of clk's mean arrival at every corner. Without it, every crossing bit from s_axi_aclk to clk would miss hold by about 2.4 ns at the slow corner.
* The constraints add 0.5 ns of uncertainty between clk and s_axi_aclk, in both directions and for setup and hold, on top of the 0.34 ns and 50 ps of the specification. That is the pin skew that the block tolerates from the chip's divider and tree (see the integration notes).

Every leaf buffer drives at most eight sinks, the fanout limit of the kit's Liberty, and every port register is placed near its pin so that port budgets count from the mean arrival.

Insertion delay. A balanced tree brings every register to the arrival of the farthest, so the least mean insertion delay that an outline allows is the delay to its farthest register: the route from the clock pin, repeated at the best distance on the trunk layers, plus the stages that a gated register has below the trunk (scripts/latency_floor.py on the placed database). At the slow corner, repeated sg13g2_buf_16 give 0.295 ns/mm on Metal4 (vertical) and 0.211 ns/mm on Metal5 (horizontal) (Repeaters and tie cells). The clock pin stands at the north edge 120 um from the west corner, and the farthest register, in the south-east corner of the macro array, lies 2,906 um across and 4,384 um down in the base outline (1.907 ns of route) and 2,544 um across and 4,377 um down in the reduced outline (1.828 ns). Below the trunk, the clock gate (sg13g2_slgcp_1 into a sg13g2_buf_16, 0.289 ns), the subtree's root (sg13g2_buf_16 into eight sg13g2_buf_8 over 200 um, 0.198 ns) and a leaf (sg13g2_buf_8 into eight register clock pins over 100 um, 0.137 ns) add 0.624 ns. The least insertion delay is therefore 2.53 ns in the base and 2.45 ns in the reduced outline, and the target for clk's mean register arrival at slow is 4.0 ns in both, above that least delay plus 30% (3.29 and 3.19 ns). The tree meets it in both outlines since its delay strings are trimmed against the tree's floor (Delay strings, below): 3.86 ns in the base and 3.36 ns in the reduced outline, routed (runs, rebuild_10). Its root still stands at the array's middle, and gated branches still cross the macro rows twice.

Clock power. Two resizes follow the tree builder, before balancing. The builder makes its latency-balancing delay strings of its root buffer, sg13g2_buf_16; a string member whose one load is the next member, at the same point, becomes sg13g2_buf_2, which gives about the same delay into such a load for an eighth of the internal energy at typical (0.019 against 0.143 pJ a cycle, the kit's Liberty). The builder also takes sg13g2_buf_16 for most levels of the gated subtrees; one whose net loads at most 0.15 pF becomes sg13g2_buf_8, which gives 0.08 ns of transition at typical at that load, about half the sign-off bar, for half the internal energy. The balance rounds then even out the added delay.

Delay strings. The builder balances its subtrees with delay strings on its own estimates, before the resizes above and the repeaters that the flow puts on long clock wires. Measured after those steps, the registers with no string above them are the earliest of the tree rather than its reference: on the base's placement at commit 99e6980 the 36 output registers of the frequency deinterleaver, whose gate and registers stand on both sides of a macro row, arrived about 1.2 ns before the rest, which carried 1.56 ns of strings on average, and the balance rounds padded them by up to 1.4 ns. After the resizes, each string member, from the root down, is taken out while the latest register below it stays at or after the latest register without a string above it, at both corners, and the balance rounds then bring the early branches up. On that placement clk's mean arrival at slow fell from 4.98 to 4.14 ns at the tree stage, and the spread from 0.40 / 0.24 to 0.35 / 0.19 ns (slow / fast).

The tree is built and balanced on placement estimates, and routing moves the arrivals: in rebuild_02 the spread of clk's registers was 0.78 / 0.40 ns (slow / fast) at the tree stage, 0.84 / 0.43 ns on the global routes and 1.25 / 0.52 ns routed. Two corrections therefore follow on the global routes, before timing repair there. First, clk's late registers are brought into a window above the 0.5th percentile of the arrivals by taking out the tree stage's delay cells above them, nearest the register first, as long as every register below such a cell stays at or above the median at both corners. The window is the skew bar less the spread of the registers' own growth from the global routes to the routed database (1st to 99th percentile in rebuild_02: 0.34 ns at slow, 0.19 ns at fast), so 0.45 ns at slow and 0.20 ns at fast. Second, each SRAM clock is measured against its registers and moved to its advance, and s_axi_aclk's root delay is sized again.

Three further rules hold since rebuild_07 (runs, rebuild_05 and rebuild_07), each against a cause traced on routed databases:

* The tree builder's strings of single-load delay buffers stand where their driver stands. Placed at points of the builder's H-tree over the SRAM array, a string's buffers went to whichever edge of a macro row was nearer and crossed the row to and fro.
* Where taking out a delay cell above late registers would take other registers below it under the median, the cell is taken out all the same and its delay is put back as sg13g2_buf_1 cells on the branches below it that hold no late register.
* The tree's inner nets, those whose loads are all buffers and clock gates, are routed with twice the default spacing on Metal4 and Metal5. At the default spacing, the nets that cross a 1.3 mm macro row took their neighbours' coupling once routed (0.35 pF against 0.27 pF for the root chain's crossing of the same length and layer), which the global-route estimates leave out, so the latest registers grew by up to 0.54 ns from the global routes to the routed database. The leaf nets keep the default spacing, since with the rule on every clock net the global routes overflowed among them.

Floorplan
---------

The outline is sized from the scan-inserted netlist: the area of its cells and macros over the core area is 50% for the base outline (stepping A) and 56% for the reduced outline (stepping B), with the core about 1.4 times as tall as it is wide. The macros take 6.763 mm2 (13 x 0.4916 + 0.2639 + 0.0797 + 0.0281), so they set most of the outline.

Every bus of the block starts or ends on the west edge, and the 2048x64 macros block Metal1 to Metal4 with all their pins on one long edge. All logic therefore lies in a west stripe that runs the full height, and the macros stand in a 3-column by 5-row array flush with the east core edge, so that the reduced outline only narrows the stripe. Rows face each other across three horizontal channels, and the pins of each macro face its channel:

.. list-table::
   :header-rows: 1

   * - Row (north to south)
     - Macros
     - Orientation
     - Channel
   * - 1
     - pilot history (1024x64), per-carrier sums 0 and 1
     - R0
     - 1, below
   * - 2
     - symbol buffers 0 and 1, table store (1024x16) and previous-cell store (256x16)
     - MX
     - 1, above
   * - 3
     - time-deinterleaver banks 0 to 2
     - R0
     - 2, below
   * - 4
     - banks 3 to 5
     - MX
     - 2, above
   * - 5
     - banks 6 to 8
     - R0
     - 3, below

Rows 2 and 3, and rows 4 and 5, stand back to back with a 7.56 um gap that is a placement blockage. Every macro has a 20 um halo, and the columns are 40 um apart.

Row 1 stands one halo below the north core edge, so no logic lies north of the array. Logic there once shared clock leaves and buses with channel 1 around the pilot history, whose routes went round the macro (runs, route_base_02). The pilot history is shorter than the sums and hangs from the row's top edge, so the space below it belongs to channel 1. The table store and the previous-cell store fill the open third column of row 2, side by side from its west edge, with their top edges level with the row's and their pins facing channel 1. The rest of that column below them is closed to the global placer by a soft blockage but open to repair and legalization, so that a buffer on a long wire across the array can still be placed there.

Each channel holds a register at every macro pin that faces it (address, data, mask and read registers, as the plan's read path requires), about as much logic again, and the buses that run west to the stripe on Metal3 and Metal5 at half their tracks. The larger of the two needs sets a channel's minimum height:

.. list-table::
   :header-rows: 1

   * - Channel
     - Facing pins
     - Westward bits
     - Minimum height
   * - 1
     - 1,034
     - about 600 (pilot history 138, sums 267, symbol buffers 267)
     - 292 um
   * - 2
     - 1,242
     - about 250 (write bus 139, six 16-bit read lanes)
     - 170 um
   * - 3
     - 621
     - about 200 (write bus, three read lanes)
     - 104 um

The height that the 1.4 aspect leaves beyond these minima is shared among the channels in proportion. The scripts in flow/ compute every coordinate from the core size and find the macros by instance path, so the same scripts serve both outlines. The pins are placed by the same rules in both: the fe_ group at the north end of the west edge and the dm_ group at its south end, in the interface's order; clocks, AXI4-Lite and irq on the north edge and resets and scan on the south edge, all within 1.95 mm of the west corner, the western two thirds of the reduced outline's edges.

Placement density by region. scripts/density_regions.py reads a placed database by region: the west stripe, each channel across the array's width (channel 3 being the band below row 5), and the rest of the array (column gaps, the slot macros' column, halos). On the placed databases of rebuild_08 (9_place, after the placement repair), standard cells fill 2.9% of the base's west stripe, 27.9% of channel 1, 12.1% of channel 2, 5.2% of channel 3 and 7.9% of the rest of the array; in the reduced outline 0.8%, 31.4%, 15.3%, 5.3% and 8.0%. The global placer pulls the logic towards the macro pins that it serves: channel 1, which faces the pilot history, the sums and the symbol buffers, holds more than half of the cell area (57% in the base, 64% in the reduced outline), and the stripe keeps little beyond the port registers and the long-wire buffers of the buses that cross it. The whitespace therefore sits in the stripe and in the channels' unused width rather than in one place. The buses need it along their runs west through the channels and the stripe, where every region stays under a third full, so the repeaters and the register at each macro pin find sites; the densest region, channel 1, holds 4,011 of the 8,451 buffers and port cells that the base's repair had added by then (tie cells aside). The stripe's width follows from the outline's starting utilization, which the requirements fix, not from the logic's need.

Reduced outline
~~~~~~~~~~~~~~~

The reduced outline is cut from the base outline's database after scan stitching. Its netlist and scan chain order are the base's, changed later only by buffering and sizing, and every west, north and south pin keeps the base's layer, shape and position. The core keeps the base's height, and its east edge moves in until the scan-inserted cells and the macros fill 56% of it:

.. list-table::
   :header-rows: 1

   * - Item
     - Base outline
     - Reduced outline
   * - Die
     - 3292.32 x 4600.26 um
     - 2941.44 x 4600.26 um
   * - Core
     - 3273.12 x 4585.14 um
     - 2922.24 x 4585.14 um
   * - Starting utilization
     - 50%
     - 56%
   * - West stripe
     - 819.7 um
     - 468.8 um
   * - TopMetal1 straps, VDD and VSS
     - 43 and 44
     - 38 and 39

The other items are sized as in the base outline, by the same rules:

* The macro array keeps its rows, columns, orientations and gaps. It stays flush with the east core edge, so it moves 350.9 um west with that edge.
* The channel heights follow from the core height alone, so they are the base's (731.2, 424.8 and 260.4 um).
* The west stripe gives up the whole 350.9 um. The 468.8 um that remain still exceed the 288 um that channel 1's bus needs to turn north or south.
* The grid is generated again on the new rows. The TopMetal1 straps keep their pitch and offset from the west core edge, so the reduced outline has the base's straps less the five easternmost pairs. The Metal5 straps of each macro are placed relative to the macro and move with it.
* The clock trees are built again on the new placement, to the same fanout limit, SRAM clock advance and s_axi_aclk offset. Their trunks still start at the base's clock pins and run down the stripe, which is now 350.9 um narrower, while the runs east along the channels keep their length.

No pin lies on the east edge. The north and south pins end within 1.95 mm of the west corner, inside the western two thirds (1.96 mm) of the reduced edges.

Repeaters and tie cells
~~~~~~~~~~~~~~~~~~~~~~~

The repeater distance of each routing layer follows from the kit's slow Liberty and the platform's layer
resistance and capacitance, with the capacitance scaled by 1.12 as at the slow corner
(scripts/repeater_distance.py, which prints this table). A stage is a buffer driving a wire of length L into
the next buffer: the buffer's delay and transition come from its Liberty tables at the stage's own steady
input transition, and the wire adds its Elmore delay. The delay per millimetre has a flat minimum, so the
distance is the longest length whose delay per millimetre stays within 5% of the least, unless the
transition at the next input reaches the Liberty limit less the flow's 10% slew margin first (it does not on
any layer: that length is 1.9 mm or more).

.. list-table:: Repeater distance at the slow corner, sg13g2_buf_4 (sg13g2_buf_16 for the clock layers)
   :header-rows: 1

   * - Wire
     - Least delay
     - At
     - Repeater distance
   * - Metal2
     - 0.748 ns/mm
     - 600 um
     - 990 um
   * - Metal3
     - 0.672 ns/mm
     - 880 um
     - 1,360 um
   * - Metal4
     - 0.489 ns/mm (sg13g2_buf_16: 0.295)
     - 1,500 um (1,070 um)
     - 2,560 um (1,580 um)
   * - Metal5
     - 0.310 ns/mm (sg13g2_buf_16: 0.211)
     - 1,930 um (1,420 um)
     - 3,010 um (2,090 um)
   * - Signal estimate (the flow's wire values before routing)
     - 0.711 ns/mm
     - 660 um
     - 1,120 um

Design repair, at placement and on the global routes, leaves a wire of up to 1,120 um without a buffer, the
figure for the wire values with which the flow times every net before routing; the placement estimate does
not know the layer that a net will take. Setup repair then buffers where a path needs it. The limit was
400 um up to release 1.1, which gave about 6,400 long-wire buffers in the base outline (runs, rebuild_07).

The clock trunk has a distance of its own, set by clock slew rather than delay: the longest Metal4 wire
between two sg13g2_buf_16 whose steady transition at typical, the corner at which sign-off judges clock
slew (150 ps), stays within two thirds of that bar. Two thirds is the margin that the flow keeps on the
SRAM pins' limits for the growth from estimates to routed wires. That length is 770 um; the least delay on
Metal4 lies at 1,070 um, where the transition at typical is 0.16 ns.

Nets with more than eight loads get their buffer trees from the flow, ahead of design repair. The loads nearest the driver stay on it, and the rest are split by place, in halves along the wider side of their spread, into groups of eight behind a sg13g2_buf_1 at each group's centre, as few groups as leave the driver eight loads. A driver left with more than eight loads is split again one level up. Design repair alone met the fanout limit with about 5.5 loads a buffer (5,483 buffers on the base's placement at commit 3d56035, where full groups need 4,025), and the flow's trees took 4,176 on the same placement.

Synthesis leaves one tie-low and one tie-high cell, and the placement repair first puts a tie cell at each
constant pin (2,228 in the base outline, most of them the SRAMs' BIST and mask pins). One tie cell then
serves up to eight pins, the Liberty's default fanout limit, whose own tie cells stand within 40 um of it;
the kept cell moves to the middle of the group.

Power grid
----------

The grid has Metal1 rails along the standard-cell rows, Metal5 straps running east to west, which also cross the macros' Metal4 supply pins (VDD, VDDARRAY and VSS), and TopMetal1 straps running north to south, which carry the block's supply pins. TopMetal2 is left to the chip. The Metal5 straps are spaced so that most Metal5 tracks stay free for buses that cross the array. Static IR drop is held to 3% of the supply on each rail, VDD and VSS, at the typical corner with the workload's activity.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Clocks
     - Case analysis
   * - func
     - constraints/func.sdc
     - clk 11.186 ns, s_axi_aclk 22.372 ns
     - scan_mode = 0, scan_en = 0
   * - shift
     - constraints/shift.sdc
     - both 50 ns
     - scan_mode = 1, scan_en = 1, rst_n = 1, s_axi_aresetn = 1

Every flip-flop is a scan flip-flop. Clock gates sit on register groups that load at most once per slot, with scan_en as their test enable. Chains never mix the two clock domains and never end on a synchronizer's first stage.
