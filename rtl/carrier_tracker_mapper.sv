module carrier_tracker_mapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  slot_phase,
  input  logic        cell_active,
  input  logic [1:0]  mode,
  input  logic [8:0]  table_entry,
  input  logic [3:0]  segment,
  input  logic [3:0]  rank,
  input  logic [3:0]  group_size,
  output logic        table_valid,
  output logic [3:0]  target_rank,
  output logic [12:0] address
);

  // rotation b = (T(r) + n) mod Nd as a high part (0 to 2) and s = 4 + mode low bits
  logic [9:0] rotated;
  logic [2:0] rotated_high;
  logic [6:0] rotated_low;
  logic [2:0] entry_high;

  always_comb begin
    rotated = 10'(table_entry) + 10'(segment);
    case (mode)
      2'd2: begin
        rotated_high = 3'(rotated[9:6]);
        rotated_low  = {rotated[5:0], 1'b0};
        entry_high   = 3'(table_entry[8:6]);
      end
      2'd3: begin
        rotated_high = 3'(rotated[9:7]);
        rotated_low  = rotated[6:0];
        entry_high   = 3'(table_entry[8:7]);
      end
      default: begin
        rotated_high = rotated[7:5];
        rotated_low  = {rotated[4:0], 2'b0};
        entry_high   = table_entry[7:5];
      end
    endcase
  end

  logic [1:0] wrapped_high;
  logic [5:0] position_high;
  logic [6:0] quotient;

  // A table word of Nd or more leaves the cell unmapped, which also keeps the address in range.
  // Phase 3 then forms the high part of q = g Nd + b as 3g + b_high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid   <= 1'b0;
      wrapped_high  <= '0;
      position_high <= '0;
    end else if (cell_active && slot_phase == 4'd2) begin
      table_valid  <= entry_high < 3'd3 && (mode != 2'd1 || table_entry[8] == 1'b0);
      wrapped_high <= (rotated_high >= 3'd3) ? 2'(rotated_high - 3'd3) : rotated_high[1:0];
    end else if (cell_active && slot_phase == 4'd3) begin
      position_high <= 6'(rank) + 6'({rank, 1'b0}) + 6'(wrapped_high);
    end
  end

  // division by the group size: the high part in phase 4 (quotient 0 to 2),
  // then two low bits a cycle in phases 5 to 8, and i Nd + j in phase 9
  logic [3:0] remainder;
  logic [1:0] quotient_high;
  logic [5:0] double_size;
  logic       first_fits;
  logic       second_fits;
  logic [4:0] first_trial;
  logic [3:0] first_remainder;
  logic [4:0] second_trial;
  logic [3:0] second_remainder;
  logic [3:0] low_bits;
  logic [3:0] bits_done;
  logic       dividing;
  logic       step_one;
  logic       step_two;

  always_comb begin
    double_size = {1'b0, group_size, 1'b0};

    first_trial     = {remainder, quotient[6]};
    first_fits      = first_trial >= 5'(group_size);
    first_remainder = first_fits ? 4'(first_trial - 5'(group_size)) : first_trial[3:0];

    second_trial     = {first_remainder, quotient[5]};
    second_fits      = second_trial >= 5'(group_size);
    second_remainder = second_fits ? 4'(second_trial - 5'(group_size)) : second_trial[3:0];

    low_bits  = 4'd4 + 4'(mode);
    bits_done = {1'b0, slot_phase[1:0] - 2'd1, 1'b0};
    dividing  = slot_phase >= 4'd5 && slot_phase <= 4'd8;
    step_two  = dividing && bits_done + 4'd2 <= low_bits;
    step_one  = dividing && bits_done + 4'd1 == low_bits;
  end

  logic divide_clk;

  clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (cell_active && (slot_phase == 4'd2 || (slot_phase >= 4'd4 && slot_phase <= 4'd8))),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder     <= '0;
      quotient_high <= '0;
      quotient      <= '0;
    end else if (slot_phase == 4'd2) begin
      quotient <= rotated_low;
    end else if (slot_phase == 4'd4) begin
      if (position_high >= double_size) begin
        quotient_high <= 2'd2;
        remainder     <= 4'(position_high - double_size);
      end else if (position_high >= 6'(group_size)) begin
        quotient_high <= 2'd1;
        remainder     <= 4'(position_high - 6'(group_size));
      end else begin
        quotient_high <= 2'd0;
        remainder     <= position_high[3:0];
      end
    end else if (step_two) begin
      remainder <= second_remainder;
      quotient  <= {quotient[4:0], first_fits, second_fits};
    end else if (step_one) begin
      remainder <= first_remainder;
      quotient  <= {quotient[5:0], first_fits};
    end
  end

  assign target_rank = remainder;

  logic [5:0] address_high;
  logic       address_clk;

  assign address_high = 6'(remainder) + 6'({remainder, 1'b0}) + 6'(quotient_high);

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (cell_active && slot_phase == 4'd9),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else begin
      case (mode)
        2'd2:    address <= {1'b0, address_high, quotient[5:0]};
        2'd3:    address <= {address_high, quotient};
        default: address <= {2'b0, address_high, quotient[4:0]};
      endcase
    end
  end

endmodule
