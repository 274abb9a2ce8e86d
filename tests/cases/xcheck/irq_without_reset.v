// A netlist of nbu with the real ports, in which ctl_irq comes from a flop
// that no reset reaches and that holds its own value, so it stays unknown.
// The ready and valid outputs are tied high, so that every handshake
// completes, and the other outputs low.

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
 wire irq_n;
 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 SDFHx1_ASAP7_75t_R irq_q (.CLK(clk_ctl), .D(irq_n), .SE(scan_en), .SI(tie_low), .QN(irq_n));
 INVx1_ASAP7_75t_R irq_out (.A(irq_n), .Y(ctl_irq));
 assign ctl_arready = 1'd1;
 assign ctl_awready = 1'd1;
 assign ctl_bvalid = 1'd1;
 assign ctl_rvalid = 1'd1;
 assign ctl_wready = 1'd1;
 assign dw_tlast = 1'd0;
 assign dw_tvalid = 1'd0;
 assign dx_tlast = 1'd0;
 assign dx_tvalid = 1'd0;
 assign row_tready = 1'd1;
 assign ctl_bresp = 2'd0;
 assign ctl_rdata = 32'd0;
 assign ctl_rresp = 2'd0;
 assign dw_tdata = 64'd0;
 assign dx_tdata = 32'd0;
 assign scan_out = 16'd0;
endmodule
