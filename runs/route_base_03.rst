route_base_03: the small macros moved to channel 1 (experiment, not adopted)
============================================================================

Inputs: commit 0c4e25d with the changes listed below, in a separate work tree and build folder; those changes are not in the repository, and this submission's layout is route_base_02's. Stages through the tree ran at 6 threads, the rest at 8. Run times: placement repair 336 s, tree 553 s, global route and clock tuning 295 s, repair on the global routes 160 s, chains' hold and antennas 78 s, detailed route with its antenna rounds 1,832 s. The ECO stage stopped (below).

What changed from route_base_02
-------------------------------

* Floorplan: the table store and the previous-cell store leave the north band for the open third column of row 2, their top edges level with the row's, pins facing channel 1. The rest of that slot and the space above the pilot history, up to the top of row 1, are placement blockages, and the north band above row 1 is 80 um (halo and 60 um of rows) instead of 145 um. route_base_02 shows why: the tracker and the TMCC unit gathered around the two macros north of the pilot history, and their nets to channel 1 were routed around the macro.
* Legalization may move a cell up to 1,000 um (3,000 um from the repair on the global routes on), since a buffer that repair puts on a long wire over the macro array can lie farther from the nearest row than the default reach (DPL-0036 in three stages of this floorplan).
* The repair on the global routes has no wire-length limit: the buffers that it put halfway along routes over the array could not be legalized by the repair's own legalizer, whose reach cannot be set. Placement repair keeps the 400 um limit.
* After setup repair on the global routes, strings of rebuffer cells that each drive only the next are removed (177 cells) before hold repair; route_base_02's worst path on its global routes ran through 23 of them.
* The tree stage's and the tuning's tap choice no longer offers another SRAM's tap net.
* The ECO stage was commit 2afde2f's.

Global routes
-------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, slow / fast (ns)
     - Cell area (um2)
   * - after the tree and repair, placement estimates
     - -0.610 / -2.65
     - +0.136 / +0.038
     - 991,287
   * - global routes, before tuning
     - -1.760 / -103.8
     - +0.009 / -0.045
     - 991,319
   * - after design repair (25 buffers, 21 slew and 15 capacitance misses)
     - -1.760 / -104.7
     - +0.009 / -0.045
     - 991,682
   * - after setup repair, string removal and hold repair (240 hold buffers)
     - -0.321 / -8.39
     - +0.182 / +0.046
     - 996,947
   * - after the chains' hold in shift mode and antenna repair (shift mode)
     - 
     - +0.182 / +0.046
     - 997,367

Against route_base_02 on the same netlist, the global routes before repair missed setup by 1.76 ns instead of 4.65 and hold by 0.05 instead of 1.56. The worst path on them before repair ran from u_mer.layer[1] to layer_cells[13] in the MER unit.

.. list-table:: SRAM advance on the global routes after tuning and repair, slow / fast (ns; window 0.6 to 1.0 at slow, at least 0.35 at fast)
   :header-rows: 1

   * - SRAM
     - advance
   * - symbol buffers 0, 1
     - 0.951 / 0.382, 0.923 / 0.370
   * - sums 0, 1
     - 0.801 / 0.310, 0.706 / 0.190
   * - pilot history
     - 0.853 / 0.336
   * - banks 0 to 8, slow
     - 1.015, 0.901, 1.012, 0.877, 0.948, 0.943, 1.065, 1.120, 0.992
   * - banks 0 to 8, fast
     - 0.411, 0.356, 0.398, 0.321, 0.373, 0.371, 0.380, 0.450, 0.438
   * - previous cells, table store
     - 0.975 / 0.389, 0.987 / 0.384
   * - s_axi_aclk offset from clk's mean
     - -0.042 / -0.070

Routed
------

The placement stages did not close as route_base_02's did: after the tree and its repair, setup was -0.610 ns on placement estimates (+0.032 in route_base_02). On the global routes the new floorplan was far better, but routed and extracted it was worse: setup -0.534 ns at slow (67 endpoints, TNS -15.9, worst at cfg_coefficients[199] in the register file), hold -0.104 ns at slow and -0.161 ns at fast, against -0.078 and -1.029 / -0.363 for route_base_02 before its ECO. The router left no violations and one antenna net. The ECO's sizing repair could not close 0.53 ns (8 cells resized, 1 hold buffer), and its incremental global route then stopped on congestion (GRT-0116), since its end step was not allowed to leave overflow.

The likely cause of the routed loss is the repair on the global routes without a wire-length limit: route_base_02 put 1,325 buffers on 647 nets there, this run 25, so long nets kept their length until routing. The limit was dropped because the repair's own legalizer could not place a buffer halfway along a route over the macro array with the slot and the space above the pilot history blocked. A later run should keep the limit and leave the slot's pocket open to placement, so that every point of the array lies within the legalizer's reach, or split such nets at the macro edges. The floorplan change is therefore kept out of this submission, with its reasons recorded here.
