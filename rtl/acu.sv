module acu
  import acu_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                          clk_core,
  input  logic                          rst_core_n,
  input  logic                          req_valid,
  output logic                          req_ready,
  input  logic [2:0]                    req_opcode,
  input  logic [TAG_WIDTH-1:0]          req_tag,
  input  logic [LANES-1:0]              req_lane_valid,
  input  logic [LANES*ADDR_WIDTH-1:0]   req_lane_addr,
  input  logic [LANES*WIDTH-1:0]        req_lane_data,
  output logic                          ret_valid,
  output logic [TAG_WIDTH-1:0]          ret_tag,
  output logic [LANES-1:0]              ret_lane_valid,
  output logic [LANES*WIDTH-1:0]        ret_lane_data,
  input  logic                          ret_credit,
  input  logic                          hclk,
  input  logic                          hresetn,
  input  logic                          hsel,
  input  logic [11:0]                   haddr,
  input  logic [1:0]                    htrans,
  input  logic                          hwrite,
  input  logic [2:0]                    hsize,
  input  logic [WIDTH-1:0]              hwdata,
  input  logic                          hready,
  output logic [WIDTH-1:0]              hrdata,
  output logic                          hreadyout,
  output logic                          hresp,
  input  logic                          scan_en,
  input  logic [16:0]                   scan_in,
  output logic [16:0]                   scan_out
);

  logic rst;
  logic fabric_rst;

  logic advance;
  logic hold;
  logic hold_next;
  logic pipeline_empty;

  logic i_valid;
  logic [3:0] i_op;
  logic [TAG_WIDTH-1:0] i_tag;
  logic [LANES-1:0] i_lane_valid;
  logic [LANES-1:0][ADDR_WIDTH-1:0] i_addr;
  logic [LANES-1:0][WIDTH-1:0] i_data;
  logic accept;
  logic [3:0] accept_lanes;
  logic credit_stall;
  logic credit_overflow;
  logic request_busy;

  logic s3_valid;
  logic [3:0] s3_op;
  logic [TAG_WIDTH-1:0] s3_tag;
  logic [LANES-1:0] s3_lane_valid;
  logic [LANES-1:0] s3_active;
  logic [LANES-1:0][ADDR_WIDTH-1:0] s3_addr;
  logic [LANES-1:0][LANE_BITS-1:0] s3_lane;
  logic [LANES-1:0][WIDTH-1:0] s3_data;
  logic sorter_busy;

  logic c3_valid;
  logic [3:0] c3_op;
  logic [TAG_WIDTH-1:0] c3_tag;
  logic [LANES-1:0] c3_lane_valid;
  logic [LANES-1:0] c3_active;
  logic [LANES-1:0] c3_lead;
  logic [LANES-1:0] c3_seg_end;
  logic [LANES-1:0] c3_word;
  logic [LANES-1:0][BANK_BITS-1:0] c3_bank;
  logic [LANES-1:0][ROW_BITS-1:0] c3_row;
  logic [LANES-1:0][LANE_BITS-1:0] c3_slot;
  logic [LANES-1:0][LANE_BITS-1:0] c3_lane;
  logic [LANES-1:0][WIDTH-1:0] c3_incl;
  logic [3:0] c3_cycles;
  logic scan_busy;

  logic [NUM_BANKS-1:0] issue_valid;
  logic [3:0] issue_op;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0] issue_row;
  logic [NUM_BANKS-1:0][1:0] issue_enable;
  logic [NUM_BANKS-1:0][1:0][WIDTH-1:0] issue_operand;
  logic [NUM_BANKS-1:0][1:0][LANES-1:0] issue_lanes;
  logic [NUM_BANKS-1:0] issue_window;
  logic retire_valid;
  logic [3:0] retire_op;
  logic [TAG_WIDTH-1:0] retire_tag;
  logic [LANES-1:0] retire_lane_valid;
  logic [LANES-1:0] retire_active;
  logic [LANES-1:0] retire_lead;
  logic [LANES-1:0][LANE_BITS-1:0] retire_lane;
  logic [LANES-1:0][WIDTH-1:0] retire_prefix;
  logic [3:0] row_updates;
  logic conflict;
  logic dispatch_busy;

  logic [NUM_BANKS-1:0] b2_valid;
  logic [NUM_BANKS-1:0][1:0][LANES-1:0] b2_lanes;
  logic [NUM_BANKS-1:0][1:0][WIDTH-1:0] b2_old;
  logic [NUM_BANKS-1:0] b2_window;
  logic [NUM_BANKS-1:0] bank_busy;

  logic return_busy;

  logic enable;
  logic [WIDTH-1:0] opmap;
  logic drain;
  logic window_issue;
  logic [BANK_BITS-1:0] window_bank;
  logic [ROW_BITS-1:0] window_row;
  logic window_word;
  logic window_write;
  logic [WIDTH-1:0] window_data;

  logic cmd_req;
  logic [2:0] cmd_type;
  logic [ADDR_WIDTH-1:0] cmd_addr;
  logic [WIDTH-1:0] cmd_data;
  logic cmd_ack;
  logic [WIDTH-1:0] rsp_data;
  logic core_in_reset;
  logic core_idle;
  logic credit_overflow_flag;

  // resets into the core clock
  acu_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n_in(rst_core_n),
    .rst(rst)
  );

  acu_reset_sync u_fabric_reset (
    .clk(clk_core),
    .rst_n_in(hresetn),
    .rst(fabric_rst)
  );

  // pipeline control
  assign advance = !hold;
  assign pipeline_empty = !(request_busy | sorter_busy | scan_busy | dispatch_busy | (|bank_busy) | return_busy);

  // front stages
  acu_request #(
    .NUM_BANKS(NUM_BANKS)
  ) u_request (
    .clk(clk_core),
    .rst(rst),
    .fabric_rst(fabric_rst),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_opcode(req_opcode),
    .req_tag(req_tag),
    .req_lane_valid(req_lane_valid),
    .req_lane_addr(req_lane_addr),
    .req_lane_data(req_lane_data),
    .ret_credit(ret_credit),
    .enable(enable),
    .opmap(opmap),
    .drain(drain),
    .hold(hold),
    .hold_next(hold_next),
    .i_valid(i_valid),
    .i_op(i_op),
    .i_tag(i_tag),
    .i_lane_valid(i_lane_valid),
    .i_addr(i_addr),
    .i_data(i_data),
    .accept(accept),
    .accept_lanes(accept_lanes),
    .credit_stall(credit_stall),
    .credit_overflow(credit_overflow),
    .busy(request_busy)
  );

  acu_sorter u_sorter (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .advance(advance),
    .i_valid(i_valid),
    .i_op(i_op),
    .i_tag(i_tag),
    .i_lane_valid(i_lane_valid),
    .i_addr(i_addr),
    .i_data(i_data),
    .s3_valid(s3_valid),
    .s3_op(s3_op),
    .s3_tag(s3_tag),
    .s3_lane_valid(s3_lane_valid),
    .s3_active(s3_active),
    .s3_addr(s3_addr),
    .s3_lane(s3_lane),
    .s3_data(s3_data),
    .busy(sorter_busy)
  );

  acu_scan #(
    .NUM_BANKS(NUM_BANKS)
  ) u_scan (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .advance(advance),
    .s3_valid(s3_valid),
    .s3_op(s3_op),
    .s3_tag(s3_tag),
    .s3_lane_valid(s3_lane_valid),
    .s3_active(s3_active),
    .s3_addr(s3_addr),
    .s3_lane(s3_lane),
    .s3_data(s3_data),
    .c3_valid(c3_valid),
    .c3_op(c3_op),
    .c3_tag(c3_tag),
    .c3_lane_valid(c3_lane_valid),
    .c3_active(c3_active),
    .c3_lead(c3_lead),
    .c3_seg_end(c3_seg_end),
    .c3_word(c3_word),
    .c3_bank(c3_bank),
    .c3_row(c3_row),
    .c3_slot(c3_slot),
    .c3_lane(c3_lane),
    .c3_incl(c3_incl),
    .c3_cycles(c3_cycles),
    .busy(scan_busy)
  );

  // dispatch and banks
  acu_dispatch #(
    .NUM_BANKS(NUM_BANKS)
  ) u_dispatch (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .c3_valid(c3_valid),
    .c3_op(c3_op),
    .c3_tag(c3_tag),
    .c3_lane_valid(c3_lane_valid),
    .c3_active(c3_active),
    .c3_lead(c3_lead),
    .c3_seg_end(c3_seg_end),
    .c3_word(c3_word),
    .c3_bank(c3_bank),
    .c3_row(c3_row),
    .c3_slot(c3_slot),
    .c3_lane(c3_lane),
    .c3_incl(c3_incl),
    .c3_cycles(c3_cycles),
    .window_issue(window_issue),
    .window_bank(window_bank),
    .window_row(window_row),
    .window_word(window_word),
    .window_write(window_write),
    .window_data(window_data),
    .hold(hold),
    .hold_next(hold_next),
    .issue_valid(issue_valid),
    .issue_op(issue_op),
    .issue_row(issue_row),
    .issue_enable(issue_enable),
    .issue_operand(issue_operand),
    .issue_lanes(issue_lanes),
    .issue_window(issue_window),
    .retire_valid(retire_valid),
    .retire_op(retire_op),
    .retire_tag(retire_tag),
    .retire_lane_valid(retire_lane_valid),
    .retire_active(retire_active),
    .retire_lead(retire_lead),
    .retire_lane(retire_lane),
    .retire_prefix(retire_prefix),
    .row_updates(row_updates),
    .conflict(conflict),
    .busy(dispatch_busy)
  );

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    acu_bank u_bank (
      .clk(clk_core),
      .rst(rst),
      .scan_en(scan_en),
      .issue_valid(issue_valid[bank]),
      .issue_op(issue_op),
      .issue_row(issue_row[bank]),
      .issue_enable(issue_enable[bank]),
      .issue_operand(issue_operand[bank]),
      .issue_lanes(issue_lanes[bank]),
      .issue_window(issue_window[bank]),
      .b2_valid(b2_valid[bank]),
      .b2_lanes(b2_lanes[bank]),
      .b2_old(b2_old[bank]),
      .b2_window(b2_window[bank]),
      .busy(bank_busy[bank])
    );
  end

  // return stages
  acu_return #(
    .NUM_BANKS(NUM_BANKS)
  ) u_return (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .retire_valid(retire_valid),
    .retire_op(retire_op),
    .retire_tag(retire_tag),
    .retire_lane_valid(retire_lane_valid),
    .retire_active(retire_active),
    .retire_lead(retire_lead),
    .retire_lane(retire_lane),
    .retire_prefix(retire_prefix),
    .b2_valid(b2_valid),
    .b2_lanes(b2_lanes),
    .b2_old(b2_old),
    .ret_valid(ret_valid),
    .ret_tag(ret_tag),
    .ret_lane_valid(ret_lane_valid),
    .ret_lane_data(ret_lane_data),
    .busy(return_busy)
  );

  // mode, window and counters on the core side
  acu_command #(
    .NUM_BANKS(NUM_BANKS)
  ) u_command (
    .clk(clk_core),
    .rst(rst),
    .fabric_rst(fabric_rst),
    .scan_en(scan_en),
    .cmd_req(cmd_req),
    .cmd_type(cmd_type),
    .cmd_addr(cmd_addr),
    .cmd_data(cmd_data),
    .pipeline_empty(pipeline_empty),
    .b2_window(b2_window),
    .b2_old(b2_old),
    .accept(accept),
    .accept_lanes(accept_lanes),
    .row_updates(row_updates),
    .conflict(conflict),
    .credit_stall(credit_stall),
    .credit_overflow(credit_overflow),
    .cmd_ack(cmd_ack),
    .rsp_data(rsp_data),
    .core_in_reset(core_in_reset),
    .core_idle(core_idle),
    .credit_overflow_flag(credit_overflow_flag),
    .enable(enable),
    .opmap(opmap),
    .drain(drain),
    .window_issue(window_issue),
    .window_bank(window_bank),
    .window_row(window_row),
    .window_word(window_word),
    .window_write(window_write),
    .window_data(window_data)
  );

  // fabric side
  acu_ahb u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .cmd_ack(cmd_ack),
    .rsp_data(rsp_data),
    .core_in_reset(core_in_reset),
    .core_idle(core_idle),
    .credit_overflow_flag(credit_overflow_flag),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .cmd_req(cmd_req),
    .cmd_type(cmd_type),
    .cmd_addr(cmd_addr),
    .cmd_data(cmd_data)
  );

  // scan chains are stitched in layout
  assign scan_out = '0;

endmodule
