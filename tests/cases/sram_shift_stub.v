// Port-compatible stand-in for the SRAM macro in scan shift, where its contents play no part.
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
    output [127:0] rd_out;
    input [7:0] addr_in;
    input we_in;
    input [127:0] wd_in;
    input clk;
    input ce_in;

    assign rd_out = 128'd0;
endmodule
