Verification
============

The block's function is checked by one self-checking testbench, ``tb_busselton_mer`` in ``tb/tb_busselton_mer.sv``, which sees the design only through its ports and the AXI4-Lite registers. A Python model in ``model/`` builds the stimulus and predicts every checked result from the specification alone. The testbench plays the firmware's part: it loads the table store, sets ``LIST_READY``, writes ``CONTROL``, ``PARAM_FORCED``, ``PILOT`` and ``MER_WINDOW``, starts MER windows and reads the results back.

Model and test data
-------------------

``model/busselton_mer_model.py`` holds a transmitter and a receiver. The transmitter maps random QPSK, 16QAM, 64QAM or DQPSK cells per layer, delays data carrier j of each segment by I m(j) symbols, interleaves across the segments of each group, rotates and randomizes as the exact inverse of the deinterleaver address in the specification, and adds scattered and continual pilots from the PRBS, TMCC and AC carriers as DBPSK, a complex channel gain and Gaussian noise on the data cells. The channel is flat except in the edges and mode3_differential runs, which have a second path of 0.35 at a delay of 40 samples, so that neighbouring pilot columns differ by about 5% and each interpolation tap has its own effect on the cells. In those two runs the symbols whose number modulo 8 is 1, 3, 4 or 6 are also sent at 7/8 of the amplitude (each part multiplied by 7 and shifted right by 3), so that every column differs from its value one symbol and four symbols before, and an estimate taken before or after its time shows in the cells. The receiver follows the specification: classification and counts, pilot columns with smoothing, nearest-valid interpolation over INTERP_TAPS = 10 taps with the reset or the written coefficients and with each column as it stands when the cell takes its window (specification, Interpolator and equalizer), equalization, TMCC demodulation from 4-bit previous cells, majority vote, frame sync, parity and information fields, parameters in use with switching and hold, MER per layer and per carrier with every cell sliced to the constellation of its own symbol's parameters, and the frequency and time deinterleavers with restart.

``python3 model/generate_cases.py`` rewrites ``tests/cases/`` from fixed seeds, one folder per run, in about 3 s. ``python3 model/self_test.py`` checks the model itself: the address map is a permutation of every group, deinterleaving returns the transmitted cells, the total delay is 95 I, and TMCC frames pass the parity check and fail it with any bit flipped.

.. list-table:: Files of one run
   :header-rows: 1

   * - File
     - Contents
   * - cfg.hex
     - Mode, schedule (symbols of segment changes, window starts, list reload, skipped carriers, faded symbols, transmitter changes, forced parameter writes), register settings and expected register values
   * - carriers.hex, carriers1.hex
     - Class, coherent flag and PRBS bit of every carrier for the first and the second transmitted parameters
   * - data.hex, data1.hex
     - Data cells of each carrier for one period of symbols (noise included), and the AC bits
   * - pilot.hex
     - Pilot amplitude of each carrier with the channel applied, also used for the TMCC and AC carriers
   * - tmcc.hex
     - TMCC bit of each bench symbol and the number of TMCC carriers sent inverted
   * - table0.hex, table1.hex
     - Table store images (randomization table and special-carrier list) for the first load and the reload
   * - dm.hex
     - Expected dm_ cells, dm_mod and dm_frame of each checked output symbol, with (-128, -128) for a cell that its symbol did not write
   * - carrier.hex
     - Bounds of the per-carrier error sums of the first window, followed by those of the later windows in the switch run

The data cells repeat with the period of the run (a multiple of 4, because the scattered pilots move with s mod 4). The interleave run uses 68 symbols, so a delay error of any amount below 68 symbols shows. The testbench builds every bin from these tables, so the folder stays at 2 MB.

Stand-in tables
~~~~~~~~~~~~~~~

The standard's differential-segment carrier positions, the mode 2 and mode 3 lists and the randomization tables are loaded by firmware and are not needed for the design to be right, so the model makes legal stand-ins. The randomization table is a random permutation of 0 to Nd-1 for each mode. A differential segment has its continual pilot at carrier 0 and 5, 10 or 20 TMCC, 2, 4 or 8 AC1 and 4, 9 or 19 AC2 carriers at random positions in modes 1, 2 and 3. A coherent segment in modes 2 and 3 has 2 or 4 TMCC and 4 or 8 AC1 carriers at random positions that are not multiples of 3. Coherent segments in mode 1 use the standard's TMCC and AC1 carriers. Every list ends with carrier Nc-1 as a continual pilot and a terminator.

Sparse symbols
~~~~~~~~~~~~~~

A nonzero interleave length needs 95 I symbols (380 in mode 1 at I = 4) before dm_valid rises, and a TMCC frame needs 204 symbols. At about 150,000 simulated cycles per second the full band would take 40 s for the interleave run alone. Those runs therefore send sparse symbols: carriers 648 to 756 (the partial-reception segment at position 6 and the first carrier of position 7, whose column the last cells interpolate from) and carrier Nc-1, 110 bins instead of 1,405. The interface defines the jump from 756 to Nc-1 as a sequence error: the bin is taken and the PRBS follows the index, and the equalizer releases the last cells when Nc-1 arrives. The partial-reception segment is a group of its own, so its deinterleaving does not depend on the carriers left out. The tracker reads the special-carrier list entry by entry, so a sparse symbol must leave it time to pass the entries below its first carrier: in mode 1, 19 entries lie below carrier 648 and the first special carrier of the range comes 35 bins later. The mode 3 run therefore takes position 0 (carriers 0 to 431), where no entry has to be skipped. INPUT_ERROR is set in every sparse symbol, so those runs do not check it.

A sparse symbol lasts 110 slots (1,210 cycles), which changes the timing of the firmware's part in three places.

* ``CONTROL.SEGMENT`` and ``LIST_READY`` are taken in the slot after a symbol's first bin, and a write within one slot of that bin may apply to either symbol. Writes meant for a symbol are therefore made 20 bins after the first bin of the symbol before it, never on the first bin.
* The MER unit's clear (about 2,100 cycles) is longer than a sparse symbol, and the window opens at the first symbol start that the MER unit sees after the clear, about 20 slots after that symbol's first bin. ``START`` for a window beginning at symbol s is written at the first bin of symbol s-2. The clear then ends about 700 cycles after the start of s-1 and about 500 cycles before the start of s.
* The 96 output cells of a sparse symbol need more slots than a symbol has, so the output of symbol s, sent during s+1, runs on into s+2. ``rst_n`` cuts whatever is being sent, so the resets run asserts it only after the last checked output symbol has sent all its cells.

The switch run needs the last carriers below Nc-1 and a TMCC carrier, so its sparse symbols hold carriers 54 to 72 and 1320 to Nc-1, 104 bins. The symbol starts at carrier 54 with two list entries below it and TMCC carrier 70 16 bins later. The jump from 72 to 1320 leaves 74 slots before AC1 carrier 1394 for the tracker to pass the 34 entries in between. ``START`` goes in at the first bin of symbol s-2 as in the other sparse runs, and the clear then ends about 950 cycles after the start of s-1 and about 200 cycles before the start of s, well before that symbol's first cell reaches the MER unit. The 104 slots still hold the 96 output cells.

Runs
----

Each run is one plusargs entry, ``+test=NAME``. The testbench reads ``+period_ns`` for the clk period and derives s_axi_aclk as clk divided by two, with rising edges aligned. Every run has a cycle watchdog from cfg.hex and ends with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 12 26 42 20

   * - Run
     - Stimulus
     - Checks
     - Covers
   * - workload
     - Mode 1, 14 full symbols at one bin every 11 cycles, layer A QPSK on segments 0 to 3 and layer B 64QAM on segments 4 to 12, all coherent, I = 0, noise at 20 and 30 dB. Four cells of symbol 9 are sent at three times their constellation amplitude.
     - ``FIGURE bin_interval_cycles`` from ``BIN_COUNT`` over symbols 2 to 8. A window started at symbol 3 and started again in symbol 4, after it has taken part of symbol 4, so only the second window may show in MER of both layers and in all 1,405 per-carrier sums, which are read while the datapath runs. ``STATUS.MER_BUSY`` after each ``START`` and after ``MER_DONE``. dm_ cells of symbols 5 to 12, including dm_i and dm_q saturated at 127 and -127. Change of segment 5 to 2 with the new segment's cells in the very next symbol. CLASS_COUNT and AC_BITS. 48 table store words read back during traffic. Write and read of one register in the same cycle. IRQ_STATUS W1C and irq. Byte strobes, read-only and empty addresses, reset values and the COEFFICIENT reset pair. Overrun (bin dropped, BIN_COUNT exact). Sequence error (INPUT_ERROR) in symbol 13, which skips the scattered pilot at carrier 600 and whose dm_ cells are checked after the jump.
     - S1, S4 at I = 0. Throughput figure and power activity. Firmware accesses meeting the datapath. START during a running window.
   * - edges
     - Mode 2, 8 full symbols, partial reception with segment 0 QPSK, layer B DQPSK on segments 1 and 2, layer C 16QAM on 10 segments. Two-path channel and faded symbols. Written coefficients with a distinct value on each of the ten taps. ``TMCC_SHIFT`` 10, ``AC_SEGMENT`` 6. Carriers skipped in symbols 5 and 6: runs of 17, 30 and 11 carriers of layer C below jump targets 1855, 2067 and 2561 (one of each residue modulo 3), so that no column of the target's window arrived before it, and four single AC2 carriers of the differential segments, whose targets put tap 8 in the lower and the upper half of each.
     - Per-carrier sums at carriers 0 to 23, Nc-24 to Nc-1, 12 carriers each side of both differential segments and 24 carriers after each jump. MER of layers A and C, none in layer B. STATUS DQPSK bit. dm_ cells of the differential segment 1. CLASS_COUNT. COEFFICIENT read back. AC_BITS of position 6, which differ from those at ``TMCC_SHIFT`` 8 in three bits because previous cells quantize to zero.
     - R4 with taps reaching four columns past the valid range. Mode 2. Partial-reception group. Written coefficients and a channel that is not flat.
   * - mode3_differential
     - Mode 3, all 13 segments DQPSK, 4 full symbols then 18 sparse symbols of position 0, one TMCC symbol with a 10 to 10 tie and one with 9 of 20 carriers inverted. Two-path channel, faded symbols and the edges run's coefficients, so that every cell depends on which carrier-0 column each tap takes. The AC2 carrier 4190 is skipped in symbol 3, a jump just below the selected segment. Carriers 1281 to 1283 and 5608 to 5612 are skipped in symbols 1 and 3, which brings the pilots at carrier 1296 and Nc-1 within the 16 bins after cells 1277, 5595 and 5598, whose cells reach the selected segment.
     - CLASS_COUNT with the 626-entry list (4,992 data, 14 CP, 260 TMCC, 104 AC1, 247 AC2). AC_BITS of position 12, which use the highest of the 364 previous-cell places. Every dm_ cell of symbols 1 to 3. Frame sync through a tie (counted as 0) and a minority, FRAME_LOCKED, FRAME_SYMBOL, LOCK_CHANGE. STATUS.SP_LOCKED low, because no coherent carrier is sent.
     - R3. Mode 3. TMCC majority. The time at which a cell takes its window, with and without a jump, at the top of a differential segment and below carrier Nc-1.
   * - interleave
     - Mode 1, 790 sparse symbols, partial-reception segment 0 in 16QAM at interleave code 1 (I = 4), forced parameters. ENABLE is cleared between symbols 393 and 394, with the delay lines full, and set again before symbol 398. The front end sends symbols 394 to 397 meanwhile, and the block drops them, so its frame count falls four symbols behind the transmitter's and keeps s mod 4. TMCC frame 0 good, frame 1 with B8 and B25 inverted, no frame after it.
     - dm_valid low for every output symbol before 95 I symbols of the sequence that the segment change at symbol 9 restarts. dm_ cells of output symbols 389 to 393. After the enable, no dm_valid for output symbols 398 to 777 and dm_ cells of 778 to 782, so symbol 398 restarts the time deinterleaver. STATUS.TDI_FILLED high in symbols 393 and 781 and low in symbols 400 and 776. STATUS.SP_PHASE of symbol 398 one more than that of symbol 393. No dm_valid after a change to another segment at symbol 783. MER of a window at symbol 380. PARITY_COUNT 1 good and 1 bad, TMCC_INFO and TMCC_STATE of frame 0 (read in symbol 414), PARITY_ERROR, LOCK_CHANGE and SP_LOCKED. FRAME_LOCKED kept through frame 1, whose sync word is broken, and cleared with LOCK_CHANGE at symbol 16 of frame 2 (symbol 429).
     - R1 (I below the greatest). S4 at I > 0. Restart and refill after enable with the delay lines full. Parity of good and corrupted frames. Loss of frame lock.
   * - tmcc
     - Mode 1, 412 sparse symbols, parameters from TMCC. Frame 0 announces unused current parameters with countdown 0 and next parameters in which segment 1 is DQPSK. Frame 1 announces layer C in 16QAM in place of 64QAM.
     - Switch at the start of frame 1 by the countdown: PARAM_IN_USE, PARAM_SWITCH, LIST_STALE, LIST_READY cleared, STATUS.HOLD for two symbols, no dm_valid for the held symbols. List reloaded in a gap between symbols, then dm_ cells of every output symbol to the end (I = 0). A window started before the hold counts only the symbols after it. Switch at frame 2 because the current information differs, dm_frame on frame symbol 0. Smoothing shift 2.
     - S5. Parameters following TMCC. Restart with I = 0.
   * - enable
     - Mode 1, 8 full symbols, one QPSK layer of 13 segments, forced parameters, frame not locked. ENABLE is cleared between symbols 3 and 4 and set again 200 cycles later, while the front end waits.
     - STATUS.SP_PHASE in symbols 3 and 4. dm_ cells of segment 0 in symbols 4 to 7. CLASS_COUNT and AC_BITS of symbol 4.
     - Phase search at the first symbol after enable, so that the scattered pilots of that symbol are taken at the transmitted carriers.
   * - resets
     - Mode 1, 34 sparse symbols, partial-reception segment 0 in QPSK. Symbols 8 and 9 start at carriers 651 and 654. After rst_n the firmware loads a list without the AC1 entry at carrier 727.
     - s_axi_aresetn alone for 100 cycles while a window runs: AXI outputs and irq low, datapath and window go on, CONTROL kept, first read after release served. 11 s_axi_aresetn pulses 0 to 10 cycles after a per-carrier sum read was accepted, each followed by a read of ID in the first cycle after release and a second sum read. rst_n alone with a write in progress (SLVERR, table word not written) and with a read in progress (SLVERR, data 0), no address or data accepted during rst_n, first read after release served, registers at reset values, dm_mod back at its value after the first reset 1 ns after rst_n falls, before any clk edge. rst_n asserted between two s_axi_aclk edges for 6 clk cycles while a read of STATUS waits, 0 to 3 cycles after the read is presented to an idle slave and 0 to 23 cycles after a read of ID was taken: no s_axi_arready, s_axi_awready or s_axi_wready from the first s_axi_aclk edge after rst_n falls to the second clk edge after it rises, and the read then answered with OKAY. A delay at which the slave takes the read before rst_n falls (6 of the 24 after a read of ID) is served without the reset. Firmware restart in mid-symbol. MAP_ERROR clear with the full list and set once segment 0 yields 97 data cells. dm_ cells after the restart with the shifted data index.
     - R5, S3. Each reset alone in mid-traffic, first access after each reset. Readys in the first s_axi_aclk edges of a clk reset. MAP_ERROR.
   * - switch
     - Mode 1, 432 sparse symbols of carriers 54 to 72 and 1320 to Nc-1, parameters from TMCC, partial reception with layer A QPSK on segment 0 and layer B 16QAM on the other 12 segments, I = 0, cells at 34 dB. Frame 0 announces these parameters as current, frame 1 the same with layer B in 64QAM, which is sent from frame symbol 0 of frame 2 (symbol 409). No segment changes its type. ``PARAM_FORCED`` with layer B in 16QAM and then ``PARAM_FORCE`` written in symbol 418, and ``PARAM_FORCED`` with layer B in 64QAM written in symbol 428, each sent from the next symbol.
     - Layer B's MER and the per-carrier sums of all 104 carriers sent, in windows over frame symbols 202 to 1 (symbols 407 to 410), over symbols 418 and 419 and over symbols 428 and 429. Each window holds the last cells of the old symbol, which are still in the equalizer when the parameters in use change, so every cell must be sliced to its own symbol's constellation. PARAM_IN_USE, PARAM_SWITCH and LIST_STALE after each change, STATUS.HOLD and LIST_READY after the TMCC one. CLASS_COUNT and AC_BITS (``AC_SEGMENT`` 0, whose AC1 carriers are not sent) of a symbol with the jump from 72 to 1320.
     - MER at a change of the parameters in use, from TMCC at a frame start and from forced parameters written inside a symbol.
   * - spacing
     - Mode 1, 10 symbols, forced parameters with layer A DQPSK on segments 0 to 5 and layer B QPSK on segments 6 to 12. Both coefficient phases weight tap 9 alone (256), so carriers 3c + 1 and 3c + 2 take column c + 5, and every tap of carrier 108p + 92 in a differential segment takes the next segment's carrier-0 column, whose pilot is the 16th bin after it. The symbols are sent at 8/8, 7/8 and 6/8 of the amplitude in turn. The first and last 16 bins of every symbol are 44 cycles apart, as is the gap from carrier Nc-1 to the next symbol's first bin, and the other bins 11 to 30 cycles apart, drawn by a fixed-seed generator in the testbench. Symbol 9 starts at carrier 410, above the last listed carrier of segment 5, and selects segment 1. Its first 11 bins are 11 cycles apart and the 12th follows 44 cycles later, so the last two cells of symbol 8 leave in that gap while carriers 410 to 420 are held.
     - All 1,405 per-carrier sums and MER of layer B for a window of symbol 5, whose carriers 1 and 2 arrive while symbol 4 leaves the equalizer and take the scattered pilot at carrier 15. dm_ cells of segment 4 in symbols 5 and 6, which hold the cells of carriers 416 and 740. dm_ cells of segment 1 in symbol 9, which hold the cell of carrier 416 (data cell 6 of segment 5 after the start at carrier 410), whose 16th bin is again the pilot at carrier 432.
     - The equalizer's hold with bins more than 11 cycles apart, across the end of a symbol and for a pilot that is exactly the 16th bin after the cell. Cells of a new symbol held through the slots in which the previous symbol's last cells leave.
   * - switch_hold
     - Mode 1, 10 full symbols, flat real channel with pilots of 4,667 LSB, the spacing run's forced parameters. In a gap before symbol 5, ``PARAM_FORCED`` changes to one QPSK layer of 13 segments and the transmitter changes with it. Symbols 5 to 7 arrive under hold with the old list, and the new list is loaded in the gap before symbol 8. Coefficient phase 0 keeps the reset pair and phase 1 weights tap 4 alone by 511, so carriers 3c + 2 have estimates of 9,316 LSB.
     - PARAM_IN_USE, PARAM_SWITCH, LIST_STALE, LIST_READY cleared and STATUS.HOLD in symbol 6, no dm_valid for the held symbols, HOLD clear in symbol 8. For a window of symbol 8, started under hold: MER of the layer, the per-carrier sums at carriers k - 2, k and k + 1 for the carrier-0 column k of each segment that was differential, whose next scattered pilot comes in symbol 10, and those of every other carrier 3c + 2. dm_ cells of segment 1 in symbols 8 and 9.
     - Pilot-column history under hold with a stale list, after a change of segment types. Estimates beyond 16 bits.
   * - jump
     - Mode 1, 6 symbols, forced parameters with one DQPSK layer of 13 segments, so that every segment is differential and has 12 list entries. Symbols 0 to 2, 4 and 5 are full at one bin every 11 cycles. Symbol 3 starts at carrier 679, above 76 list entries, and runs to carrier Nc-1 with its bins 44 cycles (four slots) apart. Its first listed carrier, AC2 carrier 703, is its bin 24 and arrives 96 slots after its first bin.
     - CLASS_COUNT and AC_BITS of symbol 3. dm_ cells of segment 0 in symbols 1 to 5, among them the 51 cells of symbol 3 that come from carriers 679 and above. MER of the layer (no cells) and the per-carrier sums of carriers 679 to 755 for a window of symbol 3. A tracker that passes one entry per bin takes the ten listed carriers from 703 to 762 as data, the continual pilot at carrier 756 among them, which changes every class count and 13 of the 51 judged cells of symbol 3, cell 0 among them.
     - Special-carrier list passed at one entry per slot after a jump in carrier index, with bins more than 11 cycles apart.

Every run compares ``STATUS.SP_LOCKED`` with the model at its last register check. In every run dm_mod may change only on a cell with dm_valid and dm_first, or while rst_n is asserted, which is checked at every clk cycle. Every run judges dm_valid only after rst_n has been low for two clk edges, so that a netlist that starts from random state is not judged before its reset has acted.

Tolerances
----------

.. list-table:: Comparison with the model
   :header-rows: 1

   * - Result
     - Tolerance
     - Reason
   * - dm_i, dm_q
     - 1 LSB
     - The equalized cell is specified to 2^-9 of the unit radius, and dm_ has 2^-6 steps, so rounding at a half step may go either way.
   * - Layer MER
     - 0.15 dB, MER_CELLS exact, reference sum within 0.2%
     - Windows hold 192 to 3,840 cells. Equalizer rounding is not correlated with the noise, so it shifts the error sum by far less than 0.15 dB at 20 to 30 dB MER.
   * - Per-carrier error sum
     - Between the sums of (|e| - d)^2 and (|e| + d)^2 over the window's cells, with d = 2^-9 sqrt 2, widened by 2 units per cell
     - A carrier sums only 2 to 4 cells, so the equalizer's stated accuracy is allowed in full on each cell.
   * - Registers, counts, dm_valid, dm_mod, dm_frame
     - Exact
     -
   * - dm_ cells that are not judged
     - Any value, but the cell must be sent
     - The cell was not written in its symbol (see below). The testbench reports how many such cells were sent.

Decisions on the specification
------------------------------

The testbench takes these readings where the specification leaves a choice.

* Firmware sets ``LIST_READY`` only after the first symbol has started, so symbol 0 is always under hold. The runs other than switch therefore pass whether forced parameters are taken at the register write or at the next symbol start. The switch run writes ``PARAM_FORCED`` inside a symbol and reads ``PARAM_IN_USE`` only in the next one, but its windows require the cells of the symbol of the write to be sliced with the parameters taken at that symbol's start.
* The symbol at which a TMCC switch changes a segment's type is itself under hold, and STATUS.HOLD is read in it.
* "Current information differs from the parameters in use" compares the fields of the PARAM_IN_USE layout only, not the coding rate.
* A window covers the first ``MER_WINDOW`` symbols that are not under hold and that start at the MER unit after the clear has ended. In full symbols ``START`` is written early in the symbol before the window, and in sparse symbols at the first bin two symbols before it (see Sparse symbols).
* ``CLASS_COUNT`` and ``AC_BITS`` read in symbol s give symbol s-1. ``AC_SEGMENT`` is 12 and the read is made before that position's carriers arrive, so both readings of "last symbol" agree.
* The dm_ output of input symbol s starts after bin Nc-1 of s has been sent and ends before bin Nc-1 of s+1, and the testbench attributes output symbols this way.
* The TMCC unit keeps demodulating and counting frames while the block is under hold.
* ``STATUS.FRAME_SYMBOL`` may step at the symbol start or once the symbol's TMCC bit is known, so the testbench accepts the number of the current symbol or of the one before.
* After reset the unused layers are not DQPSK, so STATUS reads 0.
* ``STATUS.MER_BUSY`` is high from ``START`` until ``MER_DONE`` is set.
* ``STATUS.SP_LOCKED`` is high in steady state whenever coherent carriers are received, and stays low when every segment is differential, because four equal sums always give phase 0.
* dm_mod has a reset value, which is the same after every reset and is taken as soon as rst_n falls.
* The extra data cells of a segment with ``MAP_ERROR`` are left out of the MER sums as well as the deinterleaver. No checked window contains such a segment, so this reading is not tested. ``MAP_ERROR`` is read only after a symbol that is not under hold.
* A sparse symbol is processed like a full one apart from ``INPUT_ERROR``.
* A cell of the selected segment that its symbol does not write, as when a sparse symbol starts above carrier 648, is not judged, because the buffer then holds a cell of an older symbol.

Mutants
-------

Mutation testing (``signoff run signoff/busselton_mer.toml --only mutants``) draws 30 mutants over all modules and 20 in control logic. The testbench catches 26 of the 30 and 16 of the 20. The survivors of the overall draw are listed below.

.. list-table:: Survivors of the overall draw
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why the ports do not show it
   * - Interpolator division by three, bit 1 of a partial remainder stuck at 1
     - The stuck bit belongs to the step that takes bits 12 and 11 of the carrier index, which subtracts 3 only when both bits are 1, that is for an index of 6144 or more. ``fe_carrier`` runs from 0 to Nc-1, at most 5616, so no legal input reaches the step. A simulation that watched the interpolator's carrier register saw at most Nc-1 in every run.
   * - Bit 0 of the equalizer's operand stuck at 0
     - The error is one LSB of a 14-bit operand, below the 2^-9 accuracy that the specification allows the equalized cell.
   * - Nearest-column choice inverted for tap 8 inside a differential segment
     - The inverted choice only moves the load of tap 8 to read 4 of the slot, from read 5 above the middle of the segment and from read 0 below it. Both reads fetch the same word of the pilot-column history, so the mutant shows only if that word is written between them. The pilot unit writes once per slot at a phase outside the reads. Jumps that bring the next segment's carrier-0 pilot 16 or 17 bins after a cell of the upper half, and symbols that end in the lower half of a differential segment just before the next symbol writes that segment's carrier-0 column, give the same cells with and without the mutant. Only the clear after reset writes at other phases, and the specification does not define the estimate of a cell that is interpolated during the clear.
   * - Second symbol buffer enabled for reads in every cycle
     - A read changes no stored cell, and the specification defines every dm_ cell by what was written, so an extra read cannot be seen at the ports.

Checks beside the testbench
---------------------------

Five scripts cover what the sign-off command does not measure. Each was run once on a deliberately broken input, kept under build/ and never committed, and failed there.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Script (make target)
     - What it checks
     - Broken input and result
   * - scripts/check_four_state.py (check-four-state)
     - Icarus simulation of the synthesized netlist with the kit's cell and SRAM models: no control output (dm_valid, dm_first, dm_frame, the AXI4-Lite ready and valid outputs, irq, scan_out) is x or z from eight cycles after either reset ends, and register reads of reset values give no x. 7 s.
     - The netlist with the reset pin of s_axi_bvalid's flop tied inactive: "UNKNOWN s_axi_bvalid", no read answered, exit 1.
   * - scripts/check_scan_shift.py (check-scan-shift)
     - Verilator simulation of the scan-stitched netlist in shift mode (scan_mode, scan_en and both resets at 1, 50 ns clocks): runs of ones, then zeros across the reset synchronizer positions (design review R2), alternating and random patterns leave every chain after exactly its length, and every flop holds its reported position. 70 s. Passes on the placed netlist with its eight chains.
     - Two neighbouring elements of chain 0 swapped: "MISPLACED chain 0 position 500". Chain 3 broken at position 700: "MISMATCH chain 3 cycle 1072 scan_out x". Exit 1 both times.
   * - scripts/check_clocks.py (check-clocks)
     - On a database with its extraction (or placement estimates), at the slow and fast corners: the register skew within each clock against the clock plan's bar (0.80 ns at slow, 0.40 ns at fast), each SRAM clock pin against every register that feeds or captures it (the window of the clock plan, design review R6), and s_axi_aclk's mean arrival within 0.3 ns of clk's (R7). Any SPEF warning, unannotated net, missing file or unparsed line fails it.
     - u_tdi.u_bank_4's A_CLK disconnected: "the clock at u_tdi.u_bank_4.u_macro/A_CLK is none, not clk" and "15 SRAM clock pins measured, not 16". A SPEF truncated at 60%: "OpenROAD failed at the slow corner". A missing SPEF, or one corner's only: exit 1 each.
   * - scripts/check_outline.py (check-outline, part of make test)
     - On the reduced outline's database against the base's stitched one: starting utilization 56%, the base's core height and west, north and south edges, every port's layer and shape at the base's coordinates, no pin on the east edge, and north and south pins within the western two thirds of the reduced edges.
     - Eleven broken copies of the placed database (core 100 um wider, a row shorter, fe_valid moved 0.42 um, rst_n on Metal2, irq on the east edge or beyond 1960 um, scan_en off the edge, irq without a pin, a taller die, the base given as the design, a missing file): exit 1 each, naming the miss.
   * - scripts/check_floorplan.py (part of make ci)
     - Utilization, keep-outs, pin sides and the 1.95 mm bound, the west pin order of the interface, macro orientations and places in the array, and the supply layers.
     - The placed DEF with one time-deinterleaver bank turned from R0 to MX: "macro u_tdi/u_bank_0/u_macro in row 3 is MX, not R0", exit 1.

Not covered
-----------

Scan is checked by the chain-flush simulation and unknown values after reset by the four-state simulation, outside this testbench. The testbench has these weaknesses:

* An ``IRQ_STATUS`` write in the cycle in which hardware sets the same bit, saturation of the per-carrier sums, and ``TMCC_SHIFT`` values other than 8 and 10 are not exercised.
* Only layer B changes its constellation inside a window. The switch run sends no cell of layer A, and the tmcc run's window after its switch of layer C starts at the switch and judges layer A only, so a change of layer A's or layer C's constellation with old cells still in the equalizer is not checked. A clear of ``PARAM_FORCE`` inside a symbol, which returns the block to the TMCC parameters, is not exercised.
* The scattered pilots of the first symbol after reset are not checked. In every run that symbol is under hold, and every result of the runs stays the same whether the model takes its scattered pilots or not. The model takes them at the transmitted phase. In an experiment outside the runs (mode 2, eight full symbols, two differential and eleven coherent segments, a two-path channel, dm_ cells of symbols 2 to 7) the design did not take them at the transmitted positions: a model that takes them put 14 of 1,152 cells outside 1 LSB, while a model that takes none matched every cell. The design did take the continual pilots of symbol 0, since mode3_differential puts 176 of 1,152 cells outside 1 LSB against a model without them. The specification does not say how the first symbol after reset is classified, before the phase search has seen a symbol, nor whether a symbol under hold updates the pilot columns, and no run separates the two conditions.
* Symbols dropped while ``ENABLE`` is clear occur only in the interleave run, where the frame is locked and four dropped symbols keep s mod 4. A gap while the frame is not locked, after which the search's phase (one more than that of the last symbol received) differs from the transmitted one, is not exercised. ``STATUS.SP_PHASE`` is read only where the search and the frame count agree.
* ``STATUS.TDI_FILLED`` is read in four symbols of the interleave run, each where the two output symbols that may be running agree, so the symbol at which it changes is not checked.
* The readys in a clk reset are checked with a read waiting only. No write is waiting, so an ``s_axi_awready`` or ``s_axi_wready`` that the slave raises only for a valid write address or data would not be seen.
* In the spacing run, two of the differential carriers whose pilot is the 16th bin after them (416 and 740) reach the judged dm_ cells. The others (524, 632 and 848, and 956 in symbols of scattered-pilot phase 0) go to segments that are not selected, and DQPSK cells enter no MER sum. A gap of exactly 11 cycles before the 16th bin would hide a miss for that cell. The case of carrier Nc-1 as the 16th bin is not run with bins more than 11 cycles apart.
* Cells of a new symbol that are held while the previous symbol's last cells leave after its carrier Nc-1 are judged in one symbol only. In symbol 9 of the spacing run, carriers 410 to 420 wait through two such slots, and only the cell of carrier 416 reaches the judged dm_ cells.
* Estimates beyond 16 bits are checked at one size (9,316 LSB, real) and one coefficient phase.
