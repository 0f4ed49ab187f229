module acu (clk_core,
    req_valid,
    ret_valid);
 input clk_core;
 input req_valid;
 output ret_valid;

 wire clknet_0_clk_core;
 wire net1;
 wire _1_;
 wire _2_;
 wire _3_;

 BUFx12f_ASAP7_75t_SL clkbuf_0_clk_core (.A(clk_core),
    .Y(clknet_0_clk_core));
 BUFx2_ASAP7_75t_R input1 (.A(req_valid),
    .Y(net1));
 INVx1_ASAP7_75t_SL _4_ (.A(net1),
    .Y(_1_));
 SDFHx1_ASAP7_75t_R \u_request.valid$_DFF_P_  (.CLK(clknet_0_clk_core),
    .QN(_2_),
    .D(_1_),
    .SE(1'b0),
    .SI(1'b0));
 BUFx2_ASAP7_75t_L hold5 (.A(_2_),
    .Y(_3_));
 fakeregfile_128x64 \g_bank[0].u_bank.u_sram.u_macro  (.wclk(clknet_0_clk_core),
    .rclk(clknet_0_clk_core),
    .ren_in(_3_),
    .rdata_out({ret_valid}));
endmodule
