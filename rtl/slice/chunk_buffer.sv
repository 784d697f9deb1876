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
    input  logic         head_pop,
    input  logic [1:0]   head_extra
);

    // Each bank has a front register, so the banks need room for DEPTH - 4
    localparam int BANK_DEPTH = (DEPTH - 1) / 4;
    localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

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

    // FRONTS
    // Each bank's oldest record waits in the bank's front register, so the walker sees the four
    // oldest records at once. head_pop arrives late from the walker, so it only reaches the
    // front clock gates, the front valid bits and the credit. Everything else is prepared from
    // registers.
    logic [COUNT_WIDTH-1:0] written;
    logic [COUNT_WIDTH-1:0] taken;
    logic [COUNT_WIDTH-1:0] stored;
    logic [COUNT_WIDTH-1:0] owed;
    logic [COUNT_WIDTH-1:0] owed_next;
    logic [2:0]             popped;
    logic [1:0]             head_bank;
    logic [3:0]             front_valid;
    logic [95:0]            front [4];
    logic [1:0]             distance [4];
    logic [3:0]             front_taken;
    logic [3:0]             front_load;
    logic                   taken_clock;

    assign tail_bank = written[1:0];
    assign head_bank = taken[1:0];
    assign stored    = written - taken;
    assign popped    = 3'(head_extra) + 3'd1;

    // A front loads its bank's next record when it is empty or its record leaves
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            distance[b]    = 2'(b) - head_bank;
            front_taken[b] = head_pop && distance[b] <= head_extra;
            if (front_valid[b]) begin
                front_load[b] = front_taken[b] && COUNT_WIDTH'(distance[b]) + COUNT_WIDTH'(4) < stored;
            end else begin
                front_load[b] = COUNT_WIDTH'(distance[b]) < stored;
            end
        end
    end

    for (genvar b = 0; b < 4; b++) begin : g_front
        logic front_clock;

        // Reset also opens the gate, so the read ring is cleared
        clock_gate u_gate (
            .clk       (clk),
            .enable    (front_load[b] || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (front_clock)
        );

        // Held in the generate block: as an unpacked array written from four clocks, the fronts
        // were taken by synthesis for a memory
        logic [95:0] record;

        always_ff @(posedge front_clock) begin
            record <= bank_output[b];
        end

        assign front[b] = record;

        // Indexed by a generate variable: Icarus does not take a part-select of a packed array
        // indexed by a procedural loop variable.
        always_ff @(posedge front_clock) begin
            if (!rst_n) begin
                read_slot[b] <= BANK_DEPTH'(1);
            end else begin
                read_slot[b] <= {read_slot[b][BANK_DEPTH-2:0], read_slot[b][BANK_DEPTH-1]};
            end
        end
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

    // WALKER VIEW
    always_comb begin
        head_valid  = front_valid[head_bank];
        head_record = front[head_bank];
        for (int j = 1; j < 4; j++) begin
            ahead_valid[j-1]             = front_valid[head_bank + 2'(j)];
            ahead_record[96*(j-1) +: 96] = front[head_bank + 2'(j)];
        end
    end

    // CREDITS
    // Up to four records leave a cycle but the credit returns one a cycle, so the rest are owed.
    // The distributor then counts a record as held until its credit returns, which is never
    // less than the buffer holds.
    assign owed_next = owed + (head_pop ? COUNT_WIDTH'(popped) : '0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            front_valid  <= 4'd0;
            owed         <= '0;
            chunk_credit <= 1'b0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                front_valid[b] <= front_load[b] || (front_valid[b] && !front_taken[b]);
            end
            owed         <= owed_next - COUNT_WIDTH'(owed_next != '0);
            chunk_credit <= owed_next != '0;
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
