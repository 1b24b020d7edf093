place_base_01: base outline through detailed placement
======================================================

Inputs: commit 7c2708e (INTERP_TAPS = 10, 31,837 cells after synthesis), `make place` with 8 threads, 5.3 minutes from synthesis to the report. The outline came out at 3271.68 x 4585.14 um of core for 50.0% starting utilization (736,588 um2 of scan-replaced cells and 6,762,984 um2 of macros).

.. image:: place_base_01.png
   :width: 50%

Placed timing meets the period at the slow corner with ideal clocks, 5% OCV and 0.34 ns setup uncertainty, with 0.5 ns added between clk and s_axi_aclk:

::

  worst slack max 0.129
  tns max 0.000
  Startpoint: slot_phase[2]$_DFF_PN0_  Endpoint: u_equalizer.operand_b[14]$_DFFE_PN0P_   0.129 slack (MET)
  Startpoint: u_mer.layer[1]$_DFF_PN0_  Endpoint: layer_cells[95]$_DFF_PN0_            0.148 slack (MET)
  Startpoint: cfg_mode[1]$_DFFE_PN0P_   Endpoint: u_tracker.store_address[8]$_DFFE_PN0P_ 0.155 slack (MET)
  Startpoint: u_interp.coefficient[33]$_DFF_PN0_  Endpoint: u_interp.product_q[102]$_DFF_PN0_  0.159 slack (MET)

The worst path starts at the slot phase counter, which fans out to every unit's phase decode (31 levels, about 3 ns of it in fanout buffers). Decoding the phases into registered one-hot enables in the tracker would take most of that away, and is the first change if the tree or routing costs more than the 0.13 ns of margin.

Two flow decisions got timing here. Without Booth multipliers and Kogge-Stone carry chains in synthesis, the interpolator's products missed by 0.785 ns, with them they meet and the block is about 1,500 cells smaller. repair_timing without a pass limit took the remaining misses from -0.065 ns to met. scan_en and scan_mode are released from case analysis during repair_design only: held constant, the scan enable was left unbuffered on about 7,400 flop pins (651 ns of slew), and released through repair_timing as well, setup fell to -0.55 ns.

The picture shows the logic gathered in the north-west and in channel 1, where the pilot history, the sums and the symbol buffers have their pins, and the time deinterleaver's nine-way select at the west end of channel 2. The south half of the west stripe is nearly empty. sign-off's early checks (`signoff run --early` on this database) passed: lock, sdc (21 items), constrained (19) and exceptions (3), with 42,684 timed endpoints.

Not judged here: hold and clock skew (no tree yet), routing congestion, IR drop, and the scan chains, which are not stitched. Until they are, flow/scan.tcl ties each scan flop's scan input to its own output.
