module pilot_unit
  import busselton_mer_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        slot_start,
  input  logic [3:0]                  slot_phase,
  input  logic [1:0]                  cfg_mode,
  input  logic [3:0]                  cfg_smooth_shift,
  input  logic                        cell_valid,
  input  logic [13:0]                 cell_i,
  input  logic [13:0]                 cell_q,
  input  cell_tag_t                   cell_tag,
  output logic                        pilot_valid,
  output logic [13:0]                 pilot_i,
  output logic [13:0]                 pilot_q,
  output cell_tag_t                   pilot_tag,
  input  logic                        history_read,
  input  logic [9:0]                  history_address,
  output logic [63:0]                 history_data
);

  // history access, by the phase in which the macro inputs are registered
  localparam logic [3:0] PHASE_WRITE = 4'd10;
  localparam logic [3:0] PHASE_COLUMN = 4'd1;
  localparam logic [3:0] PHASE_READ = 4'd2;
  localparam logic [3:0] PHASE_SHARED_FIRST = 4'd3;
  localparam logic [3:0] PHASE_SHARED_LAST = 4'd9;
  localparam logic [3:0] PHASE_ESTIMATE = 4'd5;
  localparam logic [3:0] PHASE_DIFFERENCE_I = 4'd6;
  localparam logic [3:0] PHASE_DIFFERENCE_Q = 4'd7;
  localparam logic [3:0] PHASE_SMOOTH_I = 4'd7;
  localparam logic [3:0] PHASE_SMOOTH_Q = 4'd8;

  // the tracker hands a cell over in phase 10, and the previous cell moves on in the same edge
  localparam logic [3:0] PHASE_ARRIVAL = 4'd10;


  // input cell
  logic        input_valid;
  logic [13:0] input_i;
  logic [13:0] input_q;
  cell_tag_t   input_tag;
  logic        input_clk;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (cell_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_i <= '0;
      input_q <= '0;
      input_tag <= '0;
    end else begin
      input_i <= cell_i;
      input_q <= cell_q;
      input_tag <= cell_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else if (slot_phase == PHASE_ARRIVAL) begin
      input_valid <= cell_valid;
    end
  end

  // history clear after reset; it owns the macro for 1024 cycles, so pilots in that time
  // are forwarded without an update and the read register keeps its reset value of zero
  logic       clearing;
  logic [9:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 10'd1;
      clearing <= (clear_address != 10'h3ff);
    end
  end

  // pilot column of the input cell
  logic [12:0] column_division;
  logic        column_pilot;
  logic        column_update;
  logic [9:0]  column_word;
  logic        column_odd;
  logic        column_clk;

  // carrier 0 of the cell's segment
  logic [3:0]  segment_position;
  logic [12:0] segment_base;
  logic        segment_start;

  always_comb begin
    segment_position = '0;
    for (int position = 0; position < 13; position++) begin
      if (segment_number(4'(position)) == input_tag.segment) begin
        segment_position = 4'(position);
      end
    end
  end

  assign segment_base = (13'(segment_position) * 13'd108) << ((cfg_mode == 2'd3) ? 2 : (cfg_mode == 2'd2) ? 1 : 0);
  assign segment_start = (input_tag.segment != NO_SEGMENT) && (input_tag.carrier == segment_base);

  // a listed pilot counts only at carrier Nc-1 or at carrier 0 of a segment that is differential
  // in the cell's own symbol, because a stale list can mark a data cell as a continual pilot
  assign column_division = divide_by_three(input_tag.carrier);
  assign column_pilot = (input_tag.kind == CLASS_SP) ||
                        (input_tag.kind == CLASS_CP && (input_tag.last || (input_tag.differential && segment_start)));

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (slot_phase == PHASE_COLUMN),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_update <= 1'b0;
      column_word <= '0;
      column_odd <= 1'b0;
    end else begin
      column_update <= input_valid && column_pilot && (column_division[1:0] == 2'd0) && !clearing;
      column_word <= column_division[12:3];
      column_odd <= column_division[2];
    end
  end

  // macro inputs
  logic        memory_enable;
  logic        memory_write;
  logic [9:0]  memory_address;
  logic        mask_low;
  logic        mask_high;
  logic        memory_enable_next;
  logic        memory_write_next;
  logic [9:0]  memory_address_next;
  logic        mask_low_next;
  logic        mask_high_next;
  logic [15:0] smoothed_i;
  logic [15:0] smoothed_q;
  logic [63:0] memory_read_data;

  always_comb begin
    memory_enable_next = 1'b0;
    memory_write_next = 1'b0;
    memory_address_next = column_word;
    mask_low_next = !column_odd;
    mask_high_next = column_odd;
    if (clearing) begin
      memory_enable_next = 1'b1;
      memory_write_next = 1'b1;
      memory_address_next = clear_address;
      mask_low_next = 1'b1;
      mask_high_next = 1'b1;
    end else if (slot_phase == PHASE_WRITE) begin
      memory_enable_next = column_update;
      memory_write_next = 1'b1;
    end else if (slot_phase == PHASE_READ) begin
      memory_enable_next = column_update;
    end else if (slot_phase >= PHASE_SHARED_FIRST && slot_phase <= PHASE_SHARED_LAST) begin
      memory_enable_next = history_read;
      memory_address_next = history_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= '0;
      mask_low <= 1'b0;
      mask_high <= 1'b0;
    end else begin
      memory_enable <= memory_enable_next;
      memory_write <= memory_write_next;
      memory_address <= memory_address_next;
      mask_low <= mask_low_next;
      mask_high <= mask_high_next;
    end
  end

  sram_1024x64 u_history (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data ({smoothed_q, smoothed_i, smoothed_q, smoothed_i}),
    .write_mask ({{32{mask_high}}, {32{mask_low}}}),
    .read_data  (memory_read_data)
  );

  // read register at the macro pins, loaded only after a read
  logic read_pending;
  logic history_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= memory_enable && !memory_write;
    end
  end

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_data <= '0;
    end else begin
      history_data <= memory_read_data;
    end
  end

  // current estimate of the column
  logic [15:0] estimate_i;
  logic [15:0] estimate_q;
  logic        estimate_clk;

  clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (column_update && slot_phase == PHASE_ESTIMATE),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_i <= '0;
      estimate_q <= '0;
    end else begin
      estimate_i <= column_odd ? history_data[47:32] : history_data[15:0];
      estimate_q <= column_odd ? history_data[63:48] : history_data[31:16];
    end
  end

  // difference to the reference-free pilot, I then Q
  logic               difference_in_phase;
  logic [13:0]        received;
  logic signed [14:0] reference;
  logic signed [15:0] difference_estimate;
  logic signed [17:0] difference_next;
  logic signed [17:0] difference;
  logic               difference_clk;

  assign difference_in_phase = (slot_phase == PHASE_DIFFERENCE_I);
  assign received = difference_in_phase ? input_i : input_q;
  assign reference = input_tag.prbs ? -15'(signed'(received)) : 15'(signed'(received));
  assign difference_estimate = difference_in_phase ? estimate_i : estimate_q;
  assign difference_next = 18'(signed'({reference, 2'b00})) - 18'(difference_estimate);

  clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (column_update && (slot_phase == PHASE_DIFFERENCE_I || slot_phase == PHASE_DIFFERENCE_Q)),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
    end else begin
      difference <= difference_next;
    end
  end

  // recursive smoothing, I in phase 7 and Q in phase 8
  logic               smooth_in_phase;
  logic signed [15:0] smooth_estimate;
  logic signed [17:0] smooth_sum;
  logic [15:0]        smooth_next;
  logic               smooth_i_clk;
  logic               smooth_q_clk;

  assign smooth_in_phase = (slot_phase == PHASE_SMOOTH_I);
  assign smooth_estimate = smooth_in_phase ? estimate_i : estimate_q;
  assign smooth_sum = 18'(smooth_estimate) + (difference >>> cfg_smooth_shift);

  always_comb begin
    smooth_next = smooth_sum[15:0];
    if (smooth_sum[17:15] != {3{smooth_sum[17]}}) begin
      smooth_next = smooth_sum[17] ? 16'h8000 : 16'h7fff;
    end
  end

  clock_gate u_smooth_i_gate (
    .clk         (clk),
    .enable      (column_update && smooth_in_phase),
    .test_enable (scan_en),
    .gated_clk   (smooth_i_clk)
  );

  clock_gate u_smooth_q_gate (
    .clk         (clk),
    .enable      (column_update && slot_phase == PHASE_SMOOTH_Q),
    .test_enable (scan_en),
    .gated_clk   (smooth_q_clk)
  );

  always_ff @(posedge smooth_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      smoothed_i <= '0;
    end else begin
      smoothed_i <= smooth_next;
    end
  end

  always_ff @(posedge smooth_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      smoothed_q <= '0;
    end else begin
      smoothed_q <= smooth_next;
    end
  end

  // the cell goes on from the input register; its update is written in the last phase of
  // this slot, after the interpolator's reads, so a read sees it only from the next slot on
  assign pilot_valid = input_valid;
  assign pilot_i = input_i;
  assign pilot_q = input_q;
  assign pilot_tag = input_tag;

endmodule
