// Chunk walker: checks each record of the head packet against its slot's record and sends the verdict.
module chunk_walker (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [1:0]   epoch,

    input  logic         packet_valid,
    input  logic         packet_next_valid,
    input  logic [118:0] packet_load_desc,
    input  logic         packet_slotted,
    input  logic [1:0]   packet_mode,
    input  logic         packet_fresh,
    input  logic [255:0] packet_load_record,
    input  logic         packet_hold,
    input  logic         packet_next_hold,
    input  logic         packet_next_same,
    input  logic         packet_job_room,

    input  logic         head_valid,
    input  logic [95:0]  head_record,
    input  logic [2:0]   ahead_valid,
    input  logic [287:0] ahead_record,
    output logic         head_attempt,
    output logic         head_pop,
    output logic [1:0]   head_extra,

    output logic         walk_write,
    output logic [255:0] walk_record,
    output logic         walk_done,
    output logic         walk_job,
    output logic [1:0]   walk_job_kind,
    output logic [154:0] walk_job_old,
    output logic         walk_rehome,
    output logic         walk_chunk_wait,
    output logic         walk_desc_ready,
    output logic [118:0] walk_desc,
    output logic         walk_record_ready,

    output logic         verdict_valid,
    output logic [11:0]  verdict_data
);

    localparam logic [1:0] MODE_WAIT   = 2'd0;
    localparam logic [1:0] MODE_RECORD = 2'd1;
    localparam logic [1:0] MODE_MISS   = 2'd2;

    localparam logic [3:0] REASON_ACCEPTED       = 4'd0;
    localparam logic [3:0] REASON_NO_ASSOCIATION = 4'd1;
    localparam logic [3:0] REASON_BAD_TAG        = 4'd2;
    localparam logic [3:0] REASON_BAD_LENGTH     = 4'd3;
    localparam logic [3:0] REASON_BAD_BUNDLING   = 4'd4;
    localparam logic [3:0] REASON_BAD_STATE      = 4'd5;
    localparam logic [3:0] REASON_UNKNOWN_CHUNK  = 4'd6;
    localparam logic [3:0] REASON_T_BIT          = 4'd7;
    localparam logic [3:0] REASON_INIT_COLLISION = 4'd8;
    localparam logic [3:0] REASON_NO_RECORD      = 4'd9;
    localparam logic [3:0] REASON_TAG_MISMATCH   = 4'd10;
    localparam logic [3:0] REASON_MALFORMED      = 4'd11;

    localparam logic [2:0] CLOSED        = 3'd0;
    localparam logic [2:0] INIT_IN       = 3'd1;
    localparam logic [2:0] INIT_OUT      = 3'd2;
    localparam logic [2:0] INIT_ACK      = 3'd3;
    localparam logic [2:0] COOKIE_ECHOED = 3'd4;
    localparam logic [2:0] ESTABLISHED   = 3'd5;
    localparam logic [2:0] SHUTDOWN      = 3'd6;
    localparam logic [2:0] SHUTDOWN_ACK  = 3'd7;

    localparam logic [7:0] TYPE_DATA              = 8'd0;
    localparam logic [7:0] TYPE_INIT              = 8'd1;
    localparam logic [7:0] TYPE_INIT_ACK          = 8'd2;
    localparam logic [7:0] TYPE_SACK              = 8'd3;
    localparam logic [7:0] TYPE_HEARTBEAT         = 8'd4;
    localparam logic [7:0] TYPE_HEARTBEAT_ACK     = 8'd5;
    localparam logic [7:0] TYPE_ABORT             = 8'd6;
    localparam logic [7:0] TYPE_SHUTDOWN          = 8'd7;
    localparam logic [7:0] TYPE_SHUTDOWN_ACK      = 8'd8;
    localparam logic [7:0] TYPE_COOKIE_ECHO       = 8'd10;
    localparam logic [7:0] TYPE_COOKIE_ACK        = 8'd11;
    localparam logic [7:0] TYPE_SHUTDOWN_COMPLETE = 8'd14;
    localparam logic [7:0] TYPE_ASCONF_ACK        = 8'd128;
    localparam logic [7:0] TYPE_ASCONF            = 8'd193;

    // Bit 0 is set where address records apply, and bit 1 as well where every one of them adds
    localparam logic [1:0] ADDRESS_NONE   = 2'd0;
    localparam logic [1:0] ADDRESS_APPLY  = 2'd1;
    localparam logic [1:0] ADDRESS_IGNORE = 2'd2;
    localparam logic [1:0] ADDRESS_ADD    = 2'd3;

    localparam logic [1:0] JOB_NEW      = 2'd0;
    localparam logic [1:0] JOB_CHANGE   = 2'd1;
    localparam logic [1:0] JOB_TEARDOWN = 2'd2;

    function automatic logic [15:0] minimum_length(input logic [7:0] chunk_type);
        case (chunk_type)
            TYPE_DATA:                     return 16'd17;
            TYPE_INIT, TYPE_INIT_ACK:      return 16'd20;
            TYPE_SACK:                     return 16'd16;
            TYPE_HEARTBEAT, TYPE_HEARTBEAT_ACK, TYPE_SHUTDOWN, TYPE_COOKIE_ECHO,
            TYPE_ASCONF_ACK, TYPE_ASCONF:  return 16'd8;
            default:                       return 16'd4;
        endcase
    endfunction

    // PACKET FIELDS
    logic [118:0] desc;
    logic         desc_ready;
    logic [71:0] key;
    logic [19:0] key_remote;
    logic [19:0] key_local;
    logic [31:0] vtag;
    logic        inbound;
    logic        init;
    logic [5:0]  tag_low;
    logic [6:0]  seq;

    assign key        = desc[71:0];
    assign key_remote = key[71:52];
    assign key_local  = key[51:32];
    assign vtag       = desc[103:72];
    assign inbound    = desc[104];
    assign init       = desc[105];
    assign tag_low    = desc[111:106];
    assign seq        = desc[118:112];

    // CHUNK FIELDS
    logic        chunk_last;
    logic [5:0]  chunk_tag_low;
    logic [1:0]  chunk_kind;
    logic [7:0]  chunk_type;
    logic [7:0]  chunk_flags;
    logic [15:0] chunk_length;
    logic [19:0] chunk_handle;
    logic [31:0] chunk_value;

    assign chunk_last    = head_record[94];
    assign chunk_tag_low = head_record[93:88];
    assign chunk_kind    = head_record[87:86];
    assign chunk_type    = head_record[85:78];
    assign chunk_flags   = head_record[77:70];
    assign chunk_length  = head_record[69:54];
    assign chunk_handle  = head_record[51:32];
    assign chunk_value   = head_record[31:0];

    // ADDRESS RECORDS BEHIND THE HEAD
    // Up to three address records of the head's packet that follow it are walked with it, of
    // either kind and in any order. They are taken from the kinds and last bits alone, so the
    // count is ready from the buffer's registers.
    logic [3:1]  extra_fit;
    logic [3:1]  extra_take;
    logic [3:0]  extra_last;
    logic [1:0]  extra_kind [1:3];
    logic [5:0]  extra_tag_low [1:3];
    logic [19:0] extra_handle [1:3];
    logic        batch_last;

    always_comb begin
        extra_last[0] = chunk_last;
        for (int i = 1; i < 4; i++) begin
            extra_last[i]    = ahead_record[96*(i-1) + 94];
            extra_kind[i]    = ahead_record[96*(i-1) + 86 +: 2];
            extra_tag_low[i] = ahead_record[96*(i-1) + 88 +: 6];
            extra_handle[i]  = ahead_record[96*(i-1) + 32 +: 20];
        end
        for (int i = 1; i < 4; i++) begin
            extra_fit[i] = ahead_valid[i-1] && !extra_last[i-1] && (extra_kind[i] == 2'd1 || extra_kind[i] == 2'd2);
        end
        extra_take = {extra_fit[3] && extra_fit[2] && extra_fit[1], extra_fit[2] && extra_fit[1], extra_fit[1]};
        head_extra = 2'(extra_take[1]) + 2'(extra_take[2]) + 2'(extra_take[3]);
        batch_last = extra_take[3] ? extra_last[3] : (extra_take[2] ? extra_last[2]
                                                   : (extra_take[1] ? extra_last[1] : chunk_last));
    end

    // WALK STATE
    logic         walking;
    logic         failed;
    logic [3:0]   failed_reason;
    logic         missing;
    logic         chunk_seen;
    logic         solo_seen;
    logic [1:0]   address_mode;
    logic         created;
    logic         torn;
    logic         changed;
    logic [154:0] snapshot;

    // WORKING RECORD
    logic [255:0] record;
    logic         record_ready;

    // RECORD FIELDS
    logic [31:0] local_tag;
    logic [31:0] remote_tag;
    logic [2:0]  state;
    logic [31:0] serial;
    logic [15:0] remote_port;
    logic [15:0] local_port;
    logic [19:0] remote_handle [4];
    logic [19:0] local_handle [2];
    logic [1:0]  remote_last;
    logic        local_last;

    always_comb begin
        local_tag   = record[31:0];
        remote_tag  = record[63:32];
        state       = record[66:64];
        serial      = record[98:67];
        remote_port = record[114:99];
        local_port  = record[130:115];
        for (int i = 0; i < 4; i++) begin
            remote_handle[i] = record[131 + 20*i +: 20];
        end
        for (int i = 0; i < 2; i++) begin
            local_handle[i] = record[211 + 20*i +: 20];
        end
        remote_last = record[252:251];
        local_last  = record[253];
    end

    // ASSOCIATION MATCH
    logic [3:0] key_remote_at;
    logic [1:0] key_local_at;
    logic       live;
    logic       creating;
    logic       record_miss;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            key_remote_at[i] = remote_handle[i] == key_remote && 2'(i) <= remote_last;
        end
        for (int i = 0; i < 2; i++) begin
            key_local_at[i] = local_handle[i] == key_local && 1'(i) <= local_last;
        end
        live        = state != CLOSED;
        creating    = packet_fresh && !live;
        record_miss = !creating && (!live || key_remote_at == 4'd0 || key_local_at == 2'd0
                                    || remote_port != key[31:16] || local_port != key[15:0]);
    end

    // PACKET MODE
    logic       first;
    logic       ready;
    logic       rehome;
    logic       miss_now;
    logic       walked;
    logic [3:0] miss_reason;

    assign first  = !walking;
    assign ready  = desc_ready && packet_mode != MODE_WAIT && (packet_mode != MODE_RECORD || record_ready);
    assign rehome = ready && first && init && packet_slotted
                    && (packet_mode == MODE_MISS || (packet_mode == MODE_RECORD && record_miss));

    always_comb begin
        miss_now    = packet_mode != MODE_RECORD || record_miss;
        walked      = first ? !miss_now : !missing && packet_mode == MODE_RECORD;
        miss_reason = packet_mode[0] && packet_mode[1] ? REASON_NO_RECORD : REASON_NO_ASSOCIATION;
    end

    // RESTARTS
    // An INIT with a new tag on an ESTABLISHED association opens a restart entry for its key. The
    // live tags stay in the record until the restart's COOKIE ECHO, which writes the entry's tags
    // into it. Every packet of a key is walked in its index slice, so the entries live here.
    localparam int RESTARTS = 4;

    logic [RESTARTS-1:0] restart_valid;
    logic [RESTARTS-1:0] restart_old;
    logic [RESTARTS-1:0] restart_match;
    logic [RESTARTS-1:0] restart_same_direction;
    logic [71:0]         restart_key [RESTARTS];
    logic                restart_inbound [RESTARTS];
    logic                restart_acked [RESTARTS];
    logic [31:0]         restart_init_tag [RESTARTS];
    logic [31:0]         restart_ack_tag [RESTARTS];
    logic [1:0]          restart_epoch [RESTARTS];

    logic [RESTARTS-1:0] restart_live;
    logic [RESTARTS-1:0] restart_hit;
    logic [RESTARTS-1:0] restart_repeats;
    logic [RESTARTS-1:0] restart_acks;
    logic [RESTARTS-1:0] restart_echoes;
    logic [RESTARTS-1:0] restart_free;
    logic                restart_init;
    logic                restart_ack;
    logic                restart_echo;
    logic [31:0]         restart_echo_init_tag;
    logic [31:0]         restart_echo_ack_tag;

    always_comb begin
        restart_echo_init_tag = 32'd0;
        restart_echo_ack_tag  = 32'd0;
        for (int e = 0; e < RESTARTS; e++) begin
            restart_live[e]    = restart_valid[e] && !restart_old[e];
            restart_hit[e]     = restart_live[e] && restart_match[e];
            restart_repeats[e] = restart_hit[e] && restart_same_direction[e] && chunk_value == restart_init_tag[e];
            restart_acks[e]    = restart_hit[e] && !restart_same_direction[e] && vtag == restart_init_tag[e];
            restart_echoes[e]  = restart_hit[e] && restart_same_direction[e] && restart_acked[e]
                                 && vtag == restart_ack_tag[e];
            if (restart_echoes[e]) begin
                restart_echo_init_tag = restart_echo_init_tag | restart_init_tag[e];
                restart_echo_ack_tag  = restart_echo_ack_tag | restart_ack_tag[e];
            end
        end
        restart_free = ~restart_live;
        restart_init = state == ESTABLISHED && (restart_hit != '0 || restart_free != '0)
                       && chunk_value != (inbound ? remote_tag : local_tag);
        restart_ack  = chunk_type == TYPE_INIT_ACK && vtag != 32'd0 && restart_acks != '0;
        restart_echo = chunk_type == TYPE_COOKIE_ECHO && vtag != 32'd0 && restart_echoes != '0;
    end

    // RECORD CHECKS
    logic        address_record;
    logic [1:0]  address_context;
    logic        solo;
    logic        reflected;
    logic        tag_differs;
    logic        known;
    logic        skipped;
    logic        state_ok;
    logic [2:0]  state_next;
    logic        teardown;
    logic        init_retransmit;
    logic        tag_checked;
    logic        tag_refused;
    logic [3:0]  check_clear;
    logic [3:0]  check_reason;

    assign address_record  = chunk_kind == 2'd1 || chunk_kind == 2'd2;
    assign address_context = first ? ADDRESS_NONE : address_mode;
    assign solo           = chunk_type == TYPE_INIT || chunk_type == TYPE_INIT_ACK
                            || chunk_type == TYPE_SHUTDOWN_COMPLETE;

    // Both tags are compared in parallel and the direction selects a result. A reflected tag is
    // refused before the tag rule matters, so the T bit stays out of the select.
    // A side that no INIT or INIT ACK has named holds 0, and no valid tag is 0, so a packet tag of
    // 0 matches neither side.
    assign reflected    = (chunk_type == TYPE_ABORT || chunk_type == TYPE_SHUTDOWN_COMPLETE) && chunk_flags[0];
    assign tag_differs  = vtag == 32'd0 || (inbound ? vtag != local_tag : vtag != remote_tag);

    assign init_retransmit = (inbound ? state == INIT_IN && chunk_value == remote_tag
                                      : state == INIT_OUT && chunk_value == local_tag);

    always_comb begin
        known = chunk_type <= TYPE_COOKIE_ACK || chunk_type == TYPE_SHUTDOWN_COMPLETE
                || chunk_type == TYPE_ASCONF_ACK || chunk_type == TYPE_ASCONF;
        skipped    = !known && chunk_type[7];
        state_ok   = 1'b0;
        state_next = state;
        teardown   = 1'b0;
        case (chunk_type)
            TYPE_INIT: begin
                state_ok = creating || init_retransmit || restart_init;
                if (creating) begin
                    state_next = inbound ? INIT_IN : INIT_OUT;
                end
            end
            TYPE_INIT_ACK: begin
                state_ok   = (inbound ? state == INIT_OUT : state == INIT_IN) || restart_ack && state == ESTABLISHED;
                state_next = restart_ack ? state : INIT_ACK;
            end
            TYPE_COOKIE_ECHO: begin
                state_ok   = state == INIT_ACK || state == COOKIE_ECHOED || restart_echo && state == ESTABLISHED;
                state_next = COOKIE_ECHOED;
            end
            TYPE_COOKIE_ACK: begin
                state_ok   = state == COOKIE_ECHOED || state == ESTABLISHED;
                state_next = ESTABLISHED;
            end
            TYPE_SHUTDOWN: begin
                state_ok   = state == ESTABLISHED || state == SHUTDOWN;
                state_next = SHUTDOWN;
            end
            TYPE_SHUTDOWN_ACK: begin
                state_ok   = state == SHUTDOWN || state == SHUTDOWN_ACK;
                state_next = SHUTDOWN_ACK;
            end
            TYPE_SHUTDOWN_COMPLETE: begin
                state_ok   = state == SHUTDOWN_ACK;
                state_next = CLOSED;
                teardown   = 1'b1;
            end
            TYPE_ABORT: begin
                state_ok   = live;
                state_next = CLOSED;
                teardown   = 1'b1;
            end
            default: begin
                state_ok = state == COOKIE_ECHOED || state == ESTABLISHED || state == SHUTDOWN;
            end
        endcase
    end

    // First failing rule in the order tag_low, kind, bundling, length, tag, state. The tag compare
    // arrives last, so the rules around it are decided without it and the tag rule selects late.
    always_comb begin
        tag_refused  = chunk_type == TYPE_INIT ? vtag != 32'd0 : !reflected && tag_differs && !restart_ack && !restart_echo;
        tag_checked  = 1'b0;
        check_clear  = REASON_ACCEPTED;
        if (chunk_tag_low != tag_low) begin
            check_clear = REASON_TAG_MISMATCH;
        end else if (address_record ? address_context == ADDRESS_NONE : chunk_kind == 2'd3 && !(first && chunk_last)) begin
            check_clear = REASON_MALFORMED;
        end else if (chunk_kind == 2'd0) begin
            if (!first && chunk_seen && (solo || solo_seen)) begin
                check_clear = REASON_BAD_BUNDLING;
            end else if (chunk_length < minimum_length(chunk_type)) begin
                check_clear = REASON_BAD_LENGTH;
            end else begin
                tag_checked = 1'b1;
                if (reflected) begin
                    check_clear = REASON_T_BIT;
                end else if (!known && !skipped) begin
                    check_clear = REASON_UNKNOWN_CHUNK;
                end else if (!state_ok) begin
                    check_clear = chunk_type == TYPE_INIT ? REASON_INIT_COLLISION : REASON_BAD_STATE;
                end
            end
        end
        check_reason = tag_checked && tag_refused ? REASON_BAD_TAG : check_clear;
    end

    // ADDRESS CHANGES
    // Both directions are decided in parallel and the direction selects a result, because the
    // direction bit has a wide fanout and arrives late.
    logic [3:0]  remote_at;
    logic [1:0]  local_at;
    logic        remote_change;
    logic        local_change;
    logic        address_change;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            remote_at[i] = remote_handle[i] == chunk_handle && 2'(i) <= remote_last;
        end
        local_at  = {local_handle[1] == chunk_handle && local_last, local_handle[0] == chunk_handle};
        if (chunk_kind == 2'd1 || address_context[1]) begin
            remote_change = remote_at == 4'd0 && remote_last != 2'd3;
            local_change  = local_at == 2'd0 && !local_last;
        end else begin
            remote_change = remote_at != 4'd0 && remote_last != 2'd0;
            local_change  = local_at != 2'd0 && local_last;
        end
        address_change = (inbound ? remote_change : local_change) && address_context[0];
    end

    // CONTEXT AFTER THE HEAD
    logic [1:0] context_next;

    always_comb begin
        if (chunk_kind != 2'd0) begin
            context_next = address_context;
        end else if (chunk_type == TYPE_INIT || chunk_type == TYPE_INIT_ACK) begin
            context_next = (chunk_type == TYPE_INIT ? restart_init : restart_ack) ? ADDRESS_IGNORE : ADDRESS_ADD;
        end else if (chunk_type == TYPE_ASCONF) begin
            context_next = chunk_value != serial ? ADDRESS_APPLY : ADDRESS_IGNORE;
        end else begin
            context_next = ADDRESS_NONE;
        end
    end

    // RECORD UPDATE
    // The head's change and the address records' changes are made as if the head passed, and the
    // pass selects the result last, which keeps the checks off the handle logic.
    logic         tag_failed;
    logic         pass_clear;
    logic         pass;
    logic [255:0] updated;

    assign tag_failed = tag_checked && tag_refused;
    assign pass_clear = walked && (first || !failed) && check_clear == REASON_ACCEPTED;
    assign pass       = pass_clear && !tag_failed;

    always_comb begin
        updated = record;
        updated[255:254] = epoch;
        if (chunk_kind == 2'd0) begin
            updated[66:64] = state_next;
            if (chunk_type == TYPE_INIT && creating) begin
                updated[130:99]  = {key[15:0], key[31:16]};
                updated[150:131] = key_remote;
                updated[230:211] = key_local;
                updated[253:251] = 3'd0;
            end
            if ((chunk_type == TYPE_INIT && creating) || (chunk_type == TYPE_INIT_ACK && !restart_ack)) begin
                if (inbound) begin
                    updated[63:32] = chunk_value;
                end else begin
                    updated[31:0] = chunk_value;
                end
            end
            if (chunk_type == TYPE_COOKIE_ECHO && restart_echo) begin
                if (inbound) begin
                    updated[63:0] = {restart_echo_init_tag, restart_echo_ack_tag};
                end else begin
                    updated[63:0] = {restart_echo_ack_tag, restart_echo_init_tag};
                end
            end
            if (chunk_type == TYPE_ASCONF) begin
                updated[98:67] = chunk_value;
            end
        end
    end

    // ADDRESS RECORDS BEHIND THE HEAD: CHECKS
    logic [3:1] extra_fails;
    logic [3:0] extra_reason [1:3];
    logic [3:0] batch_reason;
    logic [3:0] batch_clear;
    logic [3:0] extra_pass;

    // An address record behind the head passes when the head and every record before it pass
    always_comb begin
        for (int i = 1; i < 4; i++) begin
            extra_fails[i]  = extra_take[i] && (extra_tag_low[i] != tag_low || context_next == ADDRESS_NONE);
            extra_reason[i] = extra_tag_low[i] != tag_low ? REASON_TAG_MISMATCH : REASON_MALFORMED;
        end
        extra_pass[0] = 1'b1;
        extra_pass[1] = extra_take[1] && !extra_fails[1];
        extra_pass[2] = extra_pass[1] && extra_take[2] && !extra_fails[2];
        extra_pass[3] = extra_pass[2] && extra_take[3] && !extra_fails[3];
        batch_reason = check_reason;
        batch_clear  = check_clear;
        for (int i = 3; i >= 1; i--) begin
            if (check_reason == REASON_ACCEPTED && extra_fails[i]) begin
                batch_reason = extra_reason[i];
            end
            if (check_clear == REASON_ACCEPTED && extra_fails[i]) begin
                batch_clear = extra_reason[i];
            end
        end
    end

    // GROUP HANDLES
    // The head, when it is an address record, and the address records behind it are the group's
    // records 0 to 3. Every handle compare is made at once, against the sender's handles as the
    // group finds them and against the group's other records. Small networks of one-hot place
    // contents then apply the records in order, and one select per place picks the handle. The
    // group is placed as if its context applied it, and the context selects last.
    logic        head_new;
    logic        group_adds;
    logic [19:0] group_handle [4];
    logic [3:0]  group_valid;
    logic [3:0]  group_delete;
    logic        tags_match;
    logic [3:0]  group_same [4];          // records i and j carry one handle, j < i
    logic [3:0]  remote_same [4];
    logic [1:0]  local_same [4];
    logic [3:1]  key_remote_same;
    logic [3:1]  key_local_same;
    logic        extra_changed;

    assign head_new = chunk_kind == 2'd0 && chunk_type == TYPE_INIT && creating;

    // Behind an INIT or INIT ACK every address record adds, whatever its kind
    assign group_adds = chunk_kind == 2'd0 ? chunk_type == TYPE_INIT || chunk_type == TYPE_INIT_ACK : address_context[1];

    always_comb begin
        group_handle[0] = chunk_handle;
        group_valid[0]  = address_record;
        group_delete[0] = chunk_kind == 2'd2;
        tags_match      = 1'b1;
        for (int i = 1; i < 4; i++) begin
            tags_match      = tags_match && extra_tag_low[i] == tag_low;
            group_handle[i] = extra_handle[i];
            group_valid[i]  = extra_take[i] && tags_match;
            group_delete[i] = extra_kind[i] == 2'd2;
        end

        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                group_same[i][j] = j < i && group_handle[i] == group_handle[j];
            end
            for (int k = 0; k < 4; k++) begin
                remote_same[i][k] = group_handle[i] == remote_handle[k];
            end
            for (int k = 0; k < 2; k++) begin
                local_same[i][k] = group_handle[i] == local_handle[k];
            end
        end
        for (int i = 1; i < 4; i++) begin
            key_remote_same[i] = group_handle[i] == key_remote;
            key_local_same[i]  = group_handle[i] == key_local;
        end

        // A group that applies address records asks for a job whether or not they change a handle,
        // which keeps the handle compares off the path to the job register. A job without a
        // change sends no update.
        extra_changed = pass && context_next[0] && extra_pass[1];
    end

    // Sources 0 to 3 are the side's places as the group finds them, 4 to 7 the group's records
    logic [19:0] remote_placed [4];
    logic [1:0]  remote_after;
    logic [19:0] local_placed [2];
    logic        local_after;

    for (genvar side = 0; side < 2; side++) begin : g_side
        localparam int PLACES = side == 0 ? 4 : 2;

        logic [PLACES-1:0] start_last;
        logic [PLACES-1:0] start_use;
        logic [PLACES-1:0] start_same [4];

        always_comb begin
            start_last = side == 0 ? PLACES'(1) << remote_last : PLACES'(1) << local_last;
            for (int place = 0; place < PLACES; place++) begin
                start_use[place] = start_last >> place != '0;
            end
            for (int i = 0; i < 4; i++) begin
                for (int k = 0; k < PLACES; k++) begin
                    start_same[i][k] = side == 0 ? remote_same[i][k] : local_same[i][k];
                end
            end
        end

        // ASCONF
        // Each step keeps, for every later record, whether the side holds its handle and in which
        // place, so that a record finds its place without a compare after the steps before it.
        // The match bits of places after the last are kept clear.
        logic [7:0]        change_holds [PLACES];
        logic [PLACES-1:0] change_last;
        logic [3:0]        listed;
        logic [PLACES-1:0] same_at [4];
        logic [7:0]        moved_holds;
        logic [3:0]        moved_same;
        logic              grows;
        logic              shrinks;
        logic              kept;

        always_comb begin
            for (int place = 0; place < PLACES; place++) begin
                change_holds[place] = 8'(1) << place;
            end
            change_last = start_last;
            for (int m = 0; m < 4; m++) begin
                same_at[m] = start_same[m] & start_use;
                listed[m]  = same_at[m] != '0;
            end

            for (int i = 0; i < 4; i++) begin
                grows   = group_valid[i] && !group_delete[i] && !listed[i] && !change_last[PLACES-1];
                shrinks = group_valid[i] && group_delete[i] && listed[i] && !change_last[0];
                kept    = group_delete[i] ? listed[i] && !shrinks : listed[i] || grows;
                moved_holds = 8'd0;
                moved_same  = 4'd0;
                for (int place = 0; place < PLACES; place++) begin
                    if (change_last[place]) begin
                        moved_holds = moved_holds | change_holds[place];
                        for (int m = 0; m < 4; m++) begin
                            moved_same[m] = moved_same[m] | same_at[m][place];
                        end
                    end
                end

                // A delete moves the last handle into the freed place, an add takes the place
                // after the last
                for (int place = 0; place < PLACES; place++) begin
                    if (shrinks && change_last[place]) begin
                        for (int m = 0; m < 4; m++) begin
                            same_at[m][place] = 1'b0;
                        end
                    end else if (shrinks && same_at[i][place]) begin
                        change_holds[place] = moved_holds;
                        for (int m = 0; m < 4; m++) begin
                            same_at[m][place] = moved_same[m];
                        end
                    end else if (grows && place > 0 && change_last[place - 1]) begin
                        change_holds[place] = 8'(1) << (4 + i);
                        for (int m = 0; m < 4; m++) begin
                            same_at[m][place] = group_same[m][i];
                        end
                    end
                end
                for (int m = 0; m < 4; m++) begin
                    if (group_same[m][i]) begin
                        listed[m] = kept;
                    end
                end
                if (grows) begin
                    change_last = change_last << 1;
                end else if (shrinks) begin
                    change_last = change_last >> 1;
                end
            end
        end

        // INIT AND INIT ACK
        // Every record adds, so a record that is new to the side and to the records before it
        // takes the place after the last plus the number of such records before it, while there
        // is room. A new record starts from the key's handle alone.
        logic [PLACES-1:0] add_start_last;
        logic [PLACES-1:0] add_start_use;
        logic [3:0]        fresh;
        logic [PLACES-1:0] lands [4];
        logic [3:0]        rank_at [4];
        logic [7:0]        add_holds [PLACES];
        logic [PLACES-1:0] add_last;
        logic              held;

        always_comb begin
            add_start_last = head_new ? PLACES'(1) : start_last;
            add_start_use  = head_new ? PLACES'(1) : start_use;
            for (int i = 0; i < 4; i++) begin
                if (head_new && i > 0) begin
                    held = side == 0 ? key_remote_same[i] : key_local_same[i];
                end else begin
                    held = (start_same[i] & add_start_use) != '0;
                end
                for (int j = 0; j < 4; j++) begin
                    held = held || (group_valid[j] && group_same[i][j]);
                end
                fresh[i] = group_valid[i] && !held;
            end

            rank_at[0] = 4'b0001;
            for (int i = 1; i < 4; i++) begin
                rank_at[i] = fresh[i-1] ? rank_at[i-1] << 1 : rank_at[i-1];
            end
            for (int place = 0; place < PLACES; place++) begin
                add_holds[place] = 8'(1) << place;
            end
            add_last = add_start_last;
            for (int i = 0; i < 4; i++) begin
                for (int place = 0; place < PLACES; place++) begin
                    lands[i][place] = 1'b0;
                    for (int rank = 0; rank < place; rank++) begin
                        lands[i][place] = lands[i][place] || (rank_at[i][rank] && add_start_last[place - 1 - rank]);
                    end
                    lands[i][place] = lands[i][place] && fresh[i];
                    if (lands[i][place]) begin
                        add_holds[place] = 8'(1) << (4 + i);
                        add_last         = PLACES'(1) << place;
                    end
                end
            end
        end

        // PLACE SELECT
        // The places' own handles are read from the updated record by offset. A named copy of
        // them would give the record's flops its name in synthesis.
        logic [7:0]        holds [PLACES];
        logic [PLACES-1:0] last_at;

        always_comb begin
            for (int place = 0; place < PLACES; place++) begin
                holds[place] = group_adds ? add_holds[place] : change_holds[place];
            end
            last_at = group_adds ? add_last : change_last;
        end

        for (genvar place = 0; place < PLACES; place++) begin : g_place
            logic [19:0] placed;

            always_comb begin
                placed = 20'd0;
                for (int k = 0; k < PLACES; k++) begin
                    placed = placed | (updated[(side == 0 ? 131 : 211) + 20*k +: 20] & {20{holds[place][k]}});
                end
                for (int k = 0; k < 4; k++) begin
                    placed = placed | (group_handle[k] & {20{holds[place][4 + k]}});
                end
            end

            if (side == 0) begin : g_remote
                assign remote_placed[place] = placed;
            end else begin : g_local
                assign local_placed[place] = placed;
            end
        end

        if (side == 0) begin : g_remote_last
            always_comb begin
                remote_after = 2'd0;
                for (int place = 0; place < 4; place++) begin
                    if (last_at[place]) begin
                        remote_after = remote_after | 2'(place);
                    end
                end
            end
        end else begin : g_local_last
            assign local_after = last_at[1];
        end
    end

    logic [255:0] grouped;
    logic [255:0] applied;
    logic [255:0] walked_record;

    always_comb begin
        grouped = updated;
        if (inbound) begin
            for (int place = 0; place < 4; place++) begin
                grouped[131 + 20*place +: 20] = remote_placed[place];
            end
            grouped[252:251] = remote_after;
        end else begin
            for (int place = 0; place < 2; place++) begin
                grouped[211 + 20*place +: 20] = local_placed[place];
            end
            grouped[253] = local_after;
        end
    end

    // The records behind the head apply together or not at all, so their context selects last
    assign applied       = context_next[0] ? grouped : updated;
    assign walked_record = pass ? applied : record;

    // COMMIT
    logic       created_all;
    logic       torn_all;
    logic       changed_all;
    logic       job_kept;
    logic       job_passed;
    logic       job_needed;
    logic       consume;
    logic [3:0] reason_clear;
    logic       reason_tag;
    logic [3:0] reason_all;

    assign created_all = (first ? 1'b0 : created) || (pass && chunk_kind == 2'd0 && chunk_type == TYPE_INIT && creating);
    assign torn_all    = (first ? 1'b0 : torn) || (pass && chunk_kind == 2'd0 && teardown);
    assign changed_all = (first ? 1'b0 : changed) || (pass && address_change) || extra_changed;

    // The job as the pass would ask for it, with the tag rule applied last
    assign job_kept    = walked && !first && (created || torn || changed);
    assign job_passed  = pass_clear && ((chunk_kind == 2'd0 && ((chunk_type == TYPE_INIT && creating) || teardown))
                                        || address_change || (context_next[0] && extra_pass[1]));
    assign job_needed  = job_kept || (job_passed && !tag_failed);

    // A job is taken with the last record, so the walk waits there while the job register is busy.
    // The wait is decided from the changes that the walk has made or that its records could make if
    // they passed, not from the records' checks or the handle compares, which keeps them off the
    // path to the pop. An address record that turns out to change nothing may therefore wait.
    logic job_possible;

    assign job_possible = walked && ((!first && (created || torn || changed))
                                     || (address_record && address_context[0]) || extra_take[1]
                                     || (chunk_kind == 2'd0 && ((chunk_type == TYPE_INIT && creating) || teardown && state_ok)));
    assign consume      = ready && head_valid && !rehome && !(batch_last && job_possible && !packet_job_room);

    always_comb begin
        if (!first && failed) begin
            reason_clear = failed_reason;
        end else if (!walked) begin
            reason_clear = miss_reason;
        end else begin
            reason_clear = batch_clear;
        end
        reason_tag = (first || !failed) && walked && tag_failed;
        reason_all = reason_tag ? REASON_BAD_TAG : reason_clear;
    end

    assign head_pop        = consume;
    assign walk_write      = consume && walked;
    assign walk_record     = walked_record;
    assign walk_done       = consume && batch_last;
    assign walk_job        = job_needed;
    assign walk_job_kind   = torn_all ? JOB_TEARDOWN : (created_all ? JOB_NEW : JOB_CHANGE);
    assign walk_job_old    = snapshot;
    assign walk_rehome     = rehome;
    assign walk_chunk_wait = packet_valid && !head_valid;

    assign verdict_valid = walk_done;
    assign verdict_data  = {reason_all, !reason_tag && reason_clear == REASON_ACCEPTED, seq};

    // WALK REGISTERS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walking <= 1'b0;
        end else if (consume) begin
            walking <= !batch_last;
        end
    end

    always_ff @(posedge clk) begin
        if (consume) begin
            failed        <= !walked || (!first && failed) || batch_reason != REASON_ACCEPTED;
            failed_reason <= reason_all;
            missing       <= !walked;
            chunk_seen    <= (!first && chunk_seen) || chunk_kind == 2'd0;
            solo_seen     <= (!first && solo_seen) || (chunk_kind == 2'd0 && solo);
            created       <= created_all;
            torn          <= torn_all;
            changed       <= changed_all;
            address_mode  <= context_next;
        end
    end

    // RESTART ENTRIES
    // A restart INIT takes its key's entry, or else the lowest free one, unless it repeats the
    // entry's INIT. The entry of a key is dropped when the restart's COOKIE ECHO, a teardown or a
    // new association's INIT passes on it.
    logic                restart_write_init;
    logic                restart_write_ack;
    logic                restart_clear;
    logic [RESTARTS-1:0] restart_pick;
    logic [RESTARTS-1:0] restart_target;

    assign restart_write_init = consume && pass && chunk_kind == 2'd0 && chunk_type == TYPE_INIT && restart_init
                                && restart_repeats == '0;
    assign restart_write_ack  = consume && pass && chunk_kind == 2'd0 && chunk_type == TYPE_INIT_ACK && restart_ack;
    assign restart_clear      = consume && pass && chunk_kind == 2'd0
                                && ((chunk_type == TYPE_COOKIE_ECHO && restart_echo) || teardown || head_new);

    always_comb begin
        restart_pick = '0;
        for (int e = RESTARTS - 1; e >= 0; e--) begin
            if (restart_free[e]) begin
                restart_pick = RESTARTS'(1) << e;
            end
        end
        restart_target = restart_hit != '0 ? restart_hit : restart_pick;
    end

    for (genvar e = 0; e < RESTARTS; e++) begin : g_restart
        logic init_clock;
        logic ack_clock;

        clock_gate u_init_gate (
            .clk       (clk),
            .enable    (restart_write_init && restart_target[e]),
            .scan_en   (scan_en),
            .gated_clk (init_clock)
        );

        clock_gate u_ack_gate (
            .clk       (clk),
            .enable    ((restart_write_init && restart_target[e]) || (restart_write_ack && restart_acks[e])),
            .scan_en   (scan_en),
            .gated_clk (ack_clock)
        );

        // Held in the generate block, so that synthesis does not take the entries for a memory
        logic [71:0] entry_key;
        logic        entry_inbound;
        logic [31:0] entry_init_tag;
        logic        entry_acked;
        logic [31:0] entry_ack_tag;
        logic [1:0]  entry_epoch;

        always_ff @(posedge init_clock) begin
            entry_key      <= key;
            entry_inbound  <= inbound;
            entry_init_tag <= chunk_value;
        end

        always_ff @(posedge ack_clock) begin
            entry_acked   <= restart_write_ack;
            entry_ack_tag <= chunk_value;
            entry_epoch   <= epoch;
        end

        assign restart_key[e]      = entry_key;
        assign restart_inbound[e]  = entry_inbound;
        assign restart_init_tag[e] = entry_init_tag;
        assign restart_acked[e]    = entry_acked;
        assign restart_ack_tag[e]  = entry_ack_tag;
        assign restart_epoch[e]    = entry_epoch;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                restart_valid[e] <= 1'b0;
            end else if (restart_clear && restart_hit[e]) begin
                restart_valid[e] <= 1'b0;
            end else if (restart_write_init && restart_target[e]) begin
                restart_valid[e] <= 1'b1;
            end
        end

        // An entry ages out two epochs after its last write. The age is registered to keep the
        // epoch's subtraction off the checks, so a write clears it at once.
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                restart_old[e] <= 1'b0;
            end else if ((restart_write_init && restart_target[e]) || (restart_write_ack && restart_acks[e])) begin
                restart_old[e] <= 1'b0;
            end else begin
                restart_old[e] <= 2'(epoch - restart_epoch[e]) >= 2'd2;
            end
        end
    end

    // DESCRIPTOR LOADS
    // The head packet's descriptor is held here once loaded, and the next packet's is loaded with
    // the head packet's last record. The slots select which of the two they offer by desc_ready.
    logic         desc_clock;
    logic         desc_load;
    logic [118:0] desc_next;

    assign desc_load       = consume ? batch_last : !desc_ready;
    assign desc_next       = packet_load_desc;
    assign walk_desc_ready = desc_ready;
    assign walk_desc       = desc;

    clock_gate u_desc_gate (
        .clk       (clk),
        .enable    (desc_load),
        .scan_en   (scan_en),
        .gated_clk (desc_clock)
    );

    always_ff @(posedge desc_clock) begin
        desc <= desc_next;
    end

    // RESTART KEY MATCHES
    // Each entry's key and direction are compared with the descriptor as it loads, so that the
    // checks see registered matches. An entry written for the head packet takes its key and
    // direction.
    logic                next_same_key;
    logic                next_same_direction;
    logic [RESTARTS-1:0] restart_next_match;
    logic [RESTARTS-1:0] restart_next_direction;
    logic [RESTARTS-1:0] restart_written;

    always_comb begin
        next_same_key       = desc_next[71:0] == key;
        next_same_direction = desc_next[104] == inbound;
        for (int e = 0; e < RESTARTS; e++) begin
            restart_next_match[e]     = restart_key[e] == desc_next[71:0];
            restart_next_direction[e] = restart_inbound[e] == desc_next[104];
            restart_written[e]        = restart_write_init && restart_target[e];
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < RESTARTS; e++) begin
            if (desc_load) begin
                restart_match[e]          <= restart_written[e] ? next_same_key : restart_next_match[e];
                restart_same_direction[e] <= restart_written[e] ? next_same_direction : restart_next_direction[e];
            end else if (restart_written[e]) begin
                restart_match[e]          <= 1'b1;
                restart_same_direction[e] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            desc_ready <= 1'b0;
        end else if (consume && batch_last) begin
            desc_ready <= packet_next_valid;
        end else begin
            desc_ready <= desc_ready || packet_valid;
        end
    end

    // RECORD LOADS
    // The record is loaded a cycle ahead: the next packet's with the head packet's last record,
    // otherwise the head packet's own whenever no record is walked. The load is chosen by an
    // attempt to walk rather than by the walk itself, which keeps the checks off the select of
    // 256 flops. An attempt that is not taken clears record_ready, so the record is loaded again
    // in the next cycle.
    // The snapshot is the record as the packet found it, or as its slot was granted it again after
    // giving it up mid-walk, so the job leaves out pairs that another slice's packet gained in
    // between. A walk that changed the handles before giving the record up keeps its first
    // snapshot, so none of its own pairs is lost.
    // The slots offer one record, the next packet's or the head packet's, as record_ready and
    // desc_ready select it.
    logic         attempt;
    logic         keep_updated;
    logic [255:0] record_next;
    logic         snapshot_load;
    logic         snapshot_clock;

    assign attempt        = ready && head_valid;
    assign head_attempt   = attempt;
    assign keep_updated   = !batch_last || packet_next_same;
    assign record_next    = attempt && keep_updated ? walked_record : packet_load_record;
    assign snapshot_load  = consume ? batch_last : !record_ready && !(walking && (created || torn || changed));

    assign walk_record_ready = record_ready;

    always_ff @(posedge clk) begin
        record <= record_next;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            record_ready <= 1'b0;
        end else if (consume) begin
            record_ready <= keep_updated || packet_next_hold;
        end else if (attempt) begin
            record_ready <= 1'b0;
        end else begin
            record_ready <= packet_hold;
        end
    end

    clock_gate u_snapshot_gate (
        .clk       (clk),
        .enable    (snapshot_load),
        .scan_en   (scan_en),
        .gated_clk (snapshot_clock)
    );

    always_ff @(posedge snapshot_clock) begin
        snapshot <= record_next[253:99];
    end

endmodule
