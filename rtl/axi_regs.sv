module axi_regs
  import busselton_mer_pkg::*;
#(
  parameter int INTERP_TAPS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        s_axi_aclk,
  input  logic                        s_axi_rst_n,
  input  logic                        scan_en,
  input  logic                        s_axi_awvalid,
  output logic                        s_axi_awready,
  input  logic [15:0]                 s_axi_awaddr,
  input  logic                        s_axi_wvalid,
  output logic                        s_axi_wready,
  input  logic [31:0]                 s_axi_wdata,
  input  logic [3:0]                  s_axi_wstrb,
  output logic                        s_axi_bvalid,
  input  logic                        s_axi_bready,
  output logic [1:0]                  s_axi_bresp,
  input  logic                        s_axi_arvalid,
  output logic                        s_axi_arready,
  input  logic [15:0]                 s_axi_araddr,
  output logic                        s_axi_rvalid,
  input  logic                        s_axi_rready,
  output logic [31:0]                 s_axi_rdata,
  output logic [1:0]                  s_axi_rresp,
  output logic                        irq,
  output logic [1:0]                  cfg_mode,
  output logic                        cfg_enable,
  output logic [3:0]                  cfg_segment,
  output logic                        cfg_list_ready,
  output logic                        cfg_param_force,
  output logic [PARAM_WIDTH-1:0]      cfg_param_forced,
  output logic [3:0]                  cfg_smooth_shift,
  output logic [3:0]                  cfg_tmcc_shift,
  output logic [3:0]                  cfg_ac_segment,
  output logic [15:0]                 cfg_mer_window,
  output logic                        mer_start,
  output logic [2*INTERP_TAPS*10-1:0] cfg_coefficients,
  output logic                        table_request,
  output logic                        table_write,
  output logic [9:0]                  table_address,
  output logic [15:0]                 table_write_data,
  input  logic                        table_done,
  input  logic [15:0]                 table_read_data,
  output logic                        sum_request,
  output logic [12:0]                 sum_address,
  input  logic                        sum_done,
  input  logic [31:0]                 sum_read_data,
  input  logic                        frame_locked,
  input  logic [7:0]                  frame_symbol_next,
  input  logic [PARAM_WIDTH-1:0]      use_param,
  input  logic [31:0]                 bin_count,
  input  logic [31:0]                 symbol_count,
  input  logic [12:0]                 count_data,
  input  logic [9:0]                  count_sp,
  input  logic [9:0]                  count_cp,
  input  logic [9:0]                  count_tmcc,
  input  logic [9:0]                  count_ac1,
  input  logic [9:0]                  count_ac2,
  input  logic                        sp_locked,
  input  logic [1:0]                  sp_phase,
  input  logic                        hold,
  input  logic [101:0]                tmcc_info,
  input  logic [3:0]                  tmcc_countdown,
  input  logic                        tmcc_next_valid,
  input  logic [15:0]                 parity_good_count,
  input  logic [15:0]                 parity_bad_count,
  input  logic [7:0]                  ac_bits,
  input  logic [3:0]                  ac_count,
  input  logic                        mer_busy,
  input  logic [2:0]                  layer_dqpsk,
  input  logic [143:0]                layer_error,
  input  logic [143:0]                layer_reference,
  input  logic [95:0]                 layer_cells,
  input  logic                        tdi_filled,
  input  logic                        event_mer_done,
  input  logic                        event_lock_change,
  input  logic                        event_parity_error,
  input  logic                        event_param_switch,
  input  logic                        event_list_stale,
  input  logic                        event_input_error,
  input  logic                        event_map_error
);

  // crossing from s_axi_aclk
  logic        core_alive;
  logic        slave_alive;
  logic        request;
  logic        access_write;
  logic [13:0] access_address;
  logic [30:0] access_data;
  logic [3:0]  access_strobe;
  logic        request_seen;
  logic        slave_ready;
  logic        done;
  logic [31:0] answer;
  logic        interrupt_pending;

  axi_slave u_slave (
    .s_axi_aclk        (s_axi_aclk),
    .s_axi_rst_n       (s_axi_rst_n),
    .core_rst_n        (rst_n),
    .scan_en           (scan_en),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .irq               (irq),
    .core_alive        (core_alive),
    .answer_done       (done),
    .answer_data       (answer),
    .interrupt_pending (interrupt_pending),
    .slave_alive       (slave_alive),
    .request           (request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_data       (access_data),
    .access_strobe     (access_strobe)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  bit_sync u_sync_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  bit_sync u_sync_slave (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (slave_alive),
    .data_out (slave_ready)
  );

  // address decode
  logic       register_space;
  logic       table_space;
  logic       sum_space;
  logic [8:0] offset;

  assign register_space = access_address[13:7] == 7'd0;
  assign table_space = access_address[13:10] == 4'b0100;
  assign sum_space = access_address[13];
  assign offset = {access_address[6:0], 2'b00};

  // access sequencing
  logic       window_busy;
  logic       start;
  logic       window_start;
  logic       local_done;
  logic       window_done;
  logic       register_write;
  logic [3:0] holdoff;

  assign window_busy = table_request || sum_request;
  assign start = request_seen && slave_ready && !done && !window_busy && holdoff == 4'd0;
  assign window_start = start && (table_space || (sum_space && !access_write));
  assign local_done = start && !window_start;
  assign window_done = (table_request && table_done) || (sum_request && sum_done);
  assign register_write = local_done && access_write && register_space;

  // New requests wait out the holdoff after a window request was dropped,
  // because its owner can still answer within the slot, and after a clk
  // reset, so that a request the slave opened before the reset and is about
  // to fail with SLVERR is never carried out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done          <= 1'b0;
      table_request <= 1'b0;
      sum_request   <= 1'b0;
      holdoff       <= 4'hf;
    end else begin
      done          <= slave_ready && (local_done || window_done || (done && request_seen));
      table_request <= slave_ready && ((window_start && table_space) || (table_request && !table_done));
      sum_request   <= slave_ready && ((window_start && sum_space) || (sum_request && !sum_done));

      if (!slave_ready && window_busy) begin
        holdoff <= 4'hf;
      end else if (holdoff != 4'd0) begin
        holdoff <= holdoff - 4'd1;
      end
    end
  end

  // gates over reset registers open during the clk reset, as at the top
  logic gate_open;

  assign gate_open = scan_en | ~rst_n;

  // window request
  logic        window_clk;
  logic [12:0] window_address;

  clock_gate u_gate_window (
    .clk         (clk),
    .enable      (window_start),
    .test_enable (gate_open),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_address   <= '0;
      table_write      <= 1'b0;
      table_write_data <= '0;
    end else begin
      window_address   <= access_address[12:0];
      table_write      <= access_write;
      table_write_data <= access_data[15:0];
    end
  end

  assign table_address = window_address[9:0];
  assign sum_address = window_address;

  // answer
  logic        answer_clk;
  logic [31:0] read_word;

  clock_gate u_gate_answer (
    .clk         (clk),
    .enable      (local_done || window_done),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  // no reset, so an answer posted just before a clk reset stays intact
  // if its done flag still gets across
  always_ff @(posedge answer_clk) begin
    if (!window_done) begin
      answer <= read_word;
    end else if (table_request) begin
      answer <= {16'd0, table_read_data};
    end else begin
      answer <= sum_read_data;
    end
  end

  // register file
  logic [1:0]  mode;
  logic [6:0]  irq_status;
  logic [6:0]  irq_enable;
  logic [15:0] mer_window;
  logic [6:0]  irq_event;
  logic [6:0]  irq_clear;
  logic [30:0] strobe_mask;
  logic [30:0] write_word;
  logic [9:0]  coefficient_table [32];

  assign irq_event = {event_map_error, event_input_error, event_list_stale, event_param_switch,
                      event_parity_error, event_lock_change, event_mer_done};
  assign irq_clear = (register_write && offset == 9'h00c && access_strobe[0]) ? access_data[6:0] : 7'd0;

  always_comb begin
    read_word = '0;
    if (register_space) begin
      case (offset)
        9'h000: read_word = 32'h4d455201;
        9'h004: read_word = {14'd0, cfg_list_ready, cfg_param_force, 4'd0, cfg_segment, 3'd0, cfg_enable, 2'd0, mode};
        9'h008: read_word = {14'd0, sp_phase, frame_symbol_next, hold, layer_dqpsk, mer_busy, tdi_filled, sp_locked, frame_locked};
        9'h00c: read_word = {25'd0, irq_status};
        9'h010: read_word = {25'd0, irq_enable};
        9'h014: read_word = {12'd0, cfg_ac_segment, 4'd0, cfg_tmcc_shift, 4'd0, cfg_smooth_shift};
        9'h018: read_word = {16'd0, mer_window};
        9'h020: read_word = bin_count;
        9'h024: read_word = symbol_count;
        9'h028: read_word = {6'd0, count_sp, 3'd0, count_data};
        9'h02c: read_word = {6'd0, count_tmcc, 6'd0, count_cp};
        9'h030: read_word = {6'd0, count_ac2, 6'd0, count_ac1};
        9'h034: read_word = {23'd0, tmcc_next_valid, 4'd0, tmcc_countdown};
        9'h038: read_word = {parity_bad_count, parity_good_count};
        9'h040: read_word = tmcc_info[31:0];
        9'h044: read_word = tmcc_info[63:32];
        9'h048: read_word = tmcc_info[95:64];
        9'h04c: read_word = {26'd0, tmcc_info[101:96]};
        9'h050: read_word = {1'b0, use_param};
        9'h054: read_word = {1'b0, cfg_param_forced};
        9'h058: read_word = {20'd0, ac_count, ac_bits};
        9'h080: read_word = layer_error[31:0];
        9'h084: read_word = {16'd0, layer_error[47:32]};
        9'h088: read_word = layer_reference[31:0];
        9'h08c: read_word = {16'd0, layer_reference[47:32]};
        9'h090: read_word = layer_cells[31:0];
        9'h0a0: read_word = layer_error[79:48];
        9'h0a4: read_word = {16'd0, layer_error[95:80]};
        9'h0a8: read_word = layer_reference[79:48];
        9'h0ac: read_word = {16'd0, layer_reference[95:80]};
        9'h0b0: read_word = layer_cells[63:32];
        9'h0c0: read_word = layer_error[127:96];
        9'h0c4: read_word = {16'd0, layer_error[143:128]};
        9'h0c8: read_word = layer_reference[127:96];
        9'h0cc: read_word = {16'd0, layer_reference[143:128]};
        9'h0d0: read_word = layer_cells[95:64];
        default: read_word = '0;
      endcase
      if (offset[8:7] == 2'b10) begin
        read_word = {22'd0, coefficient_table[offset[6:2]]};
      end
    end
  end

  // strobes merge with the current value, so each register group loads whole
  assign strobe_mask = {{7{access_strobe[3]}}, {8{access_strobe[2]}}, {8{access_strobe[1]}}, {8{access_strobe[0]}}};
  assign write_word = (access_data & strobe_mask) | (read_word[30:0] & ~strobe_mask);

  // control and interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode              <= 2'd1;
      cfg_enable        <= 1'b0;
      cfg_segment       <= 4'd0;
      cfg_param_force   <= 1'b0;
      cfg_list_ready    <= 1'b0;
      irq_status        <= 7'd0;
      irq_enable        <= 7'd0;
      interrupt_pending <= 1'b0;
      mer_start         <= 1'b0;
    end else begin
      if (register_write && offset == 9'h004) begin
        mode            <= write_word[1:0];
        cfg_enable      <= write_word[4];
        cfg_segment     <= write_word[11:8];
        cfg_param_force <= write_word[16];
      end

      // the tracker clearing a stale list wins over a firmware write
      if (event_list_stale) begin
        cfg_list_ready <= 1'b0;
      end else if (register_write && offset == 9'h004) begin
        cfg_list_ready <= write_word[17];
      end

      irq_status <= irq_event | (irq_status & ~irq_clear);

      if (register_write && offset == 9'h010) begin
        irq_enable <= write_word[6:0];
      end

      interrupt_pending <= |(irq_status & irq_enable);
      mer_start         <= register_write && offset == 9'h01c && access_strobe[0] && access_data[0];
    end
  end

  assign cfg_mode = {mode[1], mode[0] || !mode[1]};

  // pilot, window length and forced parameters
  logic pilot_clk;
  logic window_length_clk;
  logic forced_clk;

  clock_gate u_gate_pilot (
    .clk         (clk),
    .enable      (register_write && offset == 9'h014),
    .test_enable (gate_open),
    .gated_clk   (pilot_clk)
  );

  clock_gate u_gate_window_length (
    .clk         (clk),
    .enable      (register_write && offset == 9'h018),
    .test_enable (gate_open),
    .gated_clk   (window_length_clk)
  );

  clock_gate u_gate_forced (
    .clk         (clk),
    .enable      (register_write && offset == 9'h054),
    .test_enable (gate_open),
    .gated_clk   (forced_clk)
  );

  always_ff @(posedge pilot_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_smooth_shift <= 4'd2;
      cfg_tmcc_shift   <= 4'd8;
      cfg_ac_segment   <= 4'd0;
    end else begin
      cfg_smooth_shift <= write_word[3:0];
      cfg_tmcc_shift   <= write_word[11:8];
      cfg_ac_segment   <= write_word[19:16];
    end
  end

  always_ff @(posedge window_length_clk or negedge rst_n) begin
    if (!rst_n) begin
      mer_window <= 16'h0010;
    end else begin
      mer_window <= write_word[15:0];
    end
  end

  always_ff @(posedge forced_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_param_forced <= '1;
    end else begin
      cfg_param_forced <= write_word[PARAM_WIDTH-1:0];
    end
  end

  assign cfg_mer_window = {mer_window[15:1], mer_window[0] || mer_window[15:1] == 15'd0};

  // interpolation coefficients, one gated word each
  for (genvar index = 0; index < 32; index++) begin : g_coefficient
    localparam int PHASE = index / 16;
    localparam int TAP = index % 16;

    if (TAP < INTERP_TAPS) begin : g_tap
      localparam logic [9:0] RESET_VALUE = (TAP == INTERP_TAPS / 2 - 1) ? ((PHASE == 0) ? 10'd171 : 10'd85) :
                                           (TAP == INTERP_TAPS / 2)     ? ((PHASE == 0) ? 10'd85 : 10'd171) : 10'd0;

      logic       coefficient_clk;
      logic [9:0] coefficient;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (register_write && offset == 9'(256 + 4 * index)),
        .test_enable (gate_open),
        .gated_clk   (coefficient_clk)
      );

      always_ff @(posedge coefficient_clk or negedge rst_n) begin
        if (!rst_n) begin
          coefficient <= RESET_VALUE;
        end else begin
          coefficient <= write_word[9:0];
        end
      end

      assign coefficient_table[index] = coefficient;
      assign cfg_coefficients[(PHASE * INTERP_TAPS + TAP) * 10 +: 10] = coefficient;
    end else begin : g_empty
      assign coefficient_table[index] = 10'd0;
    end
  end

endmodule
