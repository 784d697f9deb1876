// Tracker partition: port flops, crossbar queues and the slice units.
module sat_slice (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out,

    input  logic [1:0]   cfg_slice_id,
    input  logic         cfg_epoch_tick,

    input  logic         desc_valid,
    input  logic [126:0] desc_data,
    output logic         desc_credit,

    input  logic         chunk_valid,
    input  logic [3:0]   chunk_lanes,
    input  logic [383:0] chunk_data,
    output logic         chunk_credit,

    output logic         req_tx_valid,
    output logic [25:0]  req_tx_data,
    input  logic         req_tx_ready,
    output logic         req_tx_answer_valid,
    output logic [9:0]   req_tx_answer_data,
    input  logic         req_tx_answer_ready,
    input  logic         req_rx_valid,
    input  logic [25:0]  req_rx_data,
    output logic         req_rx_credit,
    input  logic         req_rx_answer_valid,
    input  logic [9:0]   req_rx_answer_data,
    output logic         req_rx_answer_credit,

    output logic         rsp_tx_valid,
    output logic [288:0] rsp_tx_data,
    input  logic         rsp_tx_ready,
    input  logic         rsp_rx_valid,
    input  logic [288:0] rsp_rx_data,
    output logic         rsp_rx_credit,

    output logic         wb_tx_valid,
    output logic [276:0] wb_tx_data,
    input  logic         wb_tx_ready,
    input  logic         wb_rx_valid,
    input  logic [276:0] wb_rx_data,
    output logic         wb_rx_credit,

    output logic         verdict_valid,
    output logic [11:0]  verdict_data,

    output logic         evt_update_valid,
    output logic [2:0]   evt_update_status,
    output logic         evt_store_full,
    output logic         evt_scrub,
    output logic         evt_sweep_done
);

    // Chains are stitched by the flow
    assign scan_out = 4'd0;

    // RESET AND CONFIGURATION
    logic       reset_n;
    logic [1:0] slice_id;
    logic       epoch_tick;

    always_ff @(posedge clk) begin
        reset_n  <= rst_n;
        slice_id <= cfg_slice_id;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            epoch_tick <= 1'b0;
        end else begin
            epoch_tick <= cfg_epoch_tick;
        end
    end

    // INGRESS PORT FLOPS
    logic         desc_valid_q;
    logic [126:0] desc_data_q;
    logic         chunk_valid_q;
    logic [3:0]   chunk_lanes_q;
    logic [383:0] chunk_data_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            desc_valid_q  <= 1'b0;
            chunk_valid_q <= 1'b0;
        end else begin
            desc_valid_q  <= desc_valid;
            chunk_valid_q <= chunk_valid;
        end
        desc_data_q   <= desc_data;
        chunk_lanes_q <= chunk_lanes;
        chunk_data_q  <= chunk_data;
    end

    // RECEIVE PORT FLOPS
    logic         req_rx_valid_q;
    logic [25:0]  req_rx_data_q;
    logic         answer_rx_valid_q;
    logic [9:0]   answer_rx_data_q;
    logic         rsp_rx_valid_q;
    logic [288:0] rsp_rx_data_q;
    logic         wb_rx_valid_q;
    logic [276:0] wb_rx_data_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            req_rx_valid_q    <= 1'b0;
            answer_rx_valid_q <= 1'b0;
            rsp_rx_valid_q    <= 1'b0;
            wb_rx_valid_q     <= 1'b0;
        end else begin
            req_rx_valid_q    <= req_rx_valid;
            answer_rx_valid_q <= req_rx_answer_valid;
            rsp_rx_valid_q    <= rsp_rx_valid;
            wb_rx_valid_q     <= wb_rx_valid;
        end
        req_rx_data_q    <= req_rx_data;
        answer_rx_data_q <= req_rx_answer_data;
        rsp_rx_data_q    <= rsp_rx_data;
        wb_rx_data_q     <= wb_rx_data;
    end

    // FETCH RECEIVE QUEUE
    logic        fetch_valid;
    logic        fetch_ready;
    logic [25:0] fetch_data;
    logic [25:0] fetch_entry [4];
    logic [1:0]  fetch_head;
    logic [3:0]  fetch_head_select;
    logic [2:0]  fetch_count;
    logic        fetch_pop;
    logic [3:0]  fetch_entry_clock;
    logic [25:0] fetch_head_data;

    assign fetch_valid = fetch_count != 3'd0 || req_rx_valid_q;
    assign fetch_data  = fetch_count != 3'd0 ? fetch_head_data : req_rx_data_q;
    assign fetch_pop   = fetch_valid && fetch_ready;

    always_comb begin
        fetch_head_data = 26'd0;
        for (int k = 0; k < 4; k++) begin
            fetch_head_data = fetch_head_data | (fetch_entry[k] & {26{fetch_head_select[k]}});
        end
    end

    // The home's ready arrives late, so it selects between counts formed ahead of it
    logic [2:0] fetch_count_taken;
    logic [2:0] fetch_count_kept;

    assign fetch_count_taken = fetch_count + 3'(req_rx_valid_q && fetch_count != 3'd0) - 3'(fetch_count != 3'd0);
    assign fetch_count_kept  = fetch_count + 3'(req_rx_valid_q);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            fetch_head        <= 2'd0;
            fetch_head_select <= 4'd1;
            fetch_count       <= 3'd0;
            req_rx_credit     <= 1'b0;
        end else begin
            fetch_head    <= fetch_head + 2'(fetch_ready && fetch_count != 3'd0);
            fetch_count   <= fetch_ready ? fetch_count_taken : fetch_count_kept;
            req_rx_credit <= fetch_pop;
            if (fetch_ready && fetch_count != 3'd0) begin
                fetch_head_select <= {fetch_head_select[2:0], fetch_head_select[3]};
            end
        end
    end

    // Every arrival is written, also one that passes straight through an empty queue, so that the
    // late ready stays off the gates. That entry lies outside the count and is not read.
    for (genvar k = 0; k < 4; k++) begin : g_fetch_entry
        clock_gate u_gate (
            .clk       (clk),
            .enable    (req_rx_valid_q && fetch_head + fetch_count[1:0] == 2'(k)),
            .scan_en   (scan_en),
            .gated_clk (fetch_entry_clock[k])
        );

        logic [25:0] request;

        always_ff @(posedge fetch_entry_clock[k]) begin
            request <= req_rx_data_q;
        end

        assign fetch_entry[k] = request;
    end

    // WRITE-BACK RECEIVE QUEUE
    logic         wb_rx_out_valid;
    logic         wb_rx_out_ready;
    logic [276:0] wb_rx_out_data;
    logic [276:0] wb_entry [4];
    logic [1:0]   wb_head;
    logic [2:0]   wb_count;
    logic         wb_pop;
    logic [3:0]   wb_entry_clock;
    logic [3:0]   wb_head_select;
    logic [276:0] wb_head_data;

    logic         writeback_valid;
    logic         writeback_ready;
    logic         update_valid;
    logic         update_ready;

    assign wb_rx_out_valid = wb_count != 3'd0 || wb_rx_valid_q;
    assign wb_rx_out_data  = wb_count != 3'd0 ? wb_head_data : wb_rx_data_q;
    assign wb_pop          = wb_rx_out_valid && wb_rx_out_ready;

    always_comb begin
        wb_head_data = 277'd0;
        for (int k = 0; k < 4; k++) begin
            wb_head_data = wb_head_data | (wb_entry[k] & {277{wb_head_select[k]}});
        end
    end

    // Kinds 2 and 3 are index updates, kinds 0 and 1 write-backs for the home
    assign update_valid    = wb_rx_out_valid && wb_rx_out_data[3];
    assign writeback_valid = wb_rx_out_valid && !wb_rx_out_data[3];
    assign wb_rx_out_ready = wb_rx_out_valid && (wb_rx_out_data[3] ? update_ready : writeback_ready);

    logic [2:0] wb_count_taken;
    logic [2:0] wb_count_kept;

    assign wb_count_taken = wb_count + 3'(wb_rx_valid_q && wb_count != 3'd0) - 3'(wb_count != 3'd0);
    assign wb_count_kept  = wb_count + 3'(wb_rx_valid_q);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            wb_head        <= 2'd0;
            wb_head_select <= 4'd1;
            wb_count       <= 3'd0;
            wb_rx_credit   <= 1'b0;
        end else begin
            wb_head      <= wb_head + 2'(wb_rx_out_ready && wb_count != 3'd0);
            wb_count     <= wb_rx_out_ready ? wb_count_taken : wb_count_kept;
            wb_rx_credit <= wb_pop;
            if (wb_rx_out_ready && wb_count != 3'd0) begin
                wb_head_select <= {wb_head_select[2:0], wb_head_select[3]};
            end
        end
    end

    // Written on every arrival, as the fetch queue's entries are
    for (genvar k = 0; k < 4; k++) begin : g_wb_entry
        clock_gate u_gate (
            .clk       (clk),
            .enable    (wb_rx_valid_q && wb_head + wb_count[1:0] == 2'(k)),
            .scan_en   (scan_en),
            .gated_clk (wb_entry_clock[k])
        );

        logic [276:0] message;

        always_ff @(posedge wb_entry_clock[k]) begin
            message <= wb_rx_data_q;
        end

        assign wb_entry[k] = message;
    end

    // ALWAYS-TAKEN RECEIVE CHANNELS
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            rsp_rx_credit        <= 1'b0;
            req_rx_answer_credit <= 1'b0;
        end else begin
            rsp_rx_credit        <= rsp_rx_valid_q;
            req_rx_answer_credit <= answer_rx_valid_q;
        end
    end

    // UNITS
    logic         lookup_valid;
    logic         lookup_ready;
    logic         lookup_hit;
    logic [10:0]  lookup_assoc;
    logic [126:0] lookup_desc;
    logic         answer_valid;
    logic         answer_ready;
    logic [9:0]   answer_data;
    logic         sweep_done;

    index_unit u_index (
        .clk            (clk),
        .rst_n          (reset_n),
        .scan_en        (scan_en),
        .desc_valid     (desc_valid_q),
        .desc_inverted  (~desc_data_q),
        .desc_credit    (desc_credit),
        .lookup_valid   (lookup_valid),
        .lookup_ready   (lookup_ready),
        .lookup_hit     (lookup_hit),
        .lookup_assoc   (lookup_assoc),
        .lookup_desc    (lookup_desc),
        .update_valid   (update_valid),
        .update_ready   (update_ready),
        .update_data    (wb_rx_out_data[167:0]),
        .answer_valid   (answer_valid),
        .answer_ready   (answer_ready),
        .answer_data    (answer_data),
        .evt_sweep_done (sweep_done)
    );

    logic         head_valid;
    logic [95:0]  head_record;
    logic         head_pop;
    logic [1:0]   head_extra;
    logic         head_attempt;
    logic [2:0]   ahead_valid;
    logic [287:0] ahead_record;

    chunk_buffer u_chunks (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .chunk_valid  (chunk_valid_q),
        .chunk_lanes  (chunk_lanes_q),
        .chunk_data   (chunk_data_q),
        .chunk_credit (chunk_credit),
        .head_valid   (head_valid),
        .head_record  (head_record),
        .ahead_valid  (ahead_valid),
        .ahead_record (ahead_record),
        .head_attempt (head_attempt),
        .head_pop     (head_pop),
        .head_extra   (head_extra)
    );

    logic         slot_fetch_valid;
    logic         slot_fetch_ready;
    logic [25:0]  slot_fetch_data;
    logic         slot_writeback_valid;
    logic         slot_writeback_ready;
    logic [276:0] slot_writeback_data;
    logic         job_valid;
    logic         job_ready;
    logic [3:0]   job_slot;
    logic [1:0]   job_kind;
    logic [10:0]  job_assoc;
    logic [255:0] job_old_record;
    logic [255:0] job_new_record;
    logic         job_done_valid;
    logic [3:0]   job_done_slot;
    logic         packet_valid;
    logic         packet_next_valid;
    logic [118:0] packet_load_desc;
    logic         packet_slotted;
    logic [1:0]   packet_mode;
    logic         packet_fresh;
    logic [255:0] packet_load_record;
    logic         packet_hold;
    logic         packet_next_hold;
    logic         packet_next_same;
    logic         packet_job_room;
    logic         walk_write;
    logic [255:0] walk_record;
    logic         walk_done;
    logic         walk_job;
    logic [1:0]   walk_job_kind;
    logic [154:0] walk_job_old;
    logic         walk_rehome;
    logic         walk_chunk_wait;
    logic         walk_desc_ready;
    logic [118:0] walk_desc;
    logic         walk_record_ready;

    record_slots u_slots (
        .clk                  (clk),
        .rst_n                (reset_n),
        .scan_en              (scan_en),
        .cfg_slice_id         (slice_id),
        .lookup_valid         (lookup_valid),
        .lookup_ready         (lookup_ready),
        .lookup_hit           (lookup_hit),
        .lookup_assoc         (lookup_assoc),
        .lookup_desc          (lookup_desc),
        .slot_fetch_valid     (slot_fetch_valid),
        .slot_fetch_ready     (slot_fetch_ready),
        .slot_fetch_data      (slot_fetch_data),
        .slot_response_valid  (rsp_rx_valid_q),
        .slot_response_data   (rsp_rx_data_q),
        .slot_writeback_valid (slot_writeback_valid),
        .slot_writeback_ready (slot_writeback_ready),
        .slot_writeback_data  (slot_writeback_data),
        .job_valid            (job_valid),
        .job_ready            (job_ready),
        .job_slot             (job_slot),
        .job_kind             (job_kind),
        .job_assoc            (job_assoc),
        .job_old_record       (job_old_record),
        .job_new_record       (job_new_record),
        .job_done_valid       (job_done_valid),
        .job_done_slot        (job_done_slot),
        .packet_valid         (packet_valid),
        .packet_next_valid    (packet_next_valid),
        .packet_load_desc     (packet_load_desc),
        .packet_slotted       (packet_slotted),
        .packet_mode          (packet_mode),
        .packet_fresh         (packet_fresh),
        .packet_load_record   (packet_load_record),
        .packet_hold          (packet_hold),
        .packet_next_hold     (packet_next_hold),
        .packet_next_same     (packet_next_same),
        .packet_job_room      (packet_job_room),
        .walk_write           (walk_write),
        .walk_record          (walk_record),
        .walk_done            (walk_done),
        .walk_job             (walk_job),
        .walk_job_kind        (walk_job_kind),
        .walk_job_old         (walk_job_old),
        .walk_rehome          (walk_rehome),
        .walk_chunk_wait      (walk_chunk_wait),
        .walk_desc_ready      (walk_desc_ready),
        .walk_desc            (walk_desc),
        .walk_record_ready    (walk_record_ready),
        .chunk_head_valid     (head_valid)
    );

    logic [1:0]   epoch;
    logic         walker_verdict_valid;
    logic [11:0]  walker_verdict_data;

    chunk_walker u_walker (
        .clk                (clk),
        .rst_n              (reset_n),
        .scan_en            (scan_en),
        .epoch              (epoch),
        .packet_valid       (packet_valid),
        .packet_next_valid  (packet_next_valid),
        .packet_load_desc   (packet_load_desc),
        .packet_slotted     (packet_slotted),
        .packet_mode        (packet_mode),
        .packet_fresh       (packet_fresh),
        .packet_load_record (packet_load_record),
        .packet_hold        (packet_hold),
        .packet_next_hold   (packet_next_hold),
        .packet_next_same   (packet_next_same),
        .packet_job_room    (packet_job_room),
        .head_valid         (head_valid),
        .head_record        (head_record),
        .ahead_valid        (ahead_valid),
        .ahead_record       (ahead_record),
        .head_attempt       (head_attempt),
        .head_pop           (head_pop),
        .head_extra         (head_extra),
        .walk_write         (walk_write),
        .walk_record        (walk_record),
        .walk_done          (walk_done),
        .walk_job           (walk_job),
        .walk_job_kind      (walk_job_kind),
        .walk_job_old       (walk_job_old),
        .walk_rehome        (walk_rehome),
        .walk_chunk_wait    (walk_chunk_wait),
        .walk_desc_ready    (walk_desc_ready),
        .walk_desc          (walk_desc),
        .walk_record_ready  (walk_record_ready),
        .verdict_valid      (walker_verdict_valid),
        .verdict_data       (walker_verdict_data)
    );

    logic         response_valid;
    logic         response_ready;
    logic [288:0] response_data;
    logic         scrub_valid;
    logic         scrub_ready;
    logic [8:0]   scrub_index;
    logic         hold_request_valid;
    logic         hold_request_ready;
    logic [8:0]   hold_request_index;
    logic         hold_grant_valid;
    logic         hold_grant_free;
    logic [255:0] hold_grant_record;
    logic         hold_release_valid;
    logic         hold_release_ready;
    logic         hold_release_free;
    logic [8:0]   hold_release_index;
    logic         store_full;
    logic         scrub_freed;

    record_home u_home (
        .clk                (clk),
        .rst_n              (reset_n),
        .scan_en            (scan_en),
        .cfg_slice_id       (slice_id),
        .cfg_epoch_tick     (epoch_tick),
        .fetch_valid        (fetch_valid),
        .fetch_ready        (fetch_ready),
        .fetch_data         (fetch_data),
        .writeback_valid    (writeback_valid),
        .writeback_ready    (writeback_ready),
        .writeback_data     (wb_rx_out_data),
        .response_valid     (response_valid),
        .response_ready     (response_ready),
        .response_data      (response_data),
        .hold_request_valid (hold_request_valid),
        .hold_request_ready (hold_request_ready),
        .hold_request_index (hold_request_index),
        .hold_grant_valid   (hold_grant_valid),
        .hold_grant_free    (hold_grant_free),
        .hold_grant_record  (hold_grant_record),
        .hold_release_valid (hold_release_valid),
        .hold_release_ready (hold_release_ready),
        .hold_release_free  (hold_release_free),
        .hold_release_index (hold_release_index),
        .scrub_valid        (scrub_valid),
        .scrub_ready        (scrub_ready),
        .scrub_index        (scrub_index),
        .epoch              (epoch),
        .evt_store_full     (store_full),
        .evt_scrub          (scrub_freed)
    );

    logic         seq_update_valid;
    logic         seq_update_ready;
    logic [167:0] seq_update_data;
    logic         update_event_valid;
    logic [2:0]   update_event_status;

    addr_sequencer u_sequencer (
        .clk                (clk),
        .rst_n              (reset_n),
        .scan_en            (scan_en),
        .cfg_slice_id       (slice_id),
        .epoch              (epoch),
        .job_valid          (job_valid),
        .job_ready          (job_ready),
        .job_slot           (job_slot),
        .job_kind           (job_kind),
        .job_assoc          (job_assoc),
        .job_old_record     (job_old_record),
        .job_new_record     (job_new_record),
        .job_done_valid     (job_done_valid),
        .job_done_slot      (job_done_slot),
        .scrub_valid        (scrub_valid),
        .scrub_ready        (scrub_ready),
        .scrub_index        (scrub_index),
        .hold_request_valid (hold_request_valid),
        .hold_request_ready (hold_request_ready),
        .hold_request_index (hold_request_index),
        .hold_grant_valid   (hold_grant_valid),
        .hold_grant_free    (hold_grant_free),
        .hold_grant_record  (hold_grant_record),
        .hold_release_valid (hold_release_valid),
        .hold_release_ready (hold_release_ready),
        .hold_release_free  (hold_release_free),
        .hold_release_index (hold_release_index),
        .seq_update_valid   (seq_update_valid),
        .seq_update_ready   (seq_update_ready),
        .seq_update_data    (seq_update_data),
        .seq_answer_valid   (answer_rx_valid_q),
        .seq_answer_data    (answer_rx_data_q),
        .evt_update_valid   (update_event_valid),
        .evt_update_status  (update_event_status)
    );

    // TRANSMIT CHANNELS
    tx_holding #(
        .WIDTH (26)
    ) u_req_tx (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .source_valid (slot_fetch_valid),
        .source_ready (slot_fetch_ready),
        .source_data  (slot_fetch_data),
        .tx_valid     (req_tx_valid),
        .tx_data      (req_tx_data),
        .tx_ready     (req_tx_ready)
    );

    tx_holding #(
        .WIDTH (10)
    ) u_answer_tx (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .source_valid (answer_valid),
        .source_ready (answer_ready),
        .source_data  (answer_data),
        .tx_valid     (req_tx_answer_valid),
        .tx_data      (req_tx_answer_data),
        .tx_ready     (req_tx_answer_ready)
    );

    tx_holding #(
        .WIDTH (289)
    ) u_rsp_tx (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .source_valid (response_valid),
        .source_ready (response_ready),
        .source_data  (response_data),
        .tx_valid     (rsp_tx_valid),
        .tx_data      (rsp_tx_data),
        .tx_ready     (rsp_tx_ready)
    );

    // WRITE-BACK SOURCES
    logic         wb_turn_sequencer;
    logic         wb_pick_sequencer;
    logic         wb_source_valid;
    logic         wb_source_ready;
    logic [276:0] wb_source_data;

    // Round robin between slot write-backs and sequencer updates
    assign wb_pick_sequencer    = seq_update_valid && (!slot_writeback_valid || wb_turn_sequencer);
    assign wb_source_valid      = seq_update_valid || slot_writeback_valid;
    assign wb_source_data       = wb_pick_sequencer ? {109'd0, seq_update_data} : slot_writeback_data;
    assign seq_update_ready     = wb_source_ready && wb_pick_sequencer;
    assign slot_writeback_ready = wb_source_ready && !wb_pick_sequencer;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            wb_turn_sequencer <= 1'b0;
        end else if (wb_source_ready && wb_source_valid) begin
            wb_turn_sequencer <= !wb_pick_sequencer;
        end
    end

    tx_holding #(
        .WIDTH (277)
    ) u_wb_tx (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .source_valid (wb_source_valid),
        .source_ready (wb_source_ready),
        .source_data  (wb_source_data),
        .tx_valid     (wb_tx_valid),
        .tx_data      (wb_tx_data),
        .tx_ready     (wb_tx_ready)
    );

    // VERDICT AND EVENT PORT FLOPS
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            verdict_valid     <= 1'b0;
            evt_update_valid  <= 1'b0;
            evt_update_status <= 3'd0;
            evt_store_full    <= 1'b0;
            evt_scrub         <= 1'b0;
            evt_sweep_done    <= 1'b0;
        end else begin
            verdict_valid     <= walker_verdict_valid;
            evt_update_valid  <= update_event_valid;
            evt_update_status <= update_event_status;
            evt_store_full    <= store_full;
            evt_scrub         <= scrub_freed;
            evt_sweep_done    <= sweep_done;
        end
    end

    // The data flops load every cycle, so the late walker valid reaches one flop only
    always_ff @(posedge clk) begin
        verdict_data <= walker_verdict_data;
    end

endmodule
