// Registers, event counters and the epoch timer on the core clock.
module reg_file (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        request_valid,
    input  logic        request_write,
    input  logic [9:0]  request_address,   // word address
    input  logic [31:0] request_data,
    input  logic [3:0]  request_strobe,
    input  logic        axi_phase,
    output logic        response_valid,
    output logic        response_error,
    output logic [31:0] response_data,

    input  logic        packet_event,
    input  logic        verdict_event,
    input  logic [3:0]  verdict_event_reason,
    input  logic        idle,
    input  logic        sweep_done,
    input  logic [3:0]  update_valid,
    input  logic [11:0] update_status,
    input  logic [3:0]  store_full,
    input  logic [3:0]  scrub,

    output logic        epoch_tick
);

    localparam logic [31:0] BLOCK_ID = 32'h5341_5401;
    localparam logic [31:0] EPOCH_RESET = 32'h00E0_0000;

    localparam int PACKETS = 0;
    localparam int VERDICTS = 1;
    localparam int VERDICT_COUNT = 2;      // twelve reasons
    localparam int UPDATE_COUNT = 14;      // five statuses
    localparam int STORE_FULL = 19;
    localparam int SCRUB_TEARDOWN = 20;
    localparam int COUNTERS = 21;

    // REQUEST SAMPLING
    // clk_axi is clk divided by two with rising edges aligned, and both are
    // timed as related clocks. The slave holds a request for a whole clk_axi
    // cycle from a rising edge of clk_axi. axi_phase toggles on every clk_axi
    // edge, so it differs from its clk sample only in the clk cycle that starts
    // at a clk_axi edge. The request is taken at the end of that cycle, one clk
    // period after launch, and the response pulse is launched on that same
    // mid-cycle clk edge and sampled on the next clk_axi edge, one clk period
    // later. Every crossing is thus a plain single-cycle path of clk.
    logic phase_seen;
    logic first_half;
    logic take;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase_seen <= 1'b0;
        end else begin
            phase_seen <= axi_phase;
        end
    end

    assign first_half = axi_phase ^ phase_seen;
    assign take = request_valid & first_half;

    // DECODE
    logic        mapped;
    logic        writable;
    logic [31:0] read_value;
    logic [31:0] counter [COUNTERS];
    logic [31:0] epoch_period;
    logic        status_idle;
    logic        status_sweep;

    always_comb begin
        mapped = 1'b1;
        writable = 1'b0;
        read_value = '0;
        case (request_address)
            10'd0: read_value = BLOCK_ID;
            10'd1: writable = 1'b1;
            10'd2: read_value = {30'd0, status_idle, status_sweep};
            10'd3: begin
                writable = 1'b1;
                read_value = epoch_period;
            end
            10'd4: read_value = counter[PACKETS];
            10'd5: read_value = counter[VERDICTS];
            10'd40: read_value = counter[STORE_FULL];
            10'd41: read_value = counter[SCRUB_TEARDOWN];
            default: begin
                if (request_address >= 10'd16 && request_address <= 10'd27) begin
                    read_value = counter[VERDICT_COUNT + 32'(request_address[3:0])];
                end else if (request_address >= 10'd32 && request_address <= 10'd36) begin
                    read_value = counter[UPDATE_COUNT + 32'(request_address[2:0])];
                end else begin
                    mapped = 1'b0;
                end
            end
        endcase
    end

    // RESPONSE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
            response_error <= 1'b0;
            response_data <= '0;
        end else begin
            response_valid <= take;
            if (take) begin
                response_error <= request_write ? ~writable : ~mapped;
                response_data <= read_value;
            end
        end
    end

    // CONTROL AND EPOCH PERIOD
    logic        clear;
    logic        period_write;
    logic [31:0] new_period;

    assign clear = take & request_write & (request_address == 10'd1)
                 & request_strobe[0] & request_data[0];
    assign period_write = take & request_write & (request_address == 10'd3);

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            new_period[8*b +: 8] = request_strobe[b] ? request_data[8*b +: 8] : epoch_period[8*b +: 8];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            epoch_period <= EPOCH_RESET;
        end else if (period_write) begin
            epoch_period <= new_period;
        end
    end

    // EPOCH TIMER
    // A write of the period restarts the timer with the new value.
    logic [9:0]  prescale;
    logic [31:0] remaining;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            prescale <= '0;
            remaining <= EPOCH_RESET;
            epoch_tick <= 1'b0;
        end else if (period_write) begin
            prescale <= '0;
            remaining <= new_period;
            epoch_tick <= 1'b0;
        end else begin
            prescale <= prescale + 10'd1;
            epoch_tick <= 1'b0;
            if (prescale == 10'd1023) begin
                if (remaining == 32'd1) begin
                    remaining <= epoch_period;
                    epoch_tick <= 1'b1;
                end else if (remaining != 32'd0) begin
                    remaining <= remaining - 32'd1;
                end
            end
        end
    end

    // EVENT REGISTERS
    logic        packet_seen;
    logic        verdict_seen;
    logic [3:0]  verdict_reason_seen;
    logic [3:0]  update_seen;
    logic [11:0] update_status_seen;
    logic [3:0]  store_full_seen;
    logic [3:0]  scrub_seen;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            packet_seen <= 1'b0;
            verdict_seen <= 1'b0;
            verdict_reason_seen <= '0;
            update_seen <= '0;
            update_status_seen <= '0;
            store_full_seen <= '0;
            scrub_seen <= '0;
            status_idle <= 1'b0;
            status_sweep <= 1'b0;
        end else begin
            packet_seen <= packet_event;
            verdict_seen <= verdict_event;
            verdict_reason_seen <= verdict_event_reason;
            update_seen <= update_valid;
            update_status_seen <= update_status;
            store_full_seen <= store_full;
            scrub_seen <= scrub;
            status_idle <= idle;
            status_sweep <= sweep_done;
        end
    end

    // COUNTERS
    logic [2:0] increment [COUNTERS];

    always_comb begin
        increment[PACKETS] = 3'(packet_seen);
        increment[VERDICTS] = 3'(verdict_seen);
        for (int r = 0; r < 12; r++) begin
            increment[VERDICT_COUNT + r] = 3'(verdict_seen & (verdict_reason_seen == 4'(r)));
        end
        for (int u = 0; u < 5; u++) begin
            increment[UPDATE_COUNT + u] = '0;
            for (int s = 0; s < 4; s++) begin
                increment[UPDATE_COUNT + u] = increment[UPDATE_COUNT + u]
                    + 3'(update_seen[s] & (update_status_seen[3*s +: 3] == 3'(u)));
            end
        end
        increment[STORE_FULL] = '0;
        increment[SCRUB_TEARDOWN] = '0;
        for (int s = 0; s < 4; s++) begin
            increment[STORE_FULL] = increment[STORE_FULL] + 3'(store_full_seen[s]);
            increment[SCRUB_TEARDOWN] = increment[SCRUB_TEARDOWN] + 3'(scrub_seen[s]);
        end
    end

    always_ff @(posedge clk) begin
        for (int c = 0; c < COUNTERS; c++) begin
            if (!rst_n || clear) begin
                counter[c] <= '0;
            end else begin
                counter[c] <= counter[c] + 32'(increment[c]);
            end
        end
    end

endmodule
