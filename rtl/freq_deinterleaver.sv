module freq_deinterleaver
  import busselton_mer_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        slot_start,
  input  logic [3:0]                  slot_phase,
  input  logic [1:0]                  cfg_mode,
  input  logic                        eq_valid,
  input  logic [15:0]                 eq_i,
  input  logic [15:0]                 eq_q,
  input  cell_tag_t                   eq_tag,
  output logic                        fdi_valid,
  output logic [7:0]                  fdi_i,
  output logic [7:0]                  fdi_q,
  output logic [8:0]                  fdi_index,
  output logic                        fdi_first,
  output logic                        fdi_frame,
  output logic                        fdi_restart,
  output logic [4:0]                  fdi_length,
  output logic [2:0]                  fdi_mod
);

  // the read is issued at phase 7 so that fdi_valid falls on phase 0
  localparam logic [3:0] ISSUE_PHASE   = 4'd7;
  localparam logic [3:0] CAPTURE_PHASE = 4'd9;
  localparam logic [3:0] OUTPUT_PHASE  = 4'd10;

  // tag fields that only other units use
  // verilator lint_off UNUSEDSIGNAL
  logic unused_inputs;
  assign unused_inputs = ^{slot_start, eq_tag.carrier, eq_tag.kind, eq_tag.prbs, eq_tag.segment, eq_tag.differential, eq_tag.layer};
  // verilator lint_on UNUSEDSIGNAL

  // divide by 64, rounding half away from zero
  function automatic logic [7:0] scale_part(input logic [15:0] value);
    logic        round_up;
    logic [10:0] whole;
    round_up = value[5] & (~value[15] | (value[4:0] != 5'd0));
    whole = {value[15], value[15:6]} + {10'd0, round_up};
    if (!whole[10] && (whole[9:7] != 3'b000)) begin
      scale_part = 8'sd127;
    end else if (whole[10] && ((whole[9:7] != 3'b111) || (whole[6:0] == 7'd0))) begin
      scale_part = -8'sd127;
    end else begin
      scale_part = whole[7:0];
    end
  endfunction

  // cell in
  logic        store;
  logic        symbol_end;
  logic        symbol_begin;
  logic [15:0] scaled_cell;
  logic [3:0]  store_mask;
  logic        write_select;

  assign store = eq_valid & eq_tag.stored;
  assign symbol_end = eq_valid & eq_tag.last;
  assign symbol_begin = eq_valid & eq_tag.first;
  assign scaled_cell = {scale_part(eq_i), scale_part(eq_q)};
  assign store_mask = 4'b0001 << eq_tag.address[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= 1'b0;
    end else if (symbol_end) begin
      write_select <= ~write_select;
    end
  end

  // symbol fields of the buffer being written
  // a held symbol, or one whose selected segment is in no layer, is not read out
  logic       symbol_silent_next;

  assign symbol_silent_next = eq_tag.hold | (eq_tag.select_mod == 3'd7);

  logic       pending_clk;
  logic       pending_silent;
  logic [3:0] pending_rank;
  logic       pending_frame;
  logic       pending_restart;
  logic [4:0] pending_length;
  logic [2:0] pending_mod;

  clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (symbol_begin),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_silent <= 1'b0;
      pending_rank <= '0;
      pending_frame <= 1'b0;
      pending_restart <= 1'b0;
      pending_length <= '0;
      pending_mod <= '0;
    end else begin
      pending_silent <= symbol_silent_next;
      pending_rank <= eq_tag.select_rank;
      pending_frame <= eq_tag.frame_locked & (eq_tag.frame_symbol == 8'd0);
      pending_restart <= eq_tag.restart;
      pending_length <= eq_tag.select_length;
      pending_mod <= eq_tag.select_mod;
    end
  end

  // a symbol of a single cell takes its fields from the tag directly
  logic       symbol_silent;
  logic [3:0] symbol_rank;
  logic       symbol_frame;
  logic       symbol_restart;
  logic [4:0] symbol_length;
  logic [2:0] symbol_mod;

  always_comb begin
    if (symbol_begin) begin
      symbol_silent = symbol_silent_next;
      symbol_rank = eq_tag.select_rank;
      symbol_frame = eq_tag.frame_locked & (eq_tag.frame_symbol == 8'd0);
      symbol_restart = eq_tag.restart;
      symbol_length = eq_tag.select_length;
      symbol_mod = eq_tag.select_mod;
    end else begin
      symbol_silent = pending_silent;
      symbol_rank = pending_rank;
      symbol_frame = pending_frame;
      symbol_restart = pending_restart;
      symbol_length = pending_length;
      symbol_mod = pending_mod;
    end
  end

  // segment base, rank times Nd
  logic [5:0]  rank_times_3;
  logic [12:0] segment_base;

  assign rank_times_3 = {1'b0, symbol_rank, 1'b0} + {2'b00, symbol_rank};

  always_comb begin
    case (cfg_mode)
      2'd2:    segment_base = {1'b0, rank_times_3, 6'd0};
      2'd3:    segment_base = {rank_times_3, 7'd0};
      default: segment_base = {2'b00, rank_times_3, 5'd0};
    endcase
  end

  // read sequence over the buffer just filled
  logic        sequence_clk;
  logic        read_active;
  logic [12:0] read_address;
  logic [8:0]  read_count;
  logic [1:0]  read_mode;
  logic        read_frame;
  logic        read_restart;
  logic [4:0]  read_length;
  logic [2:0]  read_mod;
  logic        read_issue;
  logic [8:0]  last_index;

  assign read_issue = read_active & (slot_phase == ISSUE_PHASE) & ~symbol_end;

  always_comb begin
    case (read_mode)
      2'd2:    last_index = 9'd191;
      2'd3:    last_index = 9'd383;
      default: last_index = 9'd95;
    endcase
  end

  clock_gate u_gate_sequence (
    .clk         (clk),
    .enable      (symbol_end | read_issue),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_address <= '0;
      read_count <= '0;
      read_mode <= '0;
      read_frame <= 1'b0;
      read_restart <= 1'b0;
      read_length <= '0;
      read_mod <= '0;
    end else if (symbol_end) begin
      read_active <= ~symbol_silent;
      read_address <= segment_base;
      read_count <= '0;
      read_mode <= cfg_mode;
      read_frame <= symbol_frame;
      read_restart <= symbol_restart;
      read_length <= symbol_length;
      read_mod <= symbol_mod;
    end else begin
      read_active <= (read_count != last_index);
      read_address <= read_address + 13'd1;
      read_count <= read_count + 9'd1;
    end
  end

  // issued read, held for the slot
  logic       issue_clk;
  logic       issue_valid;
  logic       issue_buffer;
  logic [1:0] issue_lane;
  logic [8:0] issue_index;

  clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (slot_phase == ISSUE_PHASE),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_buffer <= 1'b0;
      issue_lane <= '0;
      issue_index <= '0;
    end else begin
      issue_valid <= read_issue;
      issue_buffer <= ~write_select;
      issue_lane <= read_address[1:0];
      issue_index <= read_count;
    end
  end

  // symbol buffers
  logic        buffer_enable [2];
  logic        buffer_write [2];
  logic [10:0] buffer_address [2];
  logic [15:0] buffer_data [2];
  logic [3:0]  buffer_mask [2];
  logic [63:0] buffer_read_data [2];
  logic [63:0] buffer_word [2];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic        write_hit;
    logic        read_hit;
    logic        port_clk;
    logic        read_clk;
    logic        enable;
    logic        write;
    logic [10:0] address;
    logic [15:0] data;
    logic [3:0]  mask;
    logic [63:0] read_word;

    assign write_hit = store & (write_select == 1'(b));
    assign read_hit = read_issue & (write_select != 1'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
      end else begin
        enable <= write_hit | read_hit;
      end
    end

    clock_gate u_gate_port (
      .clk         (clk),
      .enable      (write_hit | read_hit),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk or negedge rst_n) begin
      if (!rst_n) begin
        write <= 1'b0;
        address <= '0;
        data <= '0;
        mask <= '0;
      end else begin
        write <= write_hit;
        address <= write_hit ? eq_tag.address[12:2] : read_address[12:2];
        data <= scaled_cell;
        mask <= store_mask;
      end
    end

    clock_gate u_gate_read (
      .clk         (clk),
      .enable      (issue_valid & (issue_buffer == 1'(b)) & (slot_phase == CAPTURE_PHASE)),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_word <= '0;
      end else begin
        read_word <= buffer_read_data[b];
      end
    end

    assign buffer_enable[b] = enable;
    assign buffer_write[b] = write;
    assign buffer_address[b] = address;
    assign buffer_data[b] = data;
    assign buffer_mask[b] = mask;
    assign buffer_word[b] = read_word;
  end

  sram_2048x64 u_buffer_0 (
    .clk        (clk),
    .enable     (buffer_enable[0]),
    .write      (buffer_write[0]),
    .address    (buffer_address[0]),
    .write_data ({4{buffer_data[0]}}),
    .write_mask ({{16{buffer_mask[0][3]}}, {16{buffer_mask[0][2]}}, {16{buffer_mask[0][1]}}, {16{buffer_mask[0][0]}}}),
    .read_data  (buffer_read_data[0])
  );

  sram_2048x64 u_buffer_1 (
    .clk        (clk),
    .enable     (buffer_enable[1]),
    .write      (buffer_write[1]),
    .address    (buffer_address[1]),
    .write_data ({4{buffer_data[1]}}),
    .write_mask ({{16{buffer_mask[1][3]}}, {16{buffer_mask[1][2]}}, {16{buffer_mask[1][1]}}, {16{buffer_mask[1][0]}}}),
    .read_data  (buffer_read_data[1])
  );

  // output
  logic        output_load;
  logic        output_clk;
  logic [63:0] selected_word;
  logic [15:0] selected_cell;

  assign output_load = issue_valid & (slot_phase == OUTPUT_PHASE);
  assign selected_word = issue_buffer ? buffer_word[1] : buffer_word[0];
  assign selected_cell = selected_word[16 * issue_lane +: 16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fdi_valid <= 1'b0;
    end else begin
      fdi_valid <= output_load;
    end
  end

  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      fdi_i <= '0;
      fdi_q <= '0;
      fdi_index <= '0;
      fdi_first <= 1'b0;
      fdi_frame <= 1'b0;
      fdi_restart <= 1'b0;
      fdi_length <= '0;
      fdi_mod <= '0;
    end else begin
      fdi_i <= selected_cell[15:8];
      fdi_q <= selected_cell[7:0];
      fdi_index <= issue_index;
      fdi_first <= (issue_index == 9'd0);
      fdi_frame <= read_frame & (issue_index == 9'd0);
      fdi_restart <= read_restart;
      fdi_length <= read_length;
      fdi_mod <= read_mod;
    end
  end

endmodule
