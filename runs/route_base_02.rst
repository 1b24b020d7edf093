route_base_02: repair on the global routes
==========================================

Inputs: the flow of commit 7e33d81 on the first floorplan, `make route gds` at 8 threads, one stage at a time; the second and third ECO rounds and the final stage ran by hand at 8 threads in a copy of the build folder, with the same scripts and stage order as the Makefile, and their results were copied back. The stages through global routing ran from commit 0c4e25d, whose tree stage and clock tuning still offered the tap nets of other SRAMs as taps (the tuning moved bank 7's tap behind bank 8's tap); the commit itself already excludes them, so a rebuild from it differs there. The ECO stage took its form in commits 2afde2f and 7e33d81 after the failed attempts listed below. Run times: placement repair 221 s, tree 600 s, global route and clock tuning 276 s, repair on the global routes 1,434 s, chains' hold and antennas 61 s, detailed route about 35 minutes with its antenna rounds.

What changed from route_base_01
-------------------------------

* Wire estimates carry the sign-off corners' capacitance scale, 1.12 at slow and 0.88 at fast, and so do the SPEF files that the ECO and final stages write. The sign-off command scales the extracted capacitance so; without the scale the flow's own slack read 0.75 ns better than sign-off's on the same database (route_base_01: -3.96 against -4.71 ns).
* Placement repair buffers wires longer than 400 um (9,291 buffers in 2,133 nets, against the slews of 2 to 6 ns that route_base_01 left).
* The tree stage balances s_axi_aclk's registers as it does clk's. Its skew fell from 1.18 to 0.30 ns at slow in the tree stage's estimate.
* Global routing, then the clock tuning: each SRAM's advance and s_axi_aclk's offset are measured again on the global routes and corrected in one step (delay buffers at an early SRAM's pin, a late SRAM's tap moved up the tree, the s_axi_aclk root chain lengthened or shortened).
* A stage of its own repairs design rules, setup and hold at both corners on the global routes and routes the changes incrementally, and another repairs the chains' hold in shift mode on them before antenna repair. Edits of the clock nets in odb leave the estimator with invalid nets that no repair may follow (EST-0104), which is why the repair starts from a fresh session.

Global routes
-------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, slow / fast (ns)
     - Cell area (um2)
   * - after the tree and repair, placement estimates
     - +0.032 / 0
     - +0.085 / +0.001
     - 995,984
   * - global routes, before tuning
     - -4.652 / -429.7
     - -1.558 / -0.916
     - 996,131
   * - after design repair on the global routes (1,325 buffers in 647 nets: 589 long wires, 37 slew, 35 capacitance)
     - -3.418 / -369.5
     - -1.524 / -0.765
     - 1,021,681
   * - after setup and hold repair
     - -0.291 / -0.44
     - -0.027 / +0.007
     - 1,034,239
   * - after the chains' hold in shift mode and antenna repair (shift mode)
     - 
     - -0.099 / -0.144
     - 1,034,691

Global routing had no overflow. The worst path on the global routes before repair ran from cell_tag[51] in the tracker to the enable of u_tracker.g_running[2]'s clock gate, as in route_base_01. One of its nets, _18078_, joins a cell at (1233, 4332) north of the pilot history and the previous-cell store to one at (1240, 3780) in channel 1 below them, 550 um apart. Placement estimated it at 0.107 pF, the global route at 0.369 pF:

::

  _43186_/Y (sg13g2_nand2b_1)   fanout 2   0.369 pF   slew 3.448   delay 2.663
  _46495_/Y (sg13g2_nor2_2)     fanout 1   0.370 pF   slew 2.389   delay 1.711
  slack -4.652 (global routes, slow)

The macros block Metal1 to Metal4 and Metal5 runs east to west, so no signal crosses a macro northward: the net goes round through the 40 um column gap. The tracker and the TMCC unit sat around the table store and the previous-cell store in the north band, while the units they talk to sat in channel 1, so many nets took such detours, which no placement estimate sees. That is the cause behind the routed misses of route_base_01 as well, and it led to the floorplan of route_base_03.

After repair the worst path on the global routes was u_interp.coefficient[35] to u_interp.product_i[94], -0.291 ns. It runs through 23 rebuffer buf_1 cells in a row, each driving only the next, which setup repair had strung on a net shared with a side path: 2.9 ns of the path. route_base_03 removes such strings after setup repair.

Clock tuning
------------

.. list-table:: SRAM advance on the global routes, slow / fast (ns; window 0.6 to 1.0 at slow, at least 0.35 at fast)
   :header-rows: 1

   * - SRAM
     - before tuning
     - after tuning and repair
   * - symbol buffers 0, 1
     - 0.958 / 0.388, 0.785 / 0.273
     - 0.996 / 0.399, 0.791 / 0.278
   * - sums 0, 1
     - 0.880 / 0.351, 0.178 / -0.266
     - 0.886 / 0.354, 0.812 / -0.012
   * - pilot history
     - 0.916 / 0.356
     - 0.813 / 0.313
   * - banks 0 to 8
     - 0.881, 0.964, 0.977, 0.925, 0.761, 0.758, 0.324, 0.636, 0.368 (slow)
     - 0.881, 1.064, 0.977, 0.926, 0.665, 0.658, 0.752, 0.420, 0.893 (slow)
   * - previous cells, table store
     - 0.890 / 0.383, 1.047 / 0.428
     - 1.069 / 0.486, 1.156 / 0.460
   * - s_axi_aclk offset from clk's mean
     - +0.472 / +0.131
     - +0.101 / -0.029 (three root buffers removed)

A buf_1 at an SRAM pin delays it by 0.139 ns at slow but only 0.053 ns at fast, so an SRAM that is early at slow and near the fast floor cannot be moved by delay alone; those were kept. Moving a tap up the tree brought sum 1 and banks 6 and 8 into the slow window but left them late at fast.

Routed
------

Detailed routing ended with no violations and one antenna net after two repair rounds. Extracted, at the scaled corners: setup -0.078 ns at slow (4 endpoints, TNS -0.148), hold -1.029 ns at slow and -0.363 ns at fast. The first ECO attempts on this database failed: extraction in the ECO session dropped the router's patches from the database that it then edited (DRT-1010); with buffer removal in the setup repair, the global routes of merged nets missed their new pins (GRT-0703); and rebuffering from the routes read back failed on nets with the router's antenna diodes (RSZ-0074). The ECO stage now reads the routing stage's extraction, routes globally afresh, and repairs setup by sizing and pin swaps, hold by buffers.

.. list-table:: ECO rounds, own figures at the scaled corners
   :header-rows: 1

   * - Round
     - Edits
     - Nets rerouted
     - Setup WNS, slow (ns)
     - Hold WNS, slow / fast (ns)
     - Cell area (um2)
   * - routed, before the ECO
     - 
     - 
     - -0.078
     - -1.029 / -0.363
     - 1,035,235
   * - 15_eco (func)
     - 4 cells resized, 8 pin swaps, 168 hold buffers
     - 433
     - +0.034
     - +0.028 / +0.010
     - 1,038,624
   * - 16_clock_eco
     - buf_8 beside 14 clock gates, a buffer beside 765 SRAM pins
     - 1,850
     - -0.034
     - 0.000 / -0.060
     - 1,050,855
   * - 17_eco (last)
     - sizing and hold buffers
     - 109
     - +0.063
     - +0.038 / +0.025
     - 1,051,641

Every round ended with no router violation and no antenna net. The full sign-off run after the first round (signoff_base_02) passed setup at every corner and mode, the antenna check and s_axi_aclk's port skew, and it found what the second round addresses:

* Clock gates whose gated tree's root the tree builder put far from them: sg13g2_slgcp_1, the kit's only size, drove the whole wire, u_regs.u_gate_window to 351 fF (limit 300) with a 2.2 ns slew at slow, and its registers arrived 2 ns after the clk mean. The same gates gave the clock-pin slews at typical over 150 ps (77 of 7,602 pins, worst 568.5 ps at u_regs.u_slave.slave_error) and the one hold miss, s_axi_wdata[4] to u_regs.access_data[4] (-0.103 ns at slow, -0.108 ns at fast, both modes), a register behind u_regs.u_slave.u_gate_data, whose output had a 1.0 ns slew.
* SRAM pins on long wires, against the macros' tighter limits: A_CLK of bank 8 at 1.062 ns of slew (limit 0.595), bank 6 at 0.668; A_DIN of the previous-cell store at 0.64; and 59 output pins over 64 fF, up to 84.9 fF at the pilot history's A_DOUT[47].

.. image:: route_base_02.png
   :width: 50%
