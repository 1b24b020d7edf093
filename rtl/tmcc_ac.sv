module tmcc_ac
  import busselton_mer_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                        slot_start,
  input  logic [3:0]                  slot_phase,
  input  logic [1:0]                  cfg_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]                  cfg_tmcc_shift,
  input  logic [3:0]                  cfg_ac_segment,
  input  logic                        cfg_param_force,
  input  logic [PARAM_WIDTH-1:0]      cfg_param_forced,
  input  logic                        cell_valid,
  input  logic [13:0]                 cell_i,
  input  logic [13:0]                 cell_q,
  // verilator lint_off UNUSEDSIGNAL
  input  cell_tag_t                   cell_tag,
  // verilator lint_on UNUSEDSIGNAL
  output logic                        frame_locked,
  output logic [7:0]                  frame_symbol_next,
  output logic [PARAM_WIDTH-1:0]      use_param,
  output logic [101:0]                tmcc_info,
  output logic [3:0]                  tmcc_countdown,
  output logic                        tmcc_next_valid,
  output logic [15:0]                 parity_good_count,
  output logic [15:0]                 parity_bad_count,
  output logic [7:0]                  ac_bits,
  output logic [3:0]                  ac_count,
  output logic                        event_lock_change,
  output logic                        event_parity_error,
  output logic                        event_param_switch
);

  localparam logic [15:0] SYNC_WORD = 16'b0011_0101_1110_1110;
  localparam logic [81:0] GENERATOR = 82'h308c0111011401440411;
  localparam logic [PARAM_WIDTH-1:0] PARAM_UNUSED = 31'h7fffffff;

  // per-symbol places of the previous-cell memory

  logic       special;
  logic [8:0] place;
  logic [8:0] cell_place;
  logic       place_clk;

  assign special = cell_valid && (cell_tag.kind == CLASS_TMCC || cell_tag.kind == CLASS_AC1);
  assign cell_place = cell_tag.first ? 9'd0 : place;

  clock_gate u_place_gate (
    .clk         (clk),
    .enable      (special || (cell_valid && cell_tag.first)),
    .test_enable (scan_en),
    .gated_clk   (place_clk)
  );

  always_ff @(posedge place_clk or negedge rst_n) begin
    if (!rst_n) begin
      place <= '0;
    end else if (special) begin
      place <= cell_place + 9'd1;
    end else begin
      place <= '0;
    end
  end

  // tags carry the segment number, cfg_ac_segment a position

  logic [3:0] watched_segment;

  assign watched_segment = segment_number(cfg_ac_segment);

  // capture

  logic               capture_clk;
  logic signed [13:0] value_i;
  logic signed [13:0] value_q;
  logic               is_tmcc;
  logic               is_watched;
  logic [7:0]         previous_address;
  logic               previous_mask_low;
  logic               previous_mask_high;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (special),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      value_i        <= '0;
      value_q        <= '0;
      is_tmcc        <= 1'b0;
      is_watched     <= 1'b0;
      previous_address   <= '0;
      previous_mask_low  <= 1'b0;
      previous_mask_high <= 1'b0;
    end else begin
      value_i        <= cell_i;
      value_q        <= cell_q;
      is_tmcc        <= cell_tag.kind == CLASS_TMCC;
      is_watched     <= cell_tag.kind == CLASS_AC1 && cell_tag.segment == watched_segment;
      previous_address   <= cell_place[8:1];
      previous_mask_low  <= !cell_place[0];
      previous_mask_high <= cell_place[0];
    end
  end

  // stage flags

  logic read_stage;
  logic write_stage;
  logic multiply_stage;
  logic accumulate_stage;
  logic decide_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage       <= 1'b0;
      write_stage      <= 1'b0;
      multiply_stage   <= 1'b0;
      accumulate_stage <= 1'b0;
      decide_stage     <= 1'b0;
    end else begin
      read_stage       <= special;
      write_stage      <= read_stage;
      multiply_stage   <= write_stage;
      accumulate_stage <= multiply_stage;
      decide_stage     <= accumulate_stage;
    end
  end

  // quantize to 4-bit i and q

  logic signed [13:0] shifted_i;
  logic signed [13:0] shifted_q;
  logic signed [3:0]  small_i;
  logic signed [3:0]  small_q;
  logic               quantize_clk;
  logic [7:0]         quantized;

  assign shifted_i = value_i >>> cfg_tmcc_shift;
  assign shifted_q = value_q >>> cfg_tmcc_shift;

  always_comb begin
    if (shifted_i[13:3] == {11{shifted_i[13]}}) begin
      small_i = shifted_i[3:0];
    end else begin
      small_i = shifted_i[13] ? 4'b1000 : 4'b0111;
    end
    if (shifted_q[13:3] == {11{shifted_q[13]}}) begin
      small_q = shifted_q[3:0];
    end else begin
      small_q = shifted_q[13] ? 4'b1000 : 4'b0111;
    end
  end

  clock_gate u_quantize_gate (
    .clk         (clk),
    .enable      (read_stage),
    .test_enable (scan_en),
    .gated_clk   (quantize_clk)
  );

  always_ff @(posedge quantize_clk or negedge rst_n) begin
    if (!rst_n) begin
      quantized <= '0;
    end else begin
      quantized <= {small_q, small_i};
    end
  end

  // previous cells, read in the read stage and overwritten in the write stage

  logic        previous_enable;
  logic        previous_write;
  logic [15:0] previous_read_data;
  logic        previous_clk;
  logic [15:0] previous_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_enable <= 1'b0;
      previous_write  <= 1'b0;
    end else begin
      previous_enable <= special || read_stage;
      previous_write  <= read_stage;
    end
  end

  sram_256x16 u_prev (
    .clk        (clk),
    .enable     (previous_enable),
    .write      (previous_write),
    .address    (previous_address),
    .write_data ({quantized, quantized}),
    .write_mask ({{8{previous_mask_high}}, {8{previous_mask_low}}}),
    .read_data  (previous_read_data)
  );

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (write_stage),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_word <= '0;
    end else begin
      previous_word <= previous_read_data;
    end
  end

  // real part of x conj(previous), i then q through one multiplier

  logic [7:0]         previous_cell;
  logic signed [13:0] factor_value;
  logic signed [3:0]  factor_previous;
  logic signed [17:0] product;
  logic               product_clk;
  logic signed [18:0] real_part;

  assign previous_cell = previous_mask_high ? previous_word[15:8] : previous_word[7:0];
  assign factor_value = accumulate_stage ? value_q : value_i;
  assign factor_previous = accumulate_stage ? previous_cell[7:4] : previous_cell[3:0];
  assign product = factor_value * factor_previous;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (multiply_stage || accumulate_stage),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      real_part <= '0;
    end else if (multiply_stage) begin
      real_part <= 19'(product);
    end else begin
      real_part <= real_part + 19'(product);
    end
  end

  // majority over the symbol's tmcc carriers

  logic              carrier_bit;
  logic              symbol_end;
  logic              majority_clk;
  logic signed [9:0] majority;
  logic              tmcc_bit;

  assign carrier_bit = real_part[18];
  assign symbol_end = cell_valid && cell_tag.last;

  clock_gate u_majority_gate (
    .clk         (clk),
    .enable      ((cell_valid && cell_tag.first) || (decide_stage && is_tmcc)),
    .test_enable (scan_en),
    .gated_clk   (majority_clk)
  );

  always_ff @(posedge majority_clk or negedge rst_n) begin
    if (!rst_n) begin
      majority <= '0;
    end else if (cell_valid && cell_tag.first) begin
      majority <= '0;
    end else if (carrier_bit) begin
      majority <= majority + 10'sd1;
    end else begin
      majority <= majority - 10'sd1;
    end
  end

  assign tmcc_bit = !majority[9] && majority != 10'sd0;

  // ac1 bits of the watched segment

  logic       ac_clk;
  logic [7:0] ac_work;
  logic [3:0] ac_fill;
  logic       ac_take;

  assign ac_take = decide_stage && is_watched && !ac_fill[3];

  clock_gate u_ac_gate (
    .clk         (clk),
    .enable      ((cell_valid && cell_tag.first) || ac_take),
    .test_enable (scan_en),
    .gated_clk   (ac_clk)
  );

  always_ff @(posedge ac_clk or negedge rst_n) begin
    if (!rst_n) begin
      ac_work <= '0;
      ac_fill <= '0;
    end else if (cell_valid && cell_tag.first) begin
      ac_work <= '0;
      ac_fill <= '0;
    end else begin
      ac_work[ac_fill[2:0]] <= carrier_bit;
      ac_fill <= ac_fill + 4'd1;
    end
  end

  // frame sync and symbol count
  // the tracker latches frame_symbol_next as the next symbol starts, so every frame update is made
  // on the edge that takes the last carrier, whatever phase of the slot that carrier comes in

  logic        frame_clk;
  logic [14:0] recent_bits;
  logic        sync_found;
  logic        sync_missed;
  logic [7:0]  symbol_after;

  assign sync_found = {recent_bits, tmcc_bit} == SYNC_WORD || {recent_bits, tmcc_bit} == ~SYNC_WORD;
  assign symbol_after = frame_symbol_next == 8'd203 ? 8'd0 : frame_symbol_next + 8'd1;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (symbol_end),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_bits       <= '0;
      frame_symbol_next <= '0;
      frame_locked      <= 1'b0;
      sync_missed       <= 1'b0;
      ac_bits           <= '0;
      ac_count          <= '0;
    end else begin
      recent_bits <= {recent_bits[13:0], tmcc_bit};
      ac_bits     <= ac_work;
      ac_count    <= ac_fill;
      if (!frame_locked && sync_found) begin
        frame_symbol_next <= 8'd17;
        frame_locked      <= 1'b1;
        sync_missed       <= 1'b0;
      end else begin
        frame_symbol_next <= symbol_after;
      end
      if (frame_locked && frame_symbol_next == 8'd16) begin
        if (sync_found) begin
          sync_missed <= 1'b0;
        end else if (sync_missed) begin
          frame_locked <= 1'b0;
        end else begin
          sync_missed <= 1'b1;
        end
      end
    end
  end

  // information bits b20 to b121, b20 ends in bit 101

  logic         received_clk;
  logic [101:0] received;

  clock_gate u_received_gate (
    .clk         (clk),
    .enable      (symbol_end && frame_symbol_next >= 8'd20 && frame_symbol_next <= 8'd121),
    .test_enable (scan_en),
    .gated_clk   (received_clk)
  );

  always_ff @(posedge received_clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= '0;
    end else begin
      received <= {received[100:0], tmcc_bit};
    end
  end

  // parity remainder over b20 to b203

  logic        remainder_clk;
  logic [81:0] remainder;
  logic [81:0] remainder_base;
  logic        feedback;
  logic        parity_good;

  assign remainder_base = frame_symbol_next == 8'd20 ? '0 : remainder;
  assign feedback = remainder_base[81] ^ tmcc_bit;

  // the zero test is split on the feedback bit to keep the majority bit off the long path
  assign parity_good = feedback ? {remainder_base[80:0], 1'b0} == GENERATOR : remainder_base[80:0] == '0;

  clock_gate u_remainder_gate (
    .clk         (clk),
    .enable      (symbol_end && frame_symbol_next >= 8'd20),
    .test_enable (scan_en),
    .gated_clk   (remainder_clk)
  );

  always_ff @(posedge remainder_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
    end else if (feedback) begin
      remainder <= {remainder_base[80:0], 1'b0} ^ GENERATOR;
    end else begin
      remainder <= {remainder_base[80:0], 1'b0};
    end
  end

  // frame check at symbol 203

  logic                   frame_check;
  logic                   frame_good;
  logic                   frame_bad;
  logic [PARAM_WIDTH-1:0] current_param;
  logic [PARAM_WIDTH-1:0] next_param;
  logic                   next_usable;
  logic                   info_clk;
  logic [PARAM_WIDTH-1:0] tmcc_param;
  logic [PARAM_WIDTH-1:0] tmcc_param_next;
  logic                   bad_clk;

  assign frame_check = symbol_end && frame_locked && frame_symbol_next == 8'd203;
  assign frame_good = frame_check && parity_good;
  assign frame_bad = frame_check && !parity_good;

  // current information from b27, next information from b67, coding rates dropped
  assign current_param = {received[94], received[58:55], received[61:59], received[67:65],
                          received[71:68], received[74:72], received[80:78],
                          received[84:81], received[87:85], received[93:91]};
  assign next_param = {received[54], received[18:15], received[21:19], received[27:25],
                       received[31:28], received[34:32], received[40:38],
                       received[44:41], received[47:45], received[53:51]};
  assign next_usable = received[53:51] != 3'b111;

  clock_gate u_info_gate (
    .clk         (clk),
    .enable      (frame_good),
    .test_enable (scan_en),
    .gated_clk   (info_clk)
  );

  always_ff @(posedge info_clk or negedge rst_n) begin
    if (!rst_n) begin
      tmcc_info         <= '0;
      tmcc_countdown    <= '0;
      tmcc_next_valid   <= 1'b0;
      tmcc_param        <= PARAM_UNUSED;
      parity_good_count <= '0;
    end else begin
      for (int index = 0; index < 102; index++) begin
        tmcc_info[index] <= received[101 - index];
      end
      tmcc_countdown    <= received[99:96];
      tmcc_next_valid   <= next_usable;
      parity_good_count <= parity_good_count + 16'(parity_good_count != 16'hffff);
      tmcc_param        <= tmcc_param_next;
    end
  end

  clock_gate u_bad_gate (
    .clk         (clk),
    .enable      (frame_bad),
    .test_enable (scan_en),
    .gated_clk   (bad_clk)
  );

  always_ff @(posedge bad_clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_bad_count <= '0;
    end else begin
      parity_bad_count <= parity_bad_count + 16'(parity_bad_count != 16'hffff);
    end
  end

  // parameters in use, switched at the edge that ends frame symbol 203

  logic [PARAM_WIDTH-1:0] use_param_next;

  always_comb begin
    if (!frame_good) begin
      tmcc_param_next = tmcc_param;
    end else if (received[99:96] == 4'd0 && next_usable) begin
      tmcc_param_next = next_param;
    end else begin
      tmcc_param_next = current_param;
    end
  end

  assign use_param_next = cfg_param_force ? cfg_param_forced : tmcc_param_next;

  // events

  logic locked_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_param          <= PARAM_UNUSED;
      locked_before      <= 1'b0;
      event_lock_change  <= 1'b0;
      event_parity_error <= 1'b0;
      event_param_switch <= 1'b0;
    end else begin
      use_param          <= use_param_next;
      locked_before      <= frame_locked;
      event_lock_change  <= frame_locked != locked_before;
      event_parity_error <= frame_bad;
      event_param_switch <= use_param_next != use_param;
    end
  end

endmodule
