module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];
  logic rclk_last;
  logic wclk_last;
  logic ren_last;
  logic wen_last;
  logic [6:0] raddr_last;
  logic [6:0] waddr_last;
  logic [63:0] wdata_last;
  logic [63:0] wmask_last;
  logic [63:0] rdata_held;
  logic read_now;
  logic write_now;
  (* anyseq *) logic [63:0] corrupt;

  // The registers here step faster than any clock of the design, so an edge of rclk or wclk acts in the step in
  // which it is seen, with the inputs of the step before, as the design's flip-flops do in the proof.
  assign read_now = rclk & !rclk_last & ren_last;
  assign write_now = wclk & !wclk_last & wen_last;

  // a read and a write of one row at one edge return any value
  assign rdata_out = !read_now ? rdata_held : (write_now && (waddr_last == raddr_last)) ? corrupt : memory[raddr_last];

  always_ff @(posedge sram_write_clock.step) begin
    rclk_last <= rclk;
    wclk_last <= wclk;
    ren_last <= ren_in;
    raddr_last <= raddr_in;
    wen_last <= wen_in;
    waddr_last <= waddr_in;
    wdata_last <= wdata_in;
    wmask_last <= wmask_in;
    rdata_held <= rdata_out;
    if (write_now)
      memory[waddr_last] <= (memory[waddr_last] & ~wmask_last) | (wdata_last & wmask_last);
  end

endmodule
