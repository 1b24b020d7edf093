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

  // segment number at each position, low frequency first; 13 above the band
  localparam logic [3:0] NO_SEGMENT = 4'd13;

  function automatic logic [3:0] segment_number(input logic [3:0] position);
    case (position)
      4'd0:    return 4'd11;
      4'd1:    return 4'd9;
      4'd2:    return 4'd7;
      4'd3:    return 4'd5;
      4'd4:    return 4'd3;
      4'd5:    return 4'd1;
      4'd6:    return 4'd0;
      4'd7:    return 4'd2;
      4'd8:    return 4'd4;
      4'd9:    return 4'd6;
      4'd10:   return 4'd8;
      4'd11:   return 4'd10;
      4'd12:   return 4'd12;
      default: return NO_SEGMENT;
    endcase
  endfunction

  // quotient in the upper eleven bits, remainder in the lower two
  function automatic logic [12:0] divide_by_three(input logic [12:0] value);
    logic [1:0]  remainder;
    logic [2:0]  partial;
    logic [10:0] quotient;
    remainder = 2'd0;
    quotient = '0;
    for (int bit_index = 12; bit_index >= 0; bit_index--) begin
      partial = {remainder, value[bit_index]};
      if (bit_index < 11) begin
        quotient[bit_index] = (partial >= 3'd3);
      end
      remainder = (partial >= 3'd3) ? 2'(partial - 3'd3) : partial[1:0];
    end
    return {quotient, remainder};
  endfunction

  // everything a cell carries besides its value; the symbol fields are valid with first
  typedef struct packed {
    logic [12:0] carrier;
    logic [2:0]  kind;
    logic        prbs;
    logic        first;
    logic        last;
    logic [3:0]  segment;          // segment number, NO_SEGMENT above the band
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
