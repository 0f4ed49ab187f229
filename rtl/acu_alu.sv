module acu_alu
  import acu_pkg::*;
(
  input  logic [3:0]       op,
  input  logic [WIDTH-1:0] earlier,
  input  logic [WIDTH-1:0] later,
  output logic [WIDTH-1:0] result
);

  logic [WIDTH-1:0] sum;
  logic signed_less;
  logic unsigned_less;

  assign sum = earlier + later;
  assign signed_less = $signed(later) < $signed(earlier);
  assign unsigned_less = later < earlier;

  always_comb begin
    case (op)
      OP_ADD: result = sum;
      OP_SMIN: result = signed_less ? later : earlier;
      OP_SMAX: result = signed_less ? earlier : later;
      OP_UMIN: result = unsigned_less ? later : earlier;
      OP_UMAX: result = unsigned_less ? earlier : later;
      OP_AND: result = earlier & later;
      OP_OR: result = earlier | later;
      OP_XOR: result = earlier ^ later;
      default: result = later;
    endcase
  end

endmodule
