package acu_pkg;

  // sizes
  localparam int LANES = 8;
  localparam int WIDTH = 32;
  localparam int ADDR_WIDTH = 11;
  localparam int TAG_WIDTH = 6;
  localparam int LANE_BITS = 3;
  localparam int BANK_BITS = 3;
  localparam int ROW_BITS = 7;
  localparam int WORDS_PER_BANK = 256;

  // operations
  localparam logic [3:0] OP_ADD = 4'd0;
  localparam logic [3:0] OP_SMIN = 4'd1;
  localparam logic [3:0] OP_SMAX = 4'd2;
  localparam logic [3:0] OP_UMIN = 4'd3;
  localparam logic [3:0] OP_UMAX = 4'd4;
  localparam logic [3:0] OP_AND = 4'd5;
  localparam logic [3:0] OP_OR = 4'd6;
  localparam logic [3:0] OP_XOR = 4'd7;
  localparam logic [3:0] OP_XCHG = 4'd8;

  // command types
  localparam logic [2:0] CMD_MODE = 3'd0;
  localparam logic [2:0] CMD_WINDOW_READ = 3'd1;
  localparam logic [2:0] CMD_WINDOW_WRITE = 3'd2;
  localparam logic [2:0] CMD_COUNTER_READ = 3'd3;
  localparam logic [2:0] CMD_COUNTER_CLEAR = 3'd4;
  localparam logic [2:0] CMD_STATUS_CLEAR = 3'd5;

  // address mapping
  function automatic logic [ADDR_WIDTH-1:0] reduce_address(logic [ADDR_WIDTH-1:0] address, int num_banks);
    if (num_banks == 8)
      return address;
    return ADDR_WIDTH'(int'(address) % (WORDS_PER_BANK * num_banks));
  endfunction

  function automatic logic [BANK_BITS-1:0] bank_of(logic [ADDR_WIDTH-1:0] address, int num_banks);
    if (num_banks == 8)
      return address[3:1];
    return BANK_BITS'(int'(address[ADDR_WIDTH-1:1]) % num_banks);
  endfunction

  function automatic logic [ROW_BITS-1:0] bank_row_of(logic [ADDR_WIDTH-1:0] address, int num_banks);
    if (num_banks == 8)
      return address[10:4];
    return ROW_BITS'(int'(address[ADDR_WIDTH-1:1]) / num_banks);
  endfunction

endpackage
