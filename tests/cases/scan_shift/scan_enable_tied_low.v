// A netlist of nbu with the real ports and two scan flops in each chain.
// The second flop of chain 5 has its scan enable tied low, so the shift
// must fail on chain 5 while the chains trace whole.

module nbu (clk,
    clk_ctl,
    ctl_arready,
    ctl_arvalid,
    ctl_awready,
    ctl_awvalid,
    ctl_bready,
    ctl_bvalid,
    ctl_irq,
    ctl_rready,
    ctl_rst_n,
    ctl_rvalid,
    ctl_wready,
    ctl_wvalid,
    dw_tlast,
    dw_tready,
    dw_tvalid,
    dx_tlast,
    dx_tready,
    dx_tvalid,
    row_tlast,
    row_tready,
    row_tvalid,
    rst_n,
    scan_en,
    ctl_araddr,
    ctl_awaddr,
    ctl_bresp,
    ctl_rdata,
    ctl_rresp,
    ctl_wdata,
    ctl_wstrb,
    dw_tdata,
    dx_tdata,
    row_tdata,
    row_tuser,
    scan_in,
    scan_out);
 input clk;
 input clk_ctl;
 output ctl_arready;
 input ctl_arvalid;
 output ctl_awready;
 input ctl_awvalid;
 input ctl_bready;
 output ctl_bvalid;
 output ctl_irq;
 input ctl_rready;
 input ctl_rst_n;
 output ctl_rvalid;
 output ctl_wready;
 input ctl_wvalid;
 output dw_tlast;
 input dw_tready;
 output dw_tvalid;
 output dx_tlast;
 input dx_tready;
 output dx_tvalid;
 input row_tlast;
 output row_tready;
 input row_tvalid;
 input rst_n;
 input scan_en;
 input [11:0] ctl_araddr;
 input [11:0] ctl_awaddr;
 output [1:0] ctl_bresp;
 output [31:0] ctl_rdata;
 output [1:0] ctl_rresp;
 input [31:0] ctl_wdata;
 input [3:0] ctl_wstrb;
 output [63:0] dw_tdata;
 output [31:0] dx_tdata;
 input [63:0] row_tdata;
 input [7:0] row_tuser;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire tie_low;
 wire chain_0_q;
 wire chain_1_q;
 wire chain_2_q;
 wire chain_3_q;
 wire chain_4_q;
 wire chain_5_q;
 wire chain_6_q;
 wire chain_7_q;
 wire chain_8_q;
 wire chain_9_q;
 wire chain_10_q;
 wire chain_11_q;
 wire chain_12_q;
 wire chain_13_q;
 wire chain_14_q;
 wire chain_15_q;
 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 SDFHx1_ASAP7_75t_R chain_0_first (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[0]), .QN(chain_0_q));
 SDFHx1_ASAP7_75t_R chain_0_second (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_0_q), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R chain_1_first (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[1]), .QN(chain_1_q));
 SDFHx1_ASAP7_75t_R chain_1_second (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_1_q), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R chain_2_first (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[2]), .QN(chain_2_q));
 SDFHx1_ASAP7_75t_R chain_2_second (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_2_q), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R chain_3_first (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[3]), .QN(chain_3_q));
 SDFHx1_ASAP7_75t_R chain_3_second (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_3_q), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_R chain_4_first (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[4]), .QN(chain_4_q));
 SDFHx1_ASAP7_75t_R chain_4_second (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_4_q), .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_R chain_5_first (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[5]), .QN(chain_5_q));
 SDFHx1_ASAP7_75t_R chain_5_second (.CLK(clk), .D(tie_low), .SE(tie_low), .SI(chain_5_q), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_R chain_6_first (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[6]), .QN(chain_6_q));
 SDFHx1_ASAP7_75t_R chain_6_second (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_6_q), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_R chain_7_first (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[7]), .QN(chain_7_q));
 SDFHx1_ASAP7_75t_R chain_7_second (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_7_q), .QN(scan_out[7]));
 SDFHx1_ASAP7_75t_R chain_8_first (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[8]), .QN(chain_8_q));
 SDFHx1_ASAP7_75t_R chain_8_second (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_8_q), .QN(scan_out[8]));
 SDFHx1_ASAP7_75t_R chain_9_first (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[9]), .QN(chain_9_q));
 SDFHx1_ASAP7_75t_R chain_9_second (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_9_q), .QN(scan_out[9]));
 SDFHx1_ASAP7_75t_R chain_10_first (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[10]), .QN(chain_10_q));
 SDFHx1_ASAP7_75t_R chain_10_second (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_10_q), .QN(scan_out[10]));
 SDFHx1_ASAP7_75t_R chain_11_first (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[11]), .QN(chain_11_q));
 SDFHx1_ASAP7_75t_R chain_11_second (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_11_q), .QN(scan_out[11]));
 SDFHx1_ASAP7_75t_R chain_12_first (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[12]), .QN(chain_12_q));
 SDFHx1_ASAP7_75t_R chain_12_second (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_12_q), .QN(scan_out[12]));
 SDFHx1_ASAP7_75t_R chain_13_first (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[13]), .QN(chain_13_q));
 SDFHx1_ASAP7_75t_R chain_13_second (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_13_q), .QN(scan_out[13]));
 SDFHx1_ASAP7_75t_R chain_14_first (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[14]), .QN(chain_14_q));
 SDFHx1_ASAP7_75t_R chain_14_second (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_14_q), .QN(scan_out[14]));
 SDFHx1_ASAP7_75t_R chain_15_first (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[15]), .QN(chain_15_q));
 SDFHx1_ASAP7_75t_R chain_15_second (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain_15_q), .QN(scan_out[15]));
endmodule
