module acu_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

`ifdef ACU_SYNC_MODEL
  // simulation only: the testbench's model, whose first flop may resolve one edge late
  acu_sync_model #(
    .STAGES(2)
  ) u_model (
    .clk(clk),
    .d(d),
    .q(q)
  );
`else
  assign q = stage2;
`endif

endmodule
