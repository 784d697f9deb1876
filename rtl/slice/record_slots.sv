// Record slots: leased records, attached packets, fetches, recalls, jobs and write-backs.
module record_slots (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [1:0]   cfg_slice_id,

    input  logic         lookup_valid,
    output logic         lookup_ready,
    input  logic         lookup_hit,
    input  logic [10:0]  lookup_assoc,
    input  logic [126:0] lookup_desc,

    output logic         slot_fetch_valid,
    input  logic         slot_fetch_ready,
    output logic [25:0]  slot_fetch_data,

    input  logic         slot_response_valid,
    input  logic [288:0] slot_response_data,

    output logic         slot_writeback_valid,
    input  logic         slot_writeback_ready,
    output logic [276:0] slot_writeback_data,

    output logic         job_valid,
    input  logic         job_ready,
    output logic [3:0]   job_slot,
    output logic [1:0]   job_kind,
    output logic [10:0]  job_assoc,
    output logic [255:0] job_old_record,
    output logic [255:0] job_new_record,
    input  logic         job_done_valid,
    input  logic [3:0]   job_done_slot,

    output logic         packet_valid,
    output logic         packet_next_valid,
    output logic [118:0] packet_load_desc,
    output logic         packet_slotted,
    output logic [1:0]   packet_mode,
    output logic         packet_fresh,
    output logic [255:0] packet_load_record,
    output logic         packet_hold,
    output logic         packet_next_hold,
    output logic         packet_next_same,
    output logic         packet_job_room,
    input  logic         walk_write,
    input  logic [255:0] walk_record,
    input  logic         walk_done,
    input  logic         walk_job,
    input  logic [1:0]   walk_job_kind,
    input  logic [154:0] walk_job_old,
    input  logic         walk_rehome,
    input  logic         walk_chunk_wait,
    input  logic         walk_desc_ready,
    input  logic [118:0] walk_desc,
    input  logic         walk_record_ready,
    input  logic         chunk_head_valid
);

    localparam int SLOTS = 10;
    localparam int QUEUE = 12;

    localparam logic [2:0] SLOT_FREE    = 3'd0;
    localparam logic [2:0] SLOT_FETCH   = 3'd1;
    localparam logic [2:0] SLOT_WAIT    = 3'd2;
    localparam logic [2:0] SLOT_HOLD    = 3'd3;
    localparam logic [2:0] SLOT_RELEASE = 3'd4;
    localparam logic [2:0] SLOT_DEAD    = 3'd5;
    localparam logic [2:0] SLOT_PAUSE   = 3'd6;

    localparam logic [1:0] MODE_WAIT   = 2'd0;
    localparam logic [1:0] MODE_RECORD = 2'd1;
    localparam logic [1:0] MODE_MISS   = 2'd2;
    localparam logic [1:0] MODE_FULL   = 2'd3;

    localparam logic [3:0] NO_SLOT = 4'd15;

    // a is older than b
    function automatic logic older(input logic [6:0] a, input logic [6:0] b);
        logic [6:0] distance;
        distance = b - a;
        return distance != 7'd0 && !distance[6];
    endfunction

    // SLOT STATE
    logic [2:0]   slot_state [SLOTS];
    logic [10:0]  slot_assoc [SLOTS];
    logic [7:0]   slot_lease [SLOTS];
    logic [6:0]   slot_limit [SLOTS];
    logic [6:0]   slot_seq [SLOTS];
    logic [71:0]  slot_key [SLOTS];
    logic [4:0]   slot_count [SLOTS];
    logic [255:0] slot_record [SLOTS];
    logic [SLOTS-1:0] slot_recalled;
    logic [SLOTS-1:0] slot_open;
    logic [SLOTS-1:0] slot_init;
    logic [SLOTS-1:0] slot_allocate;
    logic [SLOTS-1:0] slot_fresh;
    logic [SLOTS-1:0] slot_full;
    logic [SLOTS-1:0] slot_rehome;
    logic [SLOTS-1:0] slot_pause;
    logic [SLOTS-1:0] slot_job;
    logic             store_pending;
    logic [SLOTS-1:0] store_select;
    logic [255:0]     store_record;

    // PACKET QUEUE
    logic [118:0] queue_desc [QUEUE];
    logic [3:0]   queue_slot [QUEUE];
    logic [QUEUE-1:0] queue_valid;
    logic [3:0]   queue_count;
    logic [3:0]   head_slot;
    logic [SLOTS-1:0] head_select;
    logic [3:0]   second_slot;
    logic [SLOTS-1:0] second_select;
    logic [QUEUE-1:0] read_select;
    logic [QUEUE-1:0] next_select;
    logic [QUEUE-1:0] write_select;

    logic [6:0]  lookup_seq;
    logic        lookup_init;
    logic [SLOTS-1:0] assoc_match;
    logic [SLOTS-1:0] key_match;
    logic [SLOTS-1:0] forbidden;
    logic [SLOTS-1:0] free_slots;
    logic        attach_found;
    logic [3:0]  attach_slot;
    logic        close_found;
    logic [3:0]  close_slot;
    logic        free_found;
    logic [3:0]  free_slot;
    logic        needs_slot;
    logic        accept;
    logic        take_free;
    logic [3:0]  packet_slot;

    // LOOKUP COMPARE
    // Each lookup is compared with the slot fields one cycle ahead of its attach, and the compare is
    // corrected for the fields written in that cycle. A lookup that cannot attach is compared again
    // from its own register in the next cycle and tries again in the cycle after.
    logic         attach_valid;
    logic         attach_stale;
    logic         attach_hit;
    logic [10:0]  attach_assoc;
    logic [118:0] attach_desc;
    logic [SLOTS-1:0] attach_assoc_equal;
    logic [SLOTS-1:0] attach_key_equal;
    logic [SLOTS-1:0] attach_after_limit;
    logic         attach_advance;
    logic         refresh;
    logic [10:0]  compare_assoc;
    logic [71:0]  compare_key;
    logic [SLOTS-1:0] assoc_equal;
    logic [SLOTS-1:0] key_equal;
    logic         taken_assoc_equal;
    logic         taken_key_equal;
    logic         granted_assoc_equal;
    logic         rehome_key_equal;
    logic [SLOTS-1:0] slot_taken;
    logic [SLOTS-1:0] slot_regranted;
    logic [SLOTS-1:0] slot_rehomed;
    logic [255:0] response_record;
    logic [SLOTS-1:0] grant;
    logic [SLOTS-1:0] limit_load;
    logic [6:0]       limit_next [SLOTS];
    logic [6:0]       limit_distance [SLOTS];

    assign refresh       = attach_valid && attach_stale;
    assign compare_assoc = refresh ? attach_assoc : lookup_assoc;
    assign compare_key   = refresh ? attach_desc[71:0] : lookup_desc[71:0];

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            assoc_equal[s]    = slot_assoc[s] == compare_assoc;
            key_equal[s]      = slot_key[s] == compare_key;
            slot_taken[s]     = take_free && free_slot == 4'(s);
            slot_regranted[s] = grant[s] && slot_allocate[s];
            slot_rehomed[s]   = walk_rehome && head_select[s];
        end
    end

    // A rehome comes from a walk, so the walker then holds the head packet's descriptor
    assign taken_assoc_equal   = attach_assoc == compare_assoc;
    assign taken_key_equal     = attach_desc[71:0] == compare_key;
    assign granted_assoc_equal = {cfg_slice_id, slot_response_data[16:8]} == compare_assoc;
    assign rehome_key_equal    = walk_desc[71:0] == compare_key;

    assign attach_advance = !attach_valid || accept;
    assign lookup_ready   = attach_advance;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            attach_valid <= 1'b0;
            attach_stale <= 1'b0;
        end else begin
            if (attach_advance) begin
                attach_valid <= lookup_valid;
            end
            attach_stale <= attach_valid && !attach_advance && !attach_stale;
        end
    end

    // The limit compare of the registered lookup is formed from the next limit and both possible
    // next lookups, and the lookup's load selects one
    logic             attach_load;
    logic [6:0]       lookup_next_seq;
    logic [SLOTS-1:0] limit_before_next;
    logic [SLOTS-1:0] limit_before_held;

    assign attach_load     = attach_advance && lookup_valid;
    assign lookup_next_seq = lookup_desc[118:112];

    // The held lookup's order against the next limit is the reverse of keep_lookup's, so both
    // come from one distance
    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            limit_before_next[s] = older(limit_next[s], lookup_next_seq);
            limit_before_held[s] = limit_distance[s][6] && limit_distance[s][5:0] != 6'd0;
        end
    end

    always_ff @(posedge clk) begin
        attach_after_limit <= attach_load ? limit_before_next : limit_before_held;
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < SLOTS; s++) begin
            if (slot_taken[s]) begin
                attach_assoc_equal[s] <= taken_assoc_equal;
                attach_key_equal[s]   <= taken_key_equal;
            end else begin
                attach_assoc_equal[s] <= slot_regranted[s] ? granted_assoc_equal : assoc_equal[s];
                attach_key_equal[s]   <= slot_rehomed[s] ? rehome_key_equal : key_equal[s];
            end
        end
    end

    logic attach_clock;

    clock_gate u_attach_gate (
        .clk       (clk),
        .enable    (attach_load),
        .scan_en   (scan_en),
        .gated_clk (attach_clock)
    );

    always_ff @(posedge attach_clock) begin
        attach_hit   <= lookup_hit;
        attach_assoc <= lookup_assoc;
        attach_desc  <= lookup_desc[118:0];
    end

    // LOOKUP ATTACH
    assign lookup_seq  = attach_desc[118:112];
    assign lookup_init = attach_desc[105];

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            assoc_match[s] = slot_open[s] && attach_assoc_equal[s];
            key_match[s]   = slot_init[s] && attach_key_equal[s];
            forbidden[s]   = slot_state[s] == SLOT_HOLD && slot_recalled[s] && attach_after_limit[s];
            free_slots[s]  = slot_state[s] == SLOT_FREE;
        end
    end

    // The lowest matching slot wins, so a stale duplicate match stays harmless
    always_comb begin
        attach_found = 1'b0;
        attach_slot  = 4'd0;
        close_found  = 1'b0;
        close_slot   = 4'd0;
        free_found   = 1'b0;
        free_slot    = 4'd0;
        for (int s = SLOTS - 1; s >= 0; s--) begin
            if (attach_hit ? assoc_match[s] : key_match[s] && lookup_init) begin
                attach_found = !(attach_hit && forbidden[s]);
                close_found  = attach_hit && forbidden[s];
                attach_slot  = 4'(s);
                close_slot   = 4'(s);
            end
            if (free_slots[s]) begin
                free_found = 1'b1;
                free_slot  = 4'(s);
            end
        end
        needs_slot   = !attach_found && (attach_hit || lookup_init);
        accept       = attach_valid && !attach_stale && queue_count != 4'(QUEUE) && (!needs_slot || free_found);
        take_free    = accept && needs_slot;
        if (attach_found) begin
            packet_slot = attach_slot;
        end else if (needs_slot) begin
            packet_slot = free_slot;
        end else begin
            packet_slot = NO_SLOT;
        end
    end

    // QUEUE HEAD
    logic [3:0] queue_after;

    assign packet_valid   = queue_count != 4'd0;
    assign packet_slotted = head_slot != NO_SLOT;

    assign packet_next_valid = queue_count > 4'd1;

    // The walker loads the head packet's descriptor until it holds it, then the next packet's, and
    // its registered ready flag selects between the two entries
    logic [QUEUE-1:0] desc_select;

    always_comb begin
        desc_select      = walk_desc_ready ? next_select : read_select;
        packet_load_desc = 119'd0;
        for (int e = 0; e < QUEUE; e++) begin
            packet_load_desc = packet_load_desc | (queue_desc[e] & {119{desc_select[e]}});
        end
    end


    // Older attached packets keep a recalled slot; a younger head packet gives it up at a chunk boundary.
    // Packets attach in seq order, so only the oldest attached packet of each slot is compared.
    logic [SLOTS-1:0] keep;
    logic [6:0]       first_seq [SLOTS];

    // Head slot selects as one-hot AND-OR, not a priority chain
    logic [SLOTS-1:0] slot_walkable;
    logic [SLOTS-1:0] slot_dead;

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            slot_walkable[s] = slot_state[s] == SLOT_HOLD && !(slot_recalled[s] && !keep[s]);
            slot_dead[s]     = slot_state[s] == SLOT_DEAD;
        end
        packet_fresh    = (head_select & slot_fresh) != '0;
        packet_job_room = !job_valid && (head_select & slot_job) == '0;
        if (!packet_slotted) begin
            packet_mode = MODE_MISS;
        end else if ((head_select & slot_walkable) != '0) begin
            packet_mode = MODE_RECORD;
        end else if ((head_select & slot_dead) != '0) begin
            packet_mode = (head_select & slot_full) != '0 ? MODE_FULL : MODE_MISS;
        end else begin
            packet_mode = MODE_WAIT;
        end
    end

    // QUEUE UPDATE
    logic [3:0] head_next;
    logic [3:0] second_next;
    logic [3:0] third_slot;
    logic       pop;

    assign pop         = walk_done;
    assign queue_after = queue_count - 4'(pop);

    always_comb begin
        if (pop && queue_count != 4'd1) begin
            head_next = second_slot;
        end else if (queue_after == 4'd0) begin
            head_next = packet_slot;
        end else begin
            head_next = head_slot;
        end
    end

    // The packet after the head, whose record the walker loads while the head's last record is walked
    always_comb begin
        third_slot = 4'd0;
        for (int e = 0; e < QUEUE; e++) begin
            third_slot = third_slot | (queue_slot[(e + 2) % QUEUE] & {4{read_select[e]}});
        end
        if (pop) begin
            if (queue_count > 4'd2) begin
                second_next = third_slot;
            end else if (queue_count == 4'd2 && accept) begin
                second_next = packet_slot;
            end else begin
                second_next = NO_SLOT;
            end
        end else if (queue_count > 4'd1) begin
            second_next = second_slot;
        end else if (queue_count == 4'd1 && accept) begin
            second_next = packet_slot;
        end else begin
            second_next = NO_SLOT;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_count   <= 4'd0;
            head_slot     <= NO_SLOT;
            head_select   <= '0;
            second_slot   <= NO_SLOT;
            second_select <= '0;
            queue_valid   <= '0;
            read_select   <= QUEUE'(1);
            next_select   <= QUEUE'(2);
            write_select  <= QUEUE'(1);
        end else begin
            if (pop) begin
                read_select <= {read_select[QUEUE-2:0], read_select[QUEUE-1]};
                next_select <= {next_select[QUEUE-2:0], next_select[QUEUE-1]};
            end
            if (accept) begin
                write_select <= {write_select[QUEUE-2:0], write_select[QUEUE-1]};
            end
            queue_valid <= (queue_valid & ~(read_select & {QUEUE{pop}})) | (write_select & {QUEUE{accept}});
            queue_count <= queue_after + 4'(accept);
            head_slot   <= head_next;
            second_slot <= second_next;
            for (int s = 0; s < SLOTS; s++) begin
                head_select[s]   <= head_next == 4'(s);
                second_select[s] <= second_next == 4'(s);
            end
        end
    end

    for (genvar e = 0; e < QUEUE; e++) begin : g_entry
        logic         entry_clock;
        logic [118:0] desc;
        logic [3:0]   slot;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (accept && write_select[e]),
            .scan_en   (scan_en),
            .gated_clk (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            desc <= attach_desc;
            slot <= packet_slot;
        end

        assign queue_desc[e] = desc;
        assign queue_slot[e] = slot;
    end

    // FETCH SEND
    // A slot taken while no other fetch waits offers its fetch in the same cycle, from the lookup
    logic             fetch_found;
    logic [3:0]       fetch_slot;
    logic [SLOTS-1:0] fetch_select;
    logic             fetch_taken;
    logic             fetch_direct;
    logic             fetch_allocate;
    logic [6:0]       fetch_seq;
    logic [10:0]      fetch_assoc;

    always_comb begin
        fetch_found  = 1'b0;
        fetch_slot   = 4'd0;
        fetch_select = '0;
        for (int s = SLOTS - 1; s >= 0; s--) begin
            if (slot_state[s] == SLOT_FETCH) begin
                fetch_found  = 1'b1;
                fetch_slot   = 4'(s);
                fetch_select = SLOTS'(1) << s;
            end
        end
        fetch_allocate = (slot_allocate & fetch_select) != '0;
        fetch_seq      = 7'd0;
        fetch_assoc    = 11'd0;
        for (int s = 0; s < SLOTS; s++) begin
            fetch_seq   = fetch_seq | (slot_seq[s] & {7{fetch_select[s]}});
            fetch_assoc = fetch_assoc | (slot_assoc[s] & {11{fetch_select[s]}});
        end
    end

    assign slot_fetch_valid = fetch_found || take_free;
    assign fetch_taken      = fetch_found && slot_fetch_ready;
    assign fetch_direct     = take_free && !fetch_found && slot_fetch_ready;

    always_comb begin
        if (fetch_found) begin
            slot_fetch_data = {1'b0, fetch_allocate, fetch_seq, fetch_assoc[8:0], fetch_slot, cfg_slice_id,
                               fetch_allocate ? cfg_slice_id : fetch_assoc[10:9]};
        end else begin
            slot_fetch_data = {1'b0, !attach_hit, lookup_seq, attach_assoc[8:0], free_slot, cfg_slice_id,
                               attach_hit ? attach_assoc[10:9] : cfg_slice_id};
        end
    end

    // WRITE-BACK SEND
    // A holder with no packet left offers its write-back at once, in the cycle after its last
    // walk, and leaves for the release state only if the write-back is not taken then
    logic       writeback_found;
    logic [3:0] writeback_slot;
    logic       writeback_taken;
    logic       writeback_free;
    logic [6:0] oldest_seq;
    logic       oldest_found;

    logic [SLOTS-1:0] writeback_select;
    logic             writeback_stored;
    logic [255:0]     writeback_record;
    logic [7:0]       writeback_lease;
    logic [10:0]      writeback_assoc;

    always_comb begin
        writeback_found  = 1'b0;
        writeback_slot   = 4'd0;
        writeback_select = '0;
        for (int s = SLOTS - 1; s >= 0; s--) begin
            if ((slot_state[s] == SLOT_RELEASE || (slot_state[s] == SLOT_HOLD && slot_count[s] == 5'd0)) && !slot_job[s]) begin
                writeback_found  = 1'b1;
                writeback_slot   = 4'(s);
                writeback_select = SLOTS'(1) << s;
            end
        end
    end

    // A slot released right after its last walk takes its record from the walker store
    always_comb begin
        writeback_stored = store_pending && (store_select & writeback_select) != '0;
        writeback_record = store_record & {256{writeback_stored}};
        writeback_lease  = 8'd0;
        writeback_assoc  = 11'd0;
        for (int s = 0; s < SLOTS; s++) begin
            writeback_record = writeback_record | (slot_record[s] & {256{writeback_select[s] && !writeback_stored}});
            writeback_lease  = writeback_lease | (slot_lease[s] & {8{writeback_select[s]}});
            writeback_assoc  = writeback_assoc | (slot_assoc[s] & {11{writeback_select[s]}});
        end
    end

    // A torn-down record, or a new one whose INIT failed, is freed with its write-back
    assign writeback_free       = writeback_record[66:64] == 3'd0;
    assign slot_writeback_valid = writeback_found;
    assign slot_writeback_data  = {writeback_record, writeback_lease, writeback_assoc[8:0], 1'b0, writeback_free,
                                   writeback_assoc[10:9]};
    assign writeback_taken      = writeback_found && slot_writeback_ready;

    // The refetch asks with the oldest packet still attached, searched from the head entry on
    logic [QUEUE-1:0] queued_later;

    always_comb begin
        queued_later[0] = read_select[0];
        for (int e = 1; e < QUEUE; e++) begin
            queued_later[e] = queued_later[e-1] || read_select[e];
        end
    end

    logic [QUEUE-1:0] attached;
    logic [QUEUE-1:0] attached_later;
    logic [QUEUE-1:0] attached_search;
    logic [QUEUE-1:0] oldest_select;

    always_comb begin
        for (int e = 0; e < QUEUE; e++) begin
            attached[e]       = queue_valid[e] && queue_slot[e] == writeback_slot;
            attached_later[e] = attached[e] && queued_later[e];
        end
        attached_search = attached_later != '0 ? attached_later : attached;
        oldest_found    = attached != '0;
        oldest_select   = attached_search & ~(attached_search - QUEUE'(1));
        oldest_seq      = oldest_found ? 7'd0 : lookup_seq;
        for (int e = 0; e < QUEUE; e++) begin
            oldest_seq = oldest_seq | (queue_desc[e][118:112] & {7{oldest_select[e]}});
        end
    end

    // The head slot's next attached packet, once the head packet leaves
    logic [QUEUE-1:0] following;
    logic [QUEUE-1:0] following_later;
    logic [QUEUE-1:0] following_search;
    logic [QUEUE-1:0] following_select;
    logic             following_found;
    logic [6:0]       following_seq;

    always_comb begin
        for (int e = 0; e < QUEUE; e++) begin
            following[e]       = queue_valid[e] && !read_select[e] && queue_slot[e] == head_slot;
            following_later[e] = following[e] && queued_later[e];
        end
        following_search = following_later != '0 ? following_later : following;
        following_found  = following != '0;
        following_select = following_search & ~(following_search - QUEUE'(1));
        following_seq    = following_found ? 7'd0 : lookup_seq;
        for (int e = 0; e < QUEUE; e++) begin
            following_seq = following_seq | (queue_desc[e][118:112] & {7{following_select[e]}});
        end
    end


    // RESPONSES
    logic [3:0]   response_slot;
    logic [1:0]   response_kind;
    logic [7:0]   response_lease;
    logic [6:0]   response_waiter;

    assign response_kind   = slot_response_data[3:2];
    assign response_slot   = slot_response_data[7:4];
    assign response_lease  = slot_response_data[24:17];
    assign response_waiter = slot_response_data[31:25];
    assign response_record = slot_response_data[288:33];

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            grant[s] = slot_response_valid && response_slot == 4'(s) && response_kind == 2'd0
                       && slot_state[s] == SLOT_WAIT;
        end
    end

    // WALKER STORE
    // The walker's update reaches its slot a cycle later, so reads of that slot in between,
    // its write-back included, take the pending record.
    logic             store_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            store_pending <= 1'b0;
            store_select  <= '0;
        end else begin
            store_pending <= walk_write;
            if (walk_write) begin
                store_select <= head_select;
            end
        end
    end

    clock_gate u_store_gate (
        .clk       (clk),
        .enable    (walk_write),
        .scan_en   (scan_en),
        .gated_clk (store_clock)
    );

    always_ff @(posedge store_clock) begin
        store_record <= walk_record;
    end

    // WALKER LOADS
    // The walker loads the next packet's record at an attempt on the head packet's last record,
    // and the head packet's when it makes no attempt. One record is offered, the next packet's
    // wherever such an attempt could be made and the head packet's otherwise. The select is formed
    // from registers without the WAIT decode of packet_mode, so a head in WAIT with record_ready
    // set is offered the next packet's record. Its slot is then held or releasing and never
    // granted, so record_ready falls within two cycles and the head's record is loaded again
    // before any attempt reads it.
    logic             load_next;
    logic [SLOTS-1:0] load_select;
    logic [255:0]     load_stored;
    logic [SLOTS-1:0] slot_hold;
    logic             load_grant;
    logic             load_pending;

    assign load_next = chunk_head_valid && walk_desc_ready && !packet_next_same
                       && (walk_record_ready || !packet_slotted || (head_select & slot_dead) != '0);

    always_comb begin
        load_select = load_next ? second_select : head_select;
        load_stored = 256'd0;
        for (int s = 0; s < SLOTS; s++) begin
            slot_hold[s] = slot_state[s] == SLOT_HOLD;
            load_stored  = load_stored | (slot_record[s] & {256{load_select[s]}});
        end
    end

    assign load_grant   = (grant & load_select) != '0;
    assign load_pending = store_pending && (store_select & load_select) != '0;

    assign packet_load_record = load_grant ? response_record : (load_pending ? store_record : load_stored);
    assign packet_hold        = packet_valid && ((slot_hold & head_select) != '0 || (grant & head_select) != '0);
    assign packet_next_hold   = (slot_hold & second_select) != '0 || (grant & second_select) != '0;
    assign packet_next_same   = (second_select & head_select) != '0;

    // SLOT RECORDS
    logic [SLOTS-1:0] record_clock;
    logic [SLOTS-1:0] record_write;
    logic [SLOTS-1:0] record_store;

    // A store follows a walk of a held slot and a grant needs a waiting one, so the two never meet
    // in one slot and the data is an OR of both, not a select
    for (genvar s = 0; s < SLOTS; s++) begin : g_record
        assign record_store[s] = store_pending && store_select[s];
        assign record_write[s] = grant[s] || record_store[s];

        clock_gate u_gate (
            .clk       (clk),
            .enable    (record_write[s]),
            .scan_en   (scan_en),
            .gated_clk (record_clock[s])
        );

        logic [255:0] record;

        always_ff @(posedge record_clock[s]) begin
            record <= (response_record & {256{grant[s]}}) | (store_record & {256{record_store[s]}});
        end

        assign slot_record[s] = record;
    end

    // SLOT CONTROL
    logic [SLOTS-1:0] attach_here;
    logic [4:0]       count_next [SLOTS];

    // The counts are formed ahead of the attach and the walker's done, which select one late
    logic [4:0]       count_up [SLOTS];
    logic [4:0]       count_down [SLOTS];
    logic [SLOTS-1:0] finish_here;
    logic [SLOTS-1:0] attached_next;

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            attach_here[s] = accept && packet_slot == 4'(s);
            finish_here[s] = walk_done && head_select[s];
            count_up[s]    = slot_count[s] + 5'd1;
            count_down[s]  = slot_count[s] - 5'd1;
            case ({attach_here[s], finish_here[s]})
                2'b10: begin
                    count_next[s]    = count_up[s];
                    attached_next[s] = 1'b1;
                end
                2'b01: begin
                    count_next[s]    = count_down[s];
                    attached_next[s] = slot_count[s] != 5'd1;
                end
                default: begin
                    count_next[s]    = slot_count[s];
                    attached_next[s] = slot_count[s] != 5'd0;
                end
            endcase
        end
    end

    // KEEP
    // keep is registered from the next values of the count, the oldest seq and the waiter's seq,
    // with the three candidate comparisons ahead of the pop that selects one.
    logic [SLOTS-1:0] keep_lookup;
    logic [SLOTS-1:0] keep_same;
    logic [SLOTS-1:0] keep_next;

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            limit_load[s]     = slot_response_valid && response_slot == 4'(s) && response_kind == 2'd2
                                && slot_state[s] == SLOT_HOLD && response_lease == slot_lease[s]
                                && (!slot_recalled[s] || older(response_waiter, slot_limit[s]));
            limit_next[s]     = limit_load[s] ? response_waiter : slot_limit[s];
            limit_distance[s] = limit_next[s] - lookup_seq;
            keep_lookup[s]    = limit_distance[s] != 7'd0 && !limit_distance[s][6];
            keep_same[s]      = older(first_seq[s], limit_next[s]);
        end
    end

    // Only the head slot keeps its record for the following packet, so every queued seq is compared
    // with the head slot's limit and with the waiter's seq, and the search for that packet selects a
    // compare, not a seq
    logic [6:0]       head_limit;
    logic             head_limit_load;
    logic [QUEUE-1:0] queued_before_limit;
    logic [QUEUE-1:0] queued_before_waiter;
    logic             keep_following;

    always_comb begin
        head_limit      = 7'd0;
        head_limit_load = 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
            head_limit      = head_limit | (slot_limit[s] & {7{head_select[s]}});
            head_limit_load = head_limit_load || (limit_load[s] && head_select[s]);
        end
        for (int e = 0; e < QUEUE; e++) begin
            queued_before_limit[e]  = older(queue_desc[e][118:112], head_limit);
            queued_before_waiter[e] = older(queue_desc[e][118:112], response_waiter);
        end
        if (head_limit_load) begin
            keep_following = (following_select & queued_before_waiter) != '0;
        end else begin
            keep_following = (following_select & queued_before_limit) != '0;
        end
    end

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            if (pop && head_select[s]) begin
                keep_next[s] = attached_next[s] && (following_found ? keep_following : keep_lookup[s]);
            end else if (slot_count[s] == 5'd0) begin
                keep_next[s] = attached_next[s] && keep_lookup[s];
            end else begin
                keep_next[s] = attached_next[s] && keep_same[s];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            keep <= '0;
        end else begin
            keep <= keep_next;
        end
    end

    // The head packet's slot is never empty, so the two loads never meet
    logic [SLOTS-1:0] first_follow;
    logic [SLOTS-1:0] first_lookup;

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            first_follow[s] = pop && head_select[s];
            first_lookup[s] = slot_count[s] == 5'd0;
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < SLOTS; s++) begin
            first_seq[s] <= (following_seq & {7{first_follow[s]}}) | (lookup_seq & {7{first_lookup[s]}})
                            | (first_seq[s] & {7{!first_follow[s] && !first_lookup[s]}});
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int s = 0; s < SLOTS; s++) begin
                slot_state[s] <= SLOT_FREE;
                slot_count[s] <= 5'd0;
            end
            slot_recalled <= '0;
            slot_open     <= '0;
            slot_init     <= '0;
            slot_rehome   <= '0;
            slot_pause    <= '0;
            slot_job      <= '0;
        end else begin
            for (int s = 0; s < SLOTS; s++) begin
                slot_count[s] <= count_next[s];

                case (slot_state[s])
                    SLOT_FREE: begin
                        if (take_free && free_slot == 4'(s)) begin
                            slot_state[s]    <= fetch_direct ? SLOT_WAIT : SLOT_FETCH;
                            slot_open[s]     <= attach_hit;
                            slot_init[s]     <= !attach_hit;
                            slot_recalled[s] <= 1'b0;
                        end
                    end
                    SLOT_FETCH: begin
                        if (fetch_taken && fetch_select[s]) begin
                            slot_state[s] <= SLOT_WAIT;
                        end
                    end
                    SLOT_WAIT: begin
                        if (slot_response_valid && response_slot == 4'(s)) begin
                            case (response_kind)
                                2'd0: begin
                                    slot_state[s]    <= SLOT_HOLD;
                                    slot_recalled[s] <= 1'b0;
                                    slot_open[s]     <= slot_open[s] || slot_allocate[s];
                                end
                                2'd1, 2'd3: begin
                                    slot_state[s] <= SLOT_DEAD;
                                end
                                default: begin
                                end
                            endcase
                        end
                    end
                    SLOT_HOLD: begin
                        if (slot_response_valid && response_slot == 4'(s) && response_kind == 2'd2
                            && response_lease == slot_lease[s]) begin
                            slot_recalled[s] <= 1'b1;
                        end
                        if (walk_rehome && head_select[s]) begin
                            slot_state[s]  <= SLOT_RELEASE;
                            slot_rehome[s] <= 1'b1;
                            slot_open[s]   <= 1'b0;
                            slot_init[s]   <= 1'b1;
                        end else if (writeback_taken && writeback_select[s]) begin
                            slot_recalled[s] <= 1'b0;
                            if (attach_here[s]) begin
                                slot_state[s] <= SLOT_FETCH;
                            end else begin
                                slot_state[s] <= SLOT_FREE;
                                slot_open[s]  <= 1'b0;
                                slot_init[s]  <= 1'b0;
                            end
                        end else if ((slot_count[s] == 5'd0 && !attach_here[s])
                                     || (slot_recalled[s] && (!keep[s] || walk_chunk_wait))) begin
                            slot_state[s] <= SLOT_RELEASE;
                            slot_pause[s] <= slot_recalled[s] && walk_chunk_wait;
                        end
                    end
                    SLOT_RELEASE: begin
                        if (writeback_taken && writeback_select[s]) begin
                            slot_recalled[s] <= 1'b0;
                            slot_rehome[s]   <= 1'b0;
                            if (slot_rehome[s]) begin
                                slot_state[s] <= SLOT_FETCH;
                            end else if (attached_next[s]) begin
                                slot_state[s] <= slot_pause[s] ? SLOT_PAUSE : SLOT_FETCH;
                            end else begin
                                slot_state[s] <= SLOT_FREE;
                                slot_open[s]  <= 1'b0;
                                slot_init[s]  <= 1'b0;
                            end
                        end
                    end
                    SLOT_PAUSE: begin
                        if (!walk_chunk_wait) begin
                            slot_state[s] <= SLOT_FETCH;
                        end
                    end
                    default: begin
                        if (walk_rehome && head_select[s]) begin
                            slot_state[s] <= SLOT_FETCH;
                            slot_open[s]  <= 1'b0;
                            slot_init[s]  <= 1'b1;
                        end else if (!attached_next[s]) begin
                            slot_state[s] <= SLOT_FREE;
                            slot_open[s]  <= 1'b0;
                            slot_init[s]  <= 1'b0;
                        end
                    end
                endcase

                if (close_found && take_free && close_slot == 4'(s)) begin
                    slot_open[s] <= 1'b0;
                end
                if (walk_job && walk_done && head_select[s]) begin
                    slot_job[s] <= 1'b1;
                end else if (job_done_valid && job_done_slot == 4'(s)) begin
                    slot_job[s] <= 1'b0;
                end
            end
        end
    end

    // SLOT FIELDS
    logic [SLOTS-1:0] seq_refetch;

    always_ff @(posedge clk) begin
        for (int s = 0; s < SLOTS; s++) begin
            if (slot_taken[s]) begin
                slot_allocate[s] <= !attach_hit;
            end
            if (slot_response_valid && response_slot == 4'(s) && slot_state[s] == SLOT_WAIT) begin
                slot_full[s] <= response_kind == 2'd3;
            end
            if (slot_rehomed[s]) begin
                slot_allocate[s] <= 1'b1;
            end
            if (seq_refetch[s]) begin
                slot_allocate[s] <= 1'b0;
            end
        end
    end

    // A slot is taken only while free and granted only while waiting, so its association loads
    // from an OR of both
    for (genvar s = 0; s < SLOTS; s++) begin : g_field
        logic        assoc_load;
        logic        assoc_clock;
        logic        seq_load;
        logic        seq_clock;
        logic        lease_clock;
        logic        limit_clock;
        logic [10:0] assoc;
        logic [6:0]  seq;
        logic [7:0]  lease;
        logic        fresh;
        logic [6:0]  limit;

        assign assoc_load     = slot_taken[s] || (grant[s] && slot_allocate[s]);
        assign seq_refetch[s] = writeback_taken && writeback_select[s] && !slot_rehome[s];
        assign seq_load       = slot_taken[s] || slot_rehomed[s] || seq_refetch[s];

        clock_gate u_assoc_gate (
            .clk       (clk),
            .enable    (assoc_load),
            .scan_en   (scan_en),
            .gated_clk (assoc_clock)
        );

        always_ff @(posedge assoc_clock) begin
            assoc <= (attach_assoc & {11{slot_taken[s]}}) | ({cfg_slice_id, slot_response_data[16:8]} & {11{grant[s]}});
        end

        clock_gate u_seq_gate (
            .clk       (clk),
            .enable    (seq_load),
            .scan_en   (scan_en),
            .gated_clk (seq_clock)
        );

        // A refetch is of a releasing or empty slot and a rehome of the head packet's, so the
        // three loads never meet
        always_ff @(posedge seq_clock) begin
            seq <= (oldest_seq & {7{seq_refetch[s]}}) | (walk_desc[118:112] & {7{slot_rehomed[s]}})
                   | (lookup_seq & {7{slot_taken[s]}});
        end

        clock_gate u_lease_gate (
            .clk       (clk),
            .enable    (grant[s]),
            .scan_en   (scan_en),
            .gated_clk (lease_clock)
        );

        always_ff @(posedge lease_clock) begin
            lease <= response_lease;
            fresh <= slot_response_data[32];
        end

        clock_gate u_limit_gate (
            .clk       (clk),
            .enable    (limit_load[s]),
            .scan_en   (scan_en),
            .gated_clk (limit_clock)
        );

        always_ff @(posedge limit_clock) begin
            limit <= response_waiter;
        end

        assign slot_assoc[s] = assoc;
        assign slot_seq[s]   = seq;
        assign slot_lease[s] = lease;
        assign slot_fresh[s] = fresh;
        assign slot_limit[s] = limit;
    end

    // SLOT KEYS
    for (genvar s = 0; s < SLOTS; s++) begin : g_key
        logic        key_clock;
        logic [71:0] key;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (slot_rehomed[s] || slot_taken[s]),
            .scan_en   (scan_en),
            .gated_clk (key_clock)
        );

        // A rehomed slot is the head's, never a free one
        always_ff @(posedge key_clock) begin
            key <= (walk_desc[71:0] & {72{slot_rehomed[s]}}) | (attach_desc[71:0] & {72{slot_taken[s]}});
        end

        assign slot_key[s] = key;
    end

    // JOB REGISTER
    logic [154:0] job_old;
    logic [154:0] job_new;
    logic [66:0]  job_state;
    logic [10:0]  head_assoc;
    logic         job_clock;

    always_comb begin
        head_assoc = 11'd0;
        for (int s = 0; s < SLOTS; s++) begin
            head_assoc = head_assoc | (slot_assoc[s] & {11{head_select[s]}});
        end
    end

    clock_gate u_job_gate (
        .clk       (clk),
        .enable    (walk_job && walk_done),
        .scan_en   (scan_en),
        .gated_clk (job_clock)
    );

    always_ff @(posedge job_clock) begin
        job_slot  <= head_slot;
        job_kind  <= walk_job_kind;
        job_assoc <= head_assoc;
        job_old   <= walk_job_old;
        job_new   <= walk_record[253:99];
        job_state <= walk_record[66:0];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            job_valid <= 1'b0;
        end else if (walk_job && walk_done) begin
            job_valid <= 1'b1;
        end else if (job_ready) begin
            job_valid <= 1'b0;
        end
    end

    assign job_old_record = {2'b00, job_old, 99'd0};
    assign job_new_record = {2'b00, job_new, 32'd0, job_state};

endmodule
