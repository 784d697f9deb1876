// Small scan netlist of a slice with four chains of three flops, the second flop of chain 2 cut off.
module sat_slice (clk, scan_en, scan_in, scan_out);
    input clk;
    input scan_en;
    input [3:0] scan_in;
    output [3:0] scan_out;

    wire chain0_stage0;
    wire chain0_stage1;
    wire chain1_stage0;
    wire chain1_stage1;
    wire chain2_stage0;
    wire chain2_stage1;
    wire chain3_stage0;
    wire chain3_stage1;

    SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_stage0));
    SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_stage0), .QN(chain0_stage1));
    SDFHx1_ASAP7_75t_L chain0_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_stage1), .QN(scan_out[0]));
    SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_stage0));
    SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_stage0), .QN(chain1_stage1));
    SDFHx1_ASAP7_75t_L chain1_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_stage1), .QN(scan_out[1]));
    SDFHx1_ASAP7_75t_L chain2_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_stage0));
    SDFHx1_ASAP7_75t_L chain2_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(1'b0), .QN(chain2_stage1));
    SDFHx1_ASAP7_75t_L chain2_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2_stage1), .QN(scan_out[2]));
    SDFHx1_ASAP7_75t_L chain3_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_stage0));
    SDFHx1_ASAP7_75t_L chain3_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain3_stage0), .QN(chain3_stage1));
    SDFHx1_ASAP7_75t_L chain3_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain3_stage1), .QN(scan_out[3]));
endmodule
