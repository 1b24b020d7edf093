module carrier_tracker_layers
  import busselton_mer_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             mode,
  input  logic [PARAM_WIDTH-1:0] param_next,
  output logic [PARAM_WIDTH-1:0] param,
  input  logic                   load_ends,
  input  logic                   load_bases,
  input  logic                   load_cell,
  input  logic                   load_select,
  input  logic [3:0]             segment,
  input  logic [3:0]             selected,
  input  logic [3:0]             rank_query,
  output logic [12:0]            segment_differential,
  output logic                   differential_changed,
  output logic                   cell_differential,
  output logic [1:0]             cell_group,
  output logic [3:0]             cell_rank,
  output logic [3:0]             cell_group_size,
  output logic [1:0]             select_group,
  output logic [3:0]             select_rank,
  output logic [4:0]             select_length,
  output logic [2:0]             select_mod,
  output logic [1:0]             rank_layer
);

  localparam logic [1:0] GROUP_COHERENT     = 2'd0;
  localparam logic [1:0] GROUP_DIFFERENTIAL = 2'd1;
  localparam logic [1:0] GROUP_PARTIAL      = 2'd2;
  localparam logic [1:0] GROUP_NONE         = 2'd3;


  // layer sizes from the parameters being taken, modulation and interleave from the symbol's copy
  logic [2:0] mod_a;
  logic [2:0] mod_b;
  logic [2:0] mod_c;
  logic [2:0] code_a;
  logic [2:0] code_b;
  logic [2:0] code_c;
  logic [2:0] next_mod_a;
  logic [2:0] next_mod_b;
  logic [2:0] next_mod_c;
  logic [3:0] count_a;
  logic [3:0] count_b;
  logic [3:0] count_c;

  assign mod_a      = param[2:0];
  assign code_a     = param[5:3];
  assign mod_b      = param[12:10];
  assign code_b     = param[15:13];
  assign mod_c      = param[22:20];
  assign code_c     = param[25:23];
  assign next_mod_a = param_next[2:0];
  assign next_mod_b = param_next[12:10];
  assign next_mod_c = param_next[22:20];

  always_comb begin
    count_a = (next_mod_a != 3'd7 && param_next[9:6] != 4'd15) ? param_next[9:6] : 4'd0;
    count_b = (next_mod_b != 3'd7 && param_next[19:16] != 4'd15) ? param_next[19:16] : 4'd0;
    count_c = (next_mod_c != 3'd7 && param_next[29:26] != 4'd15) ? param_next[29:26] : 4'd0;
  end

  // layer ends in segment numbers, clipped to the 13 segments
  logic [4:0] sum_ab;
  logic [5:0] sum_abc;
  logic [3:0] end_a_next;
  logic [3:0] end_b_next;
  logic [3:0] end_c_next;

  always_comb begin
    sum_ab     = 5'(count_a) + 5'(count_b);
    sum_abc    = 6'(count_a) + 6'(count_b) + 6'(count_c);
    end_a_next = (count_a > 4'd13) ? 4'd13 : count_a;
    end_b_next = (sum_ab > 5'd13) ? 4'd13 : sum_ab[3:0];
    end_c_next = (sum_abc > 6'd13) ? 4'd13 : sum_abc[3:0];
  end

  logic       ends_clk;
  logic [3:0] end_a;
  logic [3:0] end_b;
  logic [3:0] end_c;
  logic       differential_a;
  logic       differential_b;
  logic       differential_c;
  logic       partial;

  clock_gate u_ends_gate (
    .clk         (clk),
    .enable      (load_ends),
    .test_enable (scan_en),
    .gated_clk   (ends_clk)
  );

  always_ff @(posedge ends_clk or negedge rst_n) begin
    if (!rst_n) begin
      param          <= '1;
      end_a          <= '0;
      end_b          <= '0;
      end_c          <= '0;
      differential_a <= 1'b0;
      differential_b <= 1'b0;
      differential_c <= 1'b0;
      partial        <= 1'b0;
    end else begin
      param          <= param_next;
      end_a          <= end_a_next;
      end_b          <= end_b_next;
      end_c          <= end_c_next;
      differential_a <= count_a != 4'd0 && next_mod_a == 3'd0;
      differential_b <= count_b != 4'd0 && next_mod_b == 3'd0;
      differential_c <= count_c != 4'd0 && next_mod_c == 3'd0;
      partial        <= param_next[30] && end_a_next != 4'd0;
    end
  end

  // group bases and sizes
  logic [3:0] group_count_a;
  logic [3:0] group_count_b;
  logic [3:0] group_count_c;
  logic [3:0] base_b_next;
  logic [3:0] base_c_next;
  logic [3:0] size_differential_next;
  logic [3:0] size_coherent_next;

  always_comb begin
    group_count_a = end_a - 4'(partial);
    group_count_b = end_b - end_a;
    group_count_c = end_c - end_b;

    base_b_next = (differential_a == differential_b) ? group_count_a : 4'd0;
    base_c_next = ((differential_a == differential_c) ? group_count_a : 4'd0)
                + ((differential_b == differential_c) ? group_count_b : 4'd0);

    size_differential_next = (differential_a ? group_count_a : 4'd0)
                           + (differential_b ? group_count_b : 4'd0)
                           + (differential_c ? group_count_c : 4'd0);
    size_coherent_next     = end_c - 4'(partial) - size_differential_next;
  end

  // segment types by position
  logic [12:0] differential_next;

  always_comb begin
    for (int position = 0; position < 13; position++) begin
      if (segment_number(4'(position)) < end_a) begin
        differential_next[position] = differential_a;
      end else if (segment_number(4'(position)) < end_b) begin
        differential_next[position] = differential_b;
      end else if (segment_number(4'(position)) < end_c) begin
        differential_next[position] = differential_c;
      end else begin
        differential_next[position] = 1'b0;
      end
    end
  end

  assign differential_changed = differential_next != segment_differential;

  logic       bases_clk;
  logic [3:0] base_b;
  logic [3:0] base_c;
  logic [3:0] size_differential;
  logic [3:0] size_coherent;

  clock_gate u_bases_gate (
    .clk         (clk),
    .enable      (load_bases),
    .test_enable (scan_en),
    .gated_clk   (bases_clk)
  );

  always_ff @(posedge bases_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_b               <= '0;
      base_c               <= '0;
      size_differential    <= '0;
      size_coherent        <= '0;
      segment_differential <= '0;
    end else begin
      base_b               <= base_b_next;
      base_c               <= base_c_next;
      size_differential    <= size_differential_next;
      size_coherent        <= size_coherent_next;
      segment_differential <= differential_next;
    end
  end

  // segment lookup, for the cell in phase 2 and the selected segment in phase 3
  logic [3:0] query;
  logic       query_in_a;
  logic       query_in_b;
  logic       query_in_c;
  logic [1:0] query_layer;
  logic       query_differential;
  logic [1:0] query_group;
  logic [3:0] query_rank;
  logic [3:0] query_size;

  assign query = load_select ? selected : segment;

  always_comb begin
    query_in_a = query < end_a;
    query_in_b = query < end_b;
    query_in_c = query < end_c;

    if (query_in_a) begin
      query_layer        = 2'd0;
      query_differential = differential_a;
      query_rank         = query - 4'(partial);
    end else if (query_in_b) begin
      query_layer        = 2'd1;
      query_differential = differential_b;
      query_rank         = query - end_a + base_b;
    end else begin
      query_layer        = query_in_c ? 2'd2 : 2'd3;
      query_differential = query_in_c && differential_c;
      query_rank         = query - end_b + base_c;
    end

    if (!query_in_c) begin
      query_group = GROUP_NONE;
      query_size  = 4'd1;
    end else if (partial && query == 4'd0) begin
      query_group = GROUP_PARTIAL;
      query_size  = 4'd1;
    end else if (query_differential) begin
      query_group = GROUP_DIFFERENTIAL;
      query_size  = size_differential;
    end else begin
      query_group = GROUP_COHERENT;
      query_size  = size_coherent;
    end

    if (query_group == GROUP_PARTIAL || query_group == GROUP_NONE) begin
      query_rank = 4'd0;
    end
  end

  logic       cell_clk;

  clock_gate u_cell_gate (
    .clk         (clk),
    .enable      (load_cell),
    .test_enable (scan_en),
    .gated_clk   (cell_clk)
  );

  always_ff @(posedge cell_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_differential <= 1'b0;
      cell_group        <= GROUP_NONE;
      cell_rank         <= '0;
      cell_group_size   <= 4'd1;
    end else begin
      cell_differential <= query_differential;
      cell_group        <= query_group;
      cell_rank         <= query_rank;
      cell_group_size   <= query_size;
    end
  end

  // selected segment, taken once per symbol
  logic [2:0] layer_code;
  logic [2:0] layer_mod;
  logic [4:0] length_next;

  always_comb begin
    case (query_layer)
      2'd0:    layer_code = code_a;
      2'd1:    layer_code = code_b;
      2'd2:    layer_code = code_c;
      default: layer_code = 3'd0;
    endcase

    case (query_layer)
      2'd0:    layer_mod = mod_a;
      2'd1:    layer_mod = mod_b;
      2'd2:    layer_mod = mod_c;
      default: layer_mod = 3'd7;
    endcase

    if (layer_code == 3'd0 || layer_code > 3'd3) begin
      length_next = 5'd0;
    end else begin
      length_next = 5'd1 << (layer_code + 3'd2 - 3'(mode));
    end
  end

  logic select_clk;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (load_select),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_group  <= GROUP_NONE;
      select_rank   <= '0;
      select_length <= '0;
      select_mod    <= 3'd7;
    end else begin
      select_group  <= query_group;
      select_rank   <= query_rank;
      select_length <= length_next;
      select_mod    <= layer_mod;
    end
  end

  // layer of the segment with a given rank in the cell's group
  logic group_is_differential;
  logic b_in_group;
  logic c_in_group;

  always_comb begin
    group_is_differential = cell_group == GROUP_DIFFERENTIAL;
    b_in_group = differential_b == group_is_differential && end_b > end_a;
    c_in_group = differential_c == group_is_differential && end_c > end_b;

    if (cell_group == GROUP_PARTIAL) begin
      rank_layer = 2'd0;
    end else if (c_in_group && rank_query >= base_c) begin
      rank_layer = 2'd2;
    end else if (b_in_group && rank_query >= base_b) begin
      rank_layer = 2'd1;
    end else begin
      rank_layer = 2'd0;
    end
  end

endmodule
