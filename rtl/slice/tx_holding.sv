// Crossbar transmit flop with the holding register that keeps an offer until its take is known.
module tx_holding #(
    parameter int WIDTH = 26
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             source_valid,
    output logic             source_ready,
    input  logic [WIDTH-1:0] source_data,

    output logic             tx_valid,
    output logic [WIDTH-1:0] tx_data,
    input  logic             tx_ready
);

    // tx_ready may only reach flops, so the source learns one cycle later, from the live flag,
    // that its offer was not taken. Until then the offer waits in the holding register.
    logic             live;
    logic             offer_valid;
    logic             load;
    logic             load_held;
    logic             load_source;
    logic             load_none;
    logic [WIDTH-1:0] held_data;
    logic             held_clock;

    assign source_ready = !live;
    assign offer_valid  = live || source_valid;
    assign load         = !tx_valid || tx_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tx_valid <= 1'b0;
            live     <= 1'b0;
        end else begin
            if (load) begin
                tx_valid <= offer_valid;
            end
            live <= offer_valid && !load;
        end
    end

    // HOLDING REGISTER
    // The gate's enable leaves out the source's valid, which comes late from deep logic, and the
    // gate's clock arrives ahead of the flops. The register then loads a word that nobody reads
    // while no offer is live.
    clock_gate u_held_gate (
        .clk       (clk),
        .enable    (!live),
        .scan_en   (scan_en),
        .gated_clk (held_clock)
    );

    always_ff @(posedge held_clock) begin
        held_data <= source_data;
    end

    // TRANSMIT REGISTER
    // A plain enable, not a clock gate: tx_ready comes from the arbiter in the same cycle, and a
    // gate's enable is due a clock-tree branch earlier than a flop's data. With tx_valid low the
    // register loads a word that nobody reads. The three one-hot terms map to one gate a bit.
    // An offer is live only while tx_valid is high, so each term's select is written with
    // tx_ready in one gate, and no select is formed from another.
    assign load_held   = live && tx_ready;
    assign load_source = !tx_valid || !live && tx_ready;
    assign load_none   = tx_valid && !tx_ready;

    always_ff @(posedge clk) begin
        tx_data <= (held_data & {WIDTH{load_held}})
                   | (source_data & {WIDTH{load_source}})
                   | (tx_data & {WIDTH{load_none}});
    end

endmodule
