// Ingress distributor: descriptors to their index slice, chunk beats to every slice.
module distributor #(
    parameter int CHUNK_DEPTH = 16
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         desc_valid,
    output logic         desc_ready,
    input  logic [127:0] desc_data,
    input  logic         chunk_valid,
    output logic         chunk_ready,
    input  logic [383:0] chunk_data,

    output logic [3:0]   slice_desc_valid,
    output logic [126:0] slice_desc_data,
    input  logic [3:0]   slice_desc_credit,
    output logic [3:0]   slice_chunk_valid,
    output logic [15:0]  slice_chunk_lanes,      // four lanes per slice
    output logic [383:0] slice_chunk_data,
    input  logic [3:0]   slice_chunk_credit,
    input  logic [3:0]   slice_sweep_done,

    output logic         tag_write_valid,
    output logic [5:0]   tag_write_slot,
    output logic [15:0]  tag_write_tag,
    input  logic         released,

    output logic         packet_event,
    output logic         sweep_done
);

    localparam int DESC_QUEUE = 8;
    localparam int CREDIT_BITS = $clog2(CHUNK_DEPTH + 1);

    // Reserved bits 53:52 of each record are not carried
    localparam logic [95:0] RECORD_KEEP = ~(96'b11 << 52);
    localparam logic [383:0] BEAT_KEEP = {4{RECORD_KEEP}};

    // SWEEP DONE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sweep_done <= 1'b0;
        end else begin
            sweep_done <= &slice_sweep_done;
        end
    end

    // DESCRIPTOR PORT
    logic         port_valid;
    logic [71:0]  port_key;
    logic [31:0]  port_vtag;
    logic [15:0]  port_tag;
    logic         port_inbound;
    logic         port_init;
    logic [6:0]   port_seq;
    logic [6:0]   next_seq;
    logic [6:0]   outstanding;        // sequence numbers in use, 0 to 64
    logic         fresh;              // port holds a descriptor taken last cycle
    logic         desc_accept;
    logic         port_advance;
    logic [3:0]   desc_room;
    logic [9:0]   port_hash;
    logic [1:0]   port_slice;

    assign port_advance = port_valid & desc_room[port_slice];
    assign desc_ready = rst_n & sweep_done & ~outstanding[6] & (~port_valid | port_advance);
    assign desc_accept = desc_valid & desc_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            fresh <= 1'b0;
            next_seq <= '0;
            outstanding <= '0;
        end else begin
            port_valid <= desc_accept | (port_valid & ~port_advance);
            fresh <= desc_accept;
            next_seq <= next_seq + 7'(desc_accept);
            outstanding <= outstanding + 7'(desc_accept) - 7'(released);
        end
    end

    logic port_clk;

    clock_gate u_port_gate (
        .clk       (clk),
        .enable    (desc_accept),
        .scan_en   (scan_en),
        .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
        port_key <= desc_data[127:56];
        port_vtag <= desc_data[55:24];
        port_tag <= desc_data[23:8];
        port_inbound <= desc_data[7];
        port_init <= desc_data[6];
        port_seq <= next_seq;
    end

    assign packet_event = fresh;
    assign tag_write_valid = fresh;
    assign tag_write_slot = port_seq[5:0];
    assign tag_write_tag = port_tag;

    // HASH
    always_comb begin
        logic [79:0] padded;
        padded = {8'd0, port_key};
        port_hash = '0;
        for (int i = 0; i < 8; i++) begin
            port_hash = port_hash ^ padded[10*i +: 10];
        end
    end

    assign port_slice = port_hash[9:8];

    // DESCRIPTOR CREDITS
    logic [3:0] desc_credits [4];

    always_ff @(posedge clk) begin
        for (int s = 0; s < 4; s++) begin
            if (!rst_n) begin
                desc_credits[s] <= 4'(DESC_QUEUE);
            end else begin
                desc_credits[s] <= desc_credits[s]
                                 + 4'(slice_desc_credit[s])
                                 - 4'(port_advance & (port_slice == 2'(s)));
            end
        end
    end

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            desc_room[s] = desc_credits[s] != 4'd0;
        end
    end

    // DESCRIPTOR TO SLICE
    logic send_clk;

    always_ff @(posedge clk) begin
        for (int s = 0; s < 4; s++) begin
            if (!rst_n) begin
                slice_desc_valid[s] <= 1'b0;
            end else begin
                slice_desc_valid[s] <= port_advance & (port_slice == 2'(s));
            end
        end
    end

    clock_gate u_send_gate (
        .clk       (clk),
        .enable    (port_advance),
        .scan_en   (scan_en),
        .gated_clk (send_clk)
    );

    always_ff @(posedge send_clk) begin
        slice_desc_data <= {port_hash[7:0], port_seq, port_tag[5:0], port_init,
                            port_inbound, port_vtag, port_key};
    end

    // BEAT BUFFER
    // Two beats deep so that chunk_ready comes straight from a flop.
    logic         head_valid;
    logic         skid_valid;
    logic [383:0] head_beat;
    logic [383:0] skid_beat;
    logic         beat_take;
    logic         beat_go;
    logic         head_free;

    assign chunk_ready = rst_n & sweep_done & ~skid_valid;
    assign beat_take = chunk_valid & chunk_ready;
    assign head_free = ~head_valid | beat_go;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (head_free) begin
            head_valid <= skid_valid | beat_take;
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= skid_valid | beat_take;
        end
    end

    logic head_clk;
    logic skid_clk;

    clock_gate u_head_gate (
        .clk       (clk),
        .enable    (head_free & (skid_valid | beat_take)),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (beat_take & ~head_free),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always_ff @(posedge head_clk) begin
        head_beat <= skid_valid ? skid_beat : (chunk_data & BEAT_KEEP);
    end

    always_ff @(posedge skid_clk) begin
        skid_beat <= chunk_data & BEAT_KEEP;
    end

    // RECORD MATCHING
    // ahead[k] is the slice of the k-th packet from the one that the next
    // record belongs to; it is valid while k < described.
    logic [1:0] slice_table [64];     // index slice by reorder slot
    logic [1:0] ahead [4];
    logic [6:0] described;            // packets whose slice is known and not fully matched
    logic [5:0] chunk_slot;           // reorder slot of the packet of the next record
    logic [3:0] lane_valid;
    logic [3:0] lane_last;
    logic [1:0] lane_packet [4];
    logic [1:0] lane_slice [4];
    logic [3:0] lane_mask [4];        // [slice][lane]
    logic [2:0] lane_count [4];
    logic       covered;
    logic       fits;
    logic [2:0] finished;             // packets that end in the head beat

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            lane_valid[i] = head_beat[96*i + 95];
            lane_last[i] = head_beat[96*i + 94];
        end
        lane_packet[0] = 2'd0;
        for (int i = 1; i < 4; i++) begin
            lane_packet[i] = lane_packet[i-1] + 2'(lane_last[i-1]);
        end
        covered = 1'b1;
        for (int i = 0; i < 4; i++) begin
            lane_slice[i] = ahead[lane_packet[i]];
            covered = covered & (~lane_valid[i] | (described > 7'(lane_packet[i])));
        end
        finished = '0;
        for (int i = 0; i < 4; i++) begin
            finished = finished + 3'(lane_valid[i] & lane_last[i]);
        end
    end

    // CHUNK CREDITS
    logic [CREDIT_BITS-1:0] chunk_credits [4];

    always_comb begin
        fits = 1'b1;
        for (int s = 0; s < 4; s++) begin
            lane_count[s] = '0;
            for (int i = 0; i < 4; i++) begin
                lane_mask[s][i] = lane_valid[i] & (lane_slice[i] == 2'(s));
                lane_count[s] = lane_count[s] + 3'(lane_mask[s][i]);
            end
            fits = fits & (CREDIT_BITS'(lane_count[s]) <= chunk_credits[s]);
        end
    end

    assign beat_go = head_valid & covered & fits;

    always_ff @(posedge clk) begin
        for (int s = 0; s < 4; s++) begin
            if (!rst_n) begin
                chunk_credits[s] <= CREDIT_BITS'(CHUNK_DEPTH);
            end else begin
                chunk_credits[s] <= chunk_credits[s]
                                  + CREDIT_BITS'(slice_chunk_credit[s])
                                  - (beat_go ? CREDIT_BITS'(lane_count[s]) : '0);
            end
        end
    end

    // LOOKAHEAD UPDATE
    logic [2:0] popped;
    logic [1:0] refill [4];
    logic [1:0] next_ahead [4];

    assign popped = beat_go ? finished : 3'd0;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            refill[j] = slice_table[chunk_slot + 6'(4 + j)];
        end
        for (int k = 0; k < 4; k++) begin
            logic [2:0] position;
            position = popped + 3'(k);
            if (fresh & (described == 7'(position))) begin
                next_ahead[k] = port_slice;
            end else if (position[2]) begin
                next_ahead[k] = refill[position[1:0]];
            end else begin
                next_ahead[k] = ahead[position[1:0]];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            described <= '0;
            chunk_slot <= '0;
            for (int k = 0; k < 4; k++) begin
                ahead[k] <= '0;
            end
        end else begin
            described <= described + 7'(fresh) - 7'(popped);
            chunk_slot <= chunk_slot + 6'(popped);
            for (int k = 0; k < 4; k++) begin
                ahead[k] <= next_ahead[k];
            end
        end
    end

    // Written for every packet before any record of it is matched
    always_ff @(posedge clk) begin
        if (fresh) begin
            slice_table[port_seq[5:0]] <= port_slice;
        end
    end

    // CHUNK TRUNK
    logic trunk_clk;

    always_ff @(posedge clk) begin
        for (int s = 0; s < 4; s++) begin
            if (!rst_n) begin
                slice_chunk_valid[s] <= 1'b0;
                slice_chunk_lanes[4*s +: 4] <= '0;
            end else begin
                slice_chunk_valid[s] <= beat_go & (|lane_mask[s]);
                slice_chunk_lanes[4*s +: 4] <= beat_go ? lane_mask[s] : 4'd0;
            end
        end
    end

    clock_gate u_trunk_gate (
        .clk       (clk),
        .enable    (beat_go),
        .scan_en   (scan_en),
        .gated_clk (trunk_clk)
    );

    always_ff @(posedge trunk_clk) begin
        slice_chunk_data <= head_beat;
    end

endmodule
