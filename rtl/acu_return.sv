module acu_return
  import acu_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic                                 retire_valid,
  input  logic [3:0]                           retire_op,
  input  logic [TAG_WIDTH-1:0]                 retire_tag,
  input  logic [LANES-1:0]                     retire_lane_valid,
  input  logic [LANES-1:0]                     retire_active,
  input  logic [LANES-1:0]                     retire_lead,
  input  logic [LANES-1:0][LANE_BITS-1:0]      retire_lane,
  input  logic [LANES-1:0][WIDTH-1:0]          retire_prefix,
  input  logic [NUM_BANKS-1:0]                 b2_valid,
  input  logic [NUM_BANKS-1:0][1:0][LANES-1:0] b2_lanes,
  input  logic [NUM_BANKS-1:0][1:0][WIDTH-1:0] b2_old,
  output logic                                 ret_valid,
  output logic [TAG_WIDTH-1:0]                 ret_tag,
  output logic [LANES-1:0]                     ret_lane_valid,
  output logic [LANES*WIDTH-1:0]               ret_lane_data,
  output logic                                 busy
);

  logic [LANES-1:0][WIDTH-1:0] r1_old;

  logic dl0_valid;
  logic [3:0] dl0_op;
  logic [TAG_WIDTH-1:0] dl0_tag;
  logic [LANES-1:0] dl0_lane_valid;
  logic [LANES-1:0] dl0_active;
  logic [LANES-1:1] dl0_lead;
  logic [LANES-1:0][LANE_BITS-1:0] dl0_lane;
  logic [LANES-1:1][WIDTH-1:0] dl0_prefix;

  logic dl1_valid;
  logic [3:0] dl1_op;
  logic [TAG_WIDTH-1:0] dl1_tag;
  logic [LANES-1:0] dl1_lane_valid;
  logic [LANES-1:0] dl1_active;
  logic [LANES-1:1] dl1_lead;
  logic [LANES-1:0][LANE_BITS-1:0] dl1_lane;
  logic [LANES-1:1][WIDTH-1:0] dl1_prefix;

  logic dl2_valid;
  logic [3:0] dl2_op;
  logic [TAG_WIDTH-1:0] dl2_tag;
  logic [LANES-1:0] dl2_lane_valid;
  logic [LANES-1:0] dl2_active;
  logic [LANES-1:1] dl2_lead;
  logic [LANES-1:0][LANE_BITS-1:0] dl2_lane;
  logic [LANES-1:1][WIDTH-1:0] dl2_prefix;

  logic dl3_valid;
  logic [3:0] dl3_op;
  logic [TAG_WIDTH-1:0] dl3_tag;
  logic [LANES-1:0] dl3_lane_valid;
  logic [LANES-1:0] dl3_active;
  logic [LANES-1:1] dl3_lead;
  logic [LANES-1:0][LANE_BITS-1:0] dl3_lane;
  logic [LANES-1:1][WIDTH-1:0] dl3_prefix;

  logic r2_valid;
  logic [TAG_WIDTH-1:0] r2_tag;
  logic [LANES-1:0] r2_lane_valid;
  logic [LANES-1:0][LANE_BITS-1:0] r2_lane;
  logic [LANES-1:0][WIDTH-1:0] r2_result;

  logic r3_valid;
  logic [TAG_WIDTH-1:0] r3_tag;
  logic [LANES-1:0] r3_lane_valid;
  logic [LANES-1:0][WIDTH-1:0] r3_data;

  logic dl0_clk;
  logic dl1_clk;
  logic dl2_clk;
  logic dl3_clk;
  logic r2_clk;
  logic r3_clk;
  logic [LANES-1:0] r1_clk;

  logic [LANES-1:0] collect;
  logic [LANES-1:0][WIDTH-1:0] collect_data;
  logic [LANES-1:1][WIDTH-1:0] combined;
  logic [LANES-1:0][WIDTH-1:0] result;
  logic [LANES-1:0][WIDTH-1:0] unsorted;

  // valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      dl0_valid <= 1'b0;
      dl1_valid <= 1'b0;
      dl2_valid <= 1'b0;
      dl3_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
    end else begin
      dl0_valid <= retire_valid;
      dl1_valid <= dl0_valid;
      dl2_valid <= dl1_valid;
      dl3_valid <= dl2_valid;
      r2_valid <= dl3_valid;
      r3_valid <= r2_valid;
    end
  end

  // r1 collector, one enable per sorted position
  always_comb begin
    for (int position = 0; position < LANES; position++) begin
      collect[position] = 1'b0;
      collect_data[position] = '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int word = 0; word < 2; word++) begin
          if (b2_valid[bank] && b2_lanes[bank][word][position]) begin
            collect[position] = 1'b1;
            collect_data[position] = collect_data[position] | b2_old[bank][word];
          end
        end
      end
    end
  end

  for (genvar position = 0; position < LANES; position++) begin : g_collect
    acu_clock_gate u_gate_r1 (
      .clk(clk),
      .enable(collect[position]),
      .test_enable(scan_en),
      .gated_clk(r1_clk[position])
    );

    always_ff @(posedge r1_clk[position]) begin
      r1_old[position] <= collect_data[position];
    end
  end

  // delay line, aligned with the last issue
  acu_clock_gate u_gate_dl0 (
    .clk(clk),
    .enable(retire_valid),
    .test_enable(scan_en),
    .gated_clk(dl0_clk)
  );

  acu_clock_gate u_gate_dl1 (
    .clk(clk),
    .enable(dl0_valid),
    .test_enable(scan_en),
    .gated_clk(dl1_clk)
  );

  acu_clock_gate u_gate_dl2 (
    .clk(clk),
    .enable(dl1_valid),
    .test_enable(scan_en),
    .gated_clk(dl2_clk)
  );

  acu_clock_gate u_gate_dl3 (
    .clk(clk),
    .enable(dl2_valid),
    .test_enable(scan_en),
    .gated_clk(dl3_clk)
  );

  always_ff @(posedge dl0_clk) begin
    dl0_op <= retire_op;
    dl0_tag <= retire_tag;
    dl0_lane_valid <= retire_lane_valid;
    dl0_active <= retire_active;
    dl0_lead <= retire_lead[LANES-1:1];
    dl0_lane <= retire_lane;
    dl0_prefix <= retire_prefix[LANES-1:1];
  end

  always_ff @(posedge dl1_clk) begin
    dl1_op <= dl0_op;
    dl1_tag <= dl0_tag;
    dl1_lane_valid <= dl0_lane_valid;
    dl1_active <= dl0_active;
    dl1_lead <= dl0_lead;
    dl1_lane <= dl0_lane;
    dl1_prefix <= dl0_prefix;
  end

  always_ff @(posedge dl2_clk) begin
    dl2_op <= dl1_op;
    dl2_tag <= dl1_tag;
    dl2_lane_valid <= dl1_lane_valid;
    dl2_active <= dl1_active;
    dl2_lead <= dl1_lead;
    dl2_lane <= dl1_lane;
    dl2_prefix <= dl1_prefix;
  end

  always_ff @(posedge dl3_clk) begin
    dl3_op <= dl2_op;
    dl3_tag <= dl2_tag;
    dl3_lane_valid <= dl2_lane_valid;
    dl3_active <= dl2_active;
    dl3_lead <= dl2_lead;
    dl3_lane <= dl2_lane;
    dl3_prefix <= dl2_prefix;
  end

  // r2 prefix applied
  // position 0 always leads its segment, so it needs neither a prefix nor an alu
  assign result[0] = dl3_active[0] ? r1_old[0] : '0;

  for (genvar position = 1; position < LANES; position++) begin : g_apply
    acu_alu u_alu (
      .op(dl3_op),
      .earlier(r1_old[position]),
      .later(dl3_prefix[position]),
      .result(combined[position])
    );

    always_comb begin
      if (!dl3_active[position]) begin
        result[position] = '0;
      end else if (dl3_lead[position]) begin
        result[position] = r1_old[position];
      end else begin
        result[position] = combined[position];
      end
    end
  end

  acu_clock_gate u_gate_r2 (
    .clk(clk),
    .enable(dl3_valid),
    .test_enable(scan_en),
    .gated_clk(r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_tag <= dl3_tag;
    r2_lane_valid <= dl3_lane_valid;
    r2_lane <= dl3_lane;
    r2_result <= result;
  end

  // r3 unsort to lane order
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      unsorted[lane] = '0;
      for (int position = 0; position < LANES; position++) begin
        if (r2_lane[position] == LANE_BITS'(lane)) begin
          unsorted[lane] = unsorted[lane] | r2_result[position];
        end
      end
    end
  end

  acu_clock_gate u_gate_r3 (
    .clk(clk),
    .enable(r2_valid),
    .test_enable(scan_en),
    .gated_clk(r3_clk)
  );

  always_ff @(posedge r3_clk) begin
    r3_tag <= r2_tag;
    r3_data <= unsorted;
  end

  // unlike the data beside them the lane valid bits take the reset, so ret_lane_valid is never unknown
  always_ff @(posedge clk) begin
    if (rst) begin
      r3_lane_valid <= '0;
    end else if (r2_valid) begin
      r3_lane_valid <= r2_lane_valid;
    end
  end

  assign ret_valid = r3_valid;
  assign ret_tag = r3_tag;
  assign ret_lane_valid = r3_lane_valid;
  assign ret_lane_data = r3_data;
  assign busy = dl0_valid || dl1_valid || dl2_valid || dl3_valid || r2_valid || r3_valid;

endmodule
