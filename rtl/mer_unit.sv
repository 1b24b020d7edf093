module mer_unit
  import busselton_mer_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                        slot_start,
  input  logic [3:0]                  slot_phase,
  input  logic [PARAM_WIDTH-1:0]      use_param,
  input  logic [PARAM_WIDTH-1:0]      symbol_param,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                        cell_valid,
  input  logic                        cell_first,
  input  logic [15:0]                 cfg_mer_window,
  input  logic                        mer_start,
  input  logic                        eq_valid,
  input  logic [15:0]                 eq_i,
  input  logic [15:0]                 eq_q,
  // verilator lint_off UNUSEDSIGNAL
  input  cell_tag_t                   eq_tag,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                        sum_request,
  input  logic [12:0]                 sum_address,
  output logic                        sum_done,
  output logic [31:0]                 sum_read_data,
  output logic                        mer_busy,
  output logic [2:0]                  layer_dqpsk,
  output logic [143:0]                layer_error,
  output logic [143:0]                layer_reference,
  output logic [95:0]                 layer_cells,
  output logic                        event_mer_done
);

  // dqpsk layers for STATUS

  assign layer_dqpsk[0] = use_param[2:0] == 3'd0 && use_param[9:6] != 4'hf;
  assign layer_dqpsk[1] = use_param[12:10] == 3'd0 && use_param[19:16] != 4'hf;
  assign layer_dqpsk[2] = use_param[22:20] == 3'd0 && use_param[29:26] != 4'hf;

  // slicing of layers A to C, 1 QPSK, 2 16QAM, 3 64QAM, 0 not accumulated

  function automatic logic [1:0] slicing(input logic [2:0] modulation);
    return (modulation[2] || modulation == 3'd0) ? 2'd0 : modulation[1:0];
  endfunction

  // the parameters change at the tracker's symbol start while the last cells of the symbol
  // before are still in the equalizer, so the slicing is taken with the first cell leaving the
  // tracker and passed on when that cell arrives here
  logic       next_slicing_clk;
  logic [5:0] next_slicing;
  logic       symbol_slicing_clk;
  logic [5:0] symbol_slicing;
  logic [5:0] cell_slicing;

  clock_gate u_next_slicing_gate (
    .clk         (clk),
    .enable      (cell_valid && cell_first),
    .test_enable (scan_en),
    .gated_clk   (next_slicing_clk)
  );

  always_ff @(posedge next_slicing_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slicing <= '0;
    end else begin
      next_slicing <= {slicing(symbol_param[22:20]), slicing(symbol_param[12:10]),
                       slicing(symbol_param[2:0])};
    end
  end

  clock_gate u_symbol_slicing_gate (
    .clk         (clk),
    .enable      (eq_valid && eq_tag.first),
    .test_enable (scan_en),
    .gated_clk   (symbol_slicing_clk)
  );

  always_ff @(posedge symbol_slicing_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_slicing <= '0;
    end else begin
      symbol_slicing <= next_slicing;
    end
  end

  assign cell_slicing = eq_tag.first ? next_slicing : symbol_slicing;

  // cell selection

  logic       clearing;
  logic       armed;
  logic       running;
  logic       symbol_taken;
  logic [1:0] cell_modulation;
  logic       window_open;
  logic       take;

  always_comb begin
    case (eq_tag.layer)
      2'd0:    cell_modulation = cell_slicing[1:0];
      2'd1:    cell_modulation = cell_slicing[3:2];
      2'd2:    cell_modulation = cell_slicing[5:4];
      default: cell_modulation = 2'd0;
    endcase
  end

  assign window_open = eq_tag.first ? (armed || running) && !eq_tag.hold : running && symbol_taken;
  assign take = eq_valid && !mer_start && window_open && eq_tag.kind == CLASS_DATA
                && cell_modulation != 2'd0;

  // capture

  logic               capture_clk;
  logic signed [15:0] value_i;
  logic signed [15:0] value_q;
  logic [12:0]        carrier;
  logic [1:0]         layer;
  logic [1:0]         modulation;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      value_i    <= '0;
      value_q    <= '0;
      carrier    <= '0;
      layer      <= '0;
      modulation <= '0;
    end else begin
      value_i    <= eq_i;
      value_q    <= eq_q;
      carrier    <= eq_tag.carrier;
      layer      <= eq_tag.layer;
      modulation <= cell_modulation;
    end
  end

  // stage flags, i runs one step ahead of q through the same stages

  logic [8:1] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else if (mer_start) begin
      stage <= '0;
    end else begin
      stage <= {stage[7:1], take};
    end
  end

  // magnitude

  logic               magnitude_clk;
  logic signed [15:0] axis_value;
  logic [15:0]        magnitude;

  assign axis_value = stage[2] ? value_q : value_i;

  clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (stage[1] || stage[2]),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
    end else if (axis_value[15]) begin
      magnitude <= 16'(-axis_value);
    end else begin
      magnitude <= axis_value;
    end
  end

  // slicing, levels in units of 2^-12 and level powers in units of 2^-16

  logic               slice_clk;
  logic [12:0]        level;
  logic [16:0]        level_power;
  logic signed [16:0] axis_error;
  logic [16:0]        axis_power;

  always_comb begin
    case (modulation)
      2'd1: begin
        level       = 13'd2896;
        level_power = 17'd32768;
      end
      2'd2: begin
        if (magnitude <= 16'd2590) begin
          level       = 13'd1295;
          level_power = 17'd6554;
        end else begin
          level       = 13'd3886;
          level_power = 17'd58982;
        end
      end
      default: begin
        if (magnitude <= 16'd1264) begin
          level       = 13'd632;
          level_power = 17'd1560;
        end else if (magnitude <= 16'd2528) begin
          level       = 13'd1896;
          level_power = 17'd14043;
        end else if (magnitude <= 16'd3792) begin
          level       = 13'd3160;
          level_power = 17'd39010;
        end else begin
          level       = 13'd4424;
          level_power = 17'd76459;
        end
      end
    endcase
  end

  clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (stage[2] || stage[3]),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      axis_error <= '0;
      axis_power <= '0;
    end else begin
      axis_error <= $signed({1'b0, magnitude}) - $signed({4'b0, level});
      axis_power <= level_power;
    end
  end

  // error power, |e| never exceeds 29872 so it fits 15 bits

  logic        absolute_clk;
  logic [14:0] absolute_error;
  logic        square_clk;
  logic [29:0] square_next;
  logic [29:0] square;
  logic        first_square_clk;
  logic [29:0] first_square;
  logic        cell_error_clk;
  logic [22:0] rounded_error;
  logic [22:0] cell_error;

  clock_gate u_absolute_gate (
    .clk         (clk),
    .enable      (stage[3] || stage[4]),
    .test_enable (scan_en),
    .gated_clk   (absolute_clk)
  );

  always_ff @(posedge absolute_clk or negedge rst_n) begin
    if (!rst_n) begin
      absolute_error <= '0;
    end else if (axis_error[16]) begin
      absolute_error <= 15'(-axis_error);
    end else begin
      absolute_error <= 15'(axis_error);
    end
  end

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (stage[4] || stage[5]),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  // each cross product a_i a_j appears once at weight i + j + 1, about two thirds of a full multiplier
  always_comb begin
    square_next = '0;
    for (int i = 0; i < 15; i++) begin
      square_next[2*i] = absolute_error[i];
    end
    for (int i = 0; i < 14; i++) begin
      square_next = square_next + ((30'(absolute_error >> (i + 1)) & {30{absolute_error[i]}}) << (2 * i + 2));
    end
  end

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      square <= '0;
    end else begin
      square <= square_next;
    end
  end

  clock_gate u_first_square_gate (
    .clk         (clk),
    .enable      (stage[5]),
    .test_enable (scan_en),
    .gated_clk   (first_square_clk)
  );

  always_ff @(posedge first_square_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_square <= '0;
    end else begin
      first_square <= square;
    end
  end

  // round to units of 2^-16
  assign rounded_error = 23'((31'(first_square) + 31'(square) + 31'd128) >> 8);

  clock_gate u_cell_error_gate (
    .clk         (clk),
    .enable      (stage[6]),
    .test_enable (scan_en),
    .gated_clk   (cell_error_clk)
  );

  always_ff @(posedge cell_error_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_error <= '0;
    end else begin
      cell_error <= rounded_error;
    end
  end

  // per-carrier sums

  logic        sum_enable_0;
  logic        sum_enable_1;
  logic        sum_write;
  logic [10:0] sum_word;
  logic        sum_mask_low;
  logic        sum_mask_high;
  logic        sum_half;
  logic [31:0] sum_data;
  logic [63:0] sum_read_data_0;
  logic [63:0] sum_read_data_1;

  sram_2048x64 u_sum_0 (
    .clk        (clk),
    .enable     (sum_enable_0),
    .write      (sum_write),
    .address    (sum_word),
    .write_data ({sum_data, sum_data}),
    .write_mask ({{32{sum_mask_high}}, {32{sum_mask_low}}}),
    .read_data  (sum_read_data_0)
  );

  sram_2048x64 u_sum_1 (
    .clk        (clk),
    .enable     (sum_enable_1),
    .write      (sum_write),
    .address    (sum_word),
    .write_data ({sum_data, sum_data}),
    .write_mask ({{32{sum_mask_high}}, {32{sum_mask_low}}}),
    .read_data  (sum_read_data_1)
  );

  // access for the next cycle: datapath first, then firmware, then the clearing sweep

  logic        firmware_issued;
  logic        firmware_sampled;
  logic        firmware_grant;
  logic        sweep_grant;
  logic [10:0] sweep_word;

  assign firmware_grant = sum_request && !firmware_issued && !firmware_sampled && !sum_done
                          && !stage[4] && !stage[7];
  assign sweep_grant = clearing && !firmware_grant && !stage[4] && !stage[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_enable_0     <= 1'b0;
      sum_enable_1     <= 1'b0;
      sum_write        <= 1'b0;
      sum_word         <= '0;
      sum_mask_low     <= 1'b0;
      sum_mask_high    <= 1'b0;
      sum_half         <= 1'b0;
      firmware_issued  <= 1'b0;
      firmware_sampled <= 1'b0;
      sum_done         <= 1'b0;
    end else begin
      firmware_issued  <= firmware_grant;
      firmware_sampled <= firmware_issued;
      sum_done         <= firmware_sampled;
      if (stage[4] || stage[7]) begin
        sum_enable_0  <= !carrier[12];
        sum_enable_1  <= carrier[12];
        sum_write     <= stage[7];
        sum_word      <= carrier[11:1];
        sum_mask_low  <= !carrier[0];
        sum_mask_high <= carrier[0];
        sum_half      <= carrier[0];
      end else if (firmware_grant) begin
        sum_enable_0  <= !sum_address[12];
        sum_enable_1  <= sum_address[12];
        sum_write     <= 1'b0;
        sum_word      <= sum_address[11:1];
        sum_half      <= sum_address[0];
      end else if (sweep_grant) begin
        sum_enable_0  <= 1'b1;
        sum_enable_1  <= 1'b1;
        sum_write     <= 1'b1;
        sum_word      <= sweep_word;
        sum_mask_low  <= 1'b1;
        sum_mask_high <= 1'b1;
      end else begin
        sum_enable_0  <= 1'b0;
        sum_enable_1  <= 1'b0;
        sum_write     <= 1'b0;
      end
    end
  end

  // read registers at the macro outputs

  logic read_pending_0;
  logic read_pending_1;
  logic pending_half;
  logic read_clk_0;
  logic read_clk_1;
  logic read_source_0;
  logic [63:0] read_word_0;
  logic [63:0] read_word_1;
  logic read_half;
  logic [31:0] old_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_0  <= 1'b0;
      read_pending_1  <= 1'b0;
      pending_half    <= 1'b0;
      read_source_0 <= 1'b0;
      read_half       <= 1'b0;
    end else begin
      read_pending_0 <= sum_enable_0 && !sum_write;
      read_pending_1 <= sum_enable_1 && !sum_write;
      pending_half   <= sum_half;
      if (read_pending_0 || read_pending_1) begin
        read_source_0 <= read_pending_0;
        read_half       <= pending_half;
      end
    end
  end

  clock_gate u_read_gate_0 (
    .clk         (clk),
    .enable      (read_pending_0),
    .test_enable (scan_en),
    .gated_clk   (read_clk_0)
  );

  clock_gate u_read_gate_1 (
    .clk         (clk),
    .enable      (read_pending_1),
    .test_enable (scan_en),
    .gated_clk   (read_clk_1)
  );

  always_ff @(posedge read_clk_0 or negedge rst_n) begin
    if (!rst_n) begin
      read_word_0 <= '0;
    end else begin
      read_word_0 <= sum_read_data_0;
    end
  end

  always_ff @(posedge read_clk_1 or negedge rst_n) begin
    if (!rst_n) begin
      read_word_1 <= '0;
    end else begin
      read_word_1 <= sum_read_data_1;
    end
  end

  always_comb begin
    case ({read_source_0, read_half})
      2'b10:   old_sum = read_word_0[31:0];
      2'b11:   old_sum = read_word_0[63:32];
      2'b00:   old_sum = read_word_1[31:0];
      default: old_sum = read_word_1[63:32];
    endcase
  end

  assign sum_read_data = old_sum;

  // saturating update

  logic        sum_clk;
  logic [32:0] sum_total;

  assign sum_total = 33'(old_sum) + 33'(cell_error);

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (stage[7] || mer_start),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // the sweep writes sum_data, so a start leaves it at zero
  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_data <= '0;
    end else if (mer_start) begin
      sum_data <= '0;
    end else if (sum_total[32]) begin
      sum_data <= '1;
    end else begin
      sum_data <= sum_total[31:0];
    end
  end

  // layer sums: the low halves add in steps 3, 4 (reference) and 7 (error), and the high halves
  // take the registered carry one step later, so no 48-bit carry chain sits in one cycle

  logic [23:0] low_augend;
  logic [23:0] high_augend;
  logic [23:0] addend;
  logic [24:0] low_total;
  logic [23:0] high_total;
  logic [31:0] count_total;
  logic        carry;

  always_comb begin
    case (layer)
      2'd0: begin
        low_augend  = stage[7] ? layer_error[23:0] : layer_reference[23:0];
        high_augend = stage[8] ? layer_error[47:24] : layer_reference[47:24];
        count_total = layer_cells[31:0] + 32'd1;
      end
      2'd1: begin
        low_augend  = stage[7] ? layer_error[71:48] : layer_reference[71:48];
        high_augend = stage[8] ? layer_error[95:72] : layer_reference[95:72];
        count_total = layer_cells[63:32] + 32'd1;
      end
      default: begin
        low_augend  = stage[7] ? layer_error[119:96] : layer_reference[119:96];
        high_augend = stage[8] ? layer_error[143:120] : layer_reference[143:120];
        count_total = layer_cells[95:64] + 32'd1;
      end
    endcase
  end

  assign addend = stage[7] ? 24'(cell_error) : 24'(axis_power);
  assign low_total = 25'(low_augend) + 25'(addend);
  assign high_total = high_augend + 24'(carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry <= 1'b0;
    end else if (stage[3] || stage[4] || stage[7]) begin
      carry <= low_total[24];
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_layer
    logic        error_low_clk;
    logic        error_high_clk;
    logic        reference_low_clk;
    logic        reference_high_clk;
    logic [23:0] error_low;
    logic [23:0] error_high;
    logic [23:0] reference_low;
    logic [23:0] reference_high;
    logic [31:0] count_value;

    clock_gate u_error_low_gate (
      .clk         (clk),
      .enable      (mer_start || (stage[7] && layer == 2'(index))),
      .test_enable (scan_en),
      .gated_clk   (error_low_clk)
    );

    clock_gate u_error_high_gate (
      .clk         (clk),
      .enable      (mer_start || (stage[8] && carry && layer == 2'(index))),
      .test_enable (scan_en),
      .gated_clk   (error_high_clk)
    );

    clock_gate u_reference_low_gate (
      .clk         (clk),
      .enable      (mer_start || ((stage[3] || stage[4]) && layer == 2'(index))),
      .test_enable (scan_en),
      .gated_clk   (reference_low_clk)
    );

    clock_gate u_reference_high_gate (
      .clk         (clk),
      .enable      (mer_start || ((stage[4] || stage[5]) && carry && layer == 2'(index))),
      .test_enable (scan_en),
      .gated_clk   (reference_high_clk)
    );

    always_ff @(posedge error_low_clk or negedge rst_n) begin
      if (!rst_n) begin
        error_low   <= '0;
        count_value <= '0;
      end else if (mer_start) begin
        error_low   <= '0;
        count_value <= '0;
      end else begin
        error_low   <= low_total[23:0];
        count_value <= count_total;
      end
    end

    always_ff @(posedge error_high_clk or negedge rst_n) begin
      if (!rst_n) begin
        error_high <= '0;
      end else if (mer_start) begin
        error_high <= '0;
      end else begin
        error_high <= high_total;
      end
    end

    always_ff @(posedge reference_low_clk or negedge rst_n) begin
      if (!rst_n) begin
        reference_low <= '0;
      end else if (mer_start) begin
        reference_low <= '0;
      end else begin
        reference_low <= low_total[23:0];
      end
    end

    always_ff @(posedge reference_high_clk or negedge rst_n) begin
      if (!rst_n) begin
        reference_high <= '0;
      end else if (mer_start) begin
        reference_high <= '0;
      end else begin
        reference_high <= high_total;
      end
    end

    assign layer_error[48*index +: 48] = {error_high, error_low};
    assign layer_reference[48*index +: 48] = {reference_high, reference_low};
    assign layer_cells[32*index +: 32] = count_value;
  end

  // window

  logic        symbol_close;
  logic        count_clk;
  logic [15:0] symbols_counted;
  logic [16:0] symbols_next;
  logic        window_full;

  assign symbol_close = eq_valid && eq_tag.last && running && (eq_tag.first ? !eq_tag.hold : symbol_taken);
  assign symbols_next = 17'(symbols_counted) + 17'd1;
  assign window_full = symbols_next >= 17'(cfg_mer_window);

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (mer_start || symbol_close),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols_counted <= '0;
    end else if (mer_start) begin
      symbols_counted <= '0;
    end else begin
      symbols_counted <= symbols_next[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing       <= 1'b0;
      armed          <= 1'b0;
      running        <= 1'b0;
      symbol_taken   <= 1'b0;
      sweep_word     <= '0;
      event_mer_done <= 1'b0;
    end else begin
      event_mer_done <= 1'b0;
      if (mer_start) begin
        clearing   <= 1'b1;
        armed      <= 1'b0;
        running    <= 1'b0;
        sweep_word <= '0;
      end else begin
        if (sweep_grant) begin
          sweep_word <= sweep_word + 11'd1;
          if (sweep_word == 11'd2047) begin
            clearing <= 1'b0;
            armed    <= 1'b1;
          end
        end
        if (eq_valid && eq_tag.first && (armed || running)) begin
          armed        <= 1'b0;
          running      <= 1'b1;
          symbol_taken <= !eq_tag.hold;
        end
        if (symbol_close && window_full) begin
          running        <= 1'b0;
          event_mer_done <= 1'b1;
        end
      end
    end
  end

  assign mer_busy = clearing || armed || running;

endmodule
