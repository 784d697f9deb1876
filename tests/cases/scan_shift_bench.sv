// Shifts a pseudo-random stream through every scan chain of the top and reports each chain's delay.
`timescale 1ps / 1ps
module scan_shift_bench;

    localparam int CHAINS = 18;

    logic clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] next_in;
    logic [31:0] lfsr [CHAINS];
    int cycles;
    string streams_name;
    int streams;

    // SHIFT CLOCK
    // Every clock runs at 10 ns in the shift mode, with rising edges aligned.
    always #5000 clk = ~clk;

    sat_top dut (
        .clk            (clk),
        .clk_axi        (clk),
        .rst_n          (1'b1),
        .rst_axi_n      (1'b1),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .desc_valid     (1'b0),
        .desc_data      ('0),
        .desc_ready     (),
        .chunk_valid    (1'b0),
        .chunk_data     ('0),
        .chunk_ready    (),
        .verdict_ready  (1'b1),
        .verdict_valid  (),
        .verdict_tag    (),
        .verdict_accept (),
        .verdict_reason (),
        .axi_awvalid    (1'b0),
        .axi_awaddr     ('0),
        .axi_awready    (),
        .axi_wvalid     (1'b0),
        .axi_wdata      ('0),
        .axi_wstrb      ('0),
        .axi_wready     (),
        .axi_bvalid     (),
        .axi_bready     (1'b1),
        .axi_bresp      (),
        .axi_arvalid    (1'b0),
        .axi_araddr     ('0),
        .axi_arready    (),
        .axi_rvalid     (),
        .axi_rready     (1'b1),
        .axi_rdata      (),
        .axi_rresp      ()
    );

    // SHIFT
    // Each line holds scan_out as seen on a falling edge, then the scan_in driven after it, chain
    // 17 first. A chain of length L shows the bit driven L lines earlier.
    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("streams=%s", streams_name)) begin
            $display("scan_shift_bench: +cycles and +streams are needed");
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 32'h1234_5679 + 32'h0101_0533 * chain;
        end
        streams = $fopen(streams_name, "w");
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                next_in[chain] = lfsr[chain][0];
            end
            $fdisplay(streams, "%b %b", scan_out, next_in);
            scan_in = next_in;
        end
        $fclose(streams);
        $display("scan_shift_bench: done after %0d cycles", cycles);
        $finish;
    end

endmodule
