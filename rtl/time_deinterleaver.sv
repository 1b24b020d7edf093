module time_deinterleaver
  import busselton_mer_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        slot_start,
  input  logic [3:0]                  slot_phase,
  input  logic [1:0]                  cfg_mode,
  input  logic                        fdi_valid,
  input  logic [7:0]                  fdi_i,
  input  logic [7:0]                  fdi_q,
  input  logic [8:0]                  fdi_index,
  input  logic                        fdi_first,
  input  logic                        fdi_frame,
  input  logic                        fdi_restart,
  input  logic [4:0]                  fdi_length,
  input  logic [2:0]                  fdi_mod,
  output logic                        dm_valid,
  output logic                        dm_first,
  output logic                        dm_frame,
  output logic [2:0]                  dm_mod,
  output logic [7:0]                  dm_i,
  output logic [7:0]                  dm_q,
  output logic                        tdi_filled
);

  localparam int BANKS   = 9;
  localparam int CLASSES = 96;

  // every step is timed from fdi_valid, so the slot counter is not needed
  // verilator lint_off UNUSEDSIGNAL
  logic unused_inputs;
  assign unused_inputs = ^{slot_start, slot_phase};
  // verilator lint_on UNUSEDSIGNAL

  // cell pipeline valids, bit n is high in the cycle after stage n loads
  logic [7:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:0], fdi_valid};
    end
  end

  // stage 0: cell
  logic       cell_clk;
  logic [1:0] symbol_mode;
  logic [8:0] last_index;
  logic [7:0] cell_i;
  logic [7:0] cell_q;
  logic [8:0] cell_index;
  logic       cell_first;
  logic       symbol_complete;

  always_comb begin
    case (symbol_mode)
      2'd3:    last_index = 9'd383;
      2'd2:    last_index = 9'd191;
      default: last_index = 9'd95;
    endcase
  end

  clock_gate u_gate_cell (
    .clk         (clk),
    .enable      (fdi_valid),
    .test_enable (scan_en),
    .gated_clk   (cell_clk)
  );

  always_ff @(posedge cell_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_i <= '0;
      cell_q <= '0;
      cell_index <= '0;
      cell_first <= 1'b0;
      symbol_complete <= 1'b1;
    end else begin
      cell_i <= fdi_i;
      cell_q <= fdi_q;
      cell_index <= fdi_index;
      cell_first <= fdi_first;
      symbol_complete <= (fdi_index == last_index);
    end
  end

  // stage 0: symbol fields and symbol count
  // a symbol that stopped short would leave the pointer ring turned or classes unstepped, so the next one restarts
  logic        sequence_start;
  logic        symbol_clk;
  logic        symbol_restart;
  logic        symbol_frame;
  logic [2:0]  symbol_mod;
  logic [4:0]  symbol_length;
  logic [10:0] symbol_count;

  assign sequence_start = fdi_restart | ~symbol_complete;

  clock_gate u_gate_symbol (
    .clk         (clk),
    .enable      (fdi_valid & fdi_first),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_restart <= 1'b0;
      symbol_frame <= 1'b0;
      symbol_mod <= '0;
      symbol_length <= '0;
      symbol_mode <= '0;
      symbol_count <= '0;
    end else begin
      symbol_restart <= sequence_start;
      symbol_frame <= fdi_frame;
      symbol_mod <= fdi_mod;
      symbol_length <= fdi_length;
      symbol_mode <= cfg_mode;
      symbol_count <= sequence_start ? 11'd0 : symbol_count + 11'd1;
    end
  end

  // depth of the symbol
  logic       bypass;
  logic [1:0] mode_shift;
  logic [2:0] length_shift;
  logic [1:0] word_shift;
  logic [2:0] fill_shift;
  logic [10:0] fill_threshold;

  assign bypass = (symbol_length == 5'd0);

  always_comb begin
    case (symbol_mode)
      2'd3:    mode_shift = 2'd0;
      2'd2:    mode_shift = 2'd1;
      default: mode_shift = 2'd2;
    endcase
  end

  always_comb begin
    if (symbol_length[4]) begin
      length_shift = 3'd4;
    end else if (symbol_length[3]) begin
      length_shift = 3'd3;
    end else if (symbol_length[2]) begin
      length_shift = 3'd2;
    end else if (symbol_length[1]) begin
      length_shift = 3'd1;
    end else begin
      length_shift = 3'd0;
    end
  end

  // a length outside the mode's set is clamped so that no class leaves its region
  always_comb begin
    if (length_shift <= {1'b0, mode_shift}) begin
      word_shift = 2'd0;
    end else if (length_shift - {1'b0, mode_shift} >= 3'd2) begin
      word_shift = 2'd2;
    end else begin
      word_shift = 2'd1;
    end
  end

  assign fill_shift = {1'b0, word_shift} + {1'b0, mode_shift};
  assign fill_threshold = bypass ? 11'd0 : (11'd95 << fill_shift);

  // stage 1: class and carrier group
  logic        class_clk;
  logic [10:0] index_times_5;
  logic [6:0]  class_next;
  logic [6:0]  class_index;
  logic [1:0]  carrier_group;
  logic        filled;

  assign index_times_5 = {cell_index, 2'b00} + {2'b00, cell_index};
  assign class_next = {2'(index_times_5[10:5] % 6'd3), index_times_5[4:0]};

  clock_gate u_gate_class (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (class_clk)
  );

  always_ff @(posedge class_clk or negedge rst_n) begin
    if (!rst_n) begin
      class_index <= '0;
      carrier_group <= '0;
    end else begin
      class_index <= class_next;
      carrier_group <= 2'(cell_index[8:5] / 4'd3);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= 1'b0;
    end else if (stage_valid[0] & cell_first) begin
      filled <= (filled & ~symbol_restart) | (symbol_count == fill_threshold);
    end
  end

  // stage 2: class pointer, region and lane
  // the pointers form a ring in carrier order (j mod 96) that turns once per cell, so the head is the cell's class
  // the first pass after a restart takes pointer 0 and refills the ring
  // class 95 has no delay and no region, so its cells pass by the banks like I = 0
  logic        place_clk;
  logic [8:0]  pointer_ring [CLASSES];
  logic [8:0]  word_pointer;
  logic [13:0] region_half;
  logic [8:0]  class_length;
  logic [1:0]  lane;
  logic [3:0]  lane_mask;
  logic        cell_direct;

  always_comb begin
    case (symbol_mode)
      2'd3:    lane = carrier_group;
      2'd2:    lane = {symbol_count[0], carrier_group[0]};
      default: lane = symbol_count[1:0];
    endcase
  end

  clock_gate u_gate_place (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (place_clk)
  );

  always_ff @(posedge place_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pointer <= '0;
      region_half <= '0;
      class_length <= '0;
      lane_mask <= '0;
      cell_direct <= 1'b0;
    end else begin
      word_pointer <= (symbol_restart & (carrier_group == 2'd0)) ? 9'd0 : pointer_ring[0];
      region_half <= {7'd0, class_index} * (14'd191 - {7'd0, class_index});
      class_length <= {2'b00, 7'd95 - class_index} << word_shift;
      lane_mask <= 4'b0001 << lane;
      cell_direct <= bypass | (class_index == 7'd95);
    end
  end

  // stage 3: word address, bank select and pointer step
  logic        word_clk;
  logic [14:0] word_address;
  logic [10:0] bank_address_next;
  logic [BANKS-1:0] bank_select;

  assign word_address = {region_half, 1'b0} + {6'd0, word_pointer};

  clock_gate u_gate_word (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_address_next <= '0;
      bank_select <= '0;
    end else begin
      bank_address_next <= word_address[10:0];
      bank_select <= cell_direct ? '0 : BANKS'(1 << word_address[14:11]);
    end
  end

  // lane 3 is the last cell of a word, after which the class moves to its next word
  logic       ring_clk;
  logic       pointer_step;
  logic [8:0] pointer_increment;
  logic [8:0] pointer_tail;

  assign pointer_step = lane_mask[3] & ~cell_direct;
  assign pointer_increment = word_pointer + 9'd1;

  always_comb begin
    if (!pointer_step) begin
      pointer_tail = word_pointer;
    end else if (pointer_increment >= class_length) begin
      pointer_tail = 9'd0;
    end else begin
      pointer_tail = pointer_increment;
    end
  end

  clock_gate u_gate_ring (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < CLASSES; n++) begin
        pointer_ring[n] <= '0;
      end
    end else begin
      for (int n = 0; n < CLASSES - 1; n++) begin
        pointer_ring[n] <= pointer_ring[n + 1];
      end
      pointer_ring[CLASSES - 1] <= pointer_tail;
    end
  end

  // banks: address, access, read, lane
  logic        bank_enable [BANKS];
  logic        bank_write [BANKS];
  logic [10:0] bank_address [BANKS];
  logic [15:0] bank_data [BANKS];
  logic [3:0]  bank_mask [BANKS];
  logic [63:0] bank_read_data [BANKS];
  logic [15:0] lane_word [BANKS];

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic        hit;
    logic        enable;
    logic        write;
    logic        capture;
    logic        port_clk;
    logic        read_clk;
    logic        lane_clk;
    logic [10:0] address;
    logic [15:0] data;
    logic [3:0]  mask;
    logic [63:0] read_word;
    logic [15:0] lane_select;
    logic [15:0] lane_cell;

    assign hit = stage_valid[3] & bank_select[k];

    // read in the first access cycle, write the new cell into the same lane in the second
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write <= 1'b0;
        capture <= 1'b0;
      end else begin
        enable <= hit | (enable & ~write);
        write <= enable & ~write;
        capture <= write;
      end
    end

    clock_gate u_gate_port (
      .clk         (clk),
      .enable      (hit),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk or negedge rst_n) begin
      if (!rst_n) begin
        address <= '0;
        data <= '0;
        mask <= '0;
      end else begin
        address <= bank_address_next;
        data <= {cell_i, cell_q};
        mask <= lane_mask;
      end
    end

    // write is high exactly in the cycle after the read access
    clock_gate u_gate_read (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_word <= '0;
      end else begin
        read_word <= bank_read_data[k];
      end
    end

    always_comb begin
      lane_select = '0;
      for (int n = 0; n < 4; n++) begin
        lane_select = lane_select | ({16{mask[n]}} & read_word[16 * n +: 16]);
      end
    end

    clock_gate u_gate_lane (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_cell <= '0;
      end else begin
        lane_cell <= lane_select;
      end
    end

    assign bank_enable[k] = enable;
    assign bank_write[k] = write;
    assign bank_address[k] = address;
    assign bank_data[k] = data;
    assign bank_mask[k] = mask;
    assign lane_word[k] = lane_cell;
  end

  sram_2048x64 u_bank_0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data ({4{bank_data[0]}}),
    .write_mask ({{16{bank_mask[0][3]}}, {16{bank_mask[0][2]}}, {16{bank_mask[0][1]}}, {16{bank_mask[0][0]}}}),
    .read_data  (bank_read_data[0])
  );

  sram_2048x64 u_bank_1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data ({4{bank_data[1]}}),
    .write_mask ({{16{bank_mask[1][3]}}, {16{bank_mask[1][2]}}, {16{bank_mask[1][1]}}, {16{bank_mask[1][0]}}}),
    .read_data  (bank_read_data[1])
  );

  sram_2048x64 u_bank_2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data ({4{bank_data[2]}}),
    .write_mask ({{16{bank_mask[2][3]}}, {16{bank_mask[2][2]}}, {16{bank_mask[2][1]}}, {16{bank_mask[2][0]}}}),
    .read_data  (bank_read_data[2])
  );

  sram_2048x64 u_bank_3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data ({4{bank_data[3]}}),
    .write_mask ({{16{bank_mask[3][3]}}, {16{bank_mask[3][2]}}, {16{bank_mask[3][1]}}, {16{bank_mask[3][0]}}}),
    .read_data  (bank_read_data[3])
  );

  sram_2048x64 u_bank_4 (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data ({4{bank_data[4]}}),
    .write_mask ({{16{bank_mask[4][3]}}, {16{bank_mask[4][2]}}, {16{bank_mask[4][1]}}, {16{bank_mask[4][0]}}}),
    .read_data  (bank_read_data[4])
  );

  sram_2048x64 u_bank_5 (
    .clk        (clk),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data ({4{bank_data[5]}}),
    .write_mask ({{16{bank_mask[5][3]}}, {16{bank_mask[5][2]}}, {16{bank_mask[5][1]}}, {16{bank_mask[5][0]}}}),
    .read_data  (bank_read_data[5])
  );

  sram_2048x64 u_bank_6 (
    .clk        (clk),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data ({4{bank_data[6]}}),
    .write_mask ({{16{bank_mask[6][3]}}, {16{bank_mask[6][2]}}, {16{bank_mask[6][1]}}, {16{bank_mask[6][0]}}}),
    .read_data  (bank_read_data[6])
  );

  sram_2048x64 u_bank_7 (
    .clk        (clk),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data ({4{bank_data[7]}}),
    .write_mask ({{16{bank_mask[7][3]}}, {16{bank_mask[7][2]}}, {16{bank_mask[7][1]}}, {16{bank_mask[7][0]}}}),
    .read_data  (bank_read_data[7])
  );

  sram_2048x64 u_bank_8 (
    .clk        (clk),
    .enable     (bank_enable[8]),
    .write      (bank_write[8]),
    .address    (bank_address[8]),
    .write_data ({4{bank_data[8]}}),
    .write_mask ({{16{bank_mask[8][3]}}, {16{bank_mask[8][2]}}, {16{bank_mask[8][1]}}, {16{bank_mask[8][0]}}}),
    .read_data  (bank_read_data[8])
  );

  // output: nine-way bank select or the bypassed cell
  logic        output_send;
  logic        output_clk;
  logic [15:0] bank_cell;

  always_comb begin
    bank_cell = '0;
    for (int k = 0; k < BANKS; k++) begin
      bank_cell = bank_cell | ({16{bank_select[k]}} & lane_word[k]);
    end
  end

  // only cells that are sent load the output, so dm_mod and dm_frame keep still through the fill
  assign output_send = stage_valid[7] & filled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_valid <= 1'b0;
    end else begin
      dm_valid <= output_send;
    end
  end

  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_send),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_first <= 1'b0;
      dm_frame <= 1'b0;
      dm_mod <= '0;
      dm_i <= '0;
      dm_q <= '0;
    end else begin
      dm_first <= cell_first;
      dm_frame <= symbol_frame & cell_first;
      dm_mod <= symbol_mod;
      dm_i <= cell_direct ? cell_i : bank_cell[15:8];
      dm_q <= cell_direct ? cell_q : bank_cell[7:0];
    end
  end

  assign tdi_filled = filled;

endmodule
