module carrier_tracker_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  slot_phase,
  input  logic        cell_active,
  input  logic        cell_first,
  input  logic        candidate,
  input  logic [1:0]  carrier_low,
  input  logic [13:0] cell_i,
  input  logic [13:0] cell_q,
  output logic [1:0]  sp_phase,
  output logic        sp_locked
);

  // amplitude sums by (k mod 12) / 3, which is (-k) mod 4 for k mod 3 = 0
  logic [3:0][22:0] phase_sum;
  logic [1:0]  select;
  logic [13:0] magnitude_i;
  logic [13:0] magnitude_q;
  logic [13:0] larger;
  logic [13:0] smaller;
  logic [14:0] amplitude;
  logic [22:0] accumulated;
  logic [22:0] total;

  always_comb begin
    select      = 2'd0 - carrier_low;
    magnitude_i = (cell_i ^ {14{cell_i[13]}}) + 14'(cell_i[13]);
    magnitude_q = (cell_q ^ {14{cell_q[13]}}) + 14'(cell_q[13]);
    larger      = (magnitude_i > magnitude_q) ? magnitude_i : magnitude_q;
    smaller     = (magnitude_i > magnitude_q) ? magnitude_q : magnitude_i;

    // max + min/2 stays within 12% of the amplitude at any angle, where |I| + |Q|
    // would let a QPSK cell at 45 degrees outweigh a pilot
    amplitude   = 15'(larger) + 15'(smaller >> 1);

    if (slot_phase == 4'd3 && cell_first) begin
      accumulated = '0;
    end else begin
      accumulated = phase_sum[select];
    end

    total = accumulated + 23'(amplitude);
  end

  for (genvar index = 0; index < 4; index++) begin : g_sum
    logic        sum_clk;
    logic        hit;
    logic        clear;
    logic [22:0] sum;

    assign hit   = candidate && select == 2'(index);
    assign clear = slot_phase == 4'd3 && cell_first;

    clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (cell_active && ((slot_phase == 4'd3 && hit) || clear)),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum <= '0;
      end else if (hit) begin
        sum <= total;
      end else begin
        sum <= '0;
      end
    end

    assign phase_sum[index] = sum;
  end

  // largest sum at the next symbol start, lowest phase on a tie
  logic        prefer_1;
  logic        prefer_3;
  logic [22:0] left;
  logic [22:0] right;
  logic [1:0]  measured;
  logic        agree;
  logic        contrary;
  logic        streak;
  logic        evaluate;
  logic        symbol_seen;

  always_comb begin
    left     = prefer_1 ? phase_sum[1] : phase_sum[0];
    right    = prefer_3 ? phase_sum[3] : phase_sum[2];
    measured = (right > left) ? {1'b1, prefer_3} : {1'b0, prefer_1};
    agree    = measured == sp_phase;
    contrary = sp_locked ? !agree : agree;
    evaluate = cell_active && cell_first && symbol_seen;
  end

  // only the first symbol after reset has no sums to evaluate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_seen <= 1'b0;
    end else if (cell_active && cell_first && slot_phase == 4'd1) begin
      symbol_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_1  <= 1'b0;
      prefer_3  <= 1'b0;
      sp_phase  <= '0;
      sp_locked <= 1'b0;
      streak    <= 1'b0;
    end else if (evaluate && slot_phase == 4'd0) begin
      prefer_1 <= phase_sum[1] > phase_sum[0];
      prefer_3 <= phase_sum[3] > phase_sum[2];
    end else if (evaluate && slot_phase == 4'd1) begin
      sp_phase <= measured + 2'd1;
      if (contrary && streak) begin
        sp_locked <= !sp_locked;
        streak    <= 1'b0;
      end else begin
        streak <= contrary;
      end
    end
  end

endmodule
