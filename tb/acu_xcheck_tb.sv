`timescale 1ns/1ps

module acu_xcheck_tb;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;
  logic req_ready;
  logic ret_valid;
  logic [5:0] ret_tag;
  logic [7:0] ret_lane_valid;
  logic [255:0] ret_lane_data;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic [16:0] scan_out;
  logic ret_credit = 1'b0;
  int unknown = 0;

  always #0.4715 clk_core = !clk_core;
  always #1.0 hclk = !hclk;

  // idle inputs but for credits; everything else in the design starts unknown
  acu dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_opcode(3'd0),
    .req_tag(6'd0),
    .req_lane_valid(8'd0),
    .req_lane_addr(88'd0),
    .req_lane_data(256'd0),
    .ret_valid(ret_valid),
    .ret_tag(ret_tag),
    .ret_lane_valid(ret_lane_valid),
    .ret_lane_data(ret_lane_data),
    .ret_credit(ret_credit),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(1'b0),
    .haddr(12'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hwdata(32'd0),
    .hready(1'b1),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  // minimum reset length, then watch the control outputs
  initial begin
    repeat (32) @(posedge hclk);
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    ret_credit = 1'b1;
    repeat (96) begin
      @(negedge clk_core);
      if ($isunknown({req_ready, ret_valid, ret_lane_valid, hreadyout, hresp})) begin
        unknown++;
        $display("unknown control output at %0t: req_ready %b ret_valid %b ret_lane_valid %b hreadyout %b hresp %b",
                 $realtime, req_ready, ret_valid, ret_lane_valid, hreadyout, hresp);
      end
    end
    if (unknown != 0)
      $error("XCHECK FAIL: %0d cycles with an unknown control output", unknown);
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
