cts_base_01: first clock tree, which missed the clock plan
==========================================================

Inputs: commit f96cff4 (scan chains stitched at global placement, placed WNS +0.094 ns), flow/cts.tcl with TritonCTS at a cluster size of 8, a cluster diameter of 60 um and buffers every 300 um, 8 threads, 331 s.

The tree builder put the 174 clock gates on a tree of their own, as it does for macros, then padded the ungated registers with 245 delay buffers to balance the two, and built its trunks from long chains of buf_16. Measured in a fresh session at the slow corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion (ns)
     - Range (ns)
   * - clk
     - slow
     - 5.89
     - 4.75 to 7.59 (2.84 skew)
   * - clk
     - fast
     - 3.47
     - 
   * - s_axi_aclk
     - slow
     - 6.84
     - 6.58 to 7.12
   * - s_axi_aclk
     - fast
     - 3.18
     - 

The script hung each SRAM clock pin on the tree net whose arrival it measured about 0.8 ns ahead of the bank's registers, and sized a delay at the root of s_axi_aclk. Both used arrivals read inside the same session after the tree had been edited, and those read 0, so every SRAM fell back to the root (1.2 to 3.2 ns of arrival, 2.7 to 4.7 ns ahead of its registers against the planned 0.8) and the root delay left s_axi_aclk +0.95 ns from clk's mean at slow and -0.30 ns at fast, against the 0.3 ns window. The widest clock net drives 32 sinks, against the kit's fanout limit of 8.

With propagated clocks, setup was -3.048 ns (TNS -132.8 ns) and hold -1.955 ns at slow and -1.516 ns at fast, on 2,314 endpoints. The worst hold misses are scan inputs of chain flops: case analysis of scan_en does not remove the SCD checks, so the functional hold repair has to buffer the chains too. Setup repair reached +0.044 ns; hold repair made no progress in five minutes and was stopped. Cell area rose to 920,160 um2.

Cause and next step: the tree itself is the fault, not the logic. The next run builds the tree with the registers and clock gates as its only sinks, hangs the SRAMs on it afterwards from arrivals measured with the timer refreshed, and then sizes the s_axi_aclk delay the same way.
