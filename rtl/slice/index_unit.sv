// Index unit: four index ways with the descriptor queue, update queue and sweep.
module index_unit (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         desc_valid,
    input  logic [126:0] desc_inverted,
    output logic         desc_credit,

    output logic         lookup_valid,
    input  logic         lookup_ready,
    output logic         lookup_hit,
    output logic [10:0]  lookup_assoc,
    output logic [126:0] lookup_desc,

    input  logic         update_valid,
    output logic         update_ready,
    input  logic [167:0] update_data,

    output logic         answer_valid,
    input  logic         answer_ready,
    output logic [9:0]   answer_data,

    output logic         evt_sweep_done
);

    localparam logic [2:0] STATUS_INSERTED = 3'd0;
    localparam logic [2:0] STATUS_PRESENT  = 3'd1;
    localparam logic [2:0] STATUS_FULL     = 3'd2;
    localparam logic [2:0] STATUS_DELETED  = 3'd3;
    localparam logic [2:0] STATUS_ABSENT   = 3'd4;

    // SWEEP
    logic       sweep_done;
    logic [7:0] sweep_set;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sweep_done <= 1'b0;
            sweep_set  <= 8'd0;
        end else if (!sweep_done) begin
            sweep_set  <= sweep_set + 8'd1;
            sweep_done <= &sweep_set;
        end
    end

    assign evt_sweep_done = sweep_done;

    // DESCRIPTOR QUEUE
    logic [3:0]   write_pointer;
    logic [3:0]   issue_pointer;
    logic [7:0]   retire_select;
    logic [126:0] descriptor_entry [8];
    logic [7:0]   descriptor_clock;
    logic         lookup_pop;

    for (genvar i = 0; i < 8; i++) begin : g_descriptor
        clock_gate u_gate (
            .clk       (clk),
            .enable    (desc_valid && write_pointer[2:0] == 3'(i)),
            .scan_en   (scan_en),
            .gated_clk (descriptor_clock[i])
        );

        // The descriptor arrives inverted and is held so. The library's flops have an inverted
        // output only, so neither the port flop nor the queue's read needs an inverter per bit.
        logic [126:0] descriptor_inverted;

        always_ff @(posedge descriptor_clock[i]) begin
            descriptor_inverted <= desc_inverted;
        end

        assign descriptor_entry[i] = ~descriptor_inverted;
    end

    assign lookup_pop = lookup_valid && lookup_ready;

    always_comb begin
        lookup_desc = 127'd0;
        for (int i = 0; i < 8; i++) begin
            lookup_desc = lookup_desc | (descriptor_entry[i] & {127{retire_select[i]}});
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            desc_credit   <= 1'b0;
        end else begin
            write_pointer <= write_pointer + 4'(desc_valid);
            desc_credit   <= lookup_pop;
        end
    end

    // lookup_ready arrives late, so it only reaches clock gates and a few flops. Reset opens the
    // gate to clear the pointer.
    logic retire_clock;

    clock_gate u_retire_gate (
        .clk       (clk),
        .enable    (lookup_pop || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (retire_clock)
    );

    always_ff @(posedge retire_clock) begin
        if (!rst_n) begin
            retire_select <= 8'd1;
        end else begin
            retire_select <= {retire_select[6:0], retire_select[7]};
        end
    end

    // UPDATE QUEUE
    logic [1:0]  update_write;
    logic [1:0]  update_read;
    logic [164:0] update_entry [2];
    logic [1:0]   update_clock;
    logic         update_waiting;
    logic         update_full;
    logic [164:0] update_head;

    assign update_waiting = update_write != update_read;
    assign update_full    = update_write == {~update_read[1], update_read[0]};
    assign update_ready   = sweep_done && !update_full;
    assign update_head    = (update_entry[0] & {165{!update_read[0]}}) | (update_entry[1] & {165{update_read[0]}});

    // Kind bit 3 is set in every update, so only bit 2 (delete) is kept
    for (genvar i = 0; i < 2; i++) begin : g_update
        clock_gate u_gate (
            .clk       (clk),
            .enable    (update_valid && update_ready && update_write[0] == 1'(i)),
            .scan_en   (scan_en),
            .gated_clk (update_clock[i])
        );

        logic [164:0] update;

        always_ff @(posedge update_clock[i]) begin
            update <= {update_data[167:4], update_data[2]};
        end

        assign update_entry[i] = update;
    end

    // ISSUE
    logic        decide_lookup;
    logic        decide_update;
    logic        decide_delete;
    logic        decide_open;
    logic [31:0] decide_tag;
    logic [71:0] decide_key;
    logic [7:0]  decide_set;
    logic [10:0] decide_assoc;
    logic [3:0]  decide_pointer;
    logic        result_full;
    logic [1:0]  answer_pending;
    logic        squash;
    logic        issue_update;
    logic        issue_lookup;
    logic        from_queue;
    logic [7:0]  issue_set;
    logic [7:0]  address;
    logic [3:0]  way_write;
    logic [3:0]  way_enable;
    logic [3:0]  way_write_enable;
    logic [127:0] write_data;

    // A lookup whose result has no room is dropped and read again from the queue
    assign squash       = decide_lookup && result_full;
    assign issue_update = update_waiting && answer_pending != 2'd2 && !decide_update;
    assign from_queue   = issue_pointer != write_pointer;
    assign issue_lookup = sweep_done && (from_queue || desc_valid) && !decide_update && !issue_update && !squash;

    // Issue read, one-hot over the queued descriptors, the arriving one and the two updates
    logic [7:0]  pick_queue;
    logic        pick_arrival;
    logic [1:0]  pick_update;
    logic [71:0] issue_key;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            pick_queue[i] = !issue_update && from_queue && issue_pointer[2:0] == 3'(i);
        end
        pick_arrival = !issue_update && !from_queue;
        for (int j = 0; j < 2; j++) begin
            pick_update[j] = issue_update && update_read[0] == 1'(j);
        end

        issue_key = ~desc_inverted[71:0] & {72{pick_arrival}};
        issue_set = ~desc_inverted[126:119] & {8{pick_arrival}};
        for (int i = 0; i < 8; i++) begin
            issue_key = issue_key | (descriptor_entry[i][71:0] & {72{pick_queue[i]}});
            issue_set = issue_set | (descriptor_entry[i][126:119] & {8{pick_queue[i]}});
        end
        for (int j = 0; j < 2; j++) begin
            issue_key = issue_key | (update_entry[j][72:1] & {72{pick_update[j]}});
            issue_set = issue_set | (update_entry[j][80:73] & {8{pick_update[j]}});
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_pointer <= 4'd0;
            update_write  <= 2'd0;
            update_read   <= 2'd0;
        end else begin
            if (squash) begin
                issue_pointer <= decide_pointer;
            end else if (issue_lookup) begin
                issue_pointer <= issue_pointer + 4'd1;
            end
            update_write <= update_write + 2'(update_valid && update_ready);
            update_read  <= update_read + 2'(issue_update);
        end
    end

    // INDEX WAYS
    logic [127:0] read_data [4];

    assign address   = decide_update ? decide_set : (sweep_done ? issue_set : sweep_set);
    // A delete and the sweep clear the valid bit alone, since no other field of an invalid entry
    // is read
    assign write_data = {decide_update && !decide_delete, decide_key, decide_assoc, decide_open, 11'd0, decide_tag};

    // The update in the decide stage owns the macros for its write cycle
    for (genvar w = 0; w < 4; w++) begin : g_enable
        assign way_enable[w]       = !sweep_done || issue_update || issue_lookup || way_write[w];
        assign way_write_enable[w] = !sweep_done || way_write[w];
    end

    sram_256x128 u_way0 (
        .clk        (clk),
        .enable     (way_enable[0]),
        .write      (way_write_enable[0]),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data[0])
    );

    sram_256x128 u_way1 (
        .clk        (clk),
        .enable     (way_enable[1]),
        .write      (way_write_enable[1]),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data[1])
    );

    sram_256x128 u_way2 (
        .clk        (clk),
        .enable     (way_enable[2]),
        .write      (way_write_enable[2]),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data[2])
    );

    sram_256x128 u_way3 (
        .clk        (clk),
        .enable     (way_enable[3]),
        .write      (way_write_enable[3]),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data[3])
    );

    // MATCH STAGE
    logic        match_lookup;
    logic        match_update;
    logic        match_delete;
    logic        match_open;
    logic        match_claim;
    logic        match_confirm;
    logic [31:0] match_tag;
    logic [31:0] match_other_tag;
    logic [71:0] match_key;
    logic [7:0]  match_set;
    logic [10:0] match_assoc;
    logic [1:0]  match_source;
    logic [4:0]  match_id;
    logic [3:0]  match_pointer;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            match_lookup <= 1'b0;
            match_update <= 1'b0;
        end else begin
            match_lookup <= issue_lookup;
            match_update <= issue_update;
        end
    end

    always_ff @(posedge clk) begin
        match_key       <= issue_key;
        match_set       <= issue_set;
        match_delete    <= update_head[0];
        match_open      <= update_head[99] && !update_head[100];
        match_claim     <= update_head[100];
        match_confirm   <= update_head[99] && update_head[100];
        match_tag       <= update_head[132:101];
        match_other_tag <= update_head[164:133];
        match_assoc     <= update_head[91:81];
        match_source    <= update_head[93:92];
        match_id        <= update_head[98:94];
        match_pointer   <= issue_pointer;
    end

    // Partial key compare right after the macros, finished in the decide stage
    logic [3:0]  partial_equal [4];
    logic [1:0]  tag_partial [4];
    logic [1:0]  other_tag_partial [4];
    logic [3:0]  owner_equal;
    logic        follow;
    logic        follow_key;
    logic        follow_owner;
    logic        follow_tag;

    for (genvar w = 0; w < 4; w++) begin : g_partial
        for (genvar g = 0; g < 4; g++) begin : g_group
            assign partial_equal[w][g] = read_data[w][55 + 18*g +: 18] == match_key[18*g +: 18];
        end
        for (genvar g = 0; g < 2; g++) begin : g_tag_group
            assign tag_partial[w][g]       = read_data[w][16*g +: 16] == match_tag[16*g +: 16];
            assign other_tag_partial[w][g] = read_data[w][16*g +: 16] == match_other_tag[16*g +: 16];
        end
        assign owner_equal[w] = read_data[w][54:44] == match_assoc;
    end

    // Bypass compare against the update one stage ahead
    assign follow       = decide_update && match_set == decide_set;
    assign follow_key   = match_key == decide_key;
    assign follow_owner = match_assoc == decide_assoc;
    assign follow_tag   = match_tag == decide_tag || match_other_tag == decide_tag;

    // DECIDE STAGE
    logic [1:0]  decide_source;
    logic [4:0]  decide_id;
    logic [3:0]  decide_partial [4];
    logic [1:0]  decide_tag_partial [4];
    logic [1:0]  decide_other_tag_partial [4];
    logic [3:0]  decide_valid_way;
    logic [3:0]  decide_open_way;
    logic        decide_claim;
    logic        decide_confirm;
    logic [10:0] decide_assoc_way [4];
    logic [3:0]  decide_owner_way;
    logic        decide_follow;
    logic        decide_follow_key;
    logic        decide_follow_owner;
    logic        decide_follow_tag;
    logic [31:0] decide_tag_inverted;
    logic [71:0] decide_key_inverted;
    logic [10:0] decide_assoc_inverted;

    // The fields that the macros' write data takes are held inverted, so that the flops' inverted
    // outputs drive the macros directly
    assign decide_tag   = ~decide_tag_inverted;
    assign decide_key   = ~decide_key_inverted;
    assign decide_assoc = ~decide_assoc_inverted;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            decide_lookup <= 1'b0;
            decide_update <= 1'b0;
        end else begin
            decide_lookup <= match_lookup && !squash;
            decide_update <= match_update;
        end
    end

    always_ff @(posedge clk) begin
        decide_delete         <= match_delete;
        decide_open           <= match_open;
        decide_claim          <= match_claim;
        decide_confirm        <= match_confirm;
        decide_tag_inverted   <= ~match_tag;
        decide_key_inverted   <= ~match_key;
        decide_set            <= match_set;
        decide_assoc_inverted <= ~match_assoc;
        decide_source         <= match_source;
        decide_id             <= match_id;
        decide_pointer        <= match_pointer;
        decide_owner_way      <= owner_equal;
        decide_follow         <= follow;
        decide_follow_key     <= follow_key;
        decide_follow_owner   <= follow_owner;
        decide_follow_tag     <= follow_tag;
        for (int w = 0; w < 4; w++) begin
            decide_partial[w]           <= partial_equal[w];
            decide_tag_partial[w]       <= tag_partial[w];
            decide_other_tag_partial[w] <= other_tag_partial[w];
            decide_valid_way[w]         <= read_data[w][127];
            decide_open_way[w]          <= read_data[w][43];
            decide_assoc_way[w]         <= read_data[w][54:44];
        end
    end

    // Last write, for the operation one stage behind it
    logic [3:0]  written_way;
    logic        written_insert;
    logic        written_open;
    logic [10:0] written_assoc;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            written_way <= 4'd0;
        end else begin
            written_way <= way_write;
        end
    end

    always_ff @(posedge clk) begin
        written_insert <= !decide_delete;
        written_open   <= decide_open;
        written_assoc  <= decide_assoc;
    end

    logic [3:0]  bypass;
    logic [3:0]  entry_valid;
    logic [3:0]  entry_key;
    logic [3:0]  entry_owner;
    logic [3:0]  entry_open;
    logic [3:0]  entry_tag;
    logic [10:0] entry_assoc [4];
    logic [3:0]  hit_way;
    logic [3:0]  claim_way;
    logic [3:0]  free_way;
    logic [3:0]  insert_way;
    logic [3:0]  delete_way;
    logic        hit;
    logic [10:0] hit_assoc;
    logic [2:0]  status;

    always_comb begin
        hit_assoc = 11'd0;
        for (int w = 0; w < 4; w++) begin
            bypass[w]      = decide_follow && written_way[w];
            entry_valid[w] = bypass[w] ? written_insert : decide_valid_way[w];
            entry_key[w]   = bypass[w] ? decide_follow_key : &decide_partial[w];
            entry_owner[w] = bypass[w] ? decide_follow_owner : decide_owner_way[w];
            entry_open[w]  = bypass[w] ? written_open : decide_open_way[w];
            entry_tag[w]   = bypass[w] ? decide_follow_tag : &decide_tag_partial[w] || &decide_other_tag_partial[w];
            entry_assoc[w] = bypass[w] ? written_assoc : decide_assoc_way[w];
            hit_way[w]     = entry_valid[w] && entry_key[w];
            claim_way[w]   = decide_claim && hit_way[w] && entry_open[w] && (entry_owner[w] || entry_tag[w] && !decide_confirm);
            hit_assoc      = hit_assoc | (entry_assoc[w] & {11{hit_way[w]}});
        end
    end

    assign hit      = |hit_way;
    assign free_way = ~entry_valid;

    // Lowest free way
    assign insert_way[0] = !hit && free_way[0];
    assign insert_way[1] = !hit && free_way[1] && !free_way[0];
    assign insert_way[2] = !hit && free_way[2] && free_way[1:0] == 2'b00;
    assign insert_way[3] = !hit && free_way[3] && free_way[2:0] == 3'b000;

    // A key sits in one way at most, so no priority is needed
    assign delete_way = hit_way & entry_owner;

    // A claim rewrites an open entry in place, its own as final and another's as its own. A
    // confirm only makes its own final.
    always_comb begin
        if (!decide_update) begin
            way_write = 4'd0;
        end else if (decide_delete) begin
            way_write = delete_way;
        end else if (decide_confirm) begin
            way_write = claim_way;
        end else begin
            way_write = insert_way | claim_way;
        end
    end

    always_comb begin
        if (decide_delete) begin
            status = (|delete_way) ? STATUS_DELETED : STATUS_ABSENT;
        end else if (decide_confirm) begin
            status = (|claim_way) ? STATUS_PRESENT : STATUS_ABSENT;
        end else if (|(claim_way & ~entry_owner)) begin
            status = STATUS_INSERTED;
        end else if (hit) begin
            status = STATUS_PRESENT;
        end else if (|free_way) begin
            status = STATUS_INSERTED;
        end else begin
            status = STATUS_FULL;
        end
    end

    // LOOKUP RESULTS
    // While no result is valid a pop and no pop give the same next state, so lookup_ready selects
    // between the two directly. The head result is held inverted, as the answer is below, so that
    // the flops' inverted outputs drive the ports.
    logic [1:0]  result_valid;
    logic [11:0] result_first_inverted;
    logic [11:0] result_second;
    logic [11:0] result_new;
    logic        result_push;
    logic [1:0]  result_valid_popped;
    logic [1:0]  result_valid_kept;
    logic [11:0] result_head_next;

    assign result_full  = result_valid[1];
    assign result_push  = decide_lookup && !result_full;
    assign result_new   = {hit, hit_assoc};
    assign lookup_valid = result_valid[0];
    assign lookup_hit   = !result_first_inverted[11];
    assign lookup_assoc = ~result_first_inverted[10:0];

    assign result_valid_popped = {1'b0, result_valid[1] || result_push};
    assign result_valid_kept   = result_push ? {result_valid[0], 1'b1} : result_valid;
    assign result_head_next    = result_valid[1] ? result_second : result_new;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 2'b00;
        end else begin
            result_valid <= lookup_ready ? result_valid_popped : result_valid_kept;
        end
    end

    logic result_head_clock;

    clock_gate u_result_gate (
        .clk       (clk),
        .enable    (lookup_ready || !result_valid[0]),
        .scan_en   (scan_en),
        .gated_clk (result_head_clock)
    );

    always_ff @(posedge result_head_clock) begin
        result_first_inverted <= ~result_head_next;
    end

    logic result_second_clock;

    clock_gate u_second_gate (
        .clk       (clk),
        .enable    (!result_valid[1]),
        .scan_en   (scan_en),
        .gated_clk (result_second_clock)
    );

    always_ff @(posedge result_second_clock) begin
        result_second <= result_new;
    end

    // UPDATE ANSWERS
    logic [1:0] answer_held;
    logic [9:0] answer_first_inverted;
    logic [9:0] answer_second;
    logic       answer_pop;

    assign answer_pop   = answer_valid && answer_ready;
    assign answer_valid = answer_held[0];
    assign answer_data  = ~answer_first_inverted;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            answer_held    <= 2'b00;
            answer_pending <= 2'd0;
        end else begin
            if (answer_pop) begin
                answer_held <= {1'b0, answer_held[1] || decide_update};
            end else if (decide_update) begin
                answer_held <= {answer_held[0], 1'b1};
            end
            answer_pending <= answer_pending + 2'(issue_update) - 2'(answer_pop);
        end
    end

    logic [1:0] answer_clock;

    clock_gate u_first_answer_gate (
        .clk       (clk),
        .enable    (answer_pop || !answer_held[0]),
        .scan_en   (scan_en),
        .gated_clk (answer_clock[0])
    );

    clock_gate u_second_answer_gate (
        .clk       (clk),
        .enable    (!answer_held[1]),
        .scan_en   (scan_en),
        .gated_clk (answer_clock[1])
    );

    always_ff @(posedge answer_clock[0]) begin
        answer_first_inverted <= ~(answer_pop && answer_held[1] ? answer_second : {decide_id, status, decide_source});
    end

    always_ff @(posedge answer_clock[1]) begin
        answer_second <= {decide_id, status, decide_source};
    end

endmodule
