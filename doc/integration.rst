Integration notes
=================

busselton-mer is delivered as a hard block with its GDS, LEF, Liberty views at the slow, typical and fast corners, the final netlist, SPEF and the SDC of both modes. The block sits between the OFDM front end on its west side and the demapper, also on the west side, and takes its control from the chip's AXI4-Lite interconnect on the north side. The transport-stream analyzer is its east neighbor and shares no signal with it.

Clocks
------

clk is the 89.40 MHz core clock, eleven times the 512/63 MHz FFT sample clock. s_axi_aclk must be clk divided by two, with its rising edges aligned with clk's, because the block times the two as synchronous clocks and has no synchronizer on the register path. The block tolerates a skew between the clk and s_axi_aclk pins of up to 0.5 ns either way at every corner: the constraints carry that skew as extra uncertainty between the two clocks, for setup and for hold. The integration must keep the skew at the pins within that window. Inside the block, the s_axi_aclk tree is built to the latency of the clk tree, so the window applies at the pins and not at the registers.

Resets
------

rst_n and s_axi_aresetn may be asserted asynchronously and independently. Each is released inside the block through a two-stage synchronizer on its own clock. A reset of the s_axi_aclk domain alone leaves the datapath running with its configuration. A reset of the clk domain alone clears the configuration, so firmware must reload the table store and the registers afterward.

Test
----

In test, scan_mode must be held at 1 and both resets at 1 during shift, because each reset synchronizer passes its raw pin through in scan mode. scan_en is the shift enable and the test enable of every clock gate. The eight scan chains never mix the two clock domains.

Pins
----

The carrier input pins occupy the north end of the west edge and the cell output pins its south end, in the order given in the interface document (Ports). North pins (clocks, AXI4-Lite, irq) and south pins (resets and scan) lie within 1.95 mm of the west corner, so the reduced outline of stepping B keeps every pin at the same coordinate. The east edge has no pins.

Supply
------

VDD and VSS enter on TopMetal1 straps, which run north to south over the whole block. TopMetal2 is left to the chip. The block's own static IR drop stays within its share of the 3% budget per rail, which must be added to the drop of the chip grid above it.
