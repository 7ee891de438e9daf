package cgp_pkg;

  localparam int ADDR_BITS = 48;
  localparam int LINE_BITS = 42;
  localparam int INDEX_BITS = 9;
  localparam int ROW_BITS = 8;
  localparam int TAG_BITS = 12;
  localparam int SLOT_BITS = 31;
  localparam int REGION_BITS = LINE_BITS - SLOT_BITS;
  localparam int FOLD_BITS = 16;
  localparam int CONF_BITS = 3;
  localparam int WAYS = 4;
  localparam int DATA_BITS = 128;
  localparam int TAG_ROW_BITS = 64;
  localparam int RING_BITS = 48;
  localparam int REG_ADDR_BITS = 6;
  localparam int REG_DATA_BITS = 32;
  localparam int CREDITS = 8;

  localparam logic [1:0] EVENT_CALL = 2'd0;
  localparam logic [1:0] EVENT_RETURN = 2'd1;
  localparam logic [1:0] EVENT_REDIRECT = 2'd2;

  localparam logic [1:0] STATUS_REQUEST = 2'd0;
  localparam logic [1:0] STATUS_OK = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;
  localparam logic [1:0] STATUS_BUSY = 2'd3;

  localparam logic [31:0] BLOCK_ID = 32'h4347_5001;

  function automatic logic [INDEX_BITS-1:0] set_index(input logic [LINE_BITS-1:0] line);
    set_index = line[8:0] ^ line[17:9] ^ line[26:18] ^ line[35:27] ^ {3'b000, line[41:36]};
  endfunction

  function automatic logic [TAG_BITS-1:0] partial_tag(input logic [LINE_BITS-1:0] line);
    partial_tag = line[20:9] ^ line[32:21] ^ {3'b000, line[41:33]};
  endfunction

  function automatic logic [FOLD_BITS-1:0] return_fold(input logic [ADDR_BITS-1:0] address);
    return_fold = address[15:0] ^ address[31:16] ^ address[47:32];
  endfunction

endpackage
