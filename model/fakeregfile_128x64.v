module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:127];
  reg        read_seen;
  reg        write_seen;
  realtime   read_time;
  realtime   write_time;
  reg [6:0]  read_row;
  reg [6:0]  write_row;

  initial begin
    read_seen = 1'b0;
    write_seen = 1'b0;
  end

  // a read and a write of one row at one edge return the stored word inverted, never the old or the new value
  // whichever clock process runs second in that time step finds the other's record and corrupts the read

  // read port
  always @(posedge rclk) begin
    if (ren_in) begin
      read_seen = 1'b1;
      read_time = $realtime;
      read_row = raddr_in;
      if (write_seen && write_time == $realtime && write_row == raddr_in) begin
        rdata_out <= ~memory[raddr_in];
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  // write port, one mask bit for each data bit
  always @(posedge wclk) begin
    if (wen_in) begin
      write_seen = 1'b1;
      write_time = $realtime;
      write_row = waddr_in;
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (read_seen && read_time == $realtime && read_row == waddr_in) begin
        rdata_out <= ~memory[waddr_in];
      end
    end
  end

endmodule
