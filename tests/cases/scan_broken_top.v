// Small scan netlist of the top around four copies of the small slice, with two chains of two flops.
module sat_top (clk, clk_axi, rst_n, rst_axi_n, scan_en, test_mode, desc_valid, chunk_valid, verdict_ready, axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready, desc_data, chunk_data, axi_awaddr, axi_wdata, axi_wstrb, axi_araddr, scan_in, desc_ready, chunk_ready, verdict_valid, verdict_accept, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, verdict_tag, verdict_reason, axi_bresp, axi_rdata, axi_rresp, scan_out);
    input clk;
    input clk_axi;
    input rst_n;
    input rst_axi_n;
    input scan_en;
    input test_mode;
    input desc_valid;
    input chunk_valid;
    input verdict_ready;
    input axi_awvalid;
    input axi_wvalid;
    input axi_bready;
    input axi_arvalid;
    input axi_rready;
    input [127:0] desc_data;
    input [383:0] chunk_data;
    input [11:0] axi_awaddr;
    input [31:0] axi_wdata;
    input [3:0] axi_wstrb;
    input [11:0] axi_araddr;
    input [17:0] scan_in;
    output desc_ready;
    output chunk_ready;
    output verdict_valid;
    output verdict_accept;
    output axi_awready;
    output axi_wready;
    output axi_bvalid;
    output axi_arready;
    output axi_rvalid;
    output [15:0] verdict_tag;
    output [3:0] verdict_reason;
    output [1:0] axi_bresp;
    output [31:0] axi_rdata;
    output [1:0] axi_rresp;
    output [17:0] scan_out;

    wire clk_chain;
    wire axi_chain;

    sat_slice u_slice0 (.clk(clk), .scan_en(scan_en), .scan_in(scan_in[3:0]), .scan_out(scan_out[3:0]));
    sat_slice u_slice1 (.clk(clk), .scan_en(scan_en), .scan_in(scan_in[7:4]), .scan_out(scan_out[7:4]));
    sat_slice u_slice2 (.clk(clk), .scan_en(scan_en), .scan_in(scan_in[11:8]), .scan_out(scan_out[11:8]));
    sat_slice u_slice3 (.clk(clk), .scan_en(scan_en), .scan_in(scan_in[15:12]), .scan_out(scan_out[15:12]));

    SDFHx1_ASAP7_75t_L clk_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[16]), .QN(clk_chain));
    SDFHx1_ASAP7_75t_L clk_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(clk_chain), .QN(scan_out[16]));
    SDFHx1_ASAP7_75t_L axi_flop0 (.CLK(clk_axi), .D(1'b0), .SE(scan_en), .SI(scan_in[17]), .QN(axi_chain));
    SDFHx1_ASAP7_75t_L axi_flop1 (.CLK(clk_axi), .D(1'b0), .SE(scan_en), .SI(axi_chain), .QN(scan_out[17]));
endmodule
