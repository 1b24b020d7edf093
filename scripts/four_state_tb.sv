`timescale 1ns/10ps

module four_state_tb;

  localparam real CLK_HALF_NS = 5.593;
  localparam int SETTLE_CYCLES = 8;

  logic        clk = 1'b0;
  logic        s_axi_aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_axi_aresetn = 1'b0;

  logic        fe_valid = 1'b0;
  logic [12:0] fe_carrier = '0;
  logic [13:0] fe_i = '0;
  logic [13:0] fe_q = '0;
  wire         dm_valid;
  wire         dm_first;
  wire         dm_frame;
  wire  [2:0]  dm_mod;
  wire  [7:0]  dm_i;
  wire  [7:0]  dm_q;

  logic        s_axi_awvalid = 1'b0;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bready = 1'b0;
  logic        s_axi_arvalid = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_rready = 1'b0;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         irq;

  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  busselton_mer_ports dut (.*);

  // s_axi_aclk is clk divided by two, rising edges aligned
  always #(CLK_HALF_NS) clk = ~clk;
  always @(posedge clk) s_axi_aclk <= ~s_axi_aclk;

  // control outputs, checked mid-cycle while watching is on
  logic watching = 1'b0;
  int   checks = 0;
  int   unknowns = 0;

  task automatic check(input string name, input logic [7:0] value);
    checks++;
    if ((^value) === 1'bx) begin
      unknowns++;
      if (unknowns <= 20) $display("UNKNOWN %0t %s = %b", $time, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (watching) begin
      check("dm_valid", {7'd0, dm_valid});
      check("dm_first", {7'd0, dm_first});
      check("dm_frame", {7'd0, dm_frame});
      check("s_axi_awready", {7'd0, s_axi_awready});
      check("s_axi_wready", {7'd0, s_axi_wready});
      check("s_axi_bvalid", {7'd0, s_axi_bvalid});
      check("s_axi_arready", {7'd0, s_axi_arready});
      check("s_axi_rvalid", {7'd0, s_axi_rvalid});
      check("irq", {7'd0, irq});
      check("scan_out", scan_out);
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic axi_cycles(input int count);
    repeat (count) @(negedge s_axi_aclk);
  endtask

  task automatic release_reset(input string name);
    if (name == "rst_n") rst_n = 1'b1;
    else s_axi_aresetn = 1'b1;
    $display("RELEASE %0t %s", $time, name);
    core_cycles(SETTLE_CYCLES);
    watching = 1'b1;
  endtask

  task automatic assert_reset(input string name);
    watching = 1'b0;
    if (name == "rst_n") rst_n = 1'b0;
    else s_axi_aresetn = 1'b0;
    core_cycles(6);
  endtask

  task automatic read(input logic [15:0] address);
    int waited;
    axi_cycles(1);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    waited = 0;
    do begin
      @(posedge s_axi_aclk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < 200);
    @(negedge s_axi_aclk);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited < 200) begin
      @(negedge s_axi_aclk);
      waited++;
    end
    if (waited >= 200) begin
      $display("HUNG %0t read of %h had no answer after 200 cycles", $time, address);
    end else begin
      checks++;
      if ((^s_axi_rdata) === 1'bx || (^s_axi_rresp) === 1'bx) unknowns++;
      $display("READ %0t %h rdata %h rresp %b", $time, address, s_axi_rdata, s_axi_rresp);
      s_axi_rready = 1'b1;
      @(negedge s_axi_aclk);
      s_axi_rready = 1'b0;
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    core_cycles(10);
    release_reset("rst_n");
    release_reset("s_axi_aresetn");
    core_cycles(100);

    // ID, CONTROL, STATUS, IRQ_STATUS, IRQ_ENABLE, PILOT and MER_WINDOW
    read(16'h0000);
    read(16'h0004);
    read(16'h0008);
    read(16'h000C);
    read(16'h0010);
    read(16'h0014);
    read(16'h0018);

    // each domain's reset alone
    assert_reset("rst_n");
    release_reset("rst_n");
    core_cycles(100);
    read(16'h0004);

    assert_reset("s_axi_aresetn");
    release_reset("s_axi_aresetn");
    core_cycles(100);
    read(16'h0014);

    $display("CHECKED %0d UNKNOWN %0d", checks, unknowns);
    $finish;
  end

endmodule
