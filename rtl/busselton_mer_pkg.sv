package busselton_mer_pkg;

  // carrier classes
  localparam logic [2:0] CLASS_DATA = 3'd0;
  localparam logic [2:0] CLASS_SP   = 3'd1;
  localparam logic [2:0] CLASS_CP   = 3'd2;
  localparam logic [2:0] CLASS_TMCC = 3'd3;
  localparam logic [2:0] CLASS_AC1  = 3'd4;
  localparam logic [2:0] CLASS_AC2  = 3'd5;

  // parameter word, as PARAM_IN_USE
  localparam int PARAM_WIDTH = 31;

  // everything a cell carries besides its value; the symbol fields are valid with first
  typedef struct packed {
    logic [12:0] carrier;
    logic [2:0]  kind;
    logic        prbs;
    logic        first;
    logic        last;
    logic [3:0]  segment;
    logic        differential;
    logic [1:0]  layer;
    logic        stored;
    logic [12:0] address;
    logic [7:0]  frame_symbol;
    logic        frame_locked;
    logic        hold;
    logic        restart;
    logic [3:0]  select_rank;
    logic [4:0]  select_length;
    logic [2:0]  select_mod;
  } cell_tag_t;

endpackage
