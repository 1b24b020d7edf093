Integration notes
=================

busselton-mer is delivered as a hard block with its GDS, a LEF abstract, Liberty timing models at the slow, typical and fast corners, the final netlist, SPEF and the SDC of both modes. The block sits between the OFDM front end on its west side and the demapper, also on the west side, and takes its control from the chip's AXI4-Lite interconnect on the north side. The transport-stream analyzer is its east neighbor and shares no signal with it.

Hand-off views
--------------

``make handoff`` writes the views of one outline from its final database and extraction into the build folder's ``handoff`` directory, then checks them. The files are named after the outline, ``busselton_mer`` for the base outline of stepping A and ``busselton_mer_reduced`` for the reduced outline of stepping B. Both hold the same cell, ``busselton_mer``, with the same ports.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Corner and mode
     - Contents
   * - Layout
     - ``.gds``
     - independent
     - The routed block with fill, the standard cells and the SRAMs as the kit's layouts, top cell ``busselton_mer``.
   * - Abstract
     - ``.lef``
     - independent
     - Signal pins on Metal3 (west) and Metal4 (north and south), obstructions covering the block on Metal1 to Metal5, VDD and VSS pins on the TopMetal1 straps. Each signal pin carries the gate or diffusion area of the cell behind it and the area of the block's own wire to that cell, so that the chip's antenna check sees the block side of every net.
   * - Timing model
     - ``_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - one corner each, functional mode
     - Setup and hold at each input, clock to output at each output, and the earliest and latest clock tree path on each clock pin, from the layout's extraction. VDD and VSS are pg pins.
   * - Netlist
     - ``.v``, ``_pg.v``
     - independent
     - The final netlist without the fill cells, which hold no devices. ``_pg.v`` adds the VDD and VSS ports and every cell's supply pins.
   * - Parasitics
     - ``_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - one corner each
     - One extraction with the platform's rules. The slow and fast files scale its capacitance by 1.12 and 0.88, as sign-off does, and the typical file is the nominal extraction. Resistance is nominal in all three.
   * - Constraints
     - ``_func_CORNER.sdc``, ``_shift_CORNER.sdc``
     - each mode at each corner
     - The block's own constraints (clocks, uncertainty, derates, case analysis, drivers, loads and port budgets), with every port delay written as a number.
   * - Pin table
     - ``_pins.csv``
     - independent
     - Edge, order, layer and coordinates of every signal pin, as in the pin order document.

Each timing model is written in an OpenROAD session with only its own corner loaded, because the model writer otherwise gives every corner the slow corner's clock to output. The models are written without a driving cell on clk and s_axi_aclk, so no arc contains the clock driver's delay, and they contain neither the block's 5% OCV derate nor its clock uncertainty. scan_en and scan_mode, which are held at 0 in functional mode, have no arcs. Neither do the inputs that the block does not read (s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_wdata[31]) or the outputs tied to 0 (s_axi_bresp[0], s_axi_rresp[0]). Timing in scan shift comes from the shift SDC with the netlist and SPEF.

The port budgets of the specification count from the mean clock arrival at the block's registers, which differs between corners, so each SDC is written for one corner. An input delay in it is the budget plus that corner's mean arrival, and an output delay the budget less it. A comment above the port delays states the arrivals used. The SDC needs nothing beyond the netlist and the kit's libraries.

The checks of ``make handoff`` read the LEF back into OpenROAD against the database, read each model into OpenSTA and compare the clock to output at the three corners, read each SDC into OpenSTA on the final netlist and the extraction with no warning allowed, and compare the port slack with that of the block's own constraints. Their results are kept in ``checks.txt`` beside the views.

Clocks
------

clk is the 89.40 MHz core clock, eleven times the 512/63 MHz FFT sample clock. s_axi_aclk must be clk divided by two, with its rising edges aligned with clk's, because the block times the two as synchronous clocks and has no synchronizer on the register path. The block tolerates a skew between the clk and s_axi_aclk pins of up to 0.5 ns either way at every corner: the constraints carry that skew as extra uncertainty between the two clocks, for setup and for hold. The integration must keep the skew at the pins within that window. Inside the block, the s_axi_aclk tree is built to the latency of the clk tree, so the window applies at the pins and not at the registers.

Both trees start at the north pins and reach the registers after the insertion delays below, which are the mean arrivals of each outline's routed database in rebuild_10 (runs), as its hand-off SDC states them. The SDC of each outline states its own. Chip clock tree synthesis should take these figures as the insertion delay of the two clock pins, because the port budgets of the neighbors count from them. The earliest and latest clock tree paths in the timing models are the extremes of single sinks, the SRAM clock pins among them, which are deliberately early (specification, Clock plan).

.. list-table:: Mean clock arrival at the registers (ns), rebuild_10
   :header-rows: 1

   * - Clock
     - Base, slow
     - Base, typical
     - Base, fast
     - Reduced, slow
     - Reduced, typical
     - Reduced, fast
   * - clk
     - 3.817
     - 2.450
     - 1.671
     - 3.325
     - 2.134
     - 1.454
   * - s_axi_aclk
     - 4.144
     - 2.598
     - 1.767
     - 3.538
     - 2.218
     - 1.504

Resets
------

rst_n and s_axi_aresetn may be asserted asynchronously and independently. Each is released inside the block through a two-stage synchronizer on its own clock. A reset of the s_axi_aclk domain alone leaves the datapath running with its configuration. A reset of the clk domain alone clears the configuration, so firmware must reload the table store and the registers afterward.

Test
----

In test, scan_mode must be held at 1 and both resets at 1 during shift, because each reset synchronizer passes its raw pin through in scan mode. scan_en is the shift enable and the test enable of every clock gate. The eight scan chains never mix the two clock domains.

Pins
----

The carrier input pins occupy the north end of the west edge and the cell output pins its south end, in the order given in the interface document (Ports). North pins (clocks, AXI4-Lite, irq) and south pins (resets and scan) lie within 1.95 mm of the west corner, so the reduced outline of stepping B keeps every pin at the same coordinate. The east edge has no pins. The coordinates of every pin are listed in the pin order document, which is generated from the routed database.

Supply
------

VDD and VSS enter on TopMetal1 straps, 3.2 um wide, which run north to south over the whole block and alternate every 37.8 um, so each net repeats every 75.6 um. The LEF gives every strap as a pin. The Metal1 rails of the standard cells join the straps directly, and each SRAM is fed from Metal5 straps across its Metal4 supply pins, with VDDARRAY tied to VDD. TopMetal1 is free to the chip between the straps, and TopMetal2 is left to the chip. The block's own static IR drop stays within its share of the 3% budget per rail, which must be added to the drop of the chip grid above it.

Estimates and abstract models
-----------------------------

The power of the block and its static IR drop are estimates. Both are computed at the typical corner only, with the activity of the testbench's workload run, and the drop is traced only as far as the SRAM supply pins. The kit's SRAM layouts leave the bit-cell array cells empty, so the GDS holds the SRAMs as abstracts, and DRC and LVS treat them as black boxes whose pins and surrounding metal alone are checked. The SRAM timing is the kit's Liberty at each corner, and its fast view is characterized at -55 C, where the standard cells' fast view is at -40 C.
