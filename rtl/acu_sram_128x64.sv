module acu_sram_128x64 (
  input  logic             clk,
  input  logic             read_enable,
  input  logic [6:0]       read_row,
  input  logic             write_enable,
  input  logic [6:0]       write_row,
  input  logic [1:0][31:0] write_data,
  input  logic [1:0][31:0] write_mask,
  output logic [1:0][31:0] read_data
);

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_row),
    .rdata_out(read_data),
    .wen_in(write_enable),
    .waddr_in(write_row),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
