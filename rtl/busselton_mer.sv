module busselton_mer #(
  parameter int INTERP_TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fe_valid,
  input  logic [12:0] fe_carrier,
  input  logic [13:0] fe_i,
  input  logic [13:0] fe_q,

  output logic        dm_valid,
  output logic        dm_first,
  output logic        dm_frame,
  output logic [2:0]  dm_mod,
  output logic [7:0]  dm_i,
  output logic [7:0]  dm_q,

  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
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

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
