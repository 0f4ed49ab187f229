module acu_sync_model #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;
  logic late;
  logic held = 1'b0;

  initial late = $test$plusargs("sync_late");

  // With +sync_late the first flop takes a new input value one edge late at random, as a flop that
  // resolves late does. Never twice in a row, so every change arrives at most one edge late.
  always @(posedge clk) begin
    if (late && !held && d != stage[0] && $urandom_range(1, 0) == 1) begin
      held <= 1'b1;
      stage <= {stage[STAGES-2:0], stage[0]};
    end else begin
      held <= 1'b0;
      stage <= {stage[STAGES-2:0], d};
    end
  end

  assign q = stage[STAGES-1];

endmodule
