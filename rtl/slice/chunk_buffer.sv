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
    input  logic         head_pop
);

    // The head register holds one record, so the banks need room for DEPTH - 1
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

    // HEAD SIDE
    // head_pop arrives late from the walker, so it only reaches the head-side clock gate, the
    // head valid bit and the credit. Everything else is prepared from registers.
    logic [COUNT_WIDTH-1:0] written;
    logic [COUNT_WIDTH-1:0] taken;
    logic [1:0]             head_bank;
    logic                   stored_any;
    logic                   head_load;
    logic                   head_clock;

    assign tail_bank  = written[1:0];
    assign head_bank  = taken[1:0];
    assign stored_any = written != taken;
    assign head_load  = (!head_valid || head_pop) && stored_any;

    // Reset also opens the gate, so the head-side pointers are cleared
    clock_gate u_head_gate (
        .clk       (clk),
        .enable    (head_load || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (head_clock)
    );

    always_ff @(posedge head_clock) begin
        head_record <= bank_output[head_bank];
    end

    always_ff @(posedge head_clock) begin
        if (!rst_n) begin
            taken <= '0;
        end else begin
            taken <= taken + COUNT_WIDTH'(1);
        end
    end

    // One process a ring, indexed by a generate variable: Icarus does not take a part-select of
    // a packed array indexed by a procedural loop variable.
    for (genvar b = 0; b < 4; b++) begin : g_read_ring
        always_ff @(posedge head_clock) begin
            if (!rst_n) begin
                read_slot[b] <= BANK_DEPTH'(1);
            end else if (head_bank == 2'(b)) begin
                read_slot[b] <= {read_slot[b][BANK_DEPTH-2:0], read_slot[b][BANK_DEPTH-1]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid   <= 1'b0;
            chunk_credit <= 1'b0;
        end else begin
            head_valid   <= head_pop ? stored_any : (head_valid || stored_any);
            chunk_credit <= head_pop && head_valid;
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
