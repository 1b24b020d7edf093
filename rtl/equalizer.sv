module equalizer
  import busselton_mer_pkg::*;
#(
  parameter int INTERP_TAPS = 8,
  parameter int ESTIMATE_WIDTH = 21
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        slot_start,
  input  logic [3:0]                  slot_phase,
  input  logic [1:0]                  cfg_mode,
  input  logic                        pilot_valid,
  input  logic [13:0]                 pilot_i,
  input  logic [13:0]                 pilot_q,
  input  cell_tag_t                   pilot_tag,
  output logic                        interp_request,
  output logic [12:0]                 interp_carrier,
  input  logic                        interp_valid,
  input  logic [ESTIMATE_WIDTH-1:0]   interp_estimate_i,
  input  logic [ESTIMATE_WIDTH-1:0]   interp_estimate_q,
  input  logic [4:0]                  interp_scale,
  output logic                        eq_valid,
  output logic [15:0]                 eq_i,
  output logic [15:0]                 eq_q,
  output cell_tag_t                   eq_tag
);

  // a cell leaves with the DELAY-th arrival after it, and the pilot unit writes that bin's
  // update at the end of the same slot, before the cell's reads in the next one
  localparam int DELAY = 3 * (INTERP_TAPS / 2) + 1;
  localparam int FLIGHT = 4;

  // registers of each step load at the end of the phase named
  localparam logic [3:0] PHASE_ESTIMATE = 4'd6;
  localparam logic [3:0] PHASE_POWER_I = 4'd8;
  localparam logic [3:0] PHASE_POWER_Q = 4'd9;
  localparam logic [3:0] PHASE_CROSS_I_FIRST = 4'd10;
  localparam logic [3:0] PHASE_CROSS_I_SECOND = 4'd0;
  localparam logic [3:0] PHASE_DELTA = 4'd1;
  localparam logic [3:0] PHASE_CROSS_Q_FIRST = 4'd2;
  localparam logic [3:0] PHASE_CROSS_Q_SECOND = 4'd3;
  localparam logic [3:0] PHASE_RECIPROCAL = 4'd4;
  localparam logic [3:0] PHASE_SCALE_I = 4'd6;
  localparam logic [3:0] PHASE_SCALE_Q = 4'd7;
  localparam logic [3:0] PHASE_NORMALIZE_POWER = 4'd10;
  localparam logic [3:0] PHASE_NORMALIZE_CROSS = 4'd4;
  localparam logic [3:0] PHASE_SHIFT_I = 4'd7;
  localparam logic [3:0] PHASE_SHIFT_Q = 4'd8;
  localparam logic [3:0] PHASE_ROUND_I = 4'd8;
  localparam logic [3:0] PHASE_ROUND_Q = 4'd9;
  localparam logic [3:0] PHASE_LAST = 4'd10;

  typedef struct packed {
    logic        valid;
    logic        symbol;
    logic [13:0] value_i;
    logic [13:0] value_q;
    logic [12:0] carrier;
    logic [2:0]  kind;
    logic        prbs;
    logic        first;
    logic        last;
    logic [3:0]  segment;
    logic        differential;
    logic [1:0]  layer;
    logic        stored;
    logic [12:0] address;
  } held_cell_t;

  typedef struct packed {
    logic [7:0] frame_symbol;
    logic       frame_locked;
    logic       hold;
    logic       restart;
    logic [3:0] select_rank;
    logic [4:0] select_length;
    logic [2:0] select_mod;
  } symbol_fields_t;

  // reciprocal seed near 2^25 / (3 m) for m in [2^14, 2^15), indexed by m[13:7], and -3 times it
  function automatic logic [1535:0] seed_table(input logic negated_triple);
    logic [1535:0] table_bits;
    int            middle;
    int            seed;
    for (int index = 0; index < 128; index++) begin
      middle = 16384 + 128 * index + 64;
      seed = (2 * 33554432 + 3 * middle) / (6 * middle);
      table_bits[index * 12 +: 12] = negated_triple ? 12'(-3 * seed) : 12'(seed);
    end
    return table_bits;
  endfunction

  localparam logic [1535:0] SEED_TABLE = seed_table(1'b0);
  localparam logic [1535:0] TRIPLE_TABLE = seed_table(1'b1);

  function automatic logic [4:0] sign_run_31(input logic [30:0] first, input logic [30:0] second);
    logic [29:0] differs;
    logic [4:0]  count;
    differs = (first[29:0] ^ {30{first[30]}}) | (second[29:0] ^ {30{second[30]}});
    count = 5'd30;
    for (int bit_index = 0; bit_index < 30; bit_index++) begin
      if (differs[bit_index]) begin
        count = 5'(29 - bit_index);
      end
    end
    return count;
  endfunction

  // mode figures
  logic [12:0] last_carrier;

  assign last_carrier = (cfg_mode == 2'd3) ? 13'd5616 : (cfg_mode == 2'd2) ? 13'd2808 : 13'd1404;

  // arrivals and the flush after the last carrier or a cut-short symbol
  logic       arrival;
  logic       arrival_last;
  logic       flushing;
  logic [4:0] flush_count;
  logic       symbol_open;
  logic       symbol_parity;
  logic       arrival_parity;

  assign arrival = slot_start && pilot_valid;
  assign arrival_last = (pilot_tag.carrier == last_carrier);
  assign flushing = (flush_count != 5'd0);
  assign arrival_parity = pilot_tag.first ? !symbol_parity : symbol_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= '0;
      symbol_open <= 1'b0;
      symbol_parity <= 1'b0;
    end else if (slot_start) begin
      if (arrival && arrival_last) begin
        flush_count <= 5'(DELAY);
      end else if (arrival && pilot_tag.first && symbol_open) begin
        flush_count <= 5'(DELAY - 1);
      end else if (flushing) begin
        flush_count <= flush_count - 5'd1;
      end
      if (arrival) begin
        symbol_open <= !arrival_last;
        symbol_parity <= arrival_parity;
      end
    end
  end

  // per-symbol tag fields, kept once for each of two symbols
  symbol_fields_t symbol_bank [2];
  symbol_fields_t arrival_fields;

  assign arrival_fields.frame_symbol = pilot_tag.frame_symbol;
  assign arrival_fields.frame_locked = pilot_tag.frame_locked;
  assign arrival_fields.hold = pilot_tag.hold;
  assign arrival_fields.restart = pilot_tag.restart;
  assign arrival_fields.select_rank = pilot_tag.select_rank;
  assign arrival_fields.select_length = pilot_tag.select_length;
  assign arrival_fields.select_mod = pilot_tag.select_mod;

  for (genvar bank = 0; bank < 2; bank++) begin : g_symbol
    symbol_fields_t fields;
    logic           bank_clk;

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (arrival && pilot_tag.first && arrival_parity == 1'(bank)),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        fields <= '0;
      end else begin
        fields <= arrival_fields;
      end
    end

    assign symbol_bank[bank] = fields;
  end

  // delay line; every stage moves on an arrival, and in a flush slot only the stages from the
  // previous symbol's cells up, since the cells of the open symbol wait for their own arrivals
  held_cell_t line [DELAY];
  held_cell_t arrival_cell;
  logic       waiting [DELAY];
  logic       shift [DELAY];
  logic       depart;

  assign arrival_cell.valid = arrival;
  assign arrival_cell.symbol = arrival_parity;
  assign arrival_cell.value_i = pilot_i;
  assign arrival_cell.value_q = pilot_q;
  assign arrival_cell.carrier = pilot_tag.carrier;
  assign arrival_cell.kind = pilot_tag.kind;
  assign arrival_cell.prbs = pilot_tag.prbs;
  assign arrival_cell.first = pilot_tag.first;
  assign arrival_cell.last = pilot_tag.last;
  assign arrival_cell.segment = pilot_tag.segment;
  assign arrival_cell.differential = pilot_tag.differential;
  assign arrival_cell.layer = pilot_tag.layer;
  assign arrival_cell.stored = pilot_tag.stored;
  assign arrival_cell.address = pilot_tag.address;

  for (genvar stage = 0; stage < DELAY; stage++) begin : g_line
    held_cell_t entry;
    held_cell_t held;
    logic       stage_clk;

    assign waiting[stage] = symbol_open && line[stage].valid && (line[stage].symbol == symbol_parity);
    assign shift[stage] = slot_start && (pilot_valid || (flushing && !waiting[stage]));

    if (stage == 0) begin : g_first
      assign entry = arrival_cell;
    end else begin : g_next
      always_comb begin
        entry = line[stage - 1];
        entry.valid = line[stage - 1].valid && (pilot_valid || !waiting[stage - 1]);
      end
    end

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (shift[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= entry;
      end
    end

    assign line[stage] = held;
  end

  assign depart = shift[DELAY - 1] && line[DELAY - 1].valid;

  // cells in flight while their estimate and quotient are formed, one stage per slot
  held_cell_t flight [FLIGHT];
  logic       flight_clk;

  clock_gate u_flight_gate (
    .clk         (clk),
    .enable      (slot_start),
    .test_enable (scan_en),
    .gated_clk   (flight_clk)
  );

  always_ff @(posedge flight_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < FLIGHT; index++) begin
        flight[index] <= '0;
      end
    end else begin
      flight[0] <= line[DELAY - 1];
      flight[0].valid <= depart;
      for (int index = 1; index < FLIGHT; index++) begin
        flight[index] <= flight[index - 1];
      end
    end
  end

  // estimate request, one cycle after the cell leaves the line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_request <= 1'b0;
    end else begin
      interp_request <= depart;
    end
  end

  assign interp_carrier = flight[0].carrier;

  // estimate normalized so that one part reaches the top bit: h' = h 2^(scale - ESTIMATE_WIDTH + 16)
  logic [ESTIMATE_WIDTH-1:0] normalized_i;
  logic [ESTIMATE_WIDTH-1:0] normalized_q;
  logic signed [15:0]        scaled_i_next;
  logic signed [15:0]        scaled_q_next;
  logic signed [15:0]        scaled_i;
  logic signed [15:0]        scaled_q;
  logic [4:0]                scale;
  logic                      estimate_zero;
  logic                      estimate_clk;

  assign normalized_i = interp_estimate_i << interp_scale;
  assign normalized_q = interp_estimate_q << interp_scale;
  assign scaled_i_next = signed'(normalized_i[ESTIMATE_WIDTH-1 -: 16]);
  assign scaled_q_next = signed'(normalized_q[ESTIMATE_WIDTH-1 -: 16]);

  clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (slot_phase == PHASE_ESTIMATE),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_i <= '0;
      scaled_q <= '0;
      scale <= '0;
      estimate_zero <= 1'b1;
    end else begin
      scaled_i <= scaled_i_next;
      scaled_q <= scaled_q_next;
      scale <= interp_scale;
      estimate_zero <= !interp_valid || (interp_estimate_i == '0 && interp_estimate_q == '0);
    end
  end

  // |h'|^2 in [2^28, 2^31], rounded to m in [2^14, 2^15] with m 2^(14 + power_shift) near |h'|^2;
  // the output shift collects 14 + power_shift - (scale - ESTIMATE_WIDTH + 16) here and the cross shift later
  logic signed [32:0] power;
  logic [1:0]         power_shift_next;
  logic [15:0]        power_twice;
  logic [15:0]        power_rounded;
  logic signed [15:0] power_mantissa;
  logic [6:0]         seed_index;
  logic [9:0]         seed_next;
  logic [11:0]        triple_next;
  logic [9:0]         seed;
  logic signed [6:0]  shift_base;
  logic               seed_clk;

  always_comb begin
    power_shift_next = 2'd0;
    for (int position = 1; position < 4; position++) begin
      if (power[28 + position]) begin
        power_shift_next = 2'(position);
      end
    end
  end

  assign power_twice = 16'(power >>> (5'd13 + 5'(power_shift_next)));
  assign seed_index = 7'(power >>> (5'd21 + 5'(power_shift_next)));
  assign power_rounded = 16'(power_twice[15:1]) + 16'(power_twice[0]);
  assign power_mantissa = power_rounded[15] ? 16'sh7fff : signed'(power_rounded);
  assign seed_next = SEED_TABLE[seed_index * 12 +: 10];
  assign triple_next = TRIPLE_TABLE[seed_index * 12 +: 12];

  clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (slot_phase == PHASE_NORMALIZE_POWER),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed <= '0;
      shift_base <= '0;
    end else begin
      seed <= seed_next;
      shift_base <= 7'(14 + ESTIMATE_WIDTH - 16) + 7'(power_shift_next) - 7'(scale);
    end
  end

  // x conj(h') normalized jointly: v = vn 2^(15 - cross_shift)
  logic signed [30:0] cross_i;
  logic signed [30:0] cross_q;
  logic [4:0]         cross_shift;
  logic signed [30:0] cross_selected;
  logic signed [15:0] cross_normalized;

  assign cross_shift = sign_run_31(cross_i, cross_q);

  assign cross_selected = (slot_phase == PHASE_NORMALIZE_CROSS) ? cross_i : cross_q;
  assign cross_normalized = 16'((cross_selected <<< cross_shift) >>> 15);

  // one multiplier serves a cell over the slot; by the phase that loads its operands:
  //   6  h'i h'i     7  h'q h'q     8  xi h'i      9  xq h'q     10  -3 seed, m
  //   0  xq h'i      1  -xi h'q     2  seed delta  4  vn_i r      5  vn_q r
  // the product is ready a phase later and joins its sum in the phase after that
  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;
  logic signed [15:0] operand_a_next;
  logic signed [15:0] operand_b_next;
  logic               operand_a_load;
  logic               operand_b_load;
  logic signed [15:0] reciprocal;
  logic signed [15:0] delta;
  logic signed [13:0] current_i;
  logic signed [13:0] current_q;
  logic signed [13:0] next_i;

  assign current_i = signed'(flight[2].value_i);
  assign current_q = signed'(flight[2].value_q);
  assign next_i = signed'(flight[3].value_i);

  always_comb begin
    operand_a_next = operand_a;
    operand_b_next = operand_b;
    case (slot_phase)
      4'd6: begin
        operand_a_next = scaled_i_next;
        operand_b_next = scaled_i_next;
      end
      4'd7: begin
        operand_a_next = scaled_q;
        operand_b_next = scaled_q;
      end
      4'd8: begin
        operand_a_next = 16'(current_i);
        operand_b_next = scaled_i;
      end
      4'd9: begin
        operand_a_next = 16'(current_q);
        operand_b_next = scaled_q;
      end
      4'd10: begin
        operand_a_next = 16'(signed'(triple_next));
        operand_b_next = power_mantissa;
      end
      4'd0: begin
        operand_a_next = 16'(current_q);
        operand_b_next = scaled_i;
      end
      4'd1: begin
        operand_a_next = -16'(next_i);
        operand_b_next = scaled_q;
      end
      4'd2: begin
        operand_a_next = 16'(seed);
        operand_b_next = delta;
      end
      4'd4: begin
        operand_a_next = cross_normalized;
        operand_b_next = reciprocal;
      end
      4'd5: begin
        operand_a_next = cross_normalized;
      end
      default: begin
      end
    endcase
  end

  assign operand_a_load = (slot_phase != 4'd3);
  assign operand_b_load = (slot_phase != 4'd3) && (slot_phase != 4'd5);

  logic operand_a_clk;
  logic operand_b_clk;

  clock_gate u_operand_a_gate (
    .clk         (clk),
    .enable      (operand_a_load),
    .test_enable (scan_en),
    .gated_clk   (operand_a_clk)
  );

  clock_gate u_operand_b_gate (
    .clk         (clk),
    .enable      (operand_b_load),
    .test_enable (scan_en),
    .gated_clk   (operand_b_clk)
  );

  always_ff @(posedge operand_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
    end else begin
      operand_a <= operand_a_next;
    end
  end

  always_ff @(posedge operand_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_b <= '0;
    end else begin
      operand_b <= operand_b_next;
    end
  end

  // 16x16 product as a 16x12 and a 16x4 part, summed in the next cycle
  logic signed [27:0] partial_high;
  logic signed [20:0] partial_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_high <= '0;
      partial_low <= '0;
    end else begin
      partial_high <= operand_a * signed'(operand_b[15:4]);
      partial_low <= operand_a * signed'({1'b0, operand_b[3:0]});
    end
  end

  // product plus addend, in the phase after each multiplication
  logic signed [32:0] addend;
  logic signed [32:0] sum;

  always_comb begin
    case (slot_phase)
      PHASE_POWER_Q: addend = power;
      PHASE_CROSS_I_SECOND: addend = 33'(cross_i);
      PHASE_DELTA: addend = 33'(33554432 + 8);
      PHASE_CROSS_Q_SECOND: addend = 33'(cross_q);
      PHASE_RECIPROCAL: addend = signed'({2'b0, seed, 21'd0}) + 33'(32768);
      default: addend = '0;
    endcase
  end

  assign sum = (33'(partial_high) <<< 4) + 33'(partial_low) + addend;
  assign reciprocal = 16'(sum >>> 16);

  logic power_clk;
  logic cross_i_clk;
  logic cross_q_clk;
  logic delta_clk;

  clock_gate u_power_gate (
    .clk         (clk),
    .enable      (slot_phase == PHASE_POWER_I || slot_phase == PHASE_POWER_Q),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  clock_gate u_cross_i_gate (
    .clk         (clk),
    .enable      (slot_phase == PHASE_CROSS_I_FIRST || slot_phase == PHASE_CROSS_I_SECOND),
    .test_enable (scan_en),
    .gated_clk   (cross_i_clk)
  );

  clock_gate u_cross_q_gate (
    .clk         (clk),
    .enable      (slot_phase == PHASE_CROSS_Q_FIRST || slot_phase == PHASE_CROSS_Q_SECOND),
    .test_enable (scan_en),
    .gated_clk   (cross_q_clk)
  );

  clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (slot_phase == PHASE_DELTA),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
    end else begin
      power <= sum;
    end
  end

  always_ff @(posedge cross_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_i <= '0;
    end else begin
      cross_i <= 31'(sum);
    end
  end

  always_ff @(posedge cross_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_q <= '0;
    end else begin
      cross_q <= 31'(sum);
    end
  end

  always_ff @(posedge delta_clk or negedge rst_n) begin
    if (!rst_n) begin
      delta <= '0;
    end else begin
      delta <= 16'(sum >>> 4);
    end
  end

  // z = vn r 2^(1 - shift_count), I then Q in one register
  logic signed [32:0] quotient;
  logic               quotient_clk;

  clock_gate u_quotient_gate (
    .clk         (clk),
    .enable      (slot_phase == PHASE_SCALE_I || slot_phase == PHASE_SCALE_Q),
    .test_enable (scan_en),
    .gated_clk   (quotient_clk)
  );

  always_ff @(posedge quotient_clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient <= '0;
    end else begin
      quotient <= sum;
    end
  end

  // right shift to twice the output scale, from 0 to 31 + ESTIMATE_WIDTH
  logic signed [6:0] shift_count;
  logic              quotient_zero;
  logic              shift_clk;

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (slot_phase == PHASE_NORMALIZE_CROSS),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_count <= '0;
      quotient_zero <= 1'b1;
    end else begin
      shift_count <= shift_base + 7'(cross_shift);
      quotient_zero <= estimate_zero;
    end
  end

  // round and saturate from twice the output scale
  logic [5:0]         shift_amount;
  logic signed [34:0] shift_input;
  logic signed [34:0] shift_output;
  logic signed [16:0] twice;
  logic               twice_high;
  logic               twice_low;
  logic               twice_clk;

  assign shift_amount = (shift_count > 7'sd34) ? 6'd34 : 6'(shift_count);
  assign shift_input = 35'(quotient) <<< 2;
  assign shift_output = shift_input >>> shift_amount;

  clock_gate u_twice_gate (
    .clk         (clk),
    .enable      (slot_phase == PHASE_SHIFT_I || slot_phase == PHASE_SHIFT_Q),
    .test_enable (scan_en),
    .gated_clk   (twice_clk)
  );

  always_ff @(posedge twice_clk or negedge rst_n) begin
    if (!rst_n) begin
      twice <= '0;
      twice_high <= 1'b0;
      twice_low <= 1'b0;
    end else begin
      twice <= shift_output[16:0];
      twice_high <= !shift_output[34] && (shift_output[33:16] != 18'd0);
      twice_low <= shift_output[34] && (shift_output[33:16] != 18'h3ffff);
    end
  end

  logic signed [17:0] rounded;
  logic [15:0]        output_next;

  assign rounded = (18'(twice) + 18'sd1) >>> 1;

  always_comb begin
    output_next = rounded[15:0];
    if (quotient_zero) begin
      output_next = '0;
    end else if (twice_low) begin
      output_next = 16'h8000;
    end else if (twice_high || rounded > 18'sd32767) begin
      output_next = 16'h7fff;
    end
  end

  logic output_i_clk;
  logic output_q_clk;

  clock_gate u_output_i_gate (
    .clk         (clk),
    .enable      (slot_phase == PHASE_ROUND_I),
    .test_enable (scan_en),
    .gated_clk   (output_i_clk)
  );

  clock_gate u_output_q_gate (
    .clk         (clk),
    .enable      (slot_phase == PHASE_ROUND_Q),
    .test_enable (scan_en),
    .gated_clk   (output_q_clk)
  );

  always_ff @(posedge output_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_i <= '0;
    end else begin
      eq_i <= output_next;
    end
  end

  always_ff @(posedge output_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_q <= '0;
    end else begin
      eq_q <= output_next;
    end
  end

  // output cell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
    end else begin
      eq_valid <= flight[3].valid && slot_phase == PHASE_LAST;
    end
  end

  always_comb begin
    eq_tag.carrier = flight[3].carrier;
    eq_tag.kind = flight[3].kind;
    eq_tag.prbs = flight[3].prbs;
    eq_tag.first = flight[3].first;
    eq_tag.last = flight[3].last;
    eq_tag.segment = flight[3].segment;
    eq_tag.differential = flight[3].differential;
    eq_tag.layer = flight[3].layer;
    eq_tag.stored = flight[3].stored;
    eq_tag.address = flight[3].address;
    eq_tag.frame_symbol = symbol_bank[flight[3].symbol].frame_symbol;
    eq_tag.frame_locked = symbol_bank[flight[3].symbol].frame_locked;
    eq_tag.hold = symbol_bank[flight[3].symbol].hold;
    eq_tag.restart = symbol_bank[flight[3].symbol].restart;
    eq_tag.select_rank = symbol_bank[flight[3].symbol].select_rank;
    eq_tag.select_length = symbol_bank[flight[3].symbol].select_length;
    eq_tag.select_mod = symbol_bank[flight[3].symbol].select_mod;
  end

endmodule
