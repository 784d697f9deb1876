// One spine crossbar channel: four sources, four credited destinations, round robin.
module xbar #(
    parameter int WIDTH = 26
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic [3:0]         tx_valid,
    input  logic [4*WIDTH-1:0] tx_data,
    output logic [3:0]         tx_ready,

    output logic [3:0]         rx_valid,
    output logic [4*WIDTH-1:0] rx_data,
    input  logic [3:0]         rx_credit
);

    localparam int CREDITS = 4;

    // REQUESTS BY DESTINATION
    logic [3:0] request [4];   // [destination][source]

    always_comb begin
        for (int d = 0; d < 4; d++) begin
            for (int s = 0; s < 4; s++) begin
                request[d][s] = tx_valid[s] & (tx_data[s*WIDTH +: 2] == 2'(d));
            end
        end
    end

    // ARBITERS
    // The priority order is kept as a registered pairwise matrix, so a grant
    // is only an AND-NOR of the requests and the ready path stays shallow.
    logic [3:0] ahead   [4][4];   // [destination][source i][source j]: i beats j
    logic [5:0] order   [4];      // the pairs i < j of the matrix
    logic [2:0] credit  [4];
    logic [3:0] grant   [4];
    logic [3:0] granted;          // any grant per destination

    always_comb begin
        for (int d = 0; d < 4; d++) begin
            ahead[d][0] = {order[d][2], order[d][1], order[d][0], 1'b0};
            ahead[d][1] = {order[d][4], order[d][3], 1'b0, ~order[d][0]};
            ahead[d][2] = {order[d][5], 1'b0, ~order[d][3], ~order[d][1]};
            ahead[d][3] = {1'b0, ~order[d][5], ~order[d][4], ~order[d][2]};
        end
    end

    always_comb begin
        for (int d = 0; d < 4; d++) begin
            for (int i = 0; i < 4; i++) begin
                logic blocked;
                blocked = 1'b0;
                for (int j = 0; j < 4; j++) begin
                    blocked = blocked | (request[d][j] & ahead[d][j][i]);
                end
                grant[d][i] = request[d][i] & ~blocked & (credit[d] != 3'd0);
            end
            granted[d] = |grant[d];
        end
    end

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            tx_ready[s] = grant[0][s] | grant[1][s] | grant[2][s] | grant[3][s];
        end
    end

    // PRIORITY UPDATE
    // After a grant to source g the order restarts at g+1.
    function automatic logic [5:0] rotated_order(input logic [1:0] first);
        logic [1:0] rank [4];
        for (int i = 0; i < 4; i++) begin
            rank[i] = 2'(i) - first;
        end
        return {rank[2] < rank[3], rank[1] < rank[3], rank[1] < rank[2],
                rank[0] < rank[3], rank[0] < rank[2], rank[0] < rank[1]};
    endfunction

    always_ff @(posedge clk) begin
        for (int d = 0; d < 4; d++) begin
            if (!rst_n) begin
                order[d] <= 6'b111111;
            end else begin
                for (int g = 0; g < 4; g++) begin
                    if (grant[d][g]) begin
                        order[d] <= rotated_order(2'(g + 1));
                    end
                end
            end
        end
    end

    // CREDITS
    always_ff @(posedge clk) begin
        for (int d = 0; d < 4; d++) begin
            if (!rst_n) begin
                credit[d] <= 3'(CREDITS);
            end else begin
                credit[d] <= credit[d] + 3'(rx_credit[d]) - 3'(granted[d]);
            end
        end
    end

    // OUTPUT REGISTERS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rx_valid <= '0;
        end else begin
            rx_valid <= granted;
        end
    end

    for (genvar d = 0; d < 4; d++) begin : g_output
        logic             data_clk;
        logic [WIDTH-1:0] selected;
        logic [WIDTH-1:0] held;

        clock_gate u_data_gate (
            .clk       (clk),
            .enable    (granted[d]),
            .scan_en   (scan_en),
            .gated_clk (data_clk)
        );

        always_comb begin
            selected = '0;
            for (int s = 0; s < 4; s++) begin
                selected = selected | ({WIDTH{grant[d][s]}} & tx_data[s*WIDTH +: WIDTH]);
            end
        end

        always_ff @(posedge data_clk) begin
            held <= selected;
        end

        assign rx_data[d*WIDTH +: WIDTH] = held;
    end

endmodule
