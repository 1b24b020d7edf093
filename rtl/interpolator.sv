module interpolator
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
  input  logic [2*INTERP_TAPS*10-1:0] cfg_coefficients,
  input  logic [12:0]                 segment_differential,
  input  logic                        interp_request,
  input  logic [12:0]                 interp_carrier,
  output logic                        interp_valid,
  output logic [ESTIMATE_WIDTH-1:0]   interp_estimate_i,
  output logic [ESTIMATE_WIDTH-1:0]   interp_estimate_q,
  output logic [4:0]                  interp_scale,
  output logic                        history_read,
  output logic [9:0]                  history_address,
  input  logic [63:0]                 history_data
);

  localparam int HALF = INTERP_TAPS / 2;
  localparam int SUM_WIDTH = 30;

  // setup runs in the request slot, reads and tap loads in the next, the sum in the one after
  localparam logic [3:0] PHASE_DIVIDE = 4'd2;
  localparam logic [3:0] PHASE_START = 4'd3;
  localparam logic [3:0] PHASE_SEGMENT = 4'd4;
  localparam logic [3:0] PHASE_OFFSET = 4'd5;
  localparam logic [3:0] PHASE_WINDOW = 4'd1;
  localparam logic [3:0] PHASE_READ_FIRST = 4'd2;
  localparam logic [3:0] PHASE_DATA_FIRST = 4'd6;
  localparam logic [3:0] PHASE_COEFFICIENT_A = 4'd1;
  localparam logic [3:0] PHASE_COEFFICIENT_B = 4'd2;
  localparam logic [3:0] PHASE_PRODUCT_A = 4'd2;
  localparam logic [3:0] PHASE_PRODUCT_B = 4'd3;
  localparam logic [3:0] PHASE_SUM_A = 4'd3;
  localparam logic [3:0] PHASE_SUM_B = 4'd4;
  localparam logic [3:0] PHASE_ROUND = 4'd5;

  localparam logic [1:0] SOURCE_SELF = 2'd0;
  localparam logic [1:0] SOURCE_LOW = 2'd1;
  localparam logic [1:0] SOURCE_HIGH = 2'd2;

  // taps up to low_limit lie at or below the segment start, taps from boundary at or above the next
  typedef struct packed {
    logic              substitute;
    logic signed [5:0] low_limit;
    logic signed [5:0] middle_limit;
    logic signed [5:0] boundary;
    logic              low_differential;
    logic              high_invalid;
  } limits_t;

  typedef struct packed {
    logic               valid;
    logic [1:0]         fraction;
    logic signed [11:0] start;
    logic [9:0]         low_word;
    logic [9:0]         high_word;
    limits_t            limits;
  } window_t;


  // the column that feeds a tap: its own, or the nearest valid one below or above
  function automatic logic [1:0] tap_source(input logic signed [5:0] tap, input limits_t limits);
    logic [1:0] source;
    source = SOURCE_SELF;
    if (limits.substitute) begin
      if (tap <= limits.low_limit) begin
        source = SOURCE_LOW;
      end else if (tap < limits.boundary) begin
        if (limits.low_differential) begin
          source = (tap <= limits.middle_limit) ? SOURCE_LOW : SOURCE_HIGH;
        end
      end else if (tap == limits.boundary || limits.high_invalid) begin
        source = SOURCE_HIGH;
      end
    end
    return source;
  endfunction

  // read r fetches the word that feeds tap 2r, the last read that of the last tap; a tap is
  // served by the read of its own pair, by read 0 for the low column, or by the read at the boundary
  function automatic logic [3:0] tap_read(input logic signed [5:0] tap, input logic start_odd, input limits_t limits);
    logic [1:0]        source;
    logic signed [5:0] paired;
    source = tap_source(tap, limits);
    paired = (source == SOURCE_HIGH) ? limits.boundary : tap;
    paired = paired + 6'(start_odd);
    if (source == SOURCE_LOW) begin
      return 4'd0;
    end else if (paired[5:1] > 5'(HALF)) begin
      return 4'(HALF);
    end
    return paired[4:1];
  endfunction

  // mode figures
  logic [1:0]  mode_shift;
  logic [10:0] segment_columns;

  assign mode_shift = (cfg_mode == 2'd3) ? 2'd2 : (cfg_mode == 2'd2) ? 2'd1 : 2'd0;
  assign segment_columns = 11'd36 << mode_shift;

  // request
  logic        request_valid;
  logic [12:0] request_carrier;
  logic        request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (interp_request),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_carrier <= '0;
    end else begin
      request_carrier <= interp_carrier;
    end
  end

  // column and phase of the carrier
  logic        divide_valid;
  logic [10:0] divide_column;
  logic [1:0]  divide_fraction;
  logic [12:0] division;
  logic        divide_clk;

  assign division = divide_by_three(request_carrier);

  clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (slot_phase == PHASE_DIVIDE),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_column <= '0;
      divide_fraction <= '0;
    end else begin
      divide_column <= division[12:2];
      divide_fraction <= division[1:0];
    end
  end

  // first column of the window
  logic               start_valid;
  logic signed [11:0] start_column;
  logic [1:0]         start_fraction;
  logic               start_clk;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (slot_phase == PHASE_START),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_column <= '0;
      start_fraction <= '0;
    end else begin
      start_column <= signed'(12'(divide_column)) - 12'(HALF - 1);
      start_fraction <= divide_fraction;
    end
  end

  // segment that holds the first column
  logic               segment_valid;
  logic [3:0]         segment_index;
  logic [3:0]         segment_index_next;
  logic signed [11:0] segment_scaled;
  logic signed [11:0] segment_start;
  logic [1:0]         segment_fraction;
  logic               segment_clk;

  assign segment_scaled = start_column >>> mode_shift;

  always_comb begin
    segment_index_next = '0;
    for (int position = 1; position < 13; position++) begin
      if (segment_scaled >= 12'(36 * position)) begin
        segment_index_next = 4'(position);
      end
    end
  end

  clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (slot_phase == PHASE_SEGMENT),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_index <= '0;
      segment_start <= '0;
      segment_fraction <= '0;
    end else begin
      segment_index <= segment_index_next;
      segment_start <= start_column;
      segment_fraction <= start_fraction;
    end
  end

  // offset of the first column in its segment
  logic               offset_valid;
  logic signed [11:0] offset_start;
  logic signed [11:0] offset_column;
  logic [10:0]        offset_base;
  logic [10:0]        offset_base_next;
  logic               offset_low_differential;
  logic               offset_high_invalid;
  logic [1:0]         offset_fraction;
  logic               offset_clk;

  assign offset_base_next = (11'(segment_index) * 11'd36) << mode_shift;

  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (slot_phase == PHASE_OFFSET),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_start <= '0;
      offset_column <= '0;
      offset_base <= '0;
      offset_low_differential <= 1'b0;
      offset_high_invalid <= 1'b0;
      offset_fraction <= '0;
    end else begin
      offset_start <= segment_start;
      offset_column <= segment_start - signed'(12'(offset_base_next));
      offset_base <= offset_base_next;
      offset_low_differential <= segment_differential[segment_index];
      offset_high_invalid <= (segment_index == 4'd12) || segment_differential[segment_index + 4'd1];
      offset_fraction <= segment_fraction;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      divide_valid <= 1'b0;
      start_valid <= 1'b0;
      segment_valid <= 1'b0;
      offset_valid <= 1'b0;
    end else begin
      if (interp_request) begin
        request_valid <= 1'b1;
      end else if (slot_phase == PHASE_DIVIDE) begin
        request_valid <= 1'b0;
      end
      if (slot_phase == PHASE_DIVIDE) begin
        divide_valid <= request_valid;
      end
      if (slot_phase == PHASE_START) begin
        start_valid <= divide_valid;
      end
      if (slot_phase == PHASE_SEGMENT) begin
        segment_valid <= start_valid;
      end
      if (slot_phase == PHASE_OFFSET) begin
        offset_valid <= segment_valid;
      end
    end
  end

  // window, held from the first read to the last tap load
  window_t     window;
  window_t     window_next;
  logic signed [11:0] window_low_limit;
  logic signed [11:0] window_middle_limit;
  logic signed [11:0] window_boundary;
  logic        window_clk;

  assign window_low_limit = -offset_column;
  assign window_middle_limit = signed'(12'(segment_columns >> 1)) - offset_column;
  assign window_boundary = signed'(12'(segment_columns)) - offset_column;

  always_comb begin
    window_next.valid = offset_valid;
    window_next.fraction = offset_fraction;
    window_next.start = offset_start;
    window_next.low_word = offset_base[10:1];
    window_next.high_word = 10'((offset_base + segment_columns) >> 1);
    // a carrier on a column inside a differential segment takes the nearest valid column too
    window_next.limits.substitute = 1'b1;
    window_next.limits.low_limit = 6'(window_low_limit);
    window_next.limits.middle_limit = 6'(window_middle_limit);
    window_next.limits.boundary = 6'(window_boundary);
    window_next.limits.low_differential = offset_low_differential;
    window_next.limits.high_invalid = offset_high_invalid;
    if (window_low_limit < -12'sd1) begin
      window_next.limits.low_limit = -6'sd1;
    end
    if (window_middle_limit < -12'sd1) begin
      window_next.limits.middle_limit = -6'sd1;
    end else if (window_middle_limit > 12'sd12) begin
      window_next.limits.middle_limit = 6'sd12;
    end
    if (window_boundary > 12'sd12) begin
      window_next.limits.boundary = 6'sd12;
    end
  end

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (slot_phase == PHASE_WINDOW),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= window_next;
    end
  end

  // history reads at phases 3 to 3 + HALF
  logic [3:0]         read_index;
  logic signed [5:0]  read_tap;
  logic               read_active;
  logic [1:0]         read_source;
  logic signed [11:0] read_column;
  logic [9:0]         read_word;

  assign read_index = slot_phase - PHASE_READ_FIRST;
  assign read_active = window.valid && slot_phase >= PHASE_READ_FIRST && read_index <= 4'(HALF);
  assign read_tap = (read_index == 4'(HALF)) ? 6'(INTERP_TAPS - 1) : 6'({read_index, 1'b0});
  assign read_source = tap_source(read_tap, window.limits);
  assign read_column = window.start + 12'(read_tap);

  always_comb begin
    case (read_source)
      SOURCE_LOW: read_word = window.low_word;
      SOURCE_HIGH: read_word = window.high_word;
      default: read_word = 10'(read_column >>> 1);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_read <= 1'b0;
      history_address <= '0;
    end else begin
      history_read <= read_active;
      history_address <= read_word;
    end
  end

  // read data arrives three cycles after each read; the last two may land in the next slot
  logic [3:0] data_index;
  logic       data_active;

  assign data_index = (slot_phase >= PHASE_DATA_FIRST) ? slot_phase - PHASE_DATA_FIRST : slot_phase + 4'd5;
  assign data_active = window.valid && data_index <= 4'(HALF) && (slot_phase >= PHASE_DATA_FIRST || slot_phase <= PHASE_WINDOW);

  // taps; the first half takes the second half's values after its products are taken
  logic signed [15:0] tap_i [INTERP_TAPS];
  logic signed [15:0] tap_q [INTERP_TAPS];
  logic               mac_valid;
  logic [1:0]         mac_fraction;

  for (genvar tap = 0; tap < INTERP_TAPS; tap++) begin : g_tap
    logic               load;
    logic               swap;
    logic               half;
    logic [15:0]        data_i;
    logic [15:0]        data_q;
    logic signed [15:0] value_i;
    logic signed [15:0] value_q;
    logic               tap_clk;

    assign half = (tap_source(6'(tap), window.limits) == SOURCE_SELF) && (1'(tap) ^ window.start[0]);
    assign load = data_active && tap_read(6'(tap), window.start[0], window.limits) == data_index;
    assign data_i = half ? history_data[47:32] : history_data[15:0];
    assign data_q = half ? history_data[63:48] : history_data[31:16];

    if (tap < HALF) begin : g_swap
      assign swap = mac_valid && slot_phase == PHASE_PRODUCT_A;
    end else begin : g_load
      assign swap = 1'b0;
    end

    clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (load || swap),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_i <= '0;
        value_q <= '0;
      end else if (swap) begin
        value_i <= tap_i[(tap + HALF) % INTERP_TAPS];
        value_q <= tap_q[(tap + HALF) % INTERP_TAPS];
      end else begin
        value_i <= data_i;
        value_q <= data_q;
      end
    end

    assign tap_i[tap] = value_i;
    assign tap_q[tap] = value_q;
  end

  // the window is replaced one cycle into the slot in which its sum is formed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_valid <= 1'b0;
      mac_fraction <= '0;
    end else if (slot_start) begin
      mac_valid <= window.valid;
      mac_fraction <= window.fraction;
    end
  end

  // coefficients of tap m in group A and tap m + HALF in group B
  logic signed [9:0] coefficient [HALF];
  logic              coefficient_clk;
  logic              coefficient_group_b;

  assign coefficient_group_b = (slot_phase == PHASE_COEFFICIENT_B);

  clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (slot_phase == PHASE_COEFFICIENT_A || slot_phase == PHASE_COEFFICIENT_B),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  for (genvar pair = 0; pair < HALF; pair++) begin : g_coefficient
    logic [9:0] phase_1_a;
    logic [9:0] phase_1_b;
    logic [9:0] phase_2_a;
    logic [9:0] phase_2_b;
    logic [9:0] center;
    logic [9:0] selected;

    assign phase_1_a = cfg_coefficients[pair * 10 +: 10];
    assign phase_1_b = cfg_coefficients[(pair + HALF) * 10 +: 10];
    assign phase_2_a = cfg_coefficients[(INTERP_TAPS + pair) * 10 +: 10];
    assign phase_2_b = cfg_coefficients[(INTERP_TAPS + pair + HALF) * 10 +: 10];

    // a carrier on a pilot column takes the column itself through a unit weight on its tap
    assign center = (pair == HALF - 1 && !coefficient_group_b) ? 10'd256 : 10'd0;

    always_comb begin
      case (mac_fraction)
        2'd1: selected = coefficient_group_b ? phase_1_b : phase_1_a;
        2'd2: selected = coefficient_group_b ? phase_2_b : phase_2_a;
        default: selected = center;
      endcase
    end

    always_ff @(posedge coefficient_clk or negedge rst_n) begin
      if (!rst_n) begin
        coefficient[pair] <= '0;
      end else begin
        coefficient[pair] <= selected;
      end
    end
  end

  // multiplier pairs, each used for group A then group B
  logic signed [25:0] product_i [HALF];
  logic signed [25:0] product_q [HALF];
  logic               product_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (mac_valid && (slot_phase == PHASE_PRODUCT_A || slot_phase == PHASE_PRODUCT_B)),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  for (genvar pair = 0; pair < HALF; pair++) begin : g_product
    always_ff @(posedge product_clk or negedge rst_n) begin
      if (!rst_n) begin
        product_i[pair] <= '0;
        product_q[pair] <= '0;
      end else begin
        product_i[pair] <= tap_i[pair] * coefficient[pair];
        product_q[pair] <= tap_q[pair] * coefficient[pair];
      end
    end
  end

  // sum of both groups; the first pass starts from half an output LSB to round
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;
  logic signed [SUM_WIDTH-1:0] sum_i_next;
  logic signed [SUM_WIDTH-1:0] sum_q_next;
  logic                        sum_clk;

  always_comb begin
    sum_i_next = (slot_phase == PHASE_SUM_A) ? SUM_WIDTH'(128) : sum_i;
    sum_q_next = (slot_phase == PHASE_SUM_A) ? SUM_WIDTH'(128) : sum_q;
    for (int pair = 0; pair < HALF; pair++) begin
      sum_i_next = sum_i_next + SUM_WIDTH'(product_i[pair]);
      sum_q_next = sum_q_next + SUM_WIDTH'(product_q[pair]);
    end
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (mac_valid && (slot_phase == PHASE_SUM_A || slot_phase == PHASE_SUM_B)),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= sum_i_next;
      sum_q <= sum_q_next;
    end
  end

  // redundant sign bits shared by both parts, so that the equalizer can normalize without a search
  function automatic logic [4:0] sign_run(input logic [ESTIMATE_WIDTH-1:0] first,
                                          input logic [ESTIMATE_WIDTH-1:0] second);
    logic [ESTIMATE_WIDTH-2:0] differs;
    logic [4:0]                count;
    differs = (first[ESTIMATE_WIDTH-2:0] ^ {(ESTIMATE_WIDTH-1){first[ESTIMATE_WIDTH-1]}}) |
              (second[ESTIMATE_WIDTH-2:0] ^ {(ESTIMATE_WIDTH-1){second[ESTIMATE_WIDTH-1]}});
    count = 5'(ESTIMATE_WIDTH - 1);
    for (int bit_index = 0; bit_index < ESTIMATE_WIDTH - 1; bit_index++) begin
      if (differs[bit_index]) begin
        count = 5'(ESTIMATE_WIDTH - 2 - bit_index);
      end
    end
    return count;
  endfunction

  // scale by 1/256; the sum of every tap at full scale fits the estimate, so nothing saturates
  logic [ESTIMATE_WIDTH-1:0] rounded_i;
  logic [ESTIMATE_WIDTH-1:0] rounded_q;

  assign rounded_i = sum_i[8 +: ESTIMATE_WIDTH];
  assign rounded_q = sum_q[8 +: ESTIMATE_WIDTH];

  logic estimate_clk;

  clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (mac_valid && slot_phase == PHASE_ROUND),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_estimate_i <= '0;
      interp_estimate_q <= '0;
      interp_scale <= '0;
    end else begin
      interp_estimate_i <= rounded_i;
      interp_estimate_q <= rounded_q;
      interp_scale <= sign_run(rounded_i, rounded_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_valid <= 1'b0;
    end else begin
      interp_valid <= mac_valid && slot_phase == PHASE_ROUND;
    end
  end

endmodule
