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

`ifdef ACU_SYNC_MODEL
  // simulation only: the testbench's model, whose first flop may resolve one edge late
  logic released;

  acu_sync_model #(
    .STAGES(3)
  ) u_model (
    .clk(clk),
    .d(rst_n_in),
    .q(released)
  );

  assign rst = !released;
`else
  assign rst = !stage3;
`endif

endmodule
