module axi_slave (
  input  logic        s_axi_aclk,
  input  logic        s_axi_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,
  input  logic        core_alive,
  input  logic        answer_done,
  input  logic [31:0] answer_data,
  input  logic        interrupt_pending,
  output logic        slave_alive,
  output logic        request,
  output logic        access_write,
  output logic [13:0] access_address,
  output logic [30:0] access_data,
  output logic [3:0]  access_strobe
);

  // own reset state, for the clk domain
  always_ff @(posedge s_axi_aclk or negedge s_axi_rst_n) begin
    if (!s_axi_rst_n) begin
      slave_alive <= 1'b0;
    end else begin
      slave_alive <= 1'b1;
    end
  end

  // The clk domain's reset clears the slave's view of it and the readys at once, because the
  // synchronizer would see core_alive fall only two edges later. The view leaves reset while
  // core_alive is still low, so it rises through the synchronizer. In scan mode both resets
  // are their raw pins.
  logic view_rst_n;

  assign view_rst_n = s_axi_rst_n & core_rst_n;

  // flags from the clk domain
  logic core_ready;
  logic done_seen;

  bit_sync u_sync_core (
    .clk      (s_axi_aclk),
    .rst_n    (view_rst_n),
    .data_in  (core_alive),
    .data_out (core_ready)
  );

  bit_sync u_sync_done (
    .clk      (s_axi_aclk),
    .rst_n    (s_axi_rst_n),
    .data_in  (answer_done),
    .data_out (done_seen)
  );

  bit_sync u_sync_irq (
    .clk      (s_axi_aclk),
    .rst_n    (s_axi_rst_n),
    .data_in  (interrupt_pending),
    .data_out (irq)
  );

  // arbitration
  logic idle;
  logic write_both;
  logic read_older;
  logic take_write;
  logic take_read;

  assign idle = !s_axi_awready && !s_axi_arready && !request && !s_axi_bvalid && !s_axi_rvalid;
  assign write_both = s_axi_awvalid && s_axi_wvalid;

  // a new request waits for the done flag of the previous one to fall
  assign take_write = idle && core_ready && !done_seen && write_both && !(s_axi_arvalid && read_older);
  assign take_read = idle && core_ready && !done_seen && s_axi_arvalid && !take_write;

  // a read that was waiting before the write became complete goes first
  always_ff @(posedge s_axi_aclk or negedge s_axi_rst_n) begin
    if (!s_axi_rst_n) begin
      read_older <= 1'b0;
    end else if (s_axi_arready) begin
      read_older <= 1'b0;
    end else if (s_axi_awready) begin
      read_older <= s_axi_arvalid;
    end else begin
      read_older <= s_axi_arvalid && (read_older || !write_both);
    end
  end

  // handshake and response
  logic answered;
  logic failed;
  logic slave_error;

  assign answered = request && done_seen;
  assign failed = request && !done_seen && !core_ready;

  always_ff @(posedge s_axi_aclk or negedge view_rst_n) begin
    if (!view_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= take_write;
      s_axi_arready <= take_read;
    end
  end

  always_ff @(posedge s_axi_aclk or negedge s_axi_rst_n) begin
    if (!s_axi_rst_n) begin
      request       <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      slave_error   <= 1'b0;
    end else begin
      if (s_axi_awready || s_axi_arready) begin
        request <= 1'b1;
      end else if (answered || failed) begin
        request <= 1'b0;
      end

      if (answered || failed) begin
        s_axi_bvalid <= access_write;
        s_axi_rvalid <= !access_write;
        slave_error  <= failed;
      end else begin
        s_axi_bvalid <= s_axi_bvalid && !s_axi_bready;
        s_axi_rvalid <= s_axi_rvalid && !s_axi_rready;
      end
    end
  end

  assign s_axi_wready = s_axi_awready;
  assign s_axi_bresp = {slave_error, 1'b0};
  assign s_axi_rresp = {slave_error, 1'b0};

  // held access, read by the clk domain while the request is open
  logic address_clk;
  logic data_clk;

  clock_gate u_gate_address (
    .clk         (s_axi_aclk),
    .enable      (s_axi_awready || s_axi_arready),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  clock_gate u_gate_data (
    .clk         (s_axi_aclk),
    .enable      (s_axi_awready),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // no register has bit 31 writable, and byte offsets are ignored
  logic [4:0] unused_bits;

  assign unused_bits = {s_axi_wdata[31], s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  always_ff @(posedge address_clk) begin
    access_write   <= s_axi_awready;
    access_address <= s_axi_awready ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];
  end

  always_ff @(posedge data_clk) begin
    access_data   <= s_axi_wdata[30:0];
    access_strobe <= s_axi_wstrb;
  end

  // read data, zero when the clk domain went into reset
  logic rdata_clk;

  clock_gate u_gate_rdata (
    .clk         (s_axi_aclk),
    .enable      ((answered || failed) && !access_write),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge s_axi_rst_n) begin
    if (!s_axi_rst_n) begin
      s_axi_rdata <= '0;
    end else begin
      s_axi_rdata <= done_seen ? answer_data : '0;
    end
  end

endmodule
