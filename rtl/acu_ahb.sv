module acu_ahb
  import acu_pkg::*;
(
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  scan_en,
  input  logic                  hsel,
  input  logic [11:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [WIDTH-1:0]      hwdata,
  input  logic                  hready,
  input  logic                  cmd_ack,
  input  logic [WIDTH-1:0]      rsp_data,
  input  logic                  core_in_reset,
  input  logic                  core_idle,
  input  logic                  credit_overflow_flag,
  output logic [WIDTH-1:0]      hrdata,
  output logic                  hreadyout,
  output logic                  hresp,
  output logic                  cmd_req,
  output logic [2:0]            cmd_type,
  output logic [ADDR_WIDTH-1:0] cmd_addr,
  output logic [WIDTH-1:0]      cmd_data
);

  // register offsets, in words
  localparam logic [3:0] REG_CTRL = 4'h0;
  localparam logic [3:0] REG_STATUS = 4'h1;
  localparam logic [3:0] REG_OPMAP = 4'h2;
  localparam logic [3:0] REG_COUNTER_CLEAR = 4'h3;
  localparam logic [3:0] REG_WINDOW_ADDR = 4'h4;
  localparam logic [3:0] REG_WINDOW_DATA = 4'h5;
  localparam logic [3:0] REG_BEATS = 4'h8;
  localparam logic [3:0] REG_CREDIT_STALL_CYCLES = 4'hc;

  localparam logic [WIDTH-1:0] OPMAP_RESET = 32'h7654_3210;

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_DECIDE,
    BUS_WAIT,
    BUS_COMMAND,
    BUS_ERROR_FIRST,
    BUS_ERROR_LAST
  } bus_state_t;

  bus_state_t bus_state;
  bus_state_t bus_next;

  logic ack_sync;
  logic in_reset_sync;
  logic idle_sync;
  logic overflow_sync;

  logic accept;
  logic [3:0] offset;
  logic counter_offset;
  logic mapped;
  logic address_error;
  logic needs_core;

  logic data_valid;
  logic data_write;
  logic [3:0] data_offset;
  logic data_counter;

  logic enable;
  logic count_enable;
  logic [WIDTH-1:0] opmap;
  logic [ADDR_WIDTH-1:0] window_address;
  logic opmap_legal;
  logic decide_write;
  logic refused;
  logic nothing_to_do;

  logic channel_release;
  logic channel_failed;
  logic channel_idle;
  logic channel_done;
  logic reload_pending;
  logic reload_due;
  logic in_reset_seen;
  logic reload_start;
  logic software_start;
  logic command_start;
  logic [2:0] software_type;
  logic [2:0] command_type;
  logic payload_clk;
  logic response_clk;
  logic [WIDTH-1:0] response;

  // synchronizers from the core
  acu_sync u_ack_sync (
    .clk(hclk),
    .d(cmd_ack),
    .q(ack_sync)
  );

  acu_sync u_in_reset_sync (
    .clk(hclk),
    .d(core_in_reset),
    .q(in_reset_sync)
  );

  acu_sync u_idle_sync (
    .clk(hclk),
    .d(core_idle),
    .q(idle_sync)
  );

  acu_sync u_overflow_sync (
    .clk(hclk),
    .d(credit_overflow_flag),
    .q(overflow_sync)
  );

  // address phase decode
  assign accept = hsel & hready & ((htrans == TRANS_NONSEQ) | (htrans == TRANS_SEQ));
  assign offset = haddr[5:2];
  assign counter_offset = (offset >= REG_BEATS) & (offset <= REG_CREDIT_STALL_CYCLES);
  assign mapped = (haddr[11:6] == '0) & ((offset <= REG_WINDOW_DATA) | counter_offset);
  assign address_error = (hsize != 3'd2) | (haddr[1:0] != 2'b00) | !mapped | (hwrite & counter_offset);
  assign needs_core = hwrite ? (offset != REG_WINDOW_ADDR) : ((offset == REG_WINDOW_DATA) | counter_offset);

  always_ff @(posedge hclk) begin
    if (!hresetn)
      data_valid <= 1'b0;
    else if (hready)
      data_valid <= accept;
  end

  always_ff @(posedge hclk) begin
    if (hready) begin
      data_write <= hwrite;
      data_offset <= offset;
    end
  end

  assign data_counter = data_offset[3];

  // transfer state
  always_comb begin
    opmap_legal = 1'b1;
    for (int field = 0; field < 8; field++) begin
      if (hwdata[4*field +: 4] > OP_XCHG)
        opmap_legal = 1'b0;
    end
  end

  assign decide_write = (bus_state == BUS_DECIDE) & data_write;
  assign refused = (data_offset == REG_OPMAP) & !opmap_legal;
  assign nothing_to_do = ((data_offset == REG_STATUS) & !hwdata[2]) | ((data_offset == REG_COUNTER_CLEAR) & !hwdata[0]);

  always_comb begin
    bus_next = bus_state;
    case (bus_state)
      BUS_IDLE, BUS_ERROR_LAST: begin
        if (accept & address_error)
          bus_next = BUS_ERROR_FIRST;
        else if (accept & needs_core)
          bus_next = BUS_DECIDE;
        else
          bus_next = BUS_IDLE;
      end
      BUS_DECIDE: begin
        if (data_write & refused)
          bus_next = BUS_ERROR_FIRST;
        else if (data_write & nothing_to_do)
          bus_next = BUS_IDLE;
        else
          bus_next = BUS_WAIT;
      end
      BUS_WAIT: begin
        if (in_reset_sync)
          bus_next = BUS_ERROR_FIRST;
        else if (software_start)
          bus_next = BUS_COMMAND;
      end
      BUS_COMMAND: begin
        if (channel_done)
          bus_next = channel_failed ? BUS_ERROR_FIRST : BUS_IDLE;
      end
      BUS_ERROR_FIRST:
        bus_next = BUS_ERROR_LAST;
      default:
        bus_next = BUS_IDLE;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn)
      bus_state <= BUS_IDLE;
    else
      bus_state <= bus_next;
  end

  assign hreadyout = (bus_state == BUS_IDLE) | (bus_state == BUS_ERROR_LAST);
  assign hresp = (bus_state == BUS_ERROR_FIRST) | (bus_state == BUS_ERROR_LAST);

  // fabric registers
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      enable <= 1'b0;
      count_enable <= 1'b0;
    end else if (decide_write & (data_offset == REG_CTRL)) begin
      enable <= hwdata[0];
      count_enable <= hwdata[1];
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn)
      opmap <= OPMAP_RESET;
    else if (decide_write & (data_offset == REG_OPMAP) & opmap_legal)
      opmap <= hwdata;
  end

  always_ff @(posedge hclk) begin
    if (!hresetn)
      window_address <= '0;
    else if ((bus_state == BUS_IDLE) & data_valid & data_write & (data_offset == REG_WINDOW_ADDR))
      window_address <= hwdata[ADDR_WIDTH-1:0];
  end

  // read data
  always_comb begin
    case (data_offset)
      REG_CTRL:
        hrdata = {30'd0, count_enable, enable};
      REG_STATUS:
        hrdata = {29'd0, overflow_sync, in_reset_sync, idle_sync};
      REG_OPMAP:
        hrdata = opmap;
      REG_WINDOW_ADDR:
        hrdata = {{(WIDTH-ADDR_WIDTH){1'b0}}, window_address};
      REG_WINDOW_DATA:
        hrdata = response;
      default:
        hrdata = data_counter ? response : '0;
    endcase
  end

  // command channel
  // The mode command that reloads the core goes first, after hresetn and whenever the core leaves
  // reset, so the core never opens admission with mode registers that the fabric did not send.
  assign channel_idle = !cmd_req & !channel_release;
  assign channel_done = channel_release & !ack_sync;
  // The reload is due from the cycle in which CORE_IN_RESET is seen to fall, so no transfer's command
  // can start in that cycle ahead of it.
  assign reload_due = reload_pending | (in_reset_seen & !in_reset_sync);
  assign reload_start = reload_due & channel_idle & !in_reset_sync;
  assign software_start = (bus_state == BUS_WAIT) & channel_idle & !reload_due & !in_reset_sync;
  assign command_start = reload_start | software_start;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reload_pending <= 1'b1;
      in_reset_seen <= 1'b0;
    end else begin
      reload_pending <= reload_due & !reload_start;
      in_reset_seen <= in_reset_sync;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      cmd_req <= 1'b0;
      channel_release <= 1'b0;
    end else if (command_start) begin
      cmd_req <= 1'b1;
    end else if (cmd_req & (ack_sync | in_reset_sync)) begin
      cmd_req <= 1'b0;
      channel_release <= 1'b1;
    end else if (channel_done) begin
      channel_release <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (cmd_req & (ack_sync | in_reset_sync))
      channel_failed <= !ack_sync;
  end

  always_comb begin
    if (!data_write)
      software_type = (data_offset == REG_WINDOW_DATA) ? CMD_WINDOW_READ : CMD_COUNTER_READ;
    else if (data_offset == REG_WINDOW_DATA)
      software_type = CMD_WINDOW_WRITE;
    else if (data_offset == REG_STATUS)
      software_type = CMD_STATUS_CLEAR;
    else if (data_offset == REG_COUNTER_CLEAR)
      software_type = CMD_COUNTER_CLEAR;
    else
      software_type = CMD_MODE;
  end

  assign command_type = software_start ? software_type : CMD_MODE;

  // command payload
  // No reset on these, so hresetn cannot change what a core still serving the request reads.
  acu_clock_gate u_payload_gate (
    .clk(hclk),
    .enable(command_start),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    cmd_type <= command_type;
    case (command_type)
      CMD_WINDOW_READ, CMD_WINDOW_WRITE:
        cmd_addr <= window_address;
      CMD_COUNTER_READ:
        cmd_addr <= {{(ADDR_WIDTH-3){1'b0}}, data_offset[2:0]};
      default:
        cmd_addr <= {{(ADDR_WIDTH-2){1'b0}}, count_enable, enable};
    endcase
    cmd_data <= (command_type == CMD_WINDOW_WRITE) ? hwdata : opmap;
  end

  // response from the core
  acu_clock_gate u_response_gate (
    .clk(hclk),
    .enable(cmd_req & ack_sync),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response <= rsp_data;
  end

endmodule
