module acu_bank
  import acu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          issue_valid,
  input  logic [3:0]                    issue_op,
  input  logic [ROW_BITS-1:0]           issue_row,
  input  logic [1:0]                    issue_enable,
  input  logic [1:0][WIDTH-1:0]         issue_operand,
  input  logic [1:0][LANES-1:0]         issue_lanes,
  input  logic                          issue_window,
  output logic                          b2_valid,
  output logic [1:0][LANES-1:0]         b2_lanes,
  output logic [1:0][WIDTH-1:0]         b2_old,
  output logic                          b2_window,
  output logic                          busy
);

  logic b0_valid;
  logic [3:0] b0_op;
  logic [ROW_BITS-1:0] b0_row;
  logic [1:0] b0_enable;
  logic [1:0][WIDTH-1:0] b0_operand;
  logic [1:0][LANES-1:0] b0_lanes;
  logic b0_window;

  logic b1_valid;
  logic [3:0] b1_op;
  logic [ROW_BITS-1:0] b1_row;
  logic [1:0] b1_enable;
  logic [1:0][WIDTH-1:0] b1_operand;
  logic [1:0][LANES-1:0] b1_lanes;
  logic b1_window;
  logic b1_forward_b2;
  logic b1_forward_b3;

  logic [ROW_BITS-1:0] b2_row;
  logic [1:0] b2_enable;
  logic b2_window_op;
  logic [1:0][WIDTH-1:0] b2_new;

  logic b3_valid;
  logic [1:0][WIDTH-1:0] b3_new;

  logic b0_clk;
  logic b1_clk;
  logic b2_clk;
  logic b3_clk;

  logic b2_write;
  logic forward_b2_next;
  logic forward_b3_next;
  logic [1:0][WIDTH-1:0] read_data;
  logic [1:0][WIDTH-1:0] old_row;
  logic [1:0][WIDTH-1:0] alu_result;
  logic [1:0][WIDTH-1:0] new_row;
  logic [1:0][WIDTH-1:0] write_mask;

  // valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      b0_valid <= 1'b0;
      b1_valid <= 1'b0;
      b2_valid <= 1'b0;
      b3_valid <= 1'b0;
    end else begin
      b0_valid <= issue_valid;
      b1_valid <= b0_valid;
      b2_valid <= b1_valid;
      b3_valid <= b2_write;
    end
  end

  // stage clock gates
  acu_clock_gate u_gate_b0 (
    .clk(clk),
    .enable(issue_valid),
    .test_enable(scan_en),
    .gated_clk(b0_clk)
  );

  acu_clock_gate u_gate_b1 (
    .clk(clk),
    .enable(b0_valid),
    .test_enable(scan_en),
    .gated_clk(b1_clk)
  );

  acu_clock_gate u_gate_b2 (
    .clk(clk),
    .enable(b1_valid),
    .test_enable(scan_en),
    .gated_clk(b2_clk)
  );

  acu_clock_gate u_gate_b3 (
    .clk(clk),
    .enable(b2_write),
    .test_enable(scan_en),
    .gated_clk(b3_clk)
  );

  // b0 issue register
  always_ff @(posedge b0_clk) begin
    b0_op <= issue_op;
    b0_row <= issue_row;
    b0_enable <= issue_enable;
    b0_operand <= issue_operand;
    b0_lanes <= issue_lanes;
    b0_window <= issue_window;
  end

  // row matches one stage early
  assign forward_b2_next = b1_valid && (b0_row == b1_row);
  assign forward_b3_next = b2_write && (b0_row == b2_row);

  // b1 operation register
  always_ff @(posedge b1_clk) begin
    b1_op <= b0_op;
    b1_row <= b0_row;
    b1_enable <= b0_enable;
    b1_operand <= b0_operand;
    b1_lanes <= b0_lanes;
    b1_window <= b0_window;
    b1_forward_b2 <= forward_b2_next;
    b1_forward_b3 <= forward_b3_next;
  end

  // memory
  acu_sram_128x64 u_sram (
    .clk(clk),
    .read_enable(b0_valid),
    .read_row(b0_row),
    .write_enable(b2_write),
    .write_row(b2_row),
    .write_data(b2_new),
    .write_mask(write_mask),
    .read_data(read_data)
  );

  // forward and update
  // b2 and b3 carry the whole new row, so the word that a partial write leaves alone also forwards its current value
  assign old_row = b1_forward_b2 ? b2_new : b1_forward_b3 ? b3_new : read_data;

  for (genvar word = 0; word < 2; word++) begin : g_word
    acu_alu u_alu (
      .op(b1_op),
      .earlier(old_row[word]),
      .later(b1_operand[word]),
      .result(alu_result[word])
    );

    assign new_row[word] = b1_enable[word] ? alu_result[word] : old_row[word];
    assign write_mask[word] = {WIDTH{b2_enable[word]}};
  end

  // b2 result register
  always_ff @(posedge b2_clk) begin
    b2_row <= b1_row;
    b2_enable <= b1_enable;
    b2_lanes <= b1_lanes;
    b2_window_op <= b1_window;
    b2_new <= new_row;
    b2_old <= old_row;
  end

  assign b2_write = b2_valid && (b2_enable != 2'b00);
  assign b2_window = b2_valid && b2_window_op;

  // b3 forward copy
  always_ff @(posedge b3_clk) begin
    b3_new <= b2_new;
  end

  assign busy = b0_valid || b1_valid || b2_valid || b3_valid;

endmodule
