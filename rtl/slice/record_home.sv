// Record home: record banks, lock table with waiter queues, write buffer, allocation map and scrubber.
module record_home (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [1:0]   cfg_slice_id,
    input  logic         cfg_epoch_tick,

    input  logic         fetch_valid,
    output logic         fetch_ready,
    input  logic [25:0]  fetch_data,

    input  logic         writeback_valid,
    output logic         writeback_ready,
    input  logic [276:0] writeback_data,

    output logic         response_valid,
    input  logic         response_ready,
    output logic [288:0] response_data,

    input  logic         hold_request_valid,
    output logic         hold_request_ready,
    input  logic [8:0]   hold_request_index,
    output logic         hold_grant_valid,
    output logic         hold_grant_free,
    output logic [255:0] hold_grant_record,
    input  logic         hold_release_valid,
    output logic         hold_release_ready,
    input  logic         hold_release_free,
    input  logic [8:0]   hold_release_index,

    output logic         scrub_valid,
    input  logic         scrub_ready,
    output logic [8:0]   scrub_index,

    output logic [1:0]   epoch,
    output logic         evt_store_full,
    output logic         evt_scrub
);

    // 40 slot leases (ten slots in each of four slices) and the sequencer's hold
    localparam int LOCKS = 41;
    localparam int WAITERS = 40;

    localparam logic [2:0] OP_WRITEBACK = 3'd0;
    localparam logic [2:0] OP_RELEASE   = 3'd1;
    localparam logic [2:0] OP_HOLD      = 3'd2;
    localparam logic [2:0] OP_FETCH     = 3'd3;
    localparam logic [2:0] OP_ALLOCATE  = 3'd4;

    localparam logic [1:0] RESPONSE_GRANT      = 2'd0;
    localparam logic [1:0] RESPONSE_UNASSIGNED = 2'd1;
    localparam logic [1:0] RESPONSE_RECALL     = 2'd2;
    localparam logic [1:0] RESPONSE_FULL       = 2'd3;

    localparam logic [3:0] SEQUENCER_SLOT = 4'd15;

    // a is older than b. The sum b + ~a is b - a - 1, so the distance b - a lies in 1 to 63
    // exactly when the sum lies in 0 to 62.
    function automatic logic older(input logic [6:0] a, input logic [6:0] b);
        logic [6:0] sum;
        sum = b + ~a;
        return !sum[6] && sum[5:0] != 6'h3f;
    endfunction

    // One map bit, read as a row of 32 selected by a one-hot row decode, then a bit of that row.
    // Each column is reduced as one OR, which synthesis builds as a tree.
    function automatic logic map_bit(input logic [511:0] map, input logic [8:0] index);
        logic [15:0] column;
        logic [31:0] row;
        for (int c = 0; c < 32; c++) begin
            for (int r = 0; r < 16; r++) begin
                column[r] = map[32*r + c] && index[8:5] == 4'(r);
            end
            row[c] = |column;
        end
        return row[index[4:0]];
    endfunction

    // Waiter entries are addressed by requesting slot and slice. Slots 0 to 9 fill entries 0 to
    // 39, and the owner is read back from the entry number without arithmetic.
    function automatic logic [5:0] waiter_id(input logic [1:0] slice, input logic [3:0] slot);
        return {slot, slice};
    endfunction

    function automatic logic [5:0] waiter_owner(input logic [5:0] id);
        return {id[1:0], id[5:2]};
    endfunction

    // Response bits 32:0, the record above them is added where a grant carries it
    function automatic logic [32:0] response(input logic [1:0] slice, input logic [1:0] kind,
                                             input logic [3:0] slot, input logic [8:0] index,
                                             input logic [7:0] lease, input logic [6:0] waiter,
                                             input logic fresh);
        return {fresh, waiter, lease, index, slot, kind, slice};
    endfunction

    // LOCK TABLE
    logic [LOCKS-1:0] lock_valid;
    logic [8:0]       lock_index [LOCKS];
    logic [7:0]       lock_lease [LOCKS];
    logic [1:0]       lock_slice [LOCKS];
    logic [3:0]       lock_slot [LOCKS];
    logic [LOCKS-1:0] lock_waiting;
    logic [5:0]       lock_head [LOCKS];
    logic [6:0]       lock_head_seq [LOCKS];
    logic [5:0]       lock_count;
    logic             sequencer_holds;
    logic [7:0]       lease_counter;

    // WAITER QUEUES
    logic [WAITERS-1:0] waiter_valid;
    logic [5:0]         waiter_lock [WAITERS];
    logic [6:0]         waiter_seq [WAITERS];
    logic [5:0]         waiter_next [WAITERS];
    logic [6:0]         waiter_next_seq [WAITERS];
    logic [WAITERS-1:0] waiter_tail;

    // ALLOCATION MAP
    logic [511:0] allocated;
    logic [15:0]  group_free;
    logic         free_found;
    logic [8:0]   free_index;
    logic [1:0]   map_settle;

    // WRITE BUFFER
    // Four entries let a write-back enter in every cycle while each entry is reserved for a
    // cycle and may wait a cycle for its bank, and keep one free for a fetch that it cannot bypass
    localparam int BUFFER = 4;

    logic [BUFFER-1:0] buffer_valid;
    logic [8:0]        buffer_index [BUFFER];
    logic [255:0]      buffer_record [BUFFER];
    logic [BUFFER-1:0] buffer_before [BUFFER];   // [k][j]: entry k was committed before entry j

    // FOLLOW-UP
    logic         followup_valid;
    logic         followup_drain;
    logic [5:0]   followup_entry;
    logic [5:0]   followup_head;
    logic [8:0]   followup_index;
    logic [1:0]   followup_slice;
    logic [3:0]   followup_slot;
    logic [7:0]   followup_lease;
    logic [6:0]   followup_seq;

    // SCRUBBER
    // The pointer's successor is a register of its own, so the map read for it starts at a flop
    logic [8:0]   scrub_pointer;
    logic [8:0]   scrub_ahead;
    logic         scrub_allocated;     // allocated[scrub_pointer]
    logic         scrub_reading;
    logic [8:0]   scrub_read_index;
    logic [1:0]   epoch_counter;

    assign epoch = epoch_counter;

    // HAND-OFF REGISTER
    // A write-back whose record has waiters passes the grant to the request lane through here
    // when the request lane's stage 2 is held
    logic         handoff_valid;
    logic [8:0]   handoff_index;
    logic         handoff_free;

    // WRITE-BACK STAGE 2 REGISTER
    logic             write_valid2;
    logic [8:0]       write_index2;
    logic [LOCKS-1:0] write_match2;
    logic             write_free2;
    logic [1:0]       write_entry2;
    logic             write_current2;
    logic             write_waiting2;
    logic             write_keep;
    logic             write_remove;
    logic             write_handoff;
    logic             write_free_now;

    // REQUEST STAGE 2 REGISTER
    logic         valid2;
    logic [2:0]   op2;
    logic [8:0]   index2;
    logic [LOCKS-1:0] match2;
    logic         allocated2;
    logic         bypass2;
    logic [1:0]   bypass_entry2;
    logic [1:0]   slice2;
    logic [3:0]   slot2;
    logic [6:0]   seq2;
    logic         free2;
    logic         read2;

    // Lock entry fields, reduced from match2
    logic         hit2;
    logic         current2;
    logic [5:0]   entry2;
    logic [7:0]   lease2;
    logic [1:0]   holder_slice2;
    logic [3:0]   holder_slot2;
    logic         waiting2;
    logic [5:0]   head2;
    logic [6:0]   head_seq2;

    logic         hold2;
    logic         execute2;
    logic         followup_execute;
    logic         write_execute2;

    assign hold2            = valid2 && (followup_valid || !response_ready);
    assign execute2         = valid2 && !hold2;
    assign followup_execute = followup_valid && response_ready;
    assign write_execute2   = write_valid2 && !handoff_valid;

    // STAGE 1 SELECT
    // Write-backs have a lane of their own. The other sources and the scrubber share the request
    // lane's index.
    logic       candidate1;
    logic [2:0] op1;
    logic [8:0] index1;

    always_comb begin
        candidate1 = writeback_valid || handoff_valid || hold_release_valid || hold_request_valid || fetch_valid;
        if (handoff_valid) begin
            op1    = OP_WRITEBACK;
            index1 = handoff_index;
        end else if (hold_release_valid) begin
            op1    = OP_RELEASE;
            index1 = hold_release_index;
        end else if (hold_request_valid) begin
            op1    = OP_HOLD;
            index1 = hold_request_index;
        end else begin
            op1    = fetch_data[24] ? OP_ALLOCATE : OP_FETCH;
            index1 = fetch_valid ? fetch_data[16:8] : scrub_pointer;
        end
    end

    // STAGE 1 LOOKUP
    logic [LOCKS-1:0]  match_writeback;
    logic [7:0]        lease_writeback;
    logic              current_writeback;
    logic [LOCKS-1:0]  match1;
    logic              hit1;
    logic              allocated1;
    logic [BUFFER-1:0] buffer_match;
    logic [BUFFER-1:0] buffer_newest;
    logic              bypass1;
    logic [1:0]        bypass_entry1;

    // Only holds and fetches read their map bit, so its index skips the hand-off and release
    // sources and the scrubber
    logic [8:0]       request_index1;

    assign request_index1 = hold_request_valid ? hold_request_index : fetch_data[16:8];

    always_comb begin
        for (int i = 0; i < LOCKS; i++) begin
            match_writeback[i]   = lock_valid[i] && lock_index[i] == writeback_data[12:4];
            match1[i]            = lock_valid[i] && lock_index[i] == index1;
        end
        hit1 = match1 != '0;

        // The write-back lane reduces its entry's lease before the compare, which its slack allows
        lease_writeback = 8'd0;
        for (int i = 0; i < LOCKS; i++) begin
            lease_writeback = lease_writeback | (lock_lease[i] & {8{match_writeback[i]}});
        end
        current_writeback = match_writeback != '0 && lease_writeback == writeback_data[20:13];

        allocated1 = map_bit(allocated, request_index1);
        for (int k = 0; k < BUFFER; k++) begin
            buffer_match[k] = buffer_valid[k] && buffer_index[k] == index1;
        end

        // The newest matching entry wins
        bypass_entry1 = 2'd0;
        for (int k = 0; k < BUFFER; k++) begin
            buffer_newest[k] = buffer_match[k];
            for (int j = 0; j < BUFFER; j++) begin
                if (j != k) begin
                    buffer_newest[k] = buffer_newest[k] && !(buffer_match[j] && buffer_before[k][j]);
                end
            end
            bypass_entry1 = bypass_entry1 | (2'(k) & {2{buffer_newest[k]}});
        end
        bypass1 = buffer_match != '0;
    end

    // STAGE 1 ADMISSION
    // Every source is checked on its own index against both stage 2 lanes, the hand-off, the
    // follow-up and the write buffer, so the ready outputs and the bank reads do not wait for the
    // source select. A request for the record of a write-back offered in the same cycle waits, so
    // the write-back is taken first.
    localparam int SOURCES = 4;

    logic               buffer_full;
    logic [BUFFER-1:0]  buffer_taken;
    logic               buffer_room;
    logic               stage2_free;
    logic               write_stage2_free;
    logic               lock_room;
    logic               settled;
    logic               needs_read1;
    logic               allocate1;
    logic [8:0]         writeback_index;
    logic               write_conflict;
    logic [SOURCES-1:0] source_valid;
    logic [8:0]         source_index [SOURCES];
    logic [SOURCES-1:0] source_first;
    logic [SOURCES-1:0] source_conflict;
    logic [SOURCES-1:0] source_bypass;
    logic [SOURCES-1:0] source_room;
    logic [SOURCES-1:0] source_accept;
    logic               advance1;
    logic               map_change2;

    assign buffer_full       = buffer_taken == '1;
    assign buffer_room       = !buffer_full;
    assign stage2_free       = !valid2 || execute2;
    assign write_stage2_free = !write_valid2 || write_execute2;
    assign lock_room         = lock_count < 6'(LOCKS - 1);
    assign map_change2       = op2 == OP_ALLOCATE || ((op2 == OP_WRITEBACK || op2 == OP_RELEASE) && free2 && current2);
    // A write-back that may free its record holds allocations as a map change does
    assign settled           = map_settle <= 2'd1 && !(execute2 && map_change2) && !(write_valid2 && write_free2);
    assign needs_read1       = op1 != OP_ALLOCATE && !bypass1;
    assign allocate1         = fetch_data[24];
    assign writeback_index   = writeback_data[12:4];

    // Write-back lane
    assign write_conflict  = (write_valid2 && write_index2 == writeback_index)
                             || (valid2 && index2 == writeback_index)
                             || (followup_valid && followup_index == writeback_index)
                             || (handoff_valid && handoff_index == writeback_index);
    assign writeback_ready = writeback_valid && write_stage2_free && !write_conflict
                             && (writeback_data[2] || buffer_room);

    // Request lane: hand-off, release, hold, fetch in priority order
    assign source_valid    = {fetch_valid, hold_request_valid, hold_release_valid, handoff_valid};
    assign source_index[0] = handoff_index;
    assign source_index[1] = hold_release_index;
    assign source_index[2] = hold_request_index;
    assign source_index[3] = fetch_data[16:8];

    always_comb begin
        for (int s = 0; s < SOURCES; s++) begin
            source_conflict[s] = (valid2 && index2 == source_index[s])
                                 || (followup_valid && followup_index == source_index[s])
                                 || (write_valid2 && write_index2 == source_index[s])
                                 || (writeback_valid && writeback_index == source_index[s])
                                 || (s != 0 && handoff_valid && handoff_index == source_index[s]);
            source_bypass[s]   = 1'b0;
            for (int k = 0; k < BUFFER; k++) begin
                source_bypass[s] = source_bypass[s] || (buffer_valid[k] && buffer_index[k] == source_index[s]);
            end
        end
        source_first[0] = source_valid[0];
        source_first[1] = source_valid[1] && !source_valid[0];
        source_first[2] = source_valid[2] && source_valid[1:0] == 2'b00;
        source_first[3] = source_valid[3] && source_valid[2:0] == 3'b000;

        // A read that the write buffer cannot bypass waits for a free buffer entry
        source_room[0] = !source_conflict[0] && (source_bypass[0] || buffer_room);
        source_room[1] = !source_conflict[1] && (source_bypass[1] || buffer_room);
        source_room[2] = !source_conflict[2] && (source_bypass[2] || buffer_room) && lock_room;
        if (allocate1) begin
            source_room[3] = settled && lock_room;
        end else begin
            source_room[3] = !source_conflict[3] && (source_bypass[3] || buffer_room) && lock_room;
        end

        for (int s = 0; s < SOURCES; s++) begin
            source_accept[s] = source_first[s] && stage2_free && !write_handoff && source_room[s];
        end
    end

    // A release for another lease enters stage 2 like a current one and is dropped there
    assign advance1 = source_accept != '0;

    assign hold_release_ready = source_accept[1];
    assign hold_request_ready = source_accept[2];
    assign fetch_ready        = source_accept[3];

    // WRITE BUFFER FILL
    // The record is stored into a free entry before the lease check, and the entry is reserved
    // until the write-back lane commits or drops it. An entry that a request in stage 2 reads as
    // its bypass is not refilled either, since it may drain while the request is held.
    logic       buffer_fill;
    logic       buffer_reserved;
    logic       buffer_reading;
    logic       buffer_commit;
    logic [1:0] buffer_slot;

    assign buffer_reserved = write_valid2 && !write_free2;
    assign buffer_reading  = valid2 && bypass2;
    assign buffer_fill     = writeback_valid && !writeback_data[2] && write_stage2_free && buffer_room;

    always_comb begin
        for (int k = 0; k < BUFFER; k++) begin
            buffer_taken[k] = buffer_valid[k] || (buffer_reserved && write_entry2 == 2'(k))
                              || (buffer_reading && bypass_entry2 == 2'(k));
        end
        buffer_slot = 2'd0;
        for (int k = BUFFER - 1; k >= 0; k--) begin
            if (!buffer_taken[k]) begin
                buffer_slot = 2'(k);
            end
        end
    end

    // STAGE 2 REGISTER LOAD
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid2       <= 1'b0;
            write_valid2 <= 1'b0;
        end else begin
            if (stage2_free) begin
                valid2 <= advance1 || write_handoff;
            end
            if (write_stage2_free) begin
                write_valid2 <= writeback_ready;
            end
        end
    end

    // A hand-off from the write-back lane enters stage 2 straight from that lane's registers, and
    // its record is read from the lane's buffer entry, which the bypass then keeps from a refill
    always_ff @(posedge clk) begin
        if (stage2_free) begin
            slice2 <= fetch_data[3:2];
            slot2  <= fetch_data[7:4];
            seq2   <= fetch_data[23:17];
            if (write_handoff) begin
                op2            <= OP_WRITEBACK;
                index2         <= write_index2;
                match2         <= write_match2;
                allocated2     <= 1'b1;
                bypass2        <= !write_free2;
                bypass_entry2  <= write_entry2;
                free2          <= write_free2;
                read2          <= 1'b0;
            end else begin
                op2            <= op1;
                index2         <= index1;
                match2         <= match1;
                allocated2     <= allocated1;
                bypass2        <= bypass1;
                bypass_entry2  <= bypass_entry1;
                free2          <= op1 == OP_WRITEBACK ? handoff_free : hold_release_free;
                read2          <= needs_read1;
            end
        end
    end

    // The write-back lane's enables come from its own registers, so they gate the clock
    logic write_clock;

    clock_gate u_write_gate (
        .clk       (clk),
        .enable    (write_stage2_free),
        .scan_en   (scan_en),
        .gated_clk (write_clock)
    );

    always_ff @(posedge write_clock) begin
        write_index2         <= writeback_index;
        write_match2         <= match_writeback;
        write_current2       <= current_writeback;
        write_free2          <= writeback_data[2];
        write_entry2         <= buffer_slot;
    end

    // WRITE-BACK LANE
    // A current write-back without waiters ends its lease here. One with waiters hands its lock
    // entry to the request lane, whose stage 2 grants the oldest waiter: in the next cycle, or
    // through the hand-off register and stage 1 while that stage 2 is held.
    assign write_waiting2 = (write_match2 & lock_waiting) != '0;
    assign write_keep     = write_execute2 && write_current2 && !write_free2;
    assign write_remove   = write_execute2 && write_current2 && !write_waiting2;
    assign write_handoff  = write_execute2 && write_current2 && write_waiting2;
    assign write_free_now = write_remove && write_free2;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            handoff_valid <= 1'b0;
        end else if (write_handoff && !stage2_free) begin
            handoff_valid <= 1'b1;
        end else if (source_accept[0]) begin
            handoff_valid <= 1'b0;
        end
    end

    logic handoff_clock;

    clock_gate u_handoff_gate (
        .clk       (clk),
        .enable    (write_handoff),
        .scan_en   (scan_en),
        .gated_clk (handoff_clock)
    );

    always_ff @(posedge handoff_clock) begin
        handoff_index <= write_index2;
        handoff_free  <= write_free2;
    end

    // RECORD BANKS
    logic         reread2;
    logic [1:0]   bank_read;
    logic [1:0]   bank_write;
    logic [1:0]   bank_enable;
    logic [8:0]   read_index;
    logic [1:0]   bank_busy;
    logic         scrub_consider;
    logic         scrub_read;
    logic [127:0] bank_low_data [2];
    logic [127:0] bank_high_data [2];

    // A held stage 2 reads its record again, so its data is fresh on the cycle it executes
    assign reread2    = hold2 && read2;
    assign read_index = reread2 ? index2 : index1;

    // A bank is claimed by the first read source whether or not its read is taken, so the writes and
    // the macro pins do not wait for the admission compares. Every read that is taken has room in
    // the buffer, and without room no source claims a bank, so a full buffer always drains.
    logic [SOURCES-1:0] source_claim;

    always_comb begin
        source_claim[0] = source_first[0] && buffer_room;
        source_claim[1] = source_first[1] && buffer_room;
        source_claim[2] = source_first[2] && buffer_room;
        source_claim[3] = source_first[3] && buffer_room && !allocate1;
        for (int b = 0; b < 2; b++) begin
            bank_busy[b] = reread2 && index2[0] == 1'(b);
            for (int s = 0; s < SOURCES; s++) begin
                bank_busy[b] = bank_busy[b] || (source_claim[s] && source_index[s][0] == 1'(b));
            end
        end
    end

    // Each bank takes the oldest valid entry of its own in a cycle without a read of it. Entries
    // of one record share a bank, so they still drain in order. A bank without a valid entry takes
    // the write-back lane's reserved entry from stage 2 once its lease is found current. The
    // entries, their data and their addresses come from registers alone, so the read decision and
    // the lease check only gate the writes.
    logic [BUFFER-1:0] bank_entry [2];
    logic [BUFFER-1:0] bank_oldest [2];
    logic [1:0]        bank_queued;
    logic [1:0]        bank_slot [2];
    logic [1:0]        bank_pending;
    logic [1:0]        bank_allowed;
    logic [1:0]        bank_direct;

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            bank_slot[b] = 2'd0;
            for (int k = 0; k < BUFFER; k++) begin
                bank_entry[b][k] = buffer_valid[k] && buffer_index[k][0] == 1'(b);
            end
            for (int k = 0; k < BUFFER; k++) begin
                bank_oldest[b][k] = bank_entry[b][k];
                for (int j = 0; j < BUFFER; j++) begin
                    if (j != k) begin
                        bank_oldest[b][k] = bank_oldest[b][k] && !(bank_entry[b][j] && buffer_before[j][k]);
                    end
                end
                bank_slot[b] = bank_slot[b] | (2'(k) & {2{bank_oldest[b][k]}});
            end
            bank_queued[b] = bank_entry[b] != '0;
            if (!bank_queued[b]) begin
                bank_slot[b] = write_entry2;
            end
            bank_pending[b] = bank_queued[b] || (buffer_reserved && write_index2[0] == 1'(b));
            bank_allowed[b] = bank_queued[b] || (write_keep && write_index2[0] == 1'(b));
            bank_write[b]   = bank_allowed[b] && !bank_busy[b];
            bank_direct[b]  = bank_write[b] && !bank_queued[b];
        end
    end

    assign buffer_commit = write_keep && bank_direct == 2'b00;

    // Without a candidate or a second read no bank is busy, so a pending write on the scrubbed
    // bank is a write there
    assign scrub_consider = !candidate1 && !reread2 && !scrub_valid && !scrub_reading
                            && !bank_pending[scrub_pointer[0]];
    // The scrubber reads an allocated record from its own map bit and keeps the result only
    // without a lock or buffered write, so the lock lookup stays off the macro enable.
    logic scrub_fetch;

    assign scrub_fetch    = scrub_consider && scrub_allocated;
    assign scrub_read     = scrub_fetch && !hit1 && !bypass1;

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            bank_read[b]   = bank_busy[b] || (scrub_fetch && scrub_pointer[0] == 1'(b));
            bank_enable[b] = bank_read[b] || bank_pending[b];
        end
    end

    sram_256x128 u_bank0_low (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_write[0] ? buffer_index[bank_slot[0]][8:1] : read_index[8:1]),
        .write_data (buffer_record[bank_slot[0]][127:0]),
        .read_data  (bank_low_data[0])
    );

    sram_256x128 u_bank0_high (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_write[0] ? buffer_index[bank_slot[0]][8:1] : read_index[8:1]),
        .write_data (buffer_record[bank_slot[0]][255:128]),
        .read_data  (bank_high_data[0])
    );

    sram_256x128 u_bank1_low (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_write[1] ? buffer_index[bank_slot[1]][8:1] : read_index[8:1]),
        .write_data (buffer_record[bank_slot[1]][127:0]),
        .read_data  (bank_low_data[1])
    );

    sram_256x128 u_bank1_high (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_write[1] ? buffer_index[bank_slot[1]][8:1] : read_index[8:1]),
        .write_data (buffer_record[bank_slot[1]][255:128]),
        .read_data  (bank_high_data[1])
    );

    // WRITE BUFFER STORAGE
    logic [BUFFER-1:0] buffer_clock;

    for (genvar k = 0; k < BUFFER; k++) begin : g_buffer
        clock_gate u_gate (
            .clk       (clk),
            .enable    (buffer_fill && buffer_slot == 2'(k)),
            .scan_en   (scan_en),
            .gated_clk (buffer_clock[k])
        );

        logic [8:0]   index;
        logic [255:0] record;

        always_ff @(posedge buffer_clock[k]) begin
            index  <= writeback_data[12:4];
            record <= writeback_data[276:21];
        end

        assign buffer_index[k]  = index;
        assign buffer_record[k] = record;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            buffer_valid <= '0;
        end else begin
            for (int k = 0; k < BUFFER; k++) begin
                if (buffer_commit && write_entry2 == 2'(k)) begin
                    buffer_valid[k] <= 1'b1;
                end else if ((bank_write[0] && bank_queued[0] && bank_slot[0] == 2'(k))
                             || (bank_write[1] && bank_queued[1] && bank_slot[1] == 2'(k))) begin
                    buffer_valid[k] <= 1'b0;
                end
            end
        end
    end

    // Every other entry is older than the one committed
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int k = 0; k < BUFFER; k++) begin
                buffer_before[k] <= '0;
            end
        end else if (buffer_commit) begin
            for (int k = 0; k < BUFFER; k++) begin
                buffer_before[k][write_entry2] <= 2'(k) != write_entry2;
                buffer_before[write_entry2][k] <= 1'b0;
            end
        end
    end

    // STAGE 2 DATA
    // The bypassed buffer entry or the record's bank, through one-hot selects and one OR
    logic [255:0]      record2;
    logic [BUFFER-1:0] record_from_buffer;
    logic [1:0]        record_from_bank;

    always_comb begin
        for (int k = 0; k < BUFFER; k++) begin
            record_from_buffer[k] = bypass2 && bypass_entry2 == 2'(k);
        end
        record_from_bank[0] = !bypass2 && !index2[0];
        record_from_bank[1] = !bypass2 && index2[0];

        record2 = ({bank_high_data[0], bank_low_data[0]} & {256{record_from_bank[0]}})
                  | ({bank_high_data[1], bank_low_data[1]} & {256{record_from_bank[1]}});
        for (int k = 0; k < BUFFER; k++) begin
            record2 = record2 | (buffer_record[k] & {256{record_from_buffer[k]}});
        end
    end

    // STAGE 2 LOCK STATE
    always_comb begin
        entry2        = 6'd0;
        lease2        = 8'd0;
        holder_slot2  = 4'd0;
        holder_slice2 = 2'd0;
        waiting2      = 1'b0;
        head2         = 6'd0;
        head_seq2     = 7'd0;
        for (int i = 0; i < LOCKS; i++) begin
            if (match2[i]) begin
                entry2        = entry2 | 6'(i);
                lease2        = lease2 | lock_lease[i];
                holder_slot2  = holder_slot2 | lock_slot[i];
                holder_slice2 = holder_slice2 | lock_slice[i];
                waiting2      = waiting2 | lock_waiting[i];
                head2         = head2 | lock_head[i];
                head_seq2     = head_seq2 | lock_head_seq[i];
            end
        end
        hit2 = match2 != '0;

        // Only a current write-back hands off, and the hand-off is the only write-back in stage 2.
        // A release comes from the sequencer, which asks for one hold at a time and releases it
        // with the lease of its grant, so a release is current exactly while that hold stands.
        current2 = op2 == OP_WRITEBACK ? hit2 : sequencer_holds;
    end

    logic [5:0] new_waiter;
    logic       new_head;
    logic [WAITERS-1:0] predecessor;
    logic [5:0] free_entry;
    logic [7:0] next_lease;

    // The entry's fields come from the stage 1 lookup. No other operation on the same record can
    // run while this one waits in stage 2, so they are still current.
    always_comb begin
        new_waiter    = waiter_id(slice2, slot2);
        new_head      = !waiting2 || older(seq2, head_seq2);
        next_lease    = lease_counter + 8'd1;
    end

    // The queue is sorted, so exactly one waiter is older than the new one with a younger successor.
    // It stays one-hot, to select its link without an encoder.
    always_comb begin
        for (int j = 0; j < WAITERS; j++) begin
            predecessor[j] = waiter_valid[j] && waiter_lock[j] == entry2 && older(waiter_seq[j], seq2)
                             && (waiter_tail[j] || older(seq2, waiter_next_seq[j]));
        end
    end

    always_comb begin
        free_entry = 6'd0;
        for (int i = LOCKS - 1; i >= 0; i--) begin
            if (!lock_valid[i]) begin
                free_entry = 6'(i);
            end
        end
    end

    // QUEUE HEAD FOR HAND-OFF AND DRAIN
    // Stage 2 pops its entry's head and a drain the follow-up's own, through one select. A
    // follow-up holds stage 2, so stage 2 reads the port only in cycles without one. The drain
    // reads its tail bit on its own, to keep the lock count update short.
    logic [5:0] pop_entry;
    logic [5:0] pop_waiter;
    logic       pop_last;
    logic [5:0] pop_next;
    logic [6:0] pop_next_seq;
    logic [5:0] head_owner2;
    logic       head_last2;
    logic [6:0] head_next_seq2;
    logic [5:0] drain_owner;
    logic       drain_last;
    logic [5:0] drain_next;

    always_comb begin
        pop_entry      = followup_valid ? followup_entry : entry2;
        pop_waiter     = followup_valid ? followup_head : head2;
        pop_last       = waiter_tail[pop_waiter];
        pop_next       = waiter_next[pop_waiter];
        pop_next_seq   = waiter_next_seq[pop_waiter];
        head_owner2    = waiter_owner(head2);
        head_last2     = pop_last;
        head_next_seq2 = pop_next_seq;
        drain_owner    = waiter_owner(followup_head);
        drain_last     = waiter_tail[followup_head];
        drain_next     = pop_next;
    end

    // STAGE 2 ACTIONS
    logic         grant_new;
    logic         grant_waiter;
    logic         lock_remove;
    logic         waiter_insert;
    logic         start_drain;
    logic         start_recall;
    logic         drain_step;
    logic         respond2;
    logic [32:0]  response2;
    logic         carry2;
    logic         allocate_now;
    logic         free_now;

    always_comb begin
        grant_new     = 1'b0;
        grant_waiter  = 1'b0;
        lock_remove   = 1'b0;
        waiter_insert = 1'b0;
        start_drain   = 1'b0;
        start_recall  = 1'b0;
        respond2      = 1'b0;
        allocate_now  = 1'b0;
        free_now      = 1'b0;
        carry2        = 1'b0;
        response2     = response(slice2, RESPONSE_GRANT, slot2, index2, next_lease, 7'd0, 1'b0);
        case (op2)
            OP_WRITEBACK, OP_RELEASE: begin
                if (current2) begin
                    free_now = free2;
                    if (!waiting2) begin
                        lock_remove = 1'b1;
                    end else if (free2) begin
                        start_drain = 1'b1;
                    end else begin
                        grant_waiter = 1'b1;
                        carry2       = 1'b1;
                        start_recall = !head_last2;
                        respond2     = 1'b1;
                        response2    = response(head_owner2[5:4], RESPONSE_GRANT, head_owner2[3:0], index2,
                                                next_lease, 7'd0, 1'b0);
                    end
                end
            end
            OP_HOLD: begin
                grant_new = allocated2 && !hit2;
            end
            OP_FETCH: begin
                respond2 = !allocated2 || !hit2 || (new_head && holder_slot2 != SEQUENCER_SLOT);
                if (!allocated2) begin
                    response2 = response(slice2, RESPONSE_UNASSIGNED, slot2, index2, lease_counter, 7'd0,
                                         1'b0);
                end else if (!hit2) begin
                    grant_new = 1'b1;
                    carry2    = 1'b1;
                end else begin
                    waiter_insert = 1'b1;
                    response2     = response(holder_slice2, RESPONSE_RECALL, holder_slot2, index2, lease2,
                                             seq2, 1'b0);
                end
            end
            default: begin
                respond2 = 1'b1;
                if (free_found) begin
                    grant_new    = 1'b1;
                    allocate_now = 1'b1;
                    response2    = response(slice2, RESPONSE_GRANT, slot2, free_index, next_lease, 7'd0,
                                            1'b1);
                end else begin
                    response2 = response(slice2, RESPONSE_FULL, slot2, index2, lease_counter, 7'd0,
                                         1'b0);
                end
            end
        endcase
    end

    assign drain_step = followup_execute && followup_drain;

    always_comb begin
        response_valid = followup_execute || (execute2 && respond2);
        response_data[288:33] = record2 & {256{!followup_valid && carry2}};
        if (followup_valid) begin
            if (followup_drain) begin
                response_data[32:0] = response(drain_owner[5:4], RESPONSE_UNASSIGNED, drain_owner[3:0],
                                               followup_index, lease_counter, 7'd0, 1'b0);
            end else begin
                response_data[32:0] = response(followup_slice, RESPONSE_RECALL, followup_slot, followup_index,
                                               followup_lease, followup_seq, 1'b0);
            end
        end else begin
            response_data[32:0] = response2;
        end
    end

    assign hold_grant_valid  = execute2 && op2 == OP_HOLD;
    assign hold_grant_free   = !grant_new;
    assign hold_grant_record = record2;

    // LOCK TABLE UPDATE
    logic lease_advance;

    assign lease_advance = execute2 && (grant_new || grant_waiter);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lock_valid      <= '0;
            lock_waiting    <= '0;
            lock_count      <= 6'd0;
            lease_counter   <= 8'd0;
            sequencer_holds <= 1'b0;
        end else begin
            if (lease_advance) begin
                lease_counter <= next_lease;
            end
            if (execute2 && op2 == OP_HOLD && grant_new) begin
                sequencer_holds <= 1'b1;
            end else if (execute2 && op2 == OP_RELEASE) begin
                sequencer_holds <= 1'b0;
            end
            lock_count <= lock_count + 6'(execute2 && grant_new) - 6'(execute2 && lock_remove)
                          - 6'(drain_step && drain_last) - 6'(write_remove);
            // The write-back lane's entry differs from every entry that the request lane or the
            // follow-up changes, since their records differ
            for (int i = 0; i < LOCKS; i++) begin
                if (write_remove && write_match2[i]) begin
                    lock_valid[i] <= 1'b0;
                end
            end
            if (execute2 && grant_new) begin
                lock_valid[free_entry]   <= 1'b1;
                lock_waiting[free_entry] <= 1'b0;
            end
            // The matched entry is one-hot, so it is written without its number
            for (int i = 0; i < LOCKS; i++) begin
                if (match2[i]) begin
                    if (execute2 && lock_remove) begin
                        lock_valid[i] <= 1'b0;
                    end
                    if (execute2 && waiter_insert) begin
                        lock_waiting[i] <= 1'b1;
                    end
                    if (execute2 && grant_waiter) begin
                        lock_waiting[i] <= !head_last2;
                    end
                end
            end
            if (drain_step) begin
                lock_waiting[followup_entry] <= !drain_last;
                if (drain_last) begin
                    lock_valid[followup_entry] <= 1'b0;
                end
            end
        end
    end

    // Grants write one entry's holder, and hand-offs, inserts and drains one entry's queue head
    logic       holder_write;
    logic [LOCKS-1:0] holder_entry;
    logic [8:0] holder_index;
    logic [1:0] holder_slice;
    logic [3:0] holder_slot;
    logic       head_write;
    logic [5:0] head_next;
    logic [6:0] head_next_seq;

    // LATE QUEUE WRITES
    // Queue heads and waiter links are written a cycle after the operation, from registers. The
    // next operation on the same record reaches stage 2 two cycles later at the earliest, and a
    // drain reads its own register, so nothing reads them in between. Waiter entries and their
    // valid bits are still written at once, since other records' inserts compare them. A grant or
    // drain step reads the popped waiter's link in its own cycle, since the last link write to its
    // record has landed by then.
    logic               head_late;
    logic [5:0]         head_late_entry;
    logic [5:0]         late_new_waiter;
    logic [6:0]         late_seq;
    logic               link_late;
    logic               link_late_after;
    logic [WAITERS-1:0] link_late_predecessor;
    logic [5:0]         link_late_head;
    logic [6:0]         link_late_head_seq;
    logic               link_late_tail;

    always_comb begin
        holder_write = execute2 && (grant_new || grant_waiter);
        for (int i = 0; i < LOCKS; i++) begin
            holder_entry[i] = grant_new ? free_entry == 6'(i) : match2[i];
        end
        holder_index = allocate_now ? free_index : index2;
        if (grant_waiter) begin
            holder_slice = head_owner2[5:4];
            holder_slot  = head_owner2[3:0];
        end else if (op2 == OP_HOLD) begin
            holder_slice = cfg_slice_id;
            holder_slot  = SEQUENCER_SLOT;
        end else begin
            holder_slice = slice2;
            holder_slot  = slot2;
        end
        head_write   = (execute2 && (grant_waiter || (waiter_insert && new_head))) || drain_step;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_late <= 1'b0;
            link_late <= 1'b0;
        end else begin
            head_late <= head_write;
            link_late <= execute2 && waiter_insert;
        end
    end

    always_ff @(posedge clk) begin
        late_new_waiter       <= new_waiter;
        late_seq              <= seq2;
        head_late_entry       <= pop_entry;
        head_next             <= waiter_insert ? new_waiter : pop_next;
        head_next_seq         <= waiter_insert ? seq2 : pop_next_seq;
        link_late_after       <= !new_head;
        link_late_predecessor <= predecessor;
        link_late_head        <= head2;
        link_late_head_seq    <= head_seq2;
        link_late_tail        <= !waiting2;
    end

    // A hand-off rewrites the entry's own index, which equals index2
    for (genvar i = 0; i < LOCKS; i++) begin : g_lock
        logic holder_clock;
        logic head_clock;

        clock_gate u_holder_gate (
            .clk       (clk),
            .enable    (holder_write && holder_entry[i]),
            .scan_en   (scan_en),
            .gated_clk (holder_clock)
        );

        clock_gate u_head_gate (
            .clk       (clk),
            .enable    (head_late && head_late_entry == 6'(i)),
            .scan_en   (scan_en),
            .gated_clk (head_clock)
        );

        logic [8:0] index;
        logic [7:0] lease;
        logic [1:0] slice;
        logic [3:0] slot;
        logic [5:0] head;
        logic [6:0] head_seq;

        always_ff @(posedge holder_clock) begin
            index <= holder_index;
            lease <= next_lease;
            slice <= holder_slice;
            slot  <= holder_slot;
        end

        always_ff @(posedge head_clock) begin
            head     <= head_next;
            head_seq <= head_next_seq;
        end

        assign lock_index[i]    = index;
        assign lock_lease[i]    = lease;
        assign lock_slice[i]    = slice;
        assign lock_slot[i]     = slot;
        assign lock_head[i]     = head;
        assign lock_head_seq[i] = head_seq;
    end

    // WAITER UPDATE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            waiter_valid <= '0;
        end else begin
            if (execute2 && waiter_insert) begin
                waiter_valid[new_waiter] <= 1'b1;
            end
            if ((execute2 && grant_waiter) || drain_step) begin
                waiter_valid[pop_waiter] <= 1'b0;
            end
        end
    end

    // The new waiter takes the link of its predecessor, or the old head, and the predecessor links to it
    logic [5:0] link_next;
    logic [6:0] link_next_seq;
    logic       link_tail;

    always_comb begin
        if (!link_late_after) begin
            link_next     = link_late_head;
            link_next_seq = link_late_head_seq;
            link_tail     = link_late_tail;
        end else begin
            link_next     = 6'd0;
            link_next_seq = 7'd0;
            link_tail     = 1'b0;
            for (int j = 0; j < WAITERS; j++) begin
                link_next     = link_next | (waiter_next[j] & {6{link_late_predecessor[j]}});
                link_next_seq = link_next_seq | (waiter_next_seq[j] & {7{link_late_predecessor[j]}});
                link_tail     = link_tail | (waiter_tail[j] && link_late_predecessor[j]);
            end
        end
    end

    for (genvar j = 0; j < WAITERS; j++) begin : g_waiter
        logic entry_clock;
        logic link_clock;
        logic predecessor_here;
        logic new_here;

        assign predecessor_here = link_late_after && link_late_predecessor[j];
        assign new_here         = late_new_waiter == 6'(j) && !predecessor_here;

        clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (execute2 && waiter_insert && new_waiter == 6'(j)),
            .scan_en   (scan_en),
            .gated_clk (entry_clock)
        );

        clock_gate u_link_gate (
            .clk       (clk),
            .enable    (link_late && (new_here || predecessor_here)),
            .scan_en   (scan_en),
            .gated_clk (link_clock)
        );

        logic [5:0] lock;
        logic [6:0] seq;
        logic [5:0] next;
        logic [6:0] next_seq;
        logic       tail;

        always_ff @(posedge entry_clock) begin
            lock <= entry2;
            seq  <= seq2;
        end

        // The two cases select their data by AND-OR, since only they clock the entry
        always_ff @(posedge link_clock) begin
            next     <= (late_new_waiter & {6{predecessor_here}}) | (link_next & {6{new_here}});
            next_seq <= (late_seq & {7{predecessor_here}}) | (link_next_seq & {7{new_here}});
            tail     <= link_tail && new_here;
        end

        assign waiter_lock[j]     = lock;
        assign waiter_seq[j]      = seq;
        assign waiter_next[j]     = next;
        assign waiter_next_seq[j] = next_seq;
        assign waiter_tail[j]     = tail;
    end

    // FOLLOW-UP REGISTER
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            followup_valid <= 1'b0;
        end else if (execute2 && (start_drain || start_recall)) begin
            followup_valid <= 1'b1;
        end else if (followup_execute && (!followup_drain || drain_last)) begin
            followup_valid <= 1'b0;
        end
    end

    // The fields load in every cycle without a follow-up, since only a live one reads them, so
    // the late start stays off their enable
    logic followup_clock;

    clock_gate u_followup_gate (
        .clk       (clk),
        .enable    (!followup_valid),
        .scan_en   (scan_en),
        .gated_clk (followup_clock)
    );

    always_ff @(posedge followup_clock) begin
        followup_drain <= start_drain;
        followup_entry <= entry2;
        followup_index <= index2;
        followup_slice <= head_owner2[5:4];
        followup_slot  <= head_owner2[3:0];
        followup_lease <= next_lease;
        followup_seq   <= head_next_seq2;
    end

    always_ff @(posedge clk) begin
        if (execute2 && (start_drain || start_recall)) begin
            followup_head <= head2;
        end else if (drain_step) begin
            followup_head <= drain_next;
        end
    end

    // ALLOCATION MAP UPDATE
    logic       map_write;
    logic       scrub_here_next;
    logic       scrub_ahead_next;

    assign map_write = execute2 && (allocate_now || free_now);

    // The scrubber's map bit is kept a cycle ahead, for the pointer held and the pointer advanced,
    // so the 512-way map read stays off the macro enable. The lane's free wins over the request
    // lane's write, as in the map itself.
    always_comb begin
        scrub_here_next = scrub_allocated;
        if (map_write && holder_index == scrub_pointer) begin
            scrub_here_next = allocate_now;
        end
        if (write_free_now && write_index2 == scrub_pointer) begin
            scrub_here_next = 1'b0;
        end
        scrub_ahead_next = map_bit(allocated, scrub_ahead);
        if (map_write && holder_index == scrub_ahead) begin
            scrub_ahead_next = allocate_now;
        end
        if (write_free_now && write_index2 == scrub_ahead) begin
            scrub_ahead_next = 1'b0;
        end
    end

    // Each map bit is set or cleared from a row and a column decode of each lane's index. A reset
    // drives every row and column of the lane's free, and that free wins over the request lane.
    logic [15:0] map_row;
    logic [31:0] map_set_column;
    logic [31:0] map_clear_column;
    logic [15:0] free_row;
    logic [31:0] free_column;

    always_comb begin
        for (int r = 0; r < 16; r++) begin
            map_row[r]  = holder_index[8:5] == 4'(r);
            free_row[r] = !rst_n || (write_free_now && write_index2[8:5] == 4'(r));
        end
        for (int c = 0; c < 32; c++) begin
            map_set_column[c]   = map_write && allocate_now && holder_index[4:0] == 5'(c);
            map_clear_column[c] = map_write && !allocate_now && holder_index[4:0] == 5'(c);
            free_column[c]      = !rst_n || (write_free_now && write_index2[4:0] == 5'(c));
        end
    end

    always_ff @(posedge clk) begin
        for (int r = 0; r < 16; r++) begin
            for (int c = 0; c < 32; c++) begin
                allocated[32*r + c] <= (allocated[32*r + c] || (map_row[r] && map_set_column[c]))
                                       && !(free_row[r] && free_column[c])
                                       && !(map_row[r] && map_clear_column[c]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            map_settle <= 2'd0;
        end else begin
            if ((execute2 && map_change2) || (write_valid2 && write_free2)) begin
                map_settle <= 2'd2;
            end else if (map_settle != 2'd0) begin
                map_settle <= map_settle - 2'd1;
            end
        end
    end

    // The lowest free index takes two cycles: the groups with a free record, then the lowest free
    // record of the lowest such group, read from the map one cycle later. A map change holds
    // allocations for two cycles, so both steps see the same map.
    logic [15:0] group_pick;
    logic [15:0] group_column;
    logic [31:0] group_bits;
    logic [3:0]  group_number;
    logic [4:0]  group_lowest;

    always_comb begin
        for (int g = 0; g < 16; g++) begin
            group_pick[g] = group_free[g] && (group_free & 16'((1 << g) - 1)) == 16'd0;
        end
        for (int b = 0; b < 32; b++) begin
            for (int g = 0; g < 16; g++) begin
                group_column[g] = allocated[32*g + b] && group_pick[g];
            end
            group_bits[b] = |group_column;
        end
        group_number = 4'd0;
        for (int g = 0; g < 16; g++) begin
            group_number = group_number | (4'(g) & {4{group_pick[g]}});
        end
        group_lowest = 5'd0;
        for (int b = 31; b >= 0; b--) begin
            if (!group_bits[b]) begin
                group_lowest = 5'(b);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < 16; g++) begin
            group_free[g] <= allocated[32*g +: 32] != 32'hffff_ffff;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_found <= 1'b0;
        end else begin
            free_found <= group_free != 16'd0;
        end
        free_index <= {group_number, group_lowest};
    end

    // SCRUBBER
    logic [255:0] scrub_record;
    logic [2:0]   scrub_state;
    logic [1:0]   scrub_age;
    logic         scrub_aged;

    assign scrub_record = scrub_read_index[0] ? {bank_high_data[1], bank_low_data[1]}
                                              : {bank_high_data[0], bank_low_data[0]};
    assign scrub_state  = scrub_record[66:64];
    assign scrub_age    = epoch_counter - scrub_record[255:254];

    always_comb begin
        if (scrub_state == 3'd5) begin
            scrub_aged = scrub_age == 2'd3;
        end else begin
            scrub_aged = scrub_state != 3'd0 && scrub_age[1];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scrub_pointer   <= 9'd0;
            scrub_ahead     <= 9'd1;
            scrub_allocated <= 1'b0;
            scrub_reading   <= 1'b0;
            scrub_valid   <= 1'b0;
            epoch_counter <= 2'd0;
        end else begin
            if (scrub_consider) begin
                scrub_pointer   <= scrub_ahead;
                scrub_ahead     <= scrub_ahead + 9'd1;
                scrub_allocated <= scrub_ahead_next;
            end else begin
                scrub_allocated <= scrub_here_next;
            end
            scrub_reading <= scrub_read;
            if (scrub_reading && scrub_aged) begin
                scrub_valid <= 1'b1;
            end else if (scrub_ready) begin
                scrub_valid <= 1'b0;
            end
            if (cfg_epoch_tick) begin
                epoch_counter <= epoch_counter + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (scrub_fetch) begin
            scrub_read_index <= scrub_pointer;
        end
        if (scrub_reading && scrub_aged) begin
            scrub_index <= scrub_read_index;
        end
    end

    // EVENTS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            evt_store_full <= 1'b0;
            evt_scrub      <= 1'b0;
        end else begin
            evt_store_full <= execute2 && op2 == OP_ALLOCATE && !free_found;
            evt_scrub      <= execute2 && op2 == OP_RELEASE && free2 && current2;
        end
    end

endmodule
