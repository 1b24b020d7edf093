module carrier_tracker
  import busselton_mer_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        fe_valid,
  input  logic [12:0]                 fe_carrier,
  input  logic [13:0]                 fe_i,
  input  logic [13:0]                 fe_q,
  input  logic [1:0]                  cfg_mode,
  input  logic                        cfg_enable,
  input  logic [3:0]                  cfg_segment,
  input  logic                        cfg_list_ready,
  input  logic [PARAM_WIDTH-1:0]      use_param,
  input  logic                        frame_locked,
  input  logic [7:0]                  frame_symbol_next,
  input  logic                        table_request,
  input  logic                        table_write,
  input  logic [9:0]                  table_address,
  input  logic [15:0]                 table_write_data,
  output logic                        table_done,
  output logic [15:0]                 table_read_data,
  output logic                        slot_start,
  output logic [3:0]                  slot_phase,
  output logic                        cell_valid,
  output logic [13:0]                 cell_i,
  output logic [13:0]                 cell_q,
  output cell_tag_t                   cell_tag,
  output logic [PARAM_WIDTH-1:0]      symbol_param,
  output logic [12:0]                 segment_differential,
  output logic [31:0]                 bin_count,
  output logic [31:0]                 symbol_count,
  output logic [12:0]                 count_data,
  output logic [9:0]                  count_sp,
  output logic [9:0]                  count_cp,
  output logic [9:0]                  count_tmcc,
  output logic [9:0]                  count_ac1,
  output logic [9:0]                  count_ac2,
  output logic                        sp_locked,
  output logic [1:0]                  sp_phase,
  output logic                        hold,
  output logic                        event_input_error,
  output logic                        event_map_error,
  output logic                        event_list_stale
);

  localparam logic [9:0] LIST_START  = 10'd384;
  localparam logic [2:0] LIST_END    = 3'd7;
  localparam logic [3:0] LAST_PHASE  = 4'd10;
  localparam logic [1:0] GROUP_NONE  = 2'd3;


  // slot counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= '0;
      slot_start <= 1'b1;
    end else begin
      slot_phase <= (slot_phase == LAST_PHASE) ? 4'd0 : slot_phase + 4'd1;
      slot_start <= slot_phase == LAST_PHASE;
    end
  end

  logic [1:0]  mode;
  logic [12:0] last_carrier;
  logic [8:0]  data_per_segment;

  always_comb begin
    mode = (cfg_mode == 2'd0) ? 2'd1 : cfg_mode;
    case (mode)
      2'd2: begin
        last_carrier     = 13'd2808;
        data_per_segment = 9'd192;
      end
      2'd3: begin
        last_carrier     = 13'd5616;
        data_per_segment = 9'd384;
      end
      default: begin
        last_carrier     = 13'd1404;
        data_per_segment = 9'd96;
      end
    endcase
  end

  // input register and overrun check
  logic [3:0] gap;
  logic       overrun;
  logic       accept;
  logic       input_clk;

  logic [12:0] bin_carrier;
  logic [13:0] bin_i;
  logic [13:0] bin_q;
  logic        pending;
  logic        take;

  assign overrun = fe_valid && gap != 4'd11;
  assign accept  = fe_valid && cfg_enable && !overrun;
  assign take    = pending && slot_phase == LAST_PHASE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 4'd11;
    end else if (fe_valid) begin
      gap <= 4'd1;
    end else if (gap != 4'd11) begin
      gap <= gap + 4'd1;
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_carrier <= '0;
      bin_i       <= '0;
      bin_q       <= '0;
    end else begin
      bin_carrier <= fe_carrier;
      bin_i       <= fe_i;
      bin_q       <= fe_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (accept) begin
      pending <= 1'b1;
    end else if (take) begin
      pending <= 1'b0;
    end
  end

  // the first bin after reset or enable starts a symbol
  logic fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else if (!cfg_enable) begin
      fresh <= 1'b1;
    end else if (take) begin
      fresh <= 1'b0;
    end
  end

  // bin decode ahead of the slot boundary
  logic        start_next;
  logic        sequence_next;
  logic [12:0] scaled_carrier;
  logic [3:0]  position_next;
  logic [3:0]  segment_next;
  logic [8:0]  data_index;
  logic [8:0]  data_index_next;

  logic [12:0] cell_carrier;
  logic [3:0]  cell_segment;
  logic        cell_first;
  logic        cell_last;
  logic        cell_fresh;
  logic        cell_active;

  always_comb begin
    start_next    = fresh || bin_carrier < cell_carrier;
    sequence_next = !start_next && bin_carrier != cell_carrier + 13'd1;

    case (mode)
      2'd2:    scaled_carrier = {1'b0, bin_carrier[12:1]};
      2'd3:    scaled_carrier = {2'b0, bin_carrier[12:2]};
      default: scaled_carrier = bin_carrier;
    endcase

    position_next = 4'd0;
    for (int position = 1; position <= 13; position++) begin
      if (scaled_carrier >= 13'(108 * position)) begin
        position_next = 4'(position);
      end
    end
    segment_next = segment_number(position_next);

    if (start_next || segment_next != cell_segment) begin
      data_index_next = '0;
    end else begin
      data_index_next = data_index;
    end
  end

  logic cell_clk;

  clock_gate u_cell_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (cell_clk)
  );

  always_ff @(posedge cell_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_carrier <= '0;
      cell_i       <= '0;
      cell_q       <= '0;
      cell_segment <= NO_SEGMENT;
      cell_first   <= 1'b0;
      cell_last    <= 1'b0;
      cell_fresh   <= 1'b0;
    end else begin
      cell_carrier <= bin_carrier;
      cell_i       <= bin_i;
      cell_q       <= bin_q;
      cell_segment <= segment_next;
      cell_first   <= start_next;
      cell_last    <= bin_carrier == last_carrier;
      cell_fresh   <= fresh;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_active <= 1'b0;
    end else if (slot_phase == LAST_PHASE) begin
      cell_active <= pending;
    end
  end

  // The symbol inputs are taken in phase 0 of the first slot, not at the slot boundary, because
  // tmcc_ac updates them on the edge that takes the last carrier, which can be that boundary.
  logic                   symbol_load;
  logic                   symbol_clk;
  logic [3:0]             symbol_segment;
  logic [7:0]             symbol_frame_symbol;
  logic                   symbol_frame_locked;
  logic                   symbol_restart;

  assign symbol_load = cell_active && cell_first && slot_phase == 4'd0;

  clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (symbol_load),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_segment      <= '0;
      symbol_frame_symbol <= '0;
      symbol_frame_locked <= 1'b0;
      symbol_restart      <= 1'b0;
    end else begin
      symbol_segment      <= cfg_segment;
      symbol_frame_symbol <= frame_symbol_next;
      symbol_frame_locked <= frame_locked;
      symbol_restart      <= use_param != symbol_param || cfg_segment != symbol_segment
                          || !cfg_list_ready || hold || cell_fresh;
    end
  end

  // hold turns on at a symbol start without LIST_READY, or when the segment types change
  logic differential_changed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold             <= 1'b0;
      event_list_stale <= 1'b0;
    end else begin
      event_list_stale <= cell_active && cell_first && slot_phase == 4'd1 && differential_changed;
      if (symbol_load) begin
        hold <= !cfg_list_ready;
      end else if (cell_active && cell_first && slot_phase == 4'd1 && differential_changed) begin
        hold <= 1'b1;
      end
    end
  end

  // layers, groups and segment types
  logic       cell_differential;
  logic [1:0] cell_group;
  logic [3:0] cell_rank;
  logic [3:0] cell_group_size;
  logic [1:0] select_group;
  logic [3:0] select_rank;
  logic [4:0] select_length;
  logic [2:0] select_mod;
  logic [3:0] target_rank;
  logic [1:0] target_layer;

  carrier_tracker_layers u_layers (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .mode                 (mode),
    .param_next           (use_param),
    .param                (symbol_param),
    .load_ends            (symbol_load),
    .load_bases           (cell_active && cell_first && slot_phase == 4'd1),
    .load_cell            (cell_active && slot_phase == 4'd2),
    .load_select          (cell_active && cell_first && slot_phase == 4'd3),
    .segment              (cell_segment),
    .selected             (symbol_segment),
    .rank_query           (target_rank),
    .segment_differential (segment_differential),
    .differential_changed (differential_changed),
    .cell_differential    (cell_differential),
    .cell_group           (cell_group),
    .cell_rank            (cell_rank),
    .cell_group_size      (cell_group_size),
    .select_group         (select_group),
    .select_rank          (select_rank),
    .select_length        (select_length),
    .select_mod           (select_mod),
    .rank_layer           (target_layer)
  );

  // table store: T(r) in phase 0, list entry in phase 1, firmware in phase 2
  logic        store_enable;
  logic        store_write;
  logic [9:0]  store_address;
  logic [15:0] store_data;
  logic [15:0] store_word;
  logic        table_served;
  logic        serve;
  logic [1:0]  firmware_stage;
  logic        data_clk;

  logic [9:0]  list_pointer;
  logic        list_end;
  logic        list_closed;
  logic [9:0]  list_base;
  logic        list_restart;

  // the list is read in every slot, so entries below the carrier are passed one per slot after a jump
  assign list_restart = cell_active && cell_first;
  assign list_closed  = list_end && !list_restart;
  assign list_base    = list_restart ? LIST_START : list_pointer;
  assign serve        = table_request && !table_served && slot_phase == 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_enable  <= 1'b0;
      store_write   <= 1'b0;
      store_address <= '0;
    end else begin
      store_enable <= take || (slot_phase == 4'd0 && !list_closed) || serve;
      store_write  <= serve && table_write;
      if (take) begin
        store_address <= {1'b0, data_index_next};
      end else if (slot_phase == 4'd0) begin
        store_address <= list_base;
      end else if (serve) begin
        store_address <= table_address;
      end
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (serve && table_write),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_data <= '0;
    end else begin
      store_data <= table_write_data;
    end
  end

  sram_1024x16 u_table (
    .clk        (clk),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_data),
    .write_mask (16'hffff),
    .read_data  (store_word)
  );

  // the read register holds T(r) in phase 2, the list entry in phase 3 and firmware data in phase 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read_data <= '0;
    end else begin
      table_read_data <= store_word;
    end
  end

  // a request is served once and must drop before the next is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_served   <= 1'b0;
      firmware_stage <= '0;
      table_done     <= 1'b0;
    end else begin
      if (!table_request) begin
        table_served <= 1'b0;
      end else if (serve) begin
        table_served <= 1'b1;
      end
      firmware_stage <= {firmware_stage[0], serve};
      table_done     <= firmware_stage[1];
    end
  end

  // classification in phase 3
  logic [12:0] entry_carrier;
  logic [2:0]  entry_class;
  logic        entry_live;
  logic        entry_hit;
  logic        consume;
  logic        listed;
  logic [1:0]  symbol_phase;
  logic        pilot_site;
  logic        scattered;
  logic [2:0]  kind_next;
  logic        is_data;
  logic        index_in_range;
  logic        map_error_next;
  logic        map_error_seen;

  function automatic logic [1:0] residue_add(input logic [1:0] left, input logic [1:0] right);
    logic [2:0] sum;
    sum = 3'(left) + 3'(right);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // base-4 digits are each congruent to their value mod 3
  function automatic logic multiple_of_three(input logic [12:0] value);
    logic [13:0] padded;
    logic [1:0]  digit;
    logic [1:0]  residue;
    padded  = {1'b0, value};
    residue = 2'd0;
    for (int pair = 0; pair < 7; pair++) begin
      digit   = padded[2 * pair +: 2];
      digit   = (digit == 2'd3) ? 2'd0 : digit;
      residue = residue_add(residue, digit);
    end
    return residue == 2'd0;
  endfunction

  always_comb begin
    entry_carrier = table_read_data[12:0];
    entry_class   = table_read_data[15:13];
    entry_live    = !list_closed && entry_class != LIST_END;
    entry_hit     = entry_carrier == cell_carrier;
    consume       = entry_live && entry_carrier <= cell_carrier;
    listed        = entry_live && entry_hit && entry_class >= 3'd1 && entry_class <= 3'd4;

    symbol_phase = symbol_frame_locked ? symbol_frame_symbol[1:0] : sp_phase;
    pilot_site   = multiple_of_three(cell_carrier) && cell_carrier[1:0] == 2'd0 - symbol_phase;
    scattered    = cell_segment != NO_SEGMENT && !cell_differential && pilot_site;

    if (listed) begin
      kind_next = entry_class + 3'd1;
    end else if (scattered) begin
      kind_next = CLASS_SP;
    end else begin
      kind_next = CLASS_DATA;
    end

    is_data        = kind_next == CLASS_DATA;
    index_in_range = data_index < data_per_segment;
    map_error_next = is_data && cell_segment != NO_SEGMENT && !index_in_range;
  end

  logic       class_clk;
  logic [2:0] cell_kind;
  logic       cell_mapped;

  clock_gate u_class_gate (
    .clk         (clk),
    .enable      (cell_active && slot_phase == 4'd3),
    .test_enable (scan_en),
    .gated_clk   (class_clk)
  );

  always_ff @(posedge class_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_kind      <= CLASS_DATA;
      cell_mapped    <= 1'b0;
      map_error_seen <= 1'b0;
    end else begin
      cell_kind      <= kind_next;
      cell_mapped    <= is_data && index_in_range && cell_group != GROUP_NONE;
      map_error_seen <= (map_error_seen && !cell_first) || map_error_next;
    end
  end

  // list position, in every slot that read an entry
  logic list_clk;

  clock_gate u_list_gate (
    .clk         (clk),
    .enable      (slot_phase == 4'd3 && !list_closed),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_pointer <= LIST_START;
      list_end     <= 1'b0;
    end else begin
      list_pointer <= list_base + 10'(consume);
      list_end     <= entry_class == LIST_END || (consume && list_base == 10'd1023);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_input_error <= 1'b0;
      event_map_error   <= 1'b0;
    end else begin
      event_input_error <= (overrun && cfg_enable) || (take && sequence_next);
      event_map_error   <= cell_active && slot_phase == 4'd3 && map_error_next
                        && !(map_error_seen && !cell_first);
    end
  end

  // data index within the segment
  logic index_clk;

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (take || (cell_active && slot_phase == 4'd3 && is_data)),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_index <= '0;
    end else if (take) begin
      data_index <= data_index_next;
    end else begin
      data_index <= data_index + 9'd1;
    end
  end

  // scattered-pilot phase search
  carrier_tracker_search u_search (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .slot_phase  (slot_phase),
    .cell_active (cell_active),
    .cell_first  (cell_first),
    .candidate   (multiple_of_three(cell_carrier) && cell_segment != NO_SEGMENT && !cell_differential),
    .carrier_low (cell_carrier[1:0]),
    .cell_i      (cell_i),
    .cell_q      (cell_q),
    .sp_phase    (sp_phase),
    .sp_locked   (sp_locked)
  );

  // pilot reference bit
  logic prbs;

  carrier_tracker_prbs u_prbs (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .slot_phase  (slot_phase),
    .take        (take),
    .cell_active (cell_active),
    .carrier_top (bin_carrier[12:9]),
    .carrier_low (cell_carrier[8:0]),
    .prbs        (prbs)
  );

  // deinterleaver address
  logic        table_valid;
  logic [12:0] address;

  carrier_tracker_mapper u_mapper (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .slot_phase  (slot_phase),
    .cell_active (cell_active),
    .mode        (mode),
    .table_entry (table_read_data[8:0]),
    .segment     (cell_segment),
    .rank        (cell_rank),
    .group_size  (cell_group_size),
    .table_valid (table_valid),
    .target_rank (target_rank),
    .address     (address)
  );

  // class counts of the symbol, copied at the next symbol start
  logic [12:0] running_data;
  logic [4:0][9:0] running_other;
  logic [4:0][9:0] count_other;
  logic        running_data_clk;
  logic        count_clk;
  logic        count_phase;

  assign count_phase = cell_active && slot_phase == 4'd3;

  clock_gate u_running_data_gate (
    .clk         (clk),
    .enable      (count_phase && (cell_first || is_data)),
    .test_enable (scan_en),
    .gated_clk   (running_data_clk)
  );

  always_ff @(posedge running_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      running_data <= '0;
    end else if (cell_first) begin
      running_data <= 13'(is_data);
    end else begin
      running_data <= running_data + 13'd1;
    end
  end

  for (genvar kind = 1; kind <= 5; kind++) begin : g_running
    logic       running_clk;
    logic       match;
    logic [9:0] running;

    assign match = kind_next == 3'(kind);

    clock_gate u_running_gate (
      .clk         (clk),
      .enable      (count_phase && (cell_first || match)),
      .test_enable (scan_en),
      .gated_clk   (running_clk)
    );

    always_ff @(posedge running_clk or negedge rst_n) begin
      if (!rst_n) begin
        running <= '0;
      end else if (cell_first) begin
        running <= 10'(match);
      end else begin
        running <= running + 10'd1;
      end
    end

    assign running_other[kind - 1] = running;
  end

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_phase && cell_first),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_data  <= '0;
      count_other <= '0;
    end else begin
      count_data  <= running_data;
      count_other <= running_other;
    end
  end

  assign count_sp   = count_other[0];
  assign count_cp   = count_other[1];
  assign count_tmcc = count_other[2];
  assign count_ac1  = count_other[3];
  assign count_ac2  = count_other[4];

  // bin and symbol counters
  logic bin_clk;
  logic symbol_count_clk;

  clock_gate u_bin_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (bin_clk)
  );

  always_ff @(posedge bin_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_count <= '0;
    end else begin
      bin_count <= bin_count + 32'd1;
    end
  end

  clock_gate u_symbol_count_gate (
    .clk         (clk),
    .enable      (take && start_next),
    .test_enable (scan_en),
    .gated_clk   (symbol_count_clk)
  );

  always_ff @(posedge symbol_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= '0;
    end else begin
      symbol_count <= symbol_count + 32'd1;
    end
  end

  // cell output in phase 10
  logic [1:0] cell_layer;
  logic       cell_stored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid  <= 1'b0;
      cell_layer  <= 2'd3;
      cell_stored <= 1'b0;
    end else begin
      cell_valid <= cell_active && slot_phase == 4'd9;
      if (cell_active && slot_phase == 4'd9) begin
        cell_layer  <= (cell_mapped && table_valid) ? target_layer : 2'd3;
        cell_stored <= cell_mapped && table_valid && cell_group == select_group;
      end
    end
  end

  always_comb begin
    cell_tag.carrier       = cell_carrier;
    cell_tag.kind          = cell_kind;
    cell_tag.prbs          = prbs;
    cell_tag.first         = cell_first;
    cell_tag.last          = cell_last;
    cell_tag.segment       = cell_segment;
    cell_tag.differential  = cell_differential;
    cell_tag.layer         = cell_layer;
    cell_tag.stored        = cell_stored;
    cell_tag.address       = address;
    cell_tag.frame_symbol  = symbol_frame_symbol;
    cell_tag.frame_locked  = symbol_frame_locked;
    cell_tag.hold          = hold;
    cell_tag.restart       = symbol_restart;
    cell_tag.select_rank   = select_rank;
    cell_tag.select_length = select_length;
    cell_tag.select_mod    = select_mod;
  end

endmodule
