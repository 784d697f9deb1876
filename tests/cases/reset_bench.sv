// Four-state reset of the top from an unknown start, with idle inputs, watching every control output.
`timescale 1ps / 1ps
module reset_bench;

    localparam int CORE_RESET_CYCLES = 8;       // minimum length of rst_n, clk cycles
    localparam int AXI_RESET_CYCLES = 4;        // minimum length of rst_axi_n, clk_axi cycles
    localparam int CORE_DEFINED_EDGE = 4;       // outputs defined from this clk edge after rst_n falls
    localparam int SETTLE_CYCLES = 400;         // after each reset, longer than the index sweep

    logic clk = 1'b0;
    logic clk_axi = 1'b0;
    logic rst_n = 1'b1;
    logic rst_axi_n = 1'b1;
    logic core_watched = 1'b0;
    logic axi_watched = 1'b0;
    int unknowns = 0;
    int early_unknowns = 0;                     // desc_ready before it is defined
    int core_samples = 0;
    int axi_samples = 0;
    string phase = "start";

    logic desc_ready;
    logic chunk_ready;
    logic verdict_valid;
    logic [15:0] verdict_tag;
    logic verdict_accept;
    logic [3:0] verdict_reason;
    logic axi_awready;
    logic axi_wready;
    logic axi_bvalid;
    logic [1:0] axi_bresp;
    logic axi_arready;
    logic axi_rvalid;
    logic [31:0] axi_rdata;
    logic [1:0] axi_rresp;
    logic [17:0] scan_out;

    // CLOCKS
    // clk_axi is clk divided by two with rising edges aligned.
    always #533 clk = ~clk;
    always @(posedge clk) clk_axi <= ~clk_axi;

    sat_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .clk_axi        (clk_axi),
        .rst_axi_n      (rst_axi_n),
        .desc_valid     (1'b0),
        .desc_ready     (desc_ready),
        .desc_data      ('0),
        .chunk_valid    (1'b0),
        .chunk_ready    (chunk_ready),
        .chunk_data     ('0),
        .verdict_valid  (verdict_valid),
        .verdict_ready  (1'b1),
        .verdict_tag    (verdict_tag),
        .verdict_accept (verdict_accept),
        .verdict_reason (verdict_reason),
        .axi_awvalid    (1'b0),
        .axi_awready    (axi_awready),
        .axi_awaddr     ('0),
        .axi_wvalid     (1'b0),
        .axi_wready     (axi_wready),
        .axi_wdata      ('0),
        .axi_wstrb      ('0),
        .axi_bvalid     (axi_bvalid),
        .axi_bready     (1'b1),
        .axi_bresp      (axi_bresp),
        .axi_arvalid    (1'b0),
        .axi_arready    (axi_arready),
        .axi_araddr     ('0),
        .axi_rvalid     (axi_rvalid),
        .axi_rready     (1'b1),
        .axi_rdata      (axi_rdata),
        .axi_rresp      (axi_rresp),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        ('0),
        .scan_out       (scan_out)
    );

    // WATCHED OUTPUTS
    // The slices' control outputs are read at their ports inside the top.
    function automatic void watch(string name, logic [15:0] value);
        if ($isunknown(value)) begin
            if (unknowns < 40) begin
                $display("unknown %s = %b at %0t ps (%s)", name, value, $time, phase);
            end
            unknowns++;
        end
    endfunction

    `define WATCH_SLICE(slice) \
        watch(`"slice.desc_credit`", dut.slice.desc_credit); \
        watch(`"slice.chunk_credit`", dut.slice.chunk_credit); \
        watch(`"slice.req_tx_valid`", dut.slice.req_tx_valid); \
        watch(`"slice.req_tx_answer_valid`", dut.slice.req_tx_answer_valid); \
        watch(`"slice.req_rx_credit`", dut.slice.req_rx_credit); \
        watch(`"slice.req_rx_answer_credit`", dut.slice.req_rx_answer_credit); \
        watch(`"slice.rsp_tx_valid`", dut.slice.rsp_tx_valid); \
        watch(`"slice.rsp_rx_credit`", dut.slice.rsp_rx_credit); \
        watch(`"slice.wb_tx_valid`", dut.slice.wb_tx_valid); \
        watch(`"slice.wb_rx_credit`", dut.slice.wb_rx_credit); \
        watch(`"slice.verdict_valid`", dut.slice.verdict_valid); \
        watch(`"slice.evt_update_valid`", dut.slice.evt_update_valid); \
        watch(`"slice.evt_store_full`", dut.slice.evt_store_full); \
        watch(`"slice.evt_scrub`", dut.slice.evt_scrub); \
        watch(`"slice.evt_sweep_done`", dut.slice.evt_sweep_done);

    always @(negedge clk) begin
        if (core_watched) begin
            core_samples++;
            watch("desc_ready", desc_ready);
            watch("chunk_ready", chunk_ready);
            watch("verdict_valid", verdict_valid);
            if (verdict_valid === 1'b1) begin
                watch("verdict_tag", verdict_tag);
                watch("verdict_accept", verdict_accept);
                watch("verdict_reason", verdict_reason);
            end
            `WATCH_SLICE(u_slice0)
            `WATCH_SLICE(u_slice1)
            `WATCH_SLICE(u_slice2)
            `WATCH_SLICE(u_slice3)
        end
        else if ($isunknown(desc_ready)) begin
            early_unknowns++;
        end
    end

    always @(negedge clk_axi) begin
        if (axi_watched) begin
            axi_samples++;
            watch("axi_awready", axi_awready);
            watch("axi_wready", axi_wready);
            watch("axi_arready", axi_arready);
            watch("axi_bvalid", axi_bvalid);
            watch("axi_rvalid", axi_rvalid);
            if (axi_bvalid === 1'b1) begin
                watch("axi_bresp", axi_bresp);
            end
            if (axi_rvalid === 1'b1) begin
                watch("axi_rresp", axi_rresp);
                watch("axi_rdata", axi_rdata[15:0]);
                watch("axi_rdata", axi_rdata[31:16]);
            end
        end
    end

    // RESETS
    // Each reset falls just after a rising edge of clk_axi and stays low for its minimum length.
    task automatic core_reset();
        rst_n = 1'b0;
        repeat (CORE_DEFINED_EDGE) @(posedge clk);
        core_watched = 1'b1;
        repeat (CORE_RESET_CYCLES - CORE_DEFINED_EDGE) @(posedge clk);
        #1 rst_n = 1'b1;
    endtask

    task automatic axi_reset();
        rst_axi_n = 1'b0;
        repeat (AXI_RESET_CYCLES) @(posedge clk_axi);
        axi_watched = 1'b1;
        #1 rst_axi_n = 1'b1;
    endtask

    initial begin
        repeat (3) @(posedge clk_axi);
        #1;

        phase = "both resets from an unknown start";
        fork
            core_reset();
            axi_reset();
        join
        repeat (SETTLE_CYCLES) @(posedge clk);

        @(posedge clk_axi);
        #1;
        phase = "rst_axi_n alone";
        axi_reset();
        repeat (SETTLE_CYCLES) @(posedge clk);

        @(posedge clk_axi);
        #1;
        phase = "rst_n alone";
        core_reset();
        repeat (SETTLE_CYCLES) @(posedge clk);

        $display("reset_bench: %0d core samples, %0d register samples, %0d unknown, %0d unknown before the defined edge",
            core_samples, axi_samples, unknowns, early_unknowns);
        $finish;
    end

endmodule
