module sram_write_clock
  import acu_pkg::*;
(
  input  logic                  step,
  input  logic                  tick,
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  issue_valid,
  input  logic [3:0]            issue_op,
  input  logic [ROW_BITS-1:0]   issue_row,
  input  logic [1:0]            issue_enable,
  input  logic [1:0][WIDTH-1:0] issue_operand,
  input  logic [1:0][LANES-1:0] issue_lanes,
  input  logic                  issue_window
);

  logic normal_b2_valid;
  logic [1:0][LANES-1:0] normal_b2_lanes;
  logic [1:0][WIDTH-1:0] normal_b2_old;
  logic normal_b2_window;
  logic normal_busy;
  logic mutant_b2_valid;
  logic [1:0][LANES-1:0] mutant_b2_lanes;
  logic [1:0][WIDTH-1:0] mutant_b2_old;
  logic mutant_b2_window;
  logic mutant_busy;
  logic started = 1'b0;

  // scan_en is 0 in functional operation
  acu_bank normal (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .issue_valid(issue_valid),
    .issue_op(issue_op),
    .issue_row(issue_row),
    .issue_enable(issue_enable),
    .issue_operand(issue_operand),
    .issue_lanes(issue_lanes),
    .issue_window(issue_window),
    .b2_valid(normal_b2_valid),
    .b2_lanes(normal_b2_lanes),
    .b2_old(normal_b2_old),
    .b2_window(normal_b2_window),
    .busy(normal_busy)
  );

  acu_bank_mutant mutant (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .issue_valid(issue_valid),
    .issue_op(issue_op),
    .issue_row(issue_row),
    .issue_enable(issue_enable),
    .issue_operand(issue_operand),
    .issue_lanes(issue_lanes),
    .issue_window(issue_window),
    .b2_valid(mutant_b2_valid),
    .b2_lanes(mutant_b2_lanes),
    .b2_old(mutant_b2_old),
    .b2_window(mutant_b2_window),
    .busy(mutant_busy)
  );

  // the bank's ports
  always_comb begin
    assert (mutant_b2_valid == normal_b2_valid);
    assert (mutant_b2_lanes == normal_b2_lanes);
    assert (mutant_b2_old == normal_b2_old);
    assert (mutant_b2_window == normal_b2_window);
    assert (mutant_busy == normal_busy);
  end

  // induction invariants: every register of the two banks agrees
  always_comb begin
    assert ({mutant.b0_valid, mutant.b1_valid, mutant.b2_valid, mutant.b3_valid} ==
            {normal.b0_valid, normal.b1_valid, normal.b2_valid, normal.b3_valid});
    assert ({mutant.b0_op, mutant.b0_row, mutant.b0_enable, mutant.b0_operand, mutant.b0_lanes, mutant.b0_window} ==
            {normal.b0_op, normal.b0_row, normal.b0_enable, normal.b0_operand, normal.b0_lanes, normal.b0_window});
    assert ({mutant.b1_op, mutant.b1_row, mutant.b1_enable, mutant.b1_operand, mutant.b1_lanes, mutant.b1_window,
             mutant.b1_forward_b2, mutant.b1_forward_b3} ==
            {normal.b1_op, normal.b1_row, normal.b1_enable, normal.b1_operand, normal.b1_lanes, normal.b1_window,
             normal.b1_forward_b2, normal.b1_forward_b3});
    assert ({mutant.b2_row, mutant.b2_enable, mutant.b2_window_op, mutant.b2_new, mutant.b2_old, mutant.b2_lanes,
             mutant.b3_new} ==
            {normal.b2_row, normal.b2_enable, normal.b2_window_op, normal.b2_new, normal.b2_old, normal.b2_lanes,
             normal.b3_new});
    assert ({mutant.u_gate_b0.u_icg.enable, mutant.u_gate_b1.u_icg.enable, mutant.u_gate_b2.u_icg.enable,
             mutant.u_gate_b3.u_icg.enable} ==
            {normal.u_gate_b0.u_icg.enable, normal.u_gate_b1.u_icg.enable, normal.u_gate_b2.u_icg.enable,
             normal.u_gate_b3.u_icg.enable});
  end

  // step rises at every other tick and clk changes only with it, so the memory models, which step with step,
  // see every edge of clk and of the mutant's inverted clock.
  logic step_last;
  logic clk_last;

  always_ff @(posedge tick) begin
    step_last <= step;
    clk_last <= clk;
  end

  always_comb begin
    assume (step != step_last);
    if (clk != clk_last)
      assume (step && !step_last);
  end

  // registers start at zero, memories with any contents equal in both
  always_ff @(posedge step) begin
    started <= 1'b1;
  end

  // the memories' own registers: equal inputs, and write clocks of opposite phase
  always_comb begin
    assert ({mutant.u_sram.u_macro.rclk_last, mutant.u_sram.u_macro.ren_last, mutant.u_sram.u_macro.raddr_last,
             mutant.u_sram.u_macro.wen_last, mutant.u_sram.u_macro.waddr_last, mutant.u_sram.u_macro.wdata_last,
             mutant.u_sram.u_macro.wmask_last} ==
            {normal.u_sram.u_macro.rclk_last, normal.u_sram.u_macro.ren_last, normal.u_sram.u_macro.raddr_last,
             normal.u_sram.u_macro.wen_last, normal.u_sram.u_macro.waddr_last, normal.u_sram.u_macro.wdata_last,
             normal.u_sram.u_macro.wmask_last});
    assert (normal.u_sram.u_macro.wclk_last == normal.u_sram.u_macro.rclk_last);
    // the mutant's wclk_last starts at zero under a high wclk, which matters only once a write is enabled
    if (normal.u_sram.u_macro.wen_last)
      assert (mutant.u_sram.u_macro.wclk_last == !normal.u_sram.u_macro.rclk_last);
  end

  // except across a rising edge the memories' last inputs are the write that B2 drives
  always_comb begin
    if (!(clk && !normal.u_sram.u_macro.rclk_last))
      assert ({normal.u_sram.u_macro.wen_last, normal.u_sram.u_macro.waddr_last, normal.u_sram.u_macro.wdata_last,
               normal.u_sram.u_macro.wmask_last} == {normal.b2_write, normal.b2_row, normal.b2_new, normal.write_mask});
  end

  // Read data differs only after a read that met a write of its row, which the B3 forward replaces.
  always_comb begin
    if (mutant.u_sram.u_macro.rdata_out != normal.u_sram.u_macro.rdata_out)
      assert (normal.b1_forward_b3);
  end

  // While the clock is low the mutant's memory already holds the write that the normal one takes at the next
  // rising edge, and the memories agree everywhere else.
  for (genvar row = 0; row < 128; row++) begin : g_row
    logic pending;
    logic [63:0] written;

    assign pending = !normal.u_sram.u_macro.rclk_last && normal.u_sram.u_macro.wen_last &&
                     (normal.u_sram.u_macro.waddr_last == 7'(row));
    assign written = (normal.u_sram.u_macro.memory[row] & ~normal.u_sram.u_macro.wmask_last) |
                     (normal.u_sram.u_macro.wdata_last & normal.u_sram.u_macro.wmask_last);

    always_comb begin
      if (!started)
        assume (mutant.u_sram.u_macro.memory[row] == normal.u_sram.u_macro.memory[row]);
      assert (mutant.u_sram.u_macro.memory[row] == (pending ? written : normal.u_sram.u_macro.memory[row]));
    end
  end

endmodule
