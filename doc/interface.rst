Interface
=========

busselton-mer has three interfaces: the carrier input from the OFDM front end (``fe_``), the cell output to the demapper (``dm_``), and an AXI4-Lite slave for control (``s_axi_``) with a level interrupt (``irq``). The carrier input, the cell output and the register file run on ``clk``. The AXI4-Lite slave and ``irq`` run on ``s_axi_aclk``, which is ``clk`` divided by two outside the block and rising-edge aligned with it. The scan ports are used only in test.

Ports
-----

The west pins are listed in their order from north to south. The ``fe_`` group sits at the north end of the west edge and the ``dm_`` group at the south end.

.. list-table:: Carrier input, west edge, north end (order north to south)
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - fe_valid
     - 1
     - in
     - One FFT bin is present. At most one cycle in every 11 may be high.
   * - fe_carrier
     - 13
     - in
     - Carrier index, 0 to Nc-1, bit 12 first
   * - fe_i
     - 14
     - in
     - In-phase part, two's complement, bit 13 first
   * - fe_q
     - 14
     - in
     - Quadrature part, two's complement, bit 13 first

.. list-table:: Cell output, west edge, south end (order north to south)
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - dm_valid
     - 1
     - out
     - One deinterleaved cell is present. High for one cycle, at most once in 11 cycles.
   * - dm_first
     - 1
     - out
     - The cell is data carrier 0 of a symbol. Only meaningful with dm_valid.
   * - dm_frame
     - 1
     - out
     - The cell is data carrier 0 of the symbol taken from frame symbol 0 by the frequency deinterleaver. Only meaningful with dm_valid.
   * - dm_mod
     - 3
     - out
     - Modulation code of the selected segment's layer (as in TMCC), bit 2 first
   * - dm_i
     - 8
     - out
     - In-phase part, two's complement, 64 is the unit constellation radius, bit 7 first
   * - dm_q
     - 8
     - out
     - Quadrature part, as dm_i, bit 7 first

.. list-table:: Control, north edge
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - clk
     - 1
     - in
     - Core clock, 89.40 MHz
   * - s_axi_aclk
     - 1
     - in
     - AXI4-Lite clock, 44.70 MHz, clk divided by two, rising edges aligned with clk
   * - s_axi_aw*, s_axi_w*, s_axi_b*, s_axi_ar*, s_axi_r*
     - 
     - 
     - AXI4-Lite slave with 16-bit byte address and 32-bit data, no protection signals
   * - irq
     - 1
     - out
     - Interrupt, active high, level, on s_axi_aclk

.. list-table:: Reset and test, south edge
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - rst_n
     - 1
     - in
     - Reset of the clk domain, active low, asserted asynchronously, released through a synchronizer
   * - s_axi_aresetn
     - 1
     - in
     - Reset of the s_axi_aclk domain, as rst_n
   * - scan_en
     - 1
     - in
     - Scan shift enable, also the test enable of every clock gate
   * - scan_mode
     - 1
     - in
     - Test mode. Bypasses both reset synchronizers.
   * - scan_in
     - 8
     - in
     - Scan chain inputs
   * - scan_out
     - 8
     - out
     - Scan chain outputs

Carrier input
-------------

The front end delivers the bins of each symbol in ascending carrier index from 0 to Nc-1, one bin per ``fe_valid`` pulse, with at least 11 cycles between pulses. The front end must end every symbol with carrier Nc-1 (a forward jump to it is a sequence error). A carrier index lower than the previous one starts a symbol. A pulse less than 11 cycles after the previous one is an overrun: the bin is dropped and ``INPUT_ERROR`` is set. A carrier index that is neither the previous index plus one nor lower than it is a sequence error: the bin is taken, the PRBS position and the special-carrier list follow the index (list entries below it are passed over), and ``INPUT_ERROR`` is set. Bins are accepted only while ``CONTROL.ENABLE`` is set. A symbol cut short, by a lower carrier index or by clearing ``ENABLE``, is not read out, gives no TMCC or AC1 bit and does not advance the frame symbol count.

Cell output
-----------

After reset every dm_ output is 0. For each symbol, the block sends the Nd data cells (96, 192 or 384 in modes 1, 2 and 3) of the selected segment in ascending data carrier order, one cell per ``dm_valid`` pulse, at most one every 11 cycles. ``dm_first`` marks data carrier 0. The cells of one symbol are sent while the next symbol arrives. ``dm_valid`` stays low while the time deinterleaver restarts (see the specification, Time deinterleaver). The demapper takes the modulation from ``dm_mod``, which changes only on a cell with ``dm_first``.

AXI4-Lite slave
---------------

The slave serves one transfer at a time. It takes a write when both the address and the data are valid, and asserts ``s_axi_awready`` and ``s_axi_wready`` together for one cycle. A read is taken with ``s_axi_arready``. When a read and a write are both waiting in the same cycle, the write is taken first. The order of a read and a write that reach the slave in different cycles is the order of arrival. Every transfer completes in the clk domain, so a read always returns the value after every earlier write. A register access takes up to 11 s_axi_aclk cycles from the address handshake to the next transfer, and a register read is answered 5 s_axi_aclk cycles after its address handshake, or up to 8 for the first transfer after a reset of either domain. A window access takes up to 16 clk cycles more. Write strobes are honored for registers; a window access with a strobe other than 4'b1111 writes the whole word.

Responses are ``OKAY`` except in the cases below. A read of an address that holds no register returns 0 with ``OKAY``, and a write to it is ignored with ``OKAY``. Writes to read-only registers are ignored.

.. list-table:: Accesses that meet another request
   :header-rows: 1

   * - Case
     - Outcome
   * - Firmware access to the table store or the per-carrier sums while the datapath uses that memory
     - The datapath always wins. The firmware access waits for a free cycle of its memory, at most 11 clk cycles.
   * - Firmware read of a per-carrier sum in the slot in which the datapath updates it
     - The read returns either the value before or after the update, never a mix. The 32-bit sum is read whole.
   * - Firmware write to the table store while the tracker reads it
     - The tracker reads either the old or the new word. Firmware must clear ``CONTROL.LIST_READY`` before rewriting the list.
   * - Write and read of one register in the same cycle
     - The write is done first, so the read returns the new value.
   * - ``IRQ_STATUS`` write of 1 to a bit in the cycle in which the bit is set again by hardware
     - The bit stays set.
   * - ``MER_CONTROL.START`` while a window is running
     - The running window is abandoned and a new one starts.
   * - ``s_axi_aresetn`` asserted with a transfer in progress
     - The transfer is dropped. Its request, data and answer in the clk domain are cleared, so the first transfer after reset never receives an old answer. A write that had already reached the clk domain may still take effect, without a response. Register contents in the clk domain are kept.
   * - ``rst_n`` asserted with a transfer in progress
     - A write is not done, and a read returns 0. Both answer ``SLVERR``. While the clk domain is in reset, ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` stay low.
   * - First transfer after a reset ends
     - Served normally from the first cycle in which the slave is out of reset. A transfer waits until both domains are out of reset and is then taken within five s_axi_aclk cycles.

Resets
------

``rst_n`` resets the clk domain: the datapath, every register of the register file, and the clk side of the AXI crossing. ``s_axi_aresetn`` resets the s_axi_aclk domain only: the AXI4-Lite slave, ``irq`` and the s_axi_aclk side of the crossing. While ``s_axi_aresetn`` is asserted the datapath runs on with its last register values, ``irq`` is low, and every ready and valid output of the slave is low. While ``rst_n`` is asserted, ``dm_valid`` is low and the slave accepts no address or data. Each reset is released through its own two-stage synchronizer, so the first cycle out of reset is the second rising edge of the domain's clock after the pin rises.

Interrupt
---------

``irq`` is high while any bit of ``IRQ_STATUS`` is set together with its bit in ``IRQ_ENABLE``. It follows a change of either register within three s_axi_aclk cycles.

Registers
---------

Addresses are byte addresses. Every register is 32 bits wide. Fields not listed read 0. The reset value is given in hexadecimal.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 4d455201
     - Block identifier
   * - 0x0004
     - CONTROL
     - RW
     - 00000001
     - [1:0] MODE (1, 2 or 3; 0 acts as 1), [4] ENABLE, [11:8] SEGMENT (selected segment number, 0 to 12), [16] PARAM_FORCE (use ``PARAM_FORCED`` in place of TMCC), [17] LIST_READY (hardware clears it, see the specification, Special-carrier list)
   * - 0x0008
     - STATUS
     - RO
     - 00000000
     - [0] FRAME_LOCKED, [1] SP_LOCKED, [2] TDI_FILLED, [3] MER_BUSY, [6:4] DQPSK layers A, B, C (set for each used layer of the parameters in use that is DQPSK), [7] HOLD, [15:8] FRAME_SYMBOL (the current symbol's, stepping to the next symbol's number at carrier Nc-1), [17:16] SP_PHASE (the phase search's phase of the current symbol, set at each symbol start, also while the frame is locked, when the tracker uses FRAME_SYMBOL mod 4)
   * - 0x000C
     - IRQ_STATUS
     - W1C
     - 00000000
     - [0] MER_DONE, [1] LOCK_CHANGE, [2] PARITY_ERROR, [3] PARAM_SWITCH, [4] LIST_STALE, [5] INPUT_ERROR, [6] MAP_ERROR
   * - 0x0010
     - IRQ_ENABLE
     - RW
     - 00000000
     - One bit for each bit of IRQ_STATUS
   * - 0x0014
     - PILOT
     - RW
     - 00000802
     - [3:0] SMOOTH_SHIFT (0 to 7), [11:8] TMCC_SHIFT (0 to 10), [19:16] AC_SEGMENT (segment position 0 to 12)
   * - 0x0018
     - MER_WINDOW
     - RW
     - 00000010
     - [15:0] symbols in a window, 0 acts as 1
   * - 0x001C
     - MER_CONTROL
     - WO
     - 
     - [0] START. Reads 0.
   * - 0x0020
     - BIN_COUNT
     - RO
     - 00000000
     - Bins accepted, wraps
   * - 0x0024
     - SYMBOL_COUNT
     - RO
     - 00000000
     - Symbols started, wraps
   * - 0x0028
     - CLASS_COUNT_0
     - RO
     - 00000000
     - Previous symbol, taken at each symbol start: [12:0] data cells, [25:16] scattered pilots
   * - 0x002C
     - CLASS_COUNT_1
     - RO
     - 00000000
     - Previous symbol, taken at each symbol start: [9:0] continual pilots, [25:16] TMCC
   * - 0x0030
     - CLASS_COUNT_2
     - RO
     - 00000000
     - Previous symbol, taken at each symbol start: [9:0] AC1, [25:16] AC2
   * - 0x0034
     - TMCC_STATE
     - RO
     - 00000000
     - [3:0] COUNTDOWN of the last good frame, [8] NEXT_VALID
   * - 0x0038
     - PARITY_COUNT
     - RO
     - 00000000
     - [15:0] frames with good parity, [31:16] frames with bad parity, both saturate
   * - 0x0040 to 0x004C
     - TMCC_INFO_0 to 3
     - RO
     - 00000000
     - B20 to B121 of the last frame with good parity. B20 is bit 0 of TMCC_INFO_0, B52 bit 0 of TMCC_INFO_1, and so on.
   * - 0x0050
     - PARAM_IN_USE
     - RO
     - 7fffffff
     - Parameters in use, layout below
   * - 0x0054
     - PARAM_FORCED
     - RW
     - 7fffffff
     - Parameters used when PARAM_FORCE is set, layout below
   * - 0x0058
     - AC_BITS
     - RO
     - 00000000
     - Taken at carrier Nc-1 of each symbol: [7:0] AC1 bits of segment position AC_SEGMENT in that symbol, first carrier in bit 0, [11:8] their number
   * - 0x0080, 0x00A0, 0x00C0
     - MER_ERROR_LO (A, B, C)
     - RO
     - 00000000
     - Layer error power, bits 31:0
   * - 0x0084, 0x00A4, 0x00C4
     - MER_ERROR_HI
     - RO
     - 00000000
     - Layer error power, bits 47:32
   * - 0x0088, 0x00A8, 0x00C8
     - MER_REFERENCE_LO
     - RO
     - 00000000
     - Layer reference power, bits 31:0
   * - 0x008C, 0x00AC, 0x00CC
     - MER_REFERENCE_HI
     - RO
     - 00000000
     - Layer reference power, bits 47:32
   * - 0x0090, 0x00B0, 0x00D0
     - MER_CELLS
     - RO
     - 00000000
     - Cells accumulated in the layer
   * - 0x0100 + 4 x (16 p + t)
     - COEFFICIENT
     - RW
     - see text
     - [9:0] coefficient of tap t (0 to INTERP_TAPS-1) for interpolation phase p (0 for carrier 3c+1, 1 for carrier 3c+2)
   * - 0x4000 to 0x4FFC
     - TABLE
     - RW
     - undefined
     - Table store, word n at 0x4000 + 4n, [15:0]
   * - 0x8000 to 0xFFFC
     - CARRIER_ERROR
     - RO
     - undefined
     - Error-power sum of carrier k at 0x8000 + 4k

PARAM_IN_USE and PARAM_FORCED share one layout: [2:0] modulation of layer A, [5:3] interleave code of layer A, [9:6] segments of layer A, [12:10], [15:13] and [19:16] the same for layer B, [22:20], [25:23] and [29:26] for layer C, [30] partial reception. The codes are those of TMCC. A layer with modulation code 7 or segment count 15 is unused.

The coefficient reset values give linear interpolation between the two nearest columns. Tap INTERP_TAPS/2-1 weights column c and tap INTERP_TAPS/2 weights column c+1. Phase 0 resets them to 171 and 85, phase 1 to 85 and 171, and every other tap to 0. Coefficients are signed with 256 standing for 1.0.

The MER sums are in units of 2^-16 of the unit constellation power, so one cell with an error of magnitude 1/256 adds 1. A window's sums are stable from ``MER_DONE`` until the next ``START``.
