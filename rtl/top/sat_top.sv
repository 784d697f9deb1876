// Godetia-SAT top level: spine units, reset synchronizers and four tracker slices.
module sat_top (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         clk_axi,
    input  logic         rst_axi_n,

    input  logic         desc_valid,
    output logic         desc_ready,
    input  logic [127:0] desc_data,
    input  logic         chunk_valid,
    output logic         chunk_ready,
    input  logic [383:0] chunk_data,

    output logic         verdict_valid,
    input  logic         verdict_ready,
    output logic [15:0]  verdict_tag,
    output logic         verdict_accept,
    output logic [3:0]   verdict_reason,

    input  logic         axi_awvalid,
    output logic         axi_awready,
    input  logic [11:0]  axi_awaddr,
    input  logic         axi_wvalid,
    output logic         axi_wready,
    input  logic [31:0]  axi_wdata,
    input  logic [3:0]   axi_wstrb,
    output logic         axi_bvalid,
    input  logic         axi_bready,
    output logic [1:0]   axi_bresp,
    input  logic         axi_arvalid,
    output logic         axi_arready,
    input  logic [11:0]  axi_araddr,
    output logic         axi_rvalid,
    input  logic         axi_rready,
    output logic [31:0]  axi_rdata,
    output logic [1:0]   axi_rresp,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [17:0]  scan_in,
    output logic [17:0]  scan_out
);

    // RESET SYNCHRONIZERS
    logic core_rst_n;
    logic axi_rst_n;

    sync_cell u_core_reset_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (core_rst_n)
    );

    sync_cell u_axi_reset_sync (
        .clk (clk_axi),
        .d   (rst_axi_n),
        .q   (axi_rst_n)
    );

    // SLICE SIGNALS
    logic [3:0]    slice_desc_valid;
    logic [126:0]  slice_desc_data;
    logic [3:0]    slice_desc_credit;
    logic [3:0]    slice_chunk_valid;
    logic [15:0]   slice_chunk_lanes;
    logic [383:0]  slice_chunk_data;
    logic [3:0]    slice_chunk_credit;
    logic [3:0]    slice_sweep_done;
    logic          epoch_tick;

    logic [3:0]    fetch_tx_valid;
    logic [103:0]  fetch_tx_data;
    logic [3:0]    fetch_tx_ready;
    logic [3:0]    fetch_rx_valid;
    logic [103:0]  fetch_rx_data;
    logic [3:0]    fetch_rx_credit;

    logic [3:0]    answer_tx_valid;
    logic [39:0]   answer_tx_data;
    logic [3:0]    answer_tx_ready;
    logic [3:0]    answer_rx_valid;
    logic [39:0]   answer_rx_data;
    logic [3:0]    answer_rx_credit;

    logic [3:0]    response_tx_valid;
    logic [1155:0] response_tx_data;
    logic [3:0]    response_tx_ready;
    logic [3:0]    response_rx_valid;
    logic [1155:0] response_rx_data;
    logic [3:0]    response_rx_credit;

    logic [3:0]    writeback_tx_valid;
    logic [1107:0] writeback_tx_data;
    logic [3:0]    writeback_tx_ready;
    logic [3:0]    writeback_rx_valid;
    logic [1107:0] writeback_rx_data;
    logic [3:0]    writeback_rx_credit;

    logic [3:0]    slice_verdict_valid;
    logic [47:0]   slice_verdict_data;
    logic [3:0]    update_valid;
    logic [11:0]   update_status;
    logic [3:0]    store_full;
    logic [3:0]    scrub;

    // DISTRIBUTOR
    logic        tag_write_valid;
    logic [5:0]  tag_write_slot;
    logic [15:0] tag_write_tag;
    logic        released;
    logic        packet_event;
    logic        sweep_done;

    distributor u_distributor (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .desc_valid         (desc_valid),
        .desc_ready         (desc_ready),
        .desc_data          (desc_data),
        .chunk_valid        (chunk_valid),
        .chunk_ready        (chunk_ready),
        .chunk_data         (chunk_data),
        .slice_desc_valid   (slice_desc_valid),
        .slice_desc_data    (slice_desc_data),
        .slice_desc_credit  (slice_desc_credit),
        .slice_chunk_valid  (slice_chunk_valid),
        .slice_chunk_lanes  (slice_chunk_lanes),
        .slice_chunk_data   (slice_chunk_data),
        .slice_chunk_credit (slice_chunk_credit),
        .slice_sweep_done   (slice_sweep_done),
        .tag_write_valid    (tag_write_valid),
        .tag_write_slot     (tag_write_slot),
        .tag_write_tag      (tag_write_tag),
        .released           (released),
        .packet_event       (packet_event),
        .sweep_done         (sweep_done)
    );

    // VERDICT COLLECTOR
    logic       idle;
    logic       verdict_event;
    logic [3:0] verdict_event_reason;

    verdict_collector u_collector (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .slice_verdict_valid  (slice_verdict_valid),
        .slice_verdict_data   (slice_verdict_data),
        .tag_write_valid      (tag_write_valid),
        .tag_write_slot       (tag_write_slot),
        .tag_write_tag        (tag_write_tag),
        .released             (released),
        .verdict_valid        (verdict_valid),
        .verdict_ready        (verdict_ready),
        .verdict_tag          (verdict_tag),
        .verdict_accept       (verdict_accept),
        .verdict_reason       (verdict_reason),
        .idle                 (idle),
        .verdict_event        (verdict_event),
        .verdict_event_reason (verdict_event_reason)
    );

    // REGISTERS
    logic        request_valid;
    logic        request_write;
    logic [9:0]  request_address;
    logic [31:0] request_data;
    logic [3:0]  request_strobe;
    logic        axi_phase;
    logic        response_valid;
    logic        response_error;
    logic [31:0] response_data;

    axi_slave u_axi_slave (
        .clk_axi         (clk_axi),
        .rst_n           (axi_rst_n),
        .core_rst_n      (core_rst_n),
        .axi_awvalid     (axi_awvalid),
        .axi_awready     (axi_awready),
        .axi_awaddr      (axi_awaddr),
        .axi_wvalid      (axi_wvalid),
        .axi_wready      (axi_wready),
        .axi_wdata       (axi_wdata),
        .axi_wstrb       (axi_wstrb),
        .axi_bvalid      (axi_bvalid),
        .axi_bready      (axi_bready),
        .axi_bresp       (axi_bresp),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (axi_arready),
        .axi_araddr      (axi_araddr),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (axi_rready),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .request_valid   (request_valid),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .request_strobe  (request_strobe),
        .axi_phase       (axi_phase),
        .response_valid  (response_valid),
        .response_error  (response_error),
        .response_data   (response_data)
    );

    reg_file u_reg_file (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .request_valid        (request_valid),
        .request_write        (request_write),
        .request_address      (request_address),
        .request_data         (request_data),
        .request_strobe       (request_strobe),
        .axi_phase            (axi_phase),
        .response_valid       (response_valid),
        .response_error       (response_error),
        .response_data        (response_data),
        .packet_event         (packet_event),
        .verdict_event        (verdict_event),
        .verdict_event_reason (verdict_event_reason),
        .idle                 (idle),
        .sweep_done           (sweep_done),
        .update_valid         (update_valid),
        .update_status        (update_status),
        .store_full           (store_full),
        .scrub                (scrub),
        .epoch_tick           (epoch_tick)
    );

    // CROSSBARS
    xbar #(.WIDTH(26)) u_fetch_xbar (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .tx_valid  (fetch_tx_valid),
        .tx_data   (fetch_tx_data),
        .tx_ready  (fetch_tx_ready),
        .rx_valid  (fetch_rx_valid),
        .rx_data   (fetch_rx_data),
        .rx_credit (fetch_rx_credit)
    );

    xbar #(.WIDTH(10)) u_answer_xbar (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .tx_valid  (answer_tx_valid),
        .tx_data   (answer_tx_data),
        .tx_ready  (answer_tx_ready),
        .rx_valid  (answer_rx_valid),
        .rx_data   (answer_rx_data),
        .rx_credit (answer_rx_credit)
    );

    xbar #(.WIDTH(289)) u_response_xbar (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .tx_valid  (response_tx_valid),
        .tx_data   (response_tx_data),
        .tx_ready  (response_tx_ready),
        .rx_valid  (response_rx_valid),
        .rx_data   (response_rx_data),
        .rx_credit (response_rx_credit)
    );

    xbar #(.WIDTH(277)) u_writeback_xbar (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .tx_valid  (writeback_tx_valid),
        .tx_data   (writeback_tx_data),
        .tx_ready  (writeback_tx_ready),
        .rx_valid  (writeback_rx_valid),
        .rx_data   (writeback_rx_data),
        .rx_credit (writeback_rx_credit)
    );

    // SLICES
    sat_slice u_slice0 (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .scan_in              (scan_in[3:0]),
        .scan_out             (scan_out[3:0]),
        .cfg_slice_id         (2'd0),
        .cfg_epoch_tick       (epoch_tick),
        .desc_valid           (slice_desc_valid[0]),
        .desc_data            (slice_desc_data),
        .desc_credit          (slice_desc_credit[0]),
        .chunk_valid          (slice_chunk_valid[0]),
        .chunk_lanes          (slice_chunk_lanes[3:0]),
        .chunk_data           (slice_chunk_data),
        .chunk_credit         (slice_chunk_credit[0]),
        .req_tx_valid         (fetch_tx_valid[0]),
        .req_tx_data          (fetch_tx_data[25:0]),
        .req_tx_ready         (fetch_tx_ready[0]),
        .req_tx_answer_valid  (answer_tx_valid[0]),
        .req_tx_answer_data   (answer_tx_data[9:0]),
        .req_tx_answer_ready  (answer_tx_ready[0]),
        .req_rx_valid         (fetch_rx_valid[0]),
        .req_rx_data          (fetch_rx_data[25:0]),
        .req_rx_credit        (fetch_rx_credit[0]),
        .req_rx_answer_valid  (answer_rx_valid[0]),
        .req_rx_answer_data   (answer_rx_data[9:0]),
        .req_rx_answer_credit (answer_rx_credit[0]),
        .rsp_tx_valid         (response_tx_valid[0]),
        .rsp_tx_data          (response_tx_data[288:0]),
        .rsp_tx_ready         (response_tx_ready[0]),
        .rsp_rx_valid         (response_rx_valid[0]),
        .rsp_rx_data          (response_rx_data[288:0]),
        .rsp_rx_credit        (response_rx_credit[0]),
        .wb_tx_valid          (writeback_tx_valid[0]),
        .wb_tx_data           (writeback_tx_data[276:0]),
        .wb_tx_ready          (writeback_tx_ready[0]),
        .wb_rx_valid          (writeback_rx_valid[0]),
        .wb_rx_data           (writeback_rx_data[276:0]),
        .wb_rx_credit         (writeback_rx_credit[0]),
        .verdict_valid        (slice_verdict_valid[0]),
        .verdict_data         (slice_verdict_data[11:0]),
        .evt_update_valid     (update_valid[0]),
        .evt_update_status    (update_status[2:0]),
        .evt_store_full       (store_full[0]),
        .evt_scrub            (scrub[0]),
        .evt_sweep_done       (slice_sweep_done[0])
    );

    sat_slice u_slice1 (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .scan_in              (scan_in[7:4]),
        .scan_out             (scan_out[7:4]),
        .cfg_slice_id         (2'd1),
        .cfg_epoch_tick       (epoch_tick),
        .desc_valid           (slice_desc_valid[1]),
        .desc_data            (slice_desc_data),
        .desc_credit          (slice_desc_credit[1]),
        .chunk_valid          (slice_chunk_valid[1]),
        .chunk_lanes          (slice_chunk_lanes[7:4]),
        .chunk_data           (slice_chunk_data),
        .chunk_credit         (slice_chunk_credit[1]),
        .req_tx_valid         (fetch_tx_valid[1]),
        .req_tx_data          (fetch_tx_data[51:26]),
        .req_tx_ready         (fetch_tx_ready[1]),
        .req_tx_answer_valid  (answer_tx_valid[1]),
        .req_tx_answer_data   (answer_tx_data[19:10]),
        .req_tx_answer_ready  (answer_tx_ready[1]),
        .req_rx_valid         (fetch_rx_valid[1]),
        .req_rx_data          (fetch_rx_data[51:26]),
        .req_rx_credit        (fetch_rx_credit[1]),
        .req_rx_answer_valid  (answer_rx_valid[1]),
        .req_rx_answer_data   (answer_rx_data[19:10]),
        .req_rx_answer_credit (answer_rx_credit[1]),
        .rsp_tx_valid         (response_tx_valid[1]),
        .rsp_tx_data          (response_tx_data[577:289]),
        .rsp_tx_ready         (response_tx_ready[1]),
        .rsp_rx_valid         (response_rx_valid[1]),
        .rsp_rx_data          (response_rx_data[577:289]),
        .rsp_rx_credit        (response_rx_credit[1]),
        .wb_tx_valid          (writeback_tx_valid[1]),
        .wb_tx_data           (writeback_tx_data[553:277]),
        .wb_tx_ready          (writeback_tx_ready[1]),
        .wb_rx_valid          (writeback_rx_valid[1]),
        .wb_rx_data           (writeback_rx_data[553:277]),
        .wb_rx_credit         (writeback_rx_credit[1]),
        .verdict_valid        (slice_verdict_valid[1]),
        .verdict_data         (slice_verdict_data[23:12]),
        .evt_update_valid     (update_valid[1]),
        .evt_update_status    (update_status[5:3]),
        .evt_store_full       (store_full[1]),
        .evt_scrub            (scrub[1]),
        .evt_sweep_done       (slice_sweep_done[1])
    );

    sat_slice u_slice2 (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .scan_in              (scan_in[11:8]),
        .scan_out             (scan_out[11:8]),
        .cfg_slice_id         (2'd2),
        .cfg_epoch_tick       (epoch_tick),
        .desc_valid           (slice_desc_valid[2]),
        .desc_data            (slice_desc_data),
        .desc_credit          (slice_desc_credit[2]),
        .chunk_valid          (slice_chunk_valid[2]),
        .chunk_lanes          (slice_chunk_lanes[11:8]),
        .chunk_data           (slice_chunk_data),
        .chunk_credit         (slice_chunk_credit[2]),
        .req_tx_valid         (fetch_tx_valid[2]),
        .req_tx_data          (fetch_tx_data[77:52]),
        .req_tx_ready         (fetch_tx_ready[2]),
        .req_tx_answer_valid  (answer_tx_valid[2]),
        .req_tx_answer_data   (answer_tx_data[29:20]),
        .req_tx_answer_ready  (answer_tx_ready[2]),
        .req_rx_valid         (fetch_rx_valid[2]),
        .req_rx_data          (fetch_rx_data[77:52]),
        .req_rx_credit        (fetch_rx_credit[2]),
        .req_rx_answer_valid  (answer_rx_valid[2]),
        .req_rx_answer_data   (answer_rx_data[29:20]),
        .req_rx_answer_credit (answer_rx_credit[2]),
        .rsp_tx_valid         (response_tx_valid[2]),
        .rsp_tx_data          (response_tx_data[866:578]),
        .rsp_tx_ready         (response_tx_ready[2]),
        .rsp_rx_valid         (response_rx_valid[2]),
        .rsp_rx_data          (response_rx_data[866:578]),
        .rsp_rx_credit        (response_rx_credit[2]),
        .wb_tx_valid          (writeback_tx_valid[2]),
        .wb_tx_data           (writeback_tx_data[830:554]),
        .wb_tx_ready          (writeback_tx_ready[2]),
        .wb_rx_valid          (writeback_rx_valid[2]),
        .wb_rx_data           (writeback_rx_data[830:554]),
        .wb_rx_credit         (writeback_rx_credit[2]),
        .verdict_valid        (slice_verdict_valid[2]),
        .verdict_data         (slice_verdict_data[35:24]),
        .evt_update_valid     (update_valid[2]),
        .evt_update_status    (update_status[8:6]),
        .evt_store_full       (store_full[2]),
        .evt_scrub            (scrub[2]),
        .evt_sweep_done       (slice_sweep_done[2])
    );

    sat_slice u_slice3 (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .scan_in              (scan_in[15:12]),
        .scan_out             (scan_out[15:12]),
        .cfg_slice_id         (2'd3),
        .cfg_epoch_tick       (epoch_tick),
        .desc_valid           (slice_desc_valid[3]),
        .desc_data            (slice_desc_data),
        .desc_credit          (slice_desc_credit[3]),
        .chunk_valid          (slice_chunk_valid[3]),
        .chunk_lanes          (slice_chunk_lanes[15:12]),
        .chunk_data           (slice_chunk_data),
        .chunk_credit         (slice_chunk_credit[3]),
        .req_tx_valid         (fetch_tx_valid[3]),
        .req_tx_data          (fetch_tx_data[103:78]),
        .req_tx_ready         (fetch_tx_ready[3]),
        .req_tx_answer_valid  (answer_tx_valid[3]),
        .req_tx_answer_data   (answer_tx_data[39:30]),
        .req_tx_answer_ready  (answer_tx_ready[3]),
        .req_rx_valid         (fetch_rx_valid[3]),
        .req_rx_data          (fetch_rx_data[103:78]),
        .req_rx_credit        (fetch_rx_credit[3]),
        .req_rx_answer_valid  (answer_rx_valid[3]),
        .req_rx_answer_data   (answer_rx_data[39:30]),
        .req_rx_answer_credit (answer_rx_credit[3]),
        .rsp_tx_valid         (response_tx_valid[3]),
        .rsp_tx_data          (response_tx_data[1155:867]),
        .rsp_tx_ready         (response_tx_ready[3]),
        .rsp_rx_valid         (response_rx_valid[3]),
        .rsp_rx_data          (response_rx_data[1155:867]),
        .rsp_rx_credit        (response_rx_credit[3]),
        .wb_tx_valid          (writeback_tx_valid[3]),
        .wb_tx_data           (writeback_tx_data[1107:831]),
        .wb_tx_ready          (writeback_tx_ready[3]),
        .wb_rx_valid          (writeback_rx_valid[3]),
        .wb_rx_data           (writeback_rx_data[1107:831]),
        .wb_rx_credit         (writeback_rx_credit[3]),
        .verdict_valid        (slice_verdict_valid[3]),
        .verdict_data         (slice_verdict_data[47:36]),
        .evt_update_valid     (update_valid[3]),
        .evt_update_status    (update_status[11:9]),
        .evt_store_full       (store_full[3]),
        .evt_scrub            (scrub[3]),
        .evt_sweep_done       (slice_sweep_done[3])
    );
    // TOP SCAN CHAINS
    // Chains 16 and 17 are stitched by the flow
    assign scan_out[17:16] = 2'b00;

endmodule
