First synthesis and the interpolator size
=========================================

The first synthesis of the full design (commit of the complete RTL, INTERP_TAPS = 8, flow/synth.tcl at the slow corner) gave 29,500 standard cells besides the 16 macros: 7,244 flip-flops, 170 clock gates, 19 buffers and 2 tie cells. The count per unit below comes from flow/unit_cells.tcl, which maps the same RTL with the same commands but keeps each unit as a module. Clock gates and synchronizers are counted apart.

.. list-table:: Cells per unit, INTERP_TAPS = 8
   :header-rows: 1

   * - Unit
     - Plan
     - Mapped
   * - carrier_tracker (with mapper, PRBS, search, layers)
     - 2,000
     - 3,542
   * - pilot_unit
     - 2,500
     - 959
   * - interpolator
     - 8,000
     - 9,859
   * - equalizer
     - 6,000
     - 4,961
   * - tmcc_ac
     - 2,500
     - 1,851
   * - mer_unit
     - 3,500
     - 3,284
   * - freq_deinterleaver
     - 2,500
     - 624
   * - time_deinterleaver
     - 3,000
     - 3,201
   * - axi_regs (with the AXI slave)
     - 2,000
     - 1,642

The interpolator came out 23% over its plan at 8 taps even with its multiplier pairs shared over two taps a slot, as design review finding R8 expected, and the tracker is over its plan by the cell mapping that the second review added (S1). Every other unit is at or under its plan.

INTERP_TAPS was then set by synthesizing the whole block again at the candidate sizes with flow/synth.tcl:

.. list-table:: Block size against INTERP_TAPS
   :header-rows: 1

   * - INTERP_TAPS
     - Standard cells
     - Distance from 32,000
   * - 8
     - 29,500
     - -2,500
   * - 10
     - 31,837
     - -163
   * - 12
     - 33,994
     - +1,994

INTERP_TAPS = 10 is nearest, and it is now the default in the RTL. The bench runs that passed at 8 taps (workload, edges, mode3_differential) passed again at 10 before the change.
