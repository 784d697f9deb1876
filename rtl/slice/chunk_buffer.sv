// Chunk buffer: records striped over four banks, up to four written a cycle.
module chunk_buffer #(
    parameter int DEPTH = 16
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         chunk_valid,
    input  logic [3:0]   chunk_lanes,
    input  logic [383:0] chunk_data,
    output logic         chunk_credit,

    output logic         head_valid,
    output logic [95:0]  head_record,
    output logic [2:0]   ahead_valid,
    output logic [287:0] ahead_record,
    input  logic         head_attempt,
    input  logic         head_pop,
    input  logic [1:0]   head_extra
);

    // The window holds at least one record whenever the walker can stall with records waiting,
    // so the banks need room for DEPTH - 1
    localparam int BANK_DEPTH = (DEPTH + 2) / 4;
    localparam int COUNT_WIDTH = $clog2(4 * BANK_DEPTH + 1);

    // LANE RANKS
    logic [3:0] lane_mask;
    logic [1:0] lane_rank [4];
    logic [2:0] write_count;

    assign lane_mask    = chunk_valid ? chunk_lanes : 4'b0000;
    assign lane_rank[0] = 2'd0;
    assign lane_rank[1] = 2'(lane_mask[0]);
    assign lane_rank[2] = 2'(lane_mask[0]) + 2'(lane_mask[1]);
    assign lane_rank[3] = 2'(lane_mask[0]) + 2'(lane_mask[1]) + 2'(lane_mask[2]);
    assign write_count  = 3'(lane_rank[3]) + 3'(lane_mask[3]);

    // BANK INPUTS
    logic [1:0]  tail_bank;
    logic [1:0]  bank_rank [4];
    logic [3:0]  bank_write;
    logic [95:0] bank_input [4];

    // Record n of the stream lives in bank n mod 4
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_rank[b]  = 2'(b) - tail_bank;
            bank_write[b] = {1'b0, bank_rank[b]} < write_count;
            bank_input[b] = 96'd0;
            for (int lane = 0; lane < 4; lane++) begin
                if (lane_mask[lane] && lane_rank[lane] == bank_rank[b]) begin
                    bank_input[b] = bank_input[b] | chunk_data[96*lane +: 96];
                end
            end
        end
    end

    // BANKS
    // The slot rings are packed arrays: as unpacked ones, synthesis took each ring for a memory
    // written whole in every cycle, merged its four words into one and renamed the registers
    // (write_slot[0][0] to [0][15] for write_slot[b][i]), so that the partition's rtl check
    // found no partner for them.
    logic [3:0][BANK_DEPTH-1:0] write_slot;
    logic [3:0][BANK_DEPTH-1:0] read_slot;
    logic [95:0]           entry [4][BANK_DEPTH];
    logic [BANK_DEPTH-1:0] entry_clock [4];
    logic [95:0]           bank_output [4];

    for (genvar b = 0; b < 4; b++) begin : g_bank
        for (genvar i = 0; i < BANK_DEPTH; i++) begin : g_entry
            clock_gate u_gate (
                .clk       (clk),
                .enable    (bank_write[b] && write_slot[b][i]),
                .scan_en   (scan_en),
                .gated_clk (entry_clock[b][i])
            );

            logic [95:0] record;

            always_ff @(posedge entry_clock[b][i]) begin
                record <= bank_input[b];
            end

            assign entry[b][i] = record;
        end

        always_comb begin
            bank_output[b] = 96'd0;
            for (int i = 0; i < BANK_DEPTH; i++) begin
                bank_output[b] = bank_output[b] | (entry[b][i] & {96{read_slot[b][i]}});
            end
        end
    end

    // WINDOW
    // The four oldest records wait in the window in stream order, so the walker reads each from a
    // register. head_pop arrives late from the walker, so it only reaches clock gates, valid bits
    // and the credit. While the walker attempts a record, the window is prepared for the pop of
    // the records that the walker takes, and it is loaded only if they leave. Otherwise its empty
    // places fill from the banks.
    logic [COUNT_WIDTH-1:0] written;
    logic [COUNT_WIDTH-1:0] taken;
    logic [COUNT_WIDTH-1:0] stored;
    logic [2:0]             popped;
    logic [1:0]             head_bank;
    logic [3:0]             window_valid;
    logic [95:0]            window [4];
    logic [3:0]             shifted_valid;
    logic [3:0]             filled_valid;
    logic [3:0]             window_load;
    logic [3:0]             shift_read;
    logic [3:0]             fill_read;
    logic [3:0]             bank_read;
    logic                   taken_clock;

    assign tail_bank = written[1:0];
    assign head_bank = taken[1:0];
    assign stored    = written - taken;
    assign popped    = 3'(head_extra) + 3'd1;

    // Place j after the pop holds record taken + popped + j, from the window while it is there,
    // else from its bank, whose next record it is. An empty place fills from bank head_bank + j.
    // Both sources are picked one-hot from early selects, and head_attempt picks between them last.
    logic [3:1] window_select [4];
    logic [3:0] bank_select [4];
    logic [3:0] fill_select [4];

    always_comb begin
        shift_read = 4'd0;
        fill_read  = 4'd0;
        for (int j = 0; j < 4; j++) begin
            logic [2:0] source;
            logic [1:0] bank;
            logic [1:0] fill_bank;
            logic       kept;
            source           = 3'(j) + popped;
            bank             = head_bank + source[1:0];
            fill_bank        = head_bank + 2'(j);
            kept             = source <= 3'd3 && window_valid[source[1:0]];
            shifted_valid[j] = COUNT_WIDTH'(source) < stored;
            for (int k = 1; k < 4; k++) begin
                window_select[j][k] = source == 3'(k) && window_valid[k];
            end
            for (int b = 0; b < 4; b++) begin
                bank_select[j][b] = !kept && bank == 2'(b);
                fill_select[j][b] = fill_bank == 2'(b);
            end
            if (!kept && shifted_valid[j]) begin
                shift_read[bank] = 1'b1;
            end
            filled_valid[j] = window_valid[j] || COUNT_WIDTH'(j) < stored;
            if (!window_valid[j] && COUNT_WIDTH'(j) < stored) begin
                fill_read[fill_bank] = 1'b1;
            end
            window_load[j] = head_attempt ? head_pop : !window_valid[j] && COUNT_WIDTH'(j) < stored;
        end
        bank_read = head_attempt ? (head_pop ? shift_read : 4'd0) : fill_read;
    end

    for (genvar j = 0; j < 4; j++) begin : g_window
        logic window_clock;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (window_load[j]),
            .scan_en   (scan_en),
            .gated_clk (window_clock)
        );

        // Held in the generate block: as an unpacked array written from four clocks, the window
        // was taken by synthesis for a memory. It is held inverted because the library's flops
        // have only an inverted output, which then drives the walker without an inverter.
        logic [95:0] record_inverted;

        if (j == 0) begin : g_head
            // The walker attempts only while the head is valid, and an empty head place loads only
            // from its fill. The head place therefore picks its source by its own valid bit, which
            // is early, and head_attempt stays out of its data.
            logic [95:0] loaded;

            always_comb begin
                loaded = 96'd0;
                for (int k = 1; k < 4; k++) begin
                    loaded = loaded | (window[k] & {96{window_valid[0] && window_select[0][k]}});
                end
                for (int b = 0; b < 4; b++) begin
                    loaded = loaded | (bank_output[b] & {96{window_valid[0] ? bank_select[0][b] : fill_select[0][b]}});
                end
            end

            always_ff @(posedge window_clock) begin
                record_inverted <= ~loaded;
            end
        end else begin : g_ahead
            // Both sources are kept as nets: merged into one select, synthesis moved the late
            // head_attempt ahead of the AND-OR levels.
            (* keep *) logic [95:0] shifted;
            (* keep *) logic [95:0] filled;

            always_comb begin
                shifted = 96'd0;
                filled  = 96'd0;
                for (int k = j + 1; k < 4; k++) begin
                    shifted = shifted | (window[k] & {96{window_select[j][k]}});
                end
                for (int b = 0; b < 4; b++) begin
                    shifted = shifted | (bank_output[b] & {96{bank_select[j][b]}});
                    filled  = filled | (bank_output[b] & {96{fill_select[j][b]}});
                end
            end

            always_ff @(posedge window_clock) begin
                record_inverted <= ~(head_attempt ? shifted : filled);
            end
        end

        assign window[j] = ~record_inverted;
    end

    // One ring a bank, advanced when the bank gives the window a record. Reset also opens the
    // gate, so the ring is cleared.
    for (genvar b = 0; b < 4; b++) begin : g_read_ring
        logic read_clock;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (bank_read[b] || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (read_clock)
        );

        // Held in the generate block, since the rings now run on four clocks
        logic [BANK_DEPTH-1:0] ring;

        always_ff @(posedge read_clock) begin
            if (!rst_n) begin
                ring <= BANK_DEPTH'(1);
            end else begin
                ring <= {ring[BANK_DEPTH-2:0], ring[BANK_DEPTH-1]};
            end
        end

        assign read_slot[b] = ring;
    end

    clock_gate u_taken_gate (
        .clk       (clk),
        .enable    (head_pop || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (taken_clock)
    );

    always_ff @(posedge taken_clock) begin
        if (!rst_n) begin
            taken <= '0;
        end else begin
            taken <= taken + COUNT_WIDTH'(popped);
        end
    end

    assign head_valid   = window_valid[0];
    assign head_record  = window[0];
    assign ahead_valid  = window_valid[3:1];
    assign ahead_record = {window[3], window[2], window[1]};

    // CREDITS
    // Up to four records leave a cycle but the credit returns one a cycle, so the rest are owed.
    // The distributor then counts a record as held until its credit returns, which is never
    // less than the buffer holds. Both outcomes of the pop are prepared ahead of it.
    logic [COUNT_WIDTH-1:0] owed;
    logic [COUNT_WIDTH-1:0] owed_popped;
    logic [COUNT_WIDTH-1:0] owed_idle;

    assign owed_popped = owed + COUNT_WIDTH'(head_extra);
    assign owed_idle   = owed - COUNT_WIDTH'(owed != '0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_valid <= 4'd0;
            owed         <= '0;
            chunk_credit <= 1'b0;
        end else begin
            if (head_attempt) begin
                window_valid <= head_pop ? shifted_valid : window_valid;
            end else begin
                window_valid <= filled_valid;
            end
            owed         <= head_pop ? owed_popped : owed_idle;
            chunk_credit <= head_pop || owed != '0;
        end
    end

    // TAIL SIDE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            written <= '0;
        end else begin
            written <= written + COUNT_WIDTH'(write_count);
        end
    end

    for (genvar b = 0; b < 4; b++) begin : g_write_ring
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                write_slot[b] <= BANK_DEPTH'(1);
            end else if (bank_write[b]) begin
                write_slot[b] <= {write_slot[b][BANK_DEPTH-2:0], write_slot[b][BANK_DEPTH-1]};
            end
        end
    end

endmodule
