// Verdict reorder buffer: releases the slices' verdicts in descriptor order.
module verdict_collector (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [3:0]  slice_verdict_valid,
    input  logic [47:0] slice_verdict_data,     // {reason, accept, seq} per slice

    input  logic        tag_write_valid,
    input  logic [5:0]  tag_write_slot,
    input  logic [15:0] tag_write_tag,
    output logic        released,

    output logic        verdict_valid,
    input  logic        verdict_ready,
    output logic [15:0] verdict_tag,
    output logic        verdict_accept,
    output logic [3:0]  verdict_reason,

    output logic        idle,
    output logic        verdict_event,
    output logic [3:0]  verdict_event_reason
);

    // REORDER BUFFER
    logic [63:0] present;
    logic [63:0] entry_accept;
    logic [3:0]  entry_reason [64];
    logic [15:0] entry_tag [64];
    logic [5:0]  head;
    logic        output_valid;
    logic        load;
    logic        sent;

    assign sent = output_valid & verdict_ready;
    assign load = present[head] & (~output_valid | verdict_ready);

    // VERDICT WRITES
    // Every slot is written by at most one slice, because a slot holds one packet.
    logic [63:0] written;
    logic [63:0] written_accept;
    logic [3:0]  written_reason [64];

    always_comb begin
        for (int j = 0; j < 64; j++) begin
            written[j] = 1'b0;
            written_accept[j] = 1'b0;
            written_reason[j] = '0;
            for (int s = 0; s < 4; s++) begin
                if (slice_verdict_valid[s] & (slice_verdict_data[12*s +: 6] == 6'(j))) begin
                    written[j] = 1'b1;
                    written_accept[j] = written_accept[j] | slice_verdict_data[12*s + 7];
                    written_reason[j] = written_reason[j] | slice_verdict_data[12*s + 8 +: 4];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int j = 0; j < 64; j++) begin
            if (!rst_n) begin
                present[j] <= 1'b0;
            end else begin
                present[j] <= written[j] | (present[j] & ~(load & (head == 6'(j))));
            end
            if (written[j]) begin
                entry_accept[j] <= written_accept[j];
                entry_reason[j] <= written_reason[j];
            end
        end
    end

    // PACKET TAGS
    for (genvar j = 0; j < 64; j++) begin : g_tag
        logic        tag_clk;
        logic [15:0] tag;

        clock_gate u_tag_gate (
            .clk       (clk),
            .enable    (tag_write_valid & (tag_write_slot == 6'(j))),
            .scan_en   (scan_en),
            .gated_clk (tag_clk)
        );

        always_ff @(posedge tag_clk) begin
            tag <= tag_write_tag;
        end

        assign entry_tag[j] = tag;
    end

    // OUTPUT
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            output_valid <= 1'b0;
            head <= '0;
            released <= 1'b0;
        end else begin
            output_valid <= load | (output_valid & ~verdict_ready);
            head <= head + 6'(load);
            released <= load;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            verdict_tag <= '0;
            verdict_accept <= 1'b0;
            verdict_reason <= '0;
        end else if (load) begin
            verdict_tag <= entry_tag[head];
            verdict_accept <= entry_accept[head];
            verdict_reason <= entry_reason[head];
        end
    end

    // Dropped at once when the synchronized reset asserts
    assign verdict_valid = output_valid & rst_n;

    // PACKETS IN FLIGHT
    logic [6:0] in_flight;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_flight <= '0;
        end else begin
            in_flight <= in_flight + 7'(tag_write_valid) - 7'(sent);
        end
    end

    assign idle = in_flight == 7'd0;

    // COUNTER EVENTS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            verdict_event <= 1'b0;
        end else begin
            verdict_event <= sent;
        end
    end

    always_ff @(posedge clk) begin
        if (sent) begin
            verdict_event_reason <= verdict_reason;
        end
    end

endmodule
