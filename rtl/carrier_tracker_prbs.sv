module carrier_tracker_prbs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  slot_phase,
  input  logic        take,
  input  logic        cell_active,
  input  logic [3:0]  carrier_top,
  input  logic [8:0]  carrier_low,
  output logic        prbs
);

  // Shifting toward bit 0 makes x^11 + x^2 + 1 (the reciprocal of the generator) the register's
  // own polynomial, and from the all-ones start w(k) is the parity of x^k mod that polynomial.
  // Computing x^k by square and multiply lets the bit follow any index, even after a jump.
  localparam logic [21:0] REDUCTION = 22'b0000000000_100000000101;

  function automatic logic [10:0] reduce(input logic [21:0] value);
    logic [21:0] folded;
    folded = value;
    for (int bit_index = 21; bit_index >= 11; bit_index--) begin
      if (folded[bit_index]) begin
        folded = folded ^ (REDUCTION << (bit_index - 11));
      end
    end
    return folded[10:0];
  endfunction

  logic [10:0] power;
  logic [10:0] power_start;
  logic [21:0] square;
  logic [10:0] power_next;
  logic        exponent_bit;

  always_comb begin
    power_start = reduce(22'd1 << carrier_top);

    square = '0;
    for (int term = 0; term < 11; term++) begin
      square[2 * term] = power[term];
    end

    exponent_bit = |(carrier_low & (9'h100 >> slot_phase));
    power_next   = reduce(square << exponent_bit);
  end

  logic power_clk;

  clock_gate u_power_gate (
    .clk         (clk),
    .enable      (take || (cell_active && slot_phase <= 4'd8)),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  // top four exponent bits at the slot boundary, then one bit a cycle in phases 0 to 8
  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
    end else if (take) begin
      power <= power_start;
    end else begin
      power <= power_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prbs <= 1'b0;
    end else if (cell_active && slot_phase == 4'd9) begin
      prbs <= ^power;
    end
  end

endmodule
