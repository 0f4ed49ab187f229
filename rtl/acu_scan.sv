module acu_scan
  import acu_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic                                 advance,
  input  logic                                 s3_valid,
  input  logic [3:0]                           s3_op,
  input  logic [TAG_WIDTH-1:0]                 s3_tag,
  input  logic [LANES-1:0]                     s3_lane_valid,
  input  logic [LANES-1:0]                     s3_active,
  input  logic [LANES-1:0][ADDR_WIDTH-1:0]     s3_addr,
  input  logic [LANES-1:0][LANE_BITS-1:0]      s3_lane,
  input  logic [LANES-1:0][WIDTH-1:0]          s3_data,
  output logic                                 c3_valid,
  output logic [3:0]                           c3_op,
  output logic [TAG_WIDTH-1:0]                 c3_tag,
  output logic [LANES-1:0]                     c3_lane_valid,
  output logic [LANES-1:0]                     c3_active,
  output logic [LANES-1:0]                     c3_lead,
  output logic [LANES-1:0]                     c3_seg_end,
  output logic [LANES-1:0]                     c3_word,
  output logic [LANES-1:0][BANK_BITS-1:0]      c3_bank,
  output logic [LANES-1:0][ROW_BITS-1:0]       c3_row,
  output logic [LANES-1:0][LANE_BITS-1:0]      c3_slot,
  output logic [LANES-1:0][LANE_BITS-1:0]      c3_lane,
  output logic [LANES-1:0][WIDTH-1:0]          c3_incl,
  output logic [3:0]                           c3_cycles,
  output logic                                 busy
);

  logic c1_clk;
  logic c2_clk;
  logic c3_clk;

  logic c1_valid;
  logic [3:0] c1_op;
  logic [TAG_WIDTH-1:0] c1_tag;
  logic [LANES-1:0] c1_lane_valid;
  logic [LANES-1:0] c1_active;
  logic [LANES-1:1] c1_start;
  logic [LANES-1:0] c1_seg_end;
  logic [LANES-1:0] c1_word;
  logic [LANES-1:0][BANK_BITS-1:0] c1_bank;
  logic [LANES-1:0][ROW_BITS-1:0] c1_row;
  logic [LANES-1:0][LANE_BITS-1:0] c1_slot;
  logic [LANES-1:0][LANE_BITS-1:0] c1_lane;
  logic [LANES-1:0][WIDTH-1:0] c1_incl;

  logic c2_valid;
  logic [3:0] c2_op;
  logic [TAG_WIDTH-1:0] c2_tag;
  logic [LANES-1:0] c2_lane_valid;
  logic [LANES-1:0] c2_active;
  logic [LANES-1:1] c2_start;
  logic [LANES-1:0] c2_seg_end;
  logic [LANES-1:0] c2_word;
  logic [LANES-1:0][BANK_BITS-1:0] c2_bank;
  logic [LANES-1:0][ROW_BITS-1:0] c2_row;
  logic [LANES-1:0][LANE_BITS-1:0] c2_lane;
  logic [LANES-1:0][WIDTH-1:0] c2_incl;
  logic [3:0] c2_cycles;

  logic [LANES-1:0][ADDR_WIDTH:0] key;
  logic [LANES-1:1] start;
  logic [LANES-1:0] seg_end;
  logic [LANES-1:0][ADDR_WIDTH-2:0] row_address;
  logic [LANES-1:0] group_end;
  logic [LANES-1:0][BANK_BITS-1:0] bank;
  logic [LANES-1:0][ROW_BITS-1:0] bank_row;
  logic [LANES-1:0] word;
  logic [LANES-1:0][WIDTH-1:0] step1;
  logic [LANES-1:0][WIDTH-1:0] step2;
  logic [LANES-1:0][WIDTH-1:0] step3;
  logic [LANES-1:1] slot_seen;
  logic [3:0] cycles;
  logic [LANES-1:0] lead;

  // segment starts on the whole key
  for (genvar position = 0; position < LANES; position++) begin : g_key
    assign key[position] = {!s3_active[position], s3_addr[position]};
  end

  for (genvar position = 1; position < LANES; position++) begin : g_start
    assign start[position] = key[position] != key[position-1];
  end

  for (genvar position = 0; position < LANES - 1; position++) begin : g_seg_end
    assign seg_end[position] = s3_active[position] & start[position+1];
  end

  assign seg_end[LANES-1] = s3_active[LANES-1];

  // scan at distance 1
  assign step1[0] = s3_data[0];

  for (genvar position = 1; position < LANES; position++) begin : g_distance1
    logic [WIDTH-1:0] combined;

    acu_alu u_alu (
      .op(s3_op),
      .earlier(s3_data[position-1]),
      .later(s3_data[position]),
      .result(combined)
    );

    assign step1[position] = start[position] ? s3_data[position] : combined;
  end

  // row groups and banks
  // Sorted active lanes of one row are adjacent. Every group end ahead of a lane therefore closes
  // an earlier group, and counting those in the lane's bank gives the lane's issue slot.
  for (genvar position = 0; position < LANES; position++) begin : g_place
    assign row_address[position] = s3_addr[position][ADDR_WIDTH-1:1];
    assign bank[position] = bank_of(s3_addr[position], NUM_BANKS);
    assign bank_row[position] = bank_row_of(s3_addr[position], NUM_BANKS);
    assign word[position] = s3_addr[position][0];
  end

  for (genvar position = 0; position < LANES - 1; position++) begin : g_group_end
    assign group_end[position] = s3_active[position] & (!s3_active[position+1] | (row_address[position+1] != row_address[position]));
  end

  assign group_end[LANES-1] = s3_active[LANES-1];

  acu_clock_gate u_c1_gate (
    .clk(clk),
    .enable(advance & s3_valid),
    .test_enable(scan_en),
    .gated_clk(c1_clk)
  );

  always_ff @(posedge c1_clk) begin
    c1_op <= s3_op;
    c1_tag <= s3_tag;
    c1_lane_valid <= s3_lane_valid;
    c1_active <= s3_active;
    c1_start <= start;
    c1_seg_end <= seg_end;
    c1_word <= word;
    c1_bank <= bank;
    c1_row <= bank_row;
    c1_lane <= s3_lane;
    c1_incl <= step1;
  end

  // issue slots
  // A slot at position p is at most p. Each position keeps only the bits that can be nonzero.
  assign c1_slot[0] = '0;
  assign c3_slot[0] = '0;

  for (genvar position = 1; position < LANES; position++) begin : g_slot
    localparam int SLOT_BITS = $clog2(position + 1);

    logic [SLOT_BITS-1:0] earlier_groups;
    logic [SLOT_BITS-1:0] c1_count;
    logic [SLOT_BITS-1:0] c2_count;
    logic [SLOT_BITS-1:0] c3_count;

    always_comb begin
      earlier_groups = '0;
      for (int other = 0; other < position; other++)
        earlier_groups = earlier_groups + SLOT_BITS'(group_end[other] & (bank[other] == bank[position]));
    end

    always_ff @(posedge c1_clk) begin
      c1_count <= earlier_groups;
    end

    always_ff @(posedge c2_clk) begin
      c2_count <= c1_count;
    end

    always_ff @(posedge c3_clk) begin
      c3_count <= c2_count;
    end

    assign c1_slot[position] = LANE_BITS'(c1_count);
    assign c3_slot[position] = LANE_BITS'(c3_count);
  end

  // scan at distance 2
  for (genvar position = 0; position < 2; position++) begin : g_pass2
    assign step2[position] = c1_incl[position];
  end

  for (genvar position = 2; position < LANES; position++) begin : g_distance2
    logic [WIDTH-1:0] combined;

    acu_alu u_alu (
      .op(c1_op),
      .earlier(c1_incl[position-2]),
      .later(c1_incl[position]),
      .result(combined)
    );

    assign step2[position] = (c1_start[position] | c1_start[position-1]) ? c1_incl[position] : combined;
  end

  // cycle count
  // Slot s of a bank implies slots 0 to s-1 of that bank. The slots seen therefore form a
  // thermometer code, and k is one more than the count of nonzero slots seen.
  always_comb begin
    for (int slot = 1; slot < LANES; slot++) begin
      slot_seen[slot] = 1'b0;
      for (int position = 1; position < LANES; position++)
        slot_seen[slot] = slot_seen[slot] | (c1_active[position] & (c1_slot[position] == LANE_BITS'(slot)));
    end
  end

  always_comb begin
    cycles = 4'd1;
    for (int slot = 1; slot < LANES; slot++)
      cycles = cycles + 4'(slot_seen[slot]);
  end

  acu_clock_gate u_c2_gate (
    .clk(clk),
    .enable(advance & c1_valid),
    .test_enable(scan_en),
    .gated_clk(c2_clk)
  );

  always_ff @(posedge c2_clk) begin
    c2_op <= c1_op;
    c2_tag <= c1_tag;
    c2_lane_valid <= c1_lane_valid;
    c2_active <= c1_active;
    c2_start <= c1_start;
    c2_seg_end <= c1_seg_end;
    c2_word <= c1_word;
    c2_bank <= c1_bank;
    c2_row <= c1_row;
    c2_lane <= c1_lane;
    c2_incl <= step2;
    c2_cycles <= cycles;
  end

  // scan at distance 4
  for (genvar position = 0; position < 4; position++) begin : g_pass4
    assign step3[position] = c2_incl[position];
  end

  for (genvar position = 4; position < LANES; position++) begin : g_distance4
    logic [WIDTH-1:0] combined;

    acu_alu u_alu (
      .op(c2_op),
      .earlier(c2_incl[position-4]),
      .later(c2_incl[position]),
      .result(combined)
    );

    assign step3[position] = (|c2_start[position -: 4]) ? c2_incl[position] : combined;
  end

  // segment leads
  assign lead[0] = c2_active[0];

  for (genvar position = 1; position < LANES; position++) begin : g_lead
    assign lead[position] = c2_active[position] & c2_start[position];
  end

  acu_clock_gate u_c3_gate (
    .clk(clk),
    .enable(advance & c2_valid),
    .test_enable(scan_en),
    .gated_clk(c3_clk)
  );

  always_ff @(posedge c3_clk) begin
    c3_op <= c2_op;
    c3_tag <= c2_tag;
    c3_lane_valid <= c2_lane_valid;
    c3_active <= c2_active;
    c3_lead <= lead;
    c3_seg_end <= c2_seg_end;
    c3_word <= c2_word;
    c3_bank <= c2_bank;
    c3_row <= c2_row;
    c3_lane <= c2_lane;
    c3_incl <= step3;
    c3_cycles <= c2_cycles;
  end

  // stage valids
  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
    end else if (advance) begin
      c1_valid <= s3_valid;
      c2_valid <= c1_valid;
      c3_valid <= c2_valid;
    end
  end

  assign busy = c1_valid | c2_valid | c3_valid;

endmodule
