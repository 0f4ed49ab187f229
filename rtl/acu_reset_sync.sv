module acu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Plain flops keep the synchronizer scannable. The reset asserts and releases on clk edges.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign rst = !stage3;

endmodule
