route_base_01: first routed base outline
========================================

Inputs: commit 742fc82 (the tree stage rewritten after cts_base_01), `make route gds` from the placed database, 8 threads, one stage at a time. Run times: tree 506 s, repair 99 s, scan-chain hold 28 s, global route 199 s, detailed route 1,426 s (with two antenna rounds), final 65 s, GDS under 30 s.

.. image:: route_base_01.png
   :width: 50%

Clock tree
----------

The first tree (cts_base_01) filed every clock gate as a macro sink. This one takes the SRAM clock pins off the net before the tree and builds it with the registers and the 174 gates as plain sinks, buf_2, buf_4 and buf_8 in the branches and a buf_16 root, clock wires estimated on Metal4 and Metal5. 18 leaf nets wider than 8 were split, so every clock net now drives at most 8 sinks. Gated registers sit a gate and a local tree below their leaf, and 2,600 buf_1 were added to balance them against ungated ones (without them the skew was 1.58 ns at slow). Each SRAM hangs on a tap buffer of the ungated tree, and s_axi_aclk has a delay of 18 buf_4 at its root.

.. list-table:: Clock figures (scripts/check_clocks.py on the routed database with its SPEF)
   :header-rows: 1

   * - Figure
     - Estimate in the tree stage, slow / fast
     - Routed, slow / fast
   * - clk mean insertion
     - 3.59 / 1.74 ns
     - 3.61 / 1.83 ns
   * - clk skew
     - 0.41 / 0.31 ns
     - 1.14 / 0.55 ns
   * - s_axi_aclk offset from clk's mean
     - +0.11 / -0.12 ns
     - +0.37 / -0.02 ns (misses 0.3 at slow)
   * - SRAMs outside their window
     - 1 / 9
     - 8 / 0

Routed SRAM advance at slow, in ns: symbol buffers 0.99 and 0.83, sums 0.90 and 1.20, pilot history 1.28, banks 0 to 8 0.86, 0.55, 0.88, 0.89, 0.50, 0.75, 1.43, 0.98, 1.35, previous cells 1.19, table store 1.04. At fast all 16 lie between 0.36 and 0.82 ns. The taps were chosen on a rough wire model, which is why half of them fall outside the slow window once routed.

Timing and layout
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, slow / fast (ns)
   * - after the tree
     - -2.30 / -59.1
     - -1.30 / -1.85
   * - after repair at both corners
     - +0.024 / 0
     - +0.031 / +0.034 (723 hold buffers)
   * - after the chains' hold repair in shift mode
     - 
     - +0.045 / +0.040
   * - global route, after antenna repair
     - -3.73 / -334
     - -0.61 / -1.23
   * - routed and extracted
     - -3.96 / -180
     - -1.04 / -0.54

Global routing had no overflow after seven extra iterations, with Metal2 and Metal3 adjustments of 0.4 and 0.3 and clocks on Metal4 and Metal5. The router left no violations, antenna repair took the faulty nets from 49 to 11 to 1, and cell area is 924,722 um2 (51% of the core). KLayout reads the GDS back: top cell busselton_mer, 3290 x 4600 um.

The worst routed path runs from cell_tag[51] in the tracker to the enable of u_tracker.g_running[2].u_running_gate, 25 cells deep:

::

  cell_tag[51]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   0.384 pF  slew 2.387  delay 1.707
  _43233_/Y (sg13g2_a21oi_2)                    0.394 pF  slew 2.530  delay 1.584
  clock network delay at the gate 2.533, at the launching register 3.825
  slack -3.73 (global route)

Two nets on it are routed at about 0.38 pF with 2.4 ns slews across a pin box of about 850 um, and no buffer was inserted on them, because timing was last repaired on placement estimates. The clock gate also receives its clock 1.3 to 1.6 ns before the launching register, since the balance buffers sit below the gates. Two causes follow. First, timing must be repaired again at global route, with its parasitics, before detailed routing: placement estimates read the long nets as short. Second, the logic is packed into the north-west around channel 1 and the west stripe is mostly fill, so cell_tag, which both the pilot unit and the TMCC unit read, crosses the packed region; a lower placement density in the stripe is the next thing to try. Both go into the next run, with the SRAM taps chosen from routed-like wire estimates.

Not done in this run: the ECO stage on the routed database, antenna diodes beside the SRAM inputs (the kit's note), and the s_axi_aclk tree's own balance (1.18 ns of skew).
