module busselton_mer #(
  parameter int INTERP_TAPS = 10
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

  import busselton_mer_pkg::*;

  // resets
  logic core_rst_n;
  logic axi_rst_n;

  reset_sync u_rst_core (
    .clk          (clk),
    .reset_n      (rst_n),
    .scan_mode    (scan_mode),
    .sync_reset_n (core_rst_n)
  );

  reset_sync u_rst_axi (
    .clk          (s_axi_aclk),
    .reset_n      (s_axi_aresetn),
    .scan_mode    (scan_mode),
    .sync_reset_n (axi_rst_n)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // clock gates open while the core is in reset, so that every gated register
  // takes its reset value on a clock edge too; a simulator that sees the
  // asynchronous reset only by its falling edge misses a reset held from time zero
  logic gate_open;

  assign gate_open = scan_en | ~core_rst_n;

  // configuration
  logic [1:0]                     cfg_mode;
  logic                           cfg_enable;
  logic [3:0]                     cfg_segment;
  logic                           cfg_list_ready;
  logic                           cfg_param_force;
  logic [PARAM_WIDTH-1:0]         cfg_param_forced;
  logic [3:0]                     cfg_smooth_shift;
  logic [3:0]                     cfg_tmcc_shift;
  logic [3:0]                     cfg_ac_segment;
  logic [15:0]                    cfg_mer_window;
  logic                           mer_start;
  logic [2*INTERP_TAPS*10-1:0]    cfg_coefficients;

  // slot
  logic       slot_start;
  logic [3:0] slot_phase;

  // tracker to pilot unit and tmcc
  logic        cell_valid;
  logic [13:0] cell_i;
  logic [13:0] cell_q;
  cell_tag_t   cell_tag;

  // pilot unit to equalizer
  logic        pilot_valid;
  logic [13:0] pilot_i;
  logic [13:0] pilot_q;
  cell_tag_t   pilot_tag;

  // equalizer to mer and frequency deinterleaver
  logic        eq_valid;
  logic [15:0] eq_i;
  logic [15:0] eq_q;
  cell_tag_t   eq_tag;

  // frequency to time deinterleaver
  logic       fdi_valid;
  logic [7:0] fdi_i;
  logic [7:0] fdi_q;
  logic [8:0] fdi_index;
  logic       fdi_first;
  logic       fdi_frame;
  logic       fdi_restart;
  logic [4:0] fdi_length;
  logic [2:0] fdi_mod;

  // interpolation; the estimate holds the whole tap sum of 10-bit coefficients
  localparam int ESTIMATE_WIDTH = 17 + $clog2(INTERP_TAPS + 1);

  logic                      interp_request;
  logic [12:0]               interp_carrier;
  logic                      interp_valid;
  logic [ESTIMATE_WIDTH-1:0] interp_estimate_i;
  logic [ESTIMATE_WIDTH-1:0] interp_estimate_q;
  logic [4:0]                interp_scale;
  logic        history_read;
  logic [9:0]  history_address;
  logic [63:0] history_data;

  // parameters and frame
  logic [PARAM_WIDTH-1:0] use_param;
  logic [PARAM_WIDTH-1:0] symbol_param;
  logic [12:0]            segment_differential;
  logic                   frame_locked;
  logic [7:0]             frame_symbol_next;

  // firmware windows
  logic        table_request;
  logic        table_write;
  logic [9:0]  table_address;
  logic [15:0] table_write_data;
  logic        table_done;
  logic [15:0] table_read_data;
  logic        sum_request;
  logic [12:0] sum_address;
  logic        sum_done;
  logic [31:0] sum_read_data;

  // status
  logic [31:0]  bin_count;
  logic [31:0]  symbol_count;
  logic [12:0]  count_data;
  logic [9:0]   count_sp;
  logic [9:0]   count_cp;
  logic [9:0]   count_tmcc;
  logic [9:0]   count_ac1;
  logic [9:0]   count_ac2;
  logic         sp_locked;
  logic [1:0]   sp_phase;
  logic         hold;
  logic [101:0] tmcc_info;
  logic [3:0]   tmcc_countdown;
  logic         tmcc_next_valid;
  logic [15:0]  parity_good_count;
  logic [15:0]  parity_bad_count;
  logic [7:0]   ac_bits;
  logic [3:0]   ac_count;
  logic         mer_busy;
  logic [2:0]   layer_dqpsk;
  logic [143:0] layer_error;
  logic [143:0] layer_reference;
  logic [95:0]  layer_cells;
  logic         tdi_filled;

  // interrupt events, one-cycle pulses
  logic event_mer_done;
  logic event_lock_change;
  logic event_parity_error;
  logic event_param_switch;
  logic event_list_stale;
  logic event_input_error;
  logic event_map_error;

  carrier_tracker u_tracker (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (gate_open),
    .fe_valid             (fe_valid),
    .fe_carrier           (fe_carrier),
    .fe_i                 (fe_i),
    .fe_q                 (fe_q),
    .cfg_mode             (cfg_mode),
    .cfg_enable           (cfg_enable),
    .cfg_segment          (cfg_segment),
    .cfg_list_ready       (cfg_list_ready),
    .use_param            (use_param),
    .frame_locked         (frame_locked),
    .frame_symbol_next    (frame_symbol_next),
    .table_request        (table_request),
    .table_write          (table_write),
    .table_address        (table_address),
    .table_write_data     (table_write_data),
    .table_done           (table_done),
    .table_read_data      (table_read_data),
    .slot_start           (slot_start),
    .slot_phase           (slot_phase),
    .cell_valid           (cell_valid),
    .cell_i               (cell_i),
    .cell_q               (cell_q),
    .cell_tag             (cell_tag),
    .symbol_param         (symbol_param),
    .segment_differential (segment_differential),
    .bin_count            (bin_count),
    .symbol_count         (symbol_count),
    .count_data           (count_data),
    .count_sp             (count_sp),
    .count_cp             (count_cp),
    .count_tmcc           (count_tmcc),
    .count_ac1            (count_ac1),
    .count_ac2            (count_ac2),
    .sp_locked            (sp_locked),
    .sp_phase             (sp_phase),
    .hold                 (hold),
    .event_input_error    (event_input_error),
    .event_map_error      (event_map_error),
    .event_list_stale     (event_list_stale)
  );

  pilot_unit u_pilot (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (gate_open),
    .slot_start       (slot_start),
    .slot_phase       (slot_phase),
    .cfg_mode         (cfg_mode),
    .cfg_smooth_shift (cfg_smooth_shift),
    .cell_valid       (cell_valid),
    .cell_i           (cell_i),
    .cell_q           (cell_q),
    .cell_tag         (cell_tag),
    .pilot_valid      (pilot_valid),
    .pilot_i          (pilot_i),
    .pilot_q          (pilot_q),
    .pilot_tag        (pilot_tag),
    .history_read     (history_read),
    .history_address  (history_address),
    .history_data     (history_data)
  );

  interpolator #(
    .INTERP_TAPS    (INTERP_TAPS),
    .ESTIMATE_WIDTH (ESTIMATE_WIDTH)
  ) u_interp (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (gate_open),
    .slot_start           (slot_start),
    .slot_phase           (slot_phase),
    .cfg_mode             (cfg_mode),
    .cfg_coefficients     (cfg_coefficients),
    .segment_differential (segment_differential),
    .interp_request       (interp_request),
    .interp_carrier       (interp_carrier),
    .interp_valid         (interp_valid),
    .interp_estimate_i    (interp_estimate_i),
    .interp_estimate_q    (interp_estimate_q),
    .interp_scale         (interp_scale),
    .history_read         (history_read),
    .history_address      (history_address),
    .history_data         (history_data)
  );

  equalizer #(
    .INTERP_TAPS    (INTERP_TAPS),
    .ESTIMATE_WIDTH (ESTIMATE_WIDTH)
  ) u_equalizer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (gate_open),
    .slot_start        (slot_start),
    .slot_phase        (slot_phase),
    .cfg_mode          (cfg_mode),
    .pilot_valid       (pilot_valid),
    .pilot_i           (pilot_i),
    .pilot_q           (pilot_q),
    .pilot_tag         (pilot_tag),
    .interp_request    (interp_request),
    .interp_carrier    (interp_carrier),
    .interp_valid      (interp_valid),
    .interp_estimate_i (interp_estimate_i),
    .interp_estimate_q (interp_estimate_q),
    .interp_scale      (interp_scale),
    .eq_valid          (eq_valid),
    .eq_i              (eq_i),
    .eq_q              (eq_q),
    .eq_tag            (eq_tag)
  );

  tmcc_ac u_tmcc (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (gate_open),
    .slot_start         (slot_start),
    .slot_phase         (slot_phase),
    .cfg_mode           (cfg_mode),
    .cfg_tmcc_shift     (cfg_tmcc_shift),
    .cfg_ac_segment     (cfg_ac_segment),
    .cfg_param_force    (cfg_param_force),
    .cfg_param_forced   (cfg_param_forced),
    .cell_valid         (cell_valid),
    .cell_i             (cell_i),
    .cell_q             (cell_q),
    .cell_tag           (cell_tag),
    .frame_locked       (frame_locked),
    .frame_symbol_next  (frame_symbol_next),
    .use_param          (use_param),
    .tmcc_info          (tmcc_info),
    .tmcc_countdown     (tmcc_countdown),
    .tmcc_next_valid    (tmcc_next_valid),
    .parity_good_count  (parity_good_count),
    .parity_bad_count   (parity_bad_count),
    .ac_bits            (ac_bits),
    .ac_count           (ac_count),
    .event_lock_change  (event_lock_change),
    .event_parity_error (event_parity_error),
    .event_param_switch (event_param_switch)
  );

  mer_unit u_mer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (gate_open),
    .slot_start      (slot_start),
    .slot_phase      (slot_phase),
    .use_param       (use_param),
    .symbol_param    (symbol_param),
    .cell_valid      (cell_valid),
    .cell_first      (cell_tag.first),
    .cfg_mer_window  (cfg_mer_window),
    .mer_start       (mer_start),
    .eq_valid        (eq_valid),
    .eq_i            (eq_i),
    .eq_q            (eq_q),
    .eq_tag          (eq_tag),
    .sum_request     (sum_request),
    .sum_address     (sum_address),
    .sum_done        (sum_done),
    .sum_read_data   (sum_read_data),
    .mer_busy        (mer_busy),
    .layer_dqpsk     (layer_dqpsk),
    .layer_error     (layer_error),
    .layer_reference (layer_reference),
    .layer_cells     (layer_cells),
    .event_mer_done  (event_mer_done)
  );

  freq_deinterleaver u_fdi (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (gate_open),
    .slot_start  (slot_start),
    .slot_phase  (slot_phase),
    .cfg_mode    (cfg_mode),
    .eq_valid    (eq_valid),
    .eq_i        (eq_i),
    .eq_q        (eq_q),
    .eq_tag      (eq_tag),
    .fdi_valid   (fdi_valid),
    .fdi_i       (fdi_i),
    .fdi_q       (fdi_q),
    .fdi_index   (fdi_index),
    .fdi_first   (fdi_first),
    .fdi_frame   (fdi_frame),
    .fdi_restart (fdi_restart),
    .fdi_length  (fdi_length),
    .fdi_mod     (fdi_mod)
  );

  time_deinterleaver u_tdi (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (gate_open),
    .slot_start  (slot_start),
    .slot_phase  (slot_phase),
    .cfg_mode    (cfg_mode),
    .fdi_valid   (fdi_valid),
    .fdi_i       (fdi_i),
    .fdi_q       (fdi_q),
    .fdi_index   (fdi_index),
    .fdi_first   (fdi_first),
    .fdi_frame   (fdi_frame),
    .fdi_restart (fdi_restart),
    .fdi_length  (fdi_length),
    .fdi_mod     (fdi_mod),
    .dm_valid    (dm_valid),
    .dm_first    (dm_first),
    .dm_frame    (dm_frame),
    .dm_mod      (dm_mod),
    .dm_i        (dm_i),
    .dm_q        (dm_q),
    .tdi_filled  (tdi_filled)
  );

  axi_regs #(
    .INTERP_TAPS (INTERP_TAPS)
  ) u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .s_axi_aclk         (s_axi_aclk),
    .s_axi_rst_n        (axi_rst_n),
    .scan_en            (scan_en),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .irq                (irq),
    .cfg_mode           (cfg_mode),
    .cfg_enable         (cfg_enable),
    .cfg_segment        (cfg_segment),
    .cfg_list_ready     (cfg_list_ready),
    .cfg_param_force    (cfg_param_force),
    .cfg_param_forced   (cfg_param_forced),
    .cfg_smooth_shift   (cfg_smooth_shift),
    .cfg_tmcc_shift     (cfg_tmcc_shift),
    .cfg_ac_segment     (cfg_ac_segment),
    .cfg_mer_window     (cfg_mer_window),
    .mer_start          (mer_start),
    .cfg_coefficients   (cfg_coefficients),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_done         (table_done),
    .table_read_data    (table_read_data),
    .sum_request        (sum_request),
    .sum_address        (sum_address),
    .sum_done           (sum_done),
    .sum_read_data      (sum_read_data),
    .frame_locked       (frame_locked),
    .frame_symbol_next  (frame_symbol_next),
    .use_param          (use_param),
    .bin_count          (bin_count),
    .symbol_count       (symbol_count),
    .count_data         (count_data),
    .count_sp           (count_sp),
    .count_cp           (count_cp),
    .count_tmcc         (count_tmcc),
    .count_ac1          (count_ac1),
    .count_ac2          (count_ac2),
    .sp_locked          (sp_locked),
    .sp_phase           (sp_phase),
    .hold               (hold),
    .tmcc_info          (tmcc_info),
    .tmcc_countdown     (tmcc_countdown),
    .tmcc_next_valid    (tmcc_next_valid),
    .parity_good_count  (parity_good_count),
    .parity_bad_count   (parity_bad_count),
    .ac_bits            (ac_bits),
    .ac_count           (ac_count),
    .mer_busy           (mer_busy),
    .layer_dqpsk        (layer_dqpsk),
    .layer_error        (layer_error),
    .layer_reference    (layer_reference),
    .layer_cells        (layer_cells),
    .tdi_filled         (tdi_filled),
    .event_mer_done     (event_mer_done),
    .event_lock_change  (event_lock_change),
    .event_parity_error (event_parity_error),
    .event_param_switch (event_param_switch),
    .event_list_stale   (event_list_stale),
    .event_input_error  (event_input_error),
    .event_map_error    (event_map_error)
  );

endmodule
