module acu_request
  import acu_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 fabric_rst,
  input  logic                                 scan_en,
  input  logic                                 req_valid,
  output logic                                 req_ready,
  input  logic [2:0]                           req_opcode,
  input  logic [TAG_WIDTH-1:0]                 req_tag,
  input  logic [LANES-1:0]                     req_lane_valid,
  input  logic [LANES*ADDR_WIDTH-1:0]          req_lane_addr,
  input  logic [LANES*WIDTH-1:0]               req_lane_data,
  input  logic                                 ret_credit,
  input  logic                                 enable,
  input  logic [31:0]                          opmap,
  input  logic                                 drain,
  input  logic                                 hold,
  input  logic                                 hold_next,
  output logic                                 i_valid,
  output logic [3:0]                           i_op,
  output logic [TAG_WIDTH-1:0]                 i_tag,
  output logic [LANES-1:0]                     i_lane_valid,
  output logic [LANES-1:0][ADDR_WIDTH-1:0]     i_addr,
  output logic [LANES-1:0][WIDTH-1:0]          i_data,
  output logic                                 accept,
  output logic [3:0]                           accept_lanes,
  output logic                                 credit_stall,
  output logic                                 credit_overflow,
  output logic                                 busy
);

  logic transfer;
  logic advance;
  logic i_clk;
  logic [3:0] credit_delay;
  logic credit_in;
  logic [5:0] credits;
  logic [5:0] credits_next;
  logic [5:0] credits_if_idle;
  logic [5:0] credits_if_transfer;
  logic credits_full;
  logic credit_dropped;
  logic available_if_idle;
  logic available_if_transfer;
  logic credit_available;
  logic [3:0] lane_count;
  logic ready;

  assign transfer = req_valid & req_ready;
  assign advance = !hold;

  // beat capture
  acu_clock_gate u_i_gate (
    .clk(clk),
    .enable(transfer),
    .test_enable(scan_en),
    .gated_clk(i_clk)
  );

  always_ff @(posedge i_clk) begin
    i_op <= opmap[4*req_opcode +: 4];
    i_tag <= req_tag;
    i_lane_valid <= req_lane_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      i_addr[lane] <= reduce_address(req_lane_addr[ADDR_WIDTH*lane +: ADDR_WIDTH], NUM_BANKS);
      i_data[lane] <= req_lane_data[WIDTH*lane +: WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      i_valid <= 1'b0;
    else if (advance)
      i_valid <= transfer;
  end

  assign busy = i_valid;

  // return credits
  // The credit flops have no reset and one more stage than the reset synchronizer, so a credit
  // returned in the first cycle after rst_core_n rises reaches the counter after its reset ends.
  always_ff @(posedge clk) begin
    credit_delay <= {credit_delay[2:0], ret_credit};
  end

  assign credit_in = credit_delay[3];
  assign credits_full = credits == 6'd63;
  assign credit_dropped = credit_in & !transfer & credits_full;

  // Both outcomes of a transfer are formed from registers first, because req_valid arrives
  // 380 ps into the cycle.
  assign credits_if_idle = (credit_in & !credits_full) ? credits + 6'd1 : credits;
  assign credits_if_transfer = credit_in ? credits : credits - 6'd1;
  assign credits_next = transfer ? credits_if_transfer : credits_if_idle;

  always_ff @(posedge clk) begin
    if (rst)
      credits <= '0;
    else
      credits <= credits_next;
  end

  // admission
  assign available_if_idle = credit_in | (credits != '0);
  assign available_if_transfer = credit_in ? (credits != '0) : (credits != 6'd1);
  assign credit_available = transfer ? available_if_transfer : available_if_idle;

  // fabric_rst clears ENABLE and loads the reset OPMAP at the next edge, so admission closes at that
  // same edge: no beat is taken once the reset map is in force
  always_ff @(posedge clk) begin
    if (rst)
      ready <= 1'b0;
    else
      ready <= enable & !fabric_rst & !drain & credit_available & !hold_next;
  end

  // the register alone would stay high for the first cycle of a reset and
  // take a beat that the reset then drops
  assign req_ready = ready & !rst;

  // events
  always_comb begin
    lane_count = '0;
    for (int lane = 0; lane < LANES; lane++)
      lane_count = lane_count + 4'(req_lane_valid[lane]);
  end

  assign accept = transfer;
  assign accept_lanes = transfer ? lane_count : '0;
  assign credit_stall = req_valid & enable & !drain & !hold & (credits == '0);
  assign credit_overflow = credit_dropped;

endmodule
