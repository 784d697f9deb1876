// Address-change sequencer: index inserts and deletes for jobs and scrubbed records.
module addr_sequencer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [1:0]   cfg_slice_id,
    input  logic [1:0]   epoch,

    input  logic         job_valid,
    output logic         job_ready,
    input  logic [3:0]   job_slot,
    input  logic [1:0]   job_kind,
    input  logic [10:0]  job_assoc,
    input  logic [255:0] job_old_record,
    input  logic [255:0] job_new_record,
    output logic         job_done_valid,
    output logic [3:0]   job_done_slot,

    input  logic         scrub_valid,
    output logic         scrub_ready,
    input  logic [8:0]   scrub_index,

    output logic         hold_request_valid,
    input  logic         hold_request_ready,
    output logic [8:0]   hold_request_index,
    input  logic         hold_grant_valid,
    input  logic         hold_grant_free,
    input  logic [255:0] hold_grant_record,
    output logic         hold_release_valid,
    input  logic         hold_release_ready,
    output logic         hold_release_free,
    output logic [8:0]   hold_release_index,

    output logic         seq_update_valid,
    input  logic         seq_update_ready,
    output logic [167:0] seq_update_data,
    input  logic         seq_answer_valid,
    input  logic [9:0]   seq_answer_data,

    output logic         evt_update_valid,
    output logic [2:0]   evt_update_status
);

    localparam logic [1:0] KIND_NEW       = 2'd0;
    localparam logic [1:0] KIND_CHANGE    = 2'd1;
    localparam logic [1:0] KIND_TEARDOWN  = 2'd2;
    localparam logic [1:0] KIND_HANDSHAKE = 2'd3;

    localparam logic [2:0] STATE_CLOSED      = 3'd0;
    localparam logic [2:0] STATE_INIT_IN     = 3'd1;
    localparam logic [2:0] STATE_INIT_ACK    = 3'd3;
    localparam logic [2:0] STATE_ESTABLISHED = 3'd5;

    localparam logic [2:0] SCRUB_IDLE    = 3'd0;
    localparam logic [2:0] SCRUB_REQUEST = 3'd1;
    localparam logic [2:0] SCRUB_GRANT   = 3'd2;
    localparam logic [2:0] SCRUB_ENGINE  = 3'd3;
    localparam logic [2:0] SCRUB_DELETE  = 3'd4;
    localparam logic [2:0] SCRUB_RELEASE = 3'd5;

    localparam logic [1:0] ENGINE_IDLE    = 2'd0;
    localparam logic [1:0] ENGINE_COMPARE = 2'd1;
    localparam logic [1:0] ENGINE_SEND    = 2'd2;

    // Record bits 253:99 hold the ports, handles and handle counts
    localparam int PAIR_LOW = 99;

    // SCRUBBER
    logic [2:0]   scrub_state;
    logic [8:0]   scrub_record_index;
    logic         scrub_free;
    logic [154:0] scrub_fields;
    logic         scrub_clock;
    logic         scrub_grant;
    logic [2:0]   grant_state;
    logic [1:0]   grant_age;
    logic         grant_aged;
    logic         start_scrub;
    logic         engine_done;
    logic         engine_scrub;

    assign scrub_ready        = scrub_state == SCRUB_IDLE;
    assign hold_request_valid = scrub_state == SCRUB_REQUEST;
    assign hold_request_index = scrub_record_index;
    assign hold_release_valid = scrub_state == SCRUB_RELEASE;
    assign hold_release_free  = scrub_free;
    assign hold_release_index = scrub_record_index;

    // Age check under the lease
    assign scrub_grant = scrub_state == SCRUB_GRANT && hold_grant_valid;
    assign grant_state = hold_grant_record[66:64];
    assign grant_age   = epoch - hold_grant_record[255:254];

    always_comb begin
        if (grant_state == STATE_ESTABLISHED) begin
            grant_aged = grant_age == 2'd3;
        end else begin
            grant_aged = grant_state != STATE_CLOSED && grant_age[1];
        end
    end

    clock_gate u_scrub_gate (
        .clk       (clk),
        .enable    (scrub_grant),
        .scan_en   (scan_en),
        .gated_clk (scrub_clock)
    );

    always_ff @(posedge scrub_clock) begin
        scrub_fields <= hold_grant_record[253:PAIR_LOW];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scrub_state <= SCRUB_IDLE;
            scrub_free  <= 1'b0;
        end else begin
            case (scrub_state)
                SCRUB_IDLE: begin
                    if (scrub_valid) begin
                        scrub_state <= SCRUB_REQUEST;
                    end
                end
                SCRUB_REQUEST: begin
                    if (hold_request_ready) begin
                        scrub_state <= SCRUB_GRANT;
                    end
                end
                SCRUB_GRANT: begin
                    if (hold_grant_valid) begin
                        scrub_free <= 1'b0;
                        if (!hold_grant_free && grant_aged) begin
                            scrub_state <= SCRUB_ENGINE;
                        end else begin
                            scrub_state <= SCRUB_RELEASE;
                        end
                    end
                end
                SCRUB_ENGINE: begin
                    if (start_scrub) begin
                        scrub_state <= SCRUB_DELETE;
                    end
                end
                SCRUB_DELETE: begin
                    if (engine_done) begin
                        scrub_free  <= 1'b1;
                        scrub_state <= SCRUB_RELEASE;
                    end
                end
                default: begin
                    if (hold_release_ready) begin
                        scrub_state <= SCRUB_IDLE;
                    end
                end
            endcase
        end
    end

    logic index_clock;

    clock_gate u_index_gate (
        .clk       (clk),
        .enable    (scrub_ready),
        .scan_en   (scan_en),
        .gated_clk (index_clock)
    );

    always_ff @(posedge index_clock) begin
        scrub_record_index <= scrub_index;
    end

    // JOB INTAKE
    logic [1:0]   engine_phase;
    logic [1:0]   engine_kind;
    logic [10:0]  engine_assoc;
    logic [31:0]  engine_local_tag;
    logic [31:0]  engine_remote_tag;
    logic [3:0]   engine_slot;
    logic [154:0] old_fields;
    logic [154:0] new_fields;
    logic         start_job;
    logic         job_handshake;
    logic         job_remote_init;
    logic         old_clock;
    logic         new_clock;

    // A scrub that holds its lease goes first, so the record is released soon
    assign start_scrub = engine_phase == ENGINE_IDLE && scrub_state == SCRUB_ENGINE;
    assign job_ready   = engine_phase == ENGINE_IDLE && scrub_state != SCRUB_ENGINE;
    assign start_job   = job_valid && job_ready;

    clock_gate u_old_gate (
        .clk       (clk),
        .enable    (start_job || start_scrub),
        .scan_en   (scan_en),
        .gated_clk (old_clock)
    );

    clock_gate u_new_gate (
        .clk       (clk),
        .enable    (start_job),
        .scan_en   (scan_en),
        .gated_clk (new_clock)
    );

    always_ff @(posedge old_clock) begin
        if (start_scrub) begin
            old_fields   <= scrub_fields;
            engine_kind  <= KIND_TEARDOWN;
            engine_assoc <= {cfg_slice_id, scrub_record_index};
        end else begin
            old_fields   <= job_old_record[253:PAIR_LOW];
            engine_kind  <= job_handshake ? KIND_HANDSHAKE : job_kind;
            engine_assoc <= job_assoc;
        end
    end

    // A change walked into state INIT_ACK is an INIT ACK's, since no other chunk changes handles there
    assign job_handshake = job_kind == KIND_CHANGE && job_new_record[66:64] == STATE_INIT_ACK;

    // An open insert carries its INIT's initiate tag in the local tag's place
    assign job_remote_init = job_kind == KIND_NEW && job_new_record[66:64] == STATE_INIT_IN;

    always_ff @(posedge new_clock) begin
        new_fields        <= job_new_record[253:PAIR_LOW];
        engine_local_tag  <= job_remote_init ? job_new_record[63:32] : job_new_record[31:0];
        engine_remote_tag <= job_new_record[63:32];
        engine_slot       <= job_slot;
    end

    assign job_done_slot = engine_slot;

    // PAIR COMPARE
    logic [19:0] old_remote [4];
    logic [19:0] old_local [2];
    logic [19:0] new_remote [4];
    logic [19:0] new_local [2];
    logic [3:0]  old_remote_used;
    logic [1:0]  old_local_used;
    logic [3:0]  new_remote_used;
    logic [1:0]  new_local_used;
    logic [3:0]  old_remote_kept;
    logic [1:0]  old_local_kept;
    logic [3:0]  new_remote_kept;
    logic [1:0]  new_local_kept;
    logic [7:0]  delete_pairs;
    logic [7:0]  insert_pairs;
    logic [7:0]  kept_pairs;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            old_remote[i]      = old_fields[32 + 20*i +: 20];
            new_remote[i]      = new_fields[32 + 20*i +: 20];
            old_remote_used[i] = 2'(i) <= old_fields[153:152];
            new_remote_used[i] = 2'(i) <= new_fields[153:152];
        end
        for (int j = 0; j < 2; j++) begin
            old_local[j]      = old_fields[112 + 20*j +: 20];
            new_local[j]      = new_fields[112 + 20*j +: 20];
            old_local_used[j] = 1'(j) <= old_fields[154];
            new_local_used[j] = 1'(j) <= new_fields[154];
        end
    end

    // A pair is kept when both of its handles are in the other record
    always_comb begin
        old_remote_kept = 4'd0;
        new_remote_kept = 4'd0;
        old_local_kept  = 2'd0;
        new_local_kept  = 2'd0;
        for (int i = 0; i < 4; i++) begin
            for (int k = 0; k < 4; k++) begin
                if (new_remote[i] == old_remote[k]) begin
                    new_remote_kept[i] = new_remote_kept[i] | old_remote_used[k];
                    old_remote_kept[k] = old_remote_kept[k] | new_remote_used[i];
                end
            end
        end
        for (int j = 0; j < 2; j++) begin
            for (int k = 0; k < 2; k++) begin
                if (new_local[j] == old_local[k]) begin
                    new_local_kept[j] = new_local_kept[j] | old_local_used[k];
                    old_local_kept[k] = old_local_kept[k] | new_local_used[j];
                end
            end
        end
    end

    // A handshake also confirms the pairs that the record already had, so that its INIT's open
    // entries become final
    always_comb begin
        for (int p = 0; p < 8; p++) begin
            kept_pairs[p]   = new_remote_kept[p/2] && new_local_kept[p%2];
            delete_pairs[p] = engine_kind != KIND_NEW && old_remote_used[p/2] && old_local_used[p%2]
                && !(engine_kind[0] && old_remote_kept[p/2] && old_local_kept[p%2]);
            insert_pairs[p] = engine_kind != KIND_TEARDOWN && new_remote_used[p/2] && new_local_used[p%2]
                && !(engine_kind == KIND_CHANGE && kept_pairs[p]);
        end
    end

    // UPDATE SENDING
    logic [15:0]  send_mask;
    logic [15:0]  outstanding;
    logic [15:0]  pick_select;
    logic [3:0]   pick;
    logic [3:0]   old_remote_pick;
    logic [3:0]   new_remote_pick;
    logic [1:0]   old_local_pick;
    logic [1:0]   new_local_pick;
    logic         send_load;
    logic         send_insert;
    logic [19:0]  pair_remote;
    logic [19:0]  pair_local;
    logic [31:0]  pair_ports;
    logic [71:0]  pair_key;
    logic [79:0]  padded_key;
    logic [9:0]   pair_hash;
    logic [15:0]  sent_bit;
    logic [15:0]  answered_bit;
    logic         send_confirm;
    logic [7:0]   confirm_pairs;
    logic [1:0]   insert_flavor;

    // Updates 0 to 7 delete old pairs, 8 to 15 insert new pairs (remote handle p[2:1], local p[0]).
    // The lowest pending update goes first, picked one-hot.
    always_comb begin
        logic lower;

        lower = 1'b0;
        for (int p = 0; p < 16; p++) begin
            pick_select[p] = send_mask[p] && !lower;
            lower           = lower || send_mask[p];
        end
    end

    always_comb begin
        pick = 4'd0;
        for (int p = 0; p < 16; p++) begin
            pick = pick | (4'(p) & {4{pick_select[p]}});
        end
        for (int r = 0; r < 4; r++) begin
            old_remote_pick[r] = pick_select[2*r] || pick_select[2*r + 1];
            new_remote_pick[r] = pick_select[8 + 2*r] || pick_select[9 + 2*r];
        end
        for (int l = 0; l < 2; l++) begin
            old_local_pick[l] = pick_select[l] || pick_select[2 + l] || pick_select[4 + l] || pick_select[6 + l];
            new_local_pick[l] = pick_select[8 + l] || pick_select[10 + l] || pick_select[12 + l] || pick_select[14 + l];
        end
    end

    // With nothing pending the pair fields read as zero, and no update is loaded
    always_comb begin
        pair_remote = 20'd0;
        for (int r = 0; r < 4; r++) begin
            pair_remote = pair_remote | (old_remote[r] & {20{old_remote_pick[r]}}) | (new_remote[r] & {20{new_remote_pick[r]}});
        end
        pair_local = 20'd0;
        for (int l = 0; l < 2; l++) begin
            pair_local = pair_local | (old_local[l] & {20{old_local_pick[l]}}) | (new_local[l] & {20{new_local_pick[l]}});
        end
    end

    assign send_load    = engine_phase == ENGINE_SEND && send_mask != 16'd0 && (!seq_update_valid || seq_update_ready);
    assign send_insert  = |pick_select[15:8];
    assign send_confirm = |(pick_select[15:8] & confirm_pairs);
    assign pair_ports   = send_insert ? new_fields[31:0] : old_fields[31:0];
    assign pair_key     = {pair_remote, pair_local, pair_ports[15:0], pair_ports[31:16]};
    assign padded_key   = {8'd0, pair_key};

    always_comb begin
        pair_hash = 10'd0;
        for (int k = 0; k < 8; k++) begin
            pair_hash = pair_hash ^ padded_key[10*k +: 10];
        end
    end

    logic update_clock;

    clock_gate u_update_gate (
        .clk       (clk),
        .enable    (send_load),
        .scan_en   (scan_en),
        .gated_clk (update_clock)
    );

    // Flavor 0 delete, 1 open, 2 claim, 3 confirm
    assign insert_flavor[1] = send_insert && engine_kind != KIND_NEW;
    assign insert_flavor[0] = send_insert && (engine_kind == KIND_NEW || send_confirm);

    // Bit 3 is a constant of the update's format, driven outside the register, so that no register
    // of the RTL is one that synthesis replaces by a constant. Update id bit 4 marks a confirm.
    // The register holds the update inverted: the library's flops have an inverted output only,
    // so the port then needs no inverter on each bit.
    logic [166:0] update_inverted;

    always_ff @(posedge update_clock) begin
        update_inverted <= ~{engine_remote_tag, engine_local_tag, insert_flavor, send_confirm,
                             pick, cfg_slice_id, engine_assoc, pair_hash[7:0], pair_key,
                             !send_insert, pair_hash[9:8]};
    end

    assign seq_update_data = {~update_inverted[166:3], 1'b1, ~update_inverted[2:0]};

    // A confirm changes no owner and is not waited for, so its answer is dropped
    assign sent_bit     = send_load ? pick_select : 16'd0;
    assign answered_bit = seq_answer_valid && !seq_answer_data[9] ? 16'd1 << seq_answer_data[8:5] : 16'd0;
    assign engine_done  = engine_phase == ENGINE_SEND && send_mask == 16'd0 && !seq_update_valid && outstanding == 16'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            engine_phase     <= ENGINE_IDLE;
            engine_scrub     <= 1'b0;
            send_mask        <= 16'd0;
            outstanding      <= 16'd0;
            seq_update_valid <= 1'b0;
            job_done_valid   <= 1'b0;
        end else begin
            case (engine_phase)
                ENGINE_IDLE: begin
                    if (start_job || start_scrub) begin
                        engine_phase <= ENGINE_COMPARE;
                        engine_scrub <= start_scrub;
                    end
                end
                ENGINE_COMPARE: begin
                    engine_phase <= ENGINE_SEND;
                    send_mask    <= {insert_pairs, delete_pairs};
                end
                default: begin
                    if (engine_done) begin
                        engine_phase <= ENGINE_IDLE;
                    end
                    send_mask <= send_mask & ~sent_bit;
                end
            endcase
            if (send_load) begin
                seq_update_valid <= 1'b1;
            end else if (seq_update_ready) begin
                seq_update_valid <= 1'b0;
            end
            outstanding    <= (outstanding | (send_confirm ? 16'd0 : sent_bit)) & ~answered_bit;
            job_done_valid <= engine_done && !engine_scrub;
        end
    end

    // Loaded for the send phase, which alone reads it
    logic confirm_clock;

    clock_gate u_confirm_gate (
        .clk       (clk),
        .enable    (engine_phase == ENGINE_COMPARE),
        .scan_en   (scan_en),
        .gated_clk (confirm_clock)
    );

    always_ff @(posedge confirm_clock) begin
        confirm_pairs <= engine_kind == KIND_HANDSHAKE ? kept_pairs : 8'd0;
    end

    // UPDATE EVENTS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            evt_update_valid  <= 1'b0;
            evt_update_status <= 3'd0;
        end else begin
            evt_update_valid <= seq_answer_valid && !seq_answer_data[9];
            if (seq_answer_valid) begin
                evt_update_status <= seq_answer_data[4:2];
            end
        end
    end

endmodule
