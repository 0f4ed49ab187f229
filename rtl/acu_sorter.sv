module acu_sorter
  import acu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic                                 advance,
  input  logic                                 i_valid,
  input  logic [3:0]                           i_op,
  input  logic [TAG_WIDTH-1:0]                 i_tag,
  input  logic [LANES-1:0]                     i_lane_valid,
  input  logic [LANES-1:0][ADDR_WIDTH-1:0]     i_addr,
  input  logic [LANES-1:0][WIDTH-1:0]          i_data,
  output logic                                 s3_valid,
  output logic [3:0]                           s3_op,
  output logic [TAG_WIDTH-1:0]                 s3_tag,
  output logic [LANES-1:0]                     s3_lane_valid,
  output logic [LANES-1:0]                     s3_active,
  output logic [LANES-1:0][ADDR_WIDTH-1:0]     s3_addr,
  output logic [LANES-1:0][LANE_BITS-1:0]      s3_lane,
  output logic [LANES-1:0][WIDTH-1:0]          s3_data,
  output logic                                 busy
);

  localparam int PAIRS = LANES * (LANES - 1) / 2;

  function automatic int pair_index(int first, int second);
    return first * (2 * LANES - first - 1) / 2 + second - first - 1;
  endfunction

  logic s1_clk;
  logic s2_clk;
  logic s3_clk;

  logic s1_valid;
  logic [3:0] s1_op;
  logic [TAG_WIDTH-1:0] s1_tag;
  logic [LANES-1:0] s1_lane_valid;
  logic [LANES-1:0][ADDR_WIDTH-1:0] s1_addr;
  logic [LANES-1:0][WIDTH-1:0] s1_data;
  logic [PAIRS-1:0] s1_later_first;

  logic s2_valid;
  logic [3:0] s2_op;
  logic [TAG_WIDTH-1:0] s2_tag;
  logic [LANES-1:0] s2_lane_valid;
  logic [LANES-1:0][ADDR_WIDTH-1:0] s2_addr;
  logic [LANES-1:0][WIDTH-1:0] s2_data;
  logic [LANES-1:0][LANES-1:0] s2_select;

  logic [LANES-1:0][ADDR_WIDTH:0] key;
  logic [PAIRS-1:0] later_first;
  logic [LANES-1:0][LANE_BITS-1:0] rank;
  logic [LANES-1:0][LANES-1:0] select;
  logic [LANES-1:0] sorted_active;
  logic [LANES-1:0][ADDR_WIDTH-1:0] sorted_addr;
  logic [LANES-1:0][LANE_BITS-1:0] sorted_lane;
  logic [LANES-1:0][WIDTH-1:0] sorted_data;

  // pairwise compares
  // A set top key bit puts inactive lanes behind every active lane.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_key
    assign key[lane] = {!i_lane_valid[lane], i_addr[lane]};
  end

  for (genvar first = 0; first < LANES - 1; first++) begin : g_first
    for (genvar second = first + 1; second < LANES; second++) begin : g_second
      assign later_first[pair_index(first, second)] = key[second] < key[first];
    end
  end

  acu_clock_gate u_s1_gate (
    .clk(clk),
    .enable(advance & i_valid),
    .test_enable(scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_op <= i_op;
    s1_tag <= i_tag;
    s1_lane_valid <= i_lane_valid;
    s1_addr <= i_addr;
    s1_data <= i_data;
    s1_later_first <= later_first;
  end

  // ranks
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rank[lane] = '0;
      for (int other = 0; other < lane; other++)
        rank[lane] = rank[lane] + LANE_BITS'(!s1_later_first[pair_index(other, lane)]);
      for (int other = lane + 1; other < LANES; other++)
        rank[lane] = rank[lane] + LANE_BITS'(s1_later_first[pair_index(lane, other)]);
    end
  end

  always_comb begin
    for (int position = 0; position < LANES; position++)
      for (int lane = 0; lane < LANES; lane++)
        select[position][lane] = rank[lane] == LANE_BITS'(position);
  end

  acu_clock_gate u_s2_gate (
    .clk(clk),
    .enable(advance & s1_valid),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_op <= s1_op;
    s2_tag <= s1_tag;
    s2_lane_valid <= s1_lane_valid;
    s2_addr <= s1_addr;
    s2_data <= s1_data;
    s2_select <= select;
  end

  // lane crossbar
  always_comb begin
    for (int position = 0; position < LANES; position++) begin
      sorted_active[position] = 1'b0;
      sorted_addr[position] = '0;
      sorted_lane[position] = '0;
      sorted_data[position] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        sorted_active[position] = sorted_active[position] | (s2_select[position][lane] & s2_lane_valid[lane]);
        sorted_addr[position] = sorted_addr[position] | ({ADDR_WIDTH{s2_select[position][lane]}} & s2_addr[lane]);
        sorted_lane[position] = sorted_lane[position] | ({LANE_BITS{s2_select[position][lane]}} & LANE_BITS'(lane));
        sorted_data[position] = sorted_data[position] | ({WIDTH{s2_select[position][lane]}} & s2_data[lane]);
      end
    end
  end

  acu_clock_gate u_s3_gate (
    .clk(clk),
    .enable(advance & s2_valid),
    .test_enable(scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_op <= s2_op;
    s3_tag <= s2_tag;
    s3_lane_valid <= s2_lane_valid;
    s3_active <= sorted_active;
    s3_addr <= sorted_addr;
    s3_lane <= sorted_lane;
    s3_data <= sorted_data;
  end

  // stage valids
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= i_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  assign busy = s1_valid | s2_valid | s3_valid;

endmodule
