// AXI4-Lite slave on clk_axi, one read and one write at a time.
module axi_slave (
    input  logic        clk_axi,
    input  logic        rst_n,              // synchronized rst_axi_n
    input  logic        core_rst_n,         // synchronized rst_n, clk domain

    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [11:0] axi_awaddr,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    output logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    input  logic [11:0] axi_araddr,
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,

    output logic        request_valid,
    output logic        request_write,
    output logic [9:0]  request_address,
    output logic [31:0] request_data,
    output logic [3:0]  request_strobe,
    output logic        axi_phase,
    input  logic        response_valid,
    input  logic        response_error,
    input  logic [31:0] response_data
);

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    // CORE RESET AND PHASE
    // The core reset comes from a clk flop, so it is sampled here like any
    // other clk signal, one clk period after its launch at the latest.
    logic core_active;

    always_ff @(posedge clk_axi) begin
        if (!rst_n) begin
            core_active <= 1'b0;
            axi_phase <= 1'b0;
        end else begin
            core_active <= core_rst_n;
            axi_phase <= ~axi_phase;
        end
    end

    // WRITE CHANNELS
    logic       address_full;
    logic       data_full;
    logic [9:0] write_address;
    logic       write_sent;
    logic       b_valid;
    logic       write_waiting;
    logic       write_send;
    logic       write_fail;

    // In a core reset the other half of a started write is still taken, so
    // that the write can be answered with SLVERR at once.
    assign axi_awready = rst_n & ~address_full & (core_active | data_full);
    assign axi_wready = rst_n & ~data_full & (core_active | address_full);

    assign write_waiting = address_full & data_full & ~write_sent & ~b_valid;
    assign write_send = write_waiting & core_active;
    assign write_fail = write_waiting & ~core_active;

    always_ff @(posedge clk_axi) begin
        if (!rst_n) begin
            address_full <= 1'b0;
            data_full <= 1'b0;
            write_sent <= 1'b0;
            b_valid <= 1'b0;
            axi_bresp <= OKAY;
        end else begin
            write_sent <= write_send;
            if (b_valid & axi_bready) begin
                address_full <= 1'b0;
                data_full <= 1'b0;
                b_valid <= 1'b0;
            end else begin
                address_full <= address_full | (axi_awvalid & axi_awready);
                data_full <= data_full | (axi_wvalid & axi_wready);
                if (write_sent) begin
                    b_valid <= 1'b1;
                    axi_bresp <= (response_valid & ~response_error) ? OKAY : SLVERR;
                end else if (write_fail) begin
                    b_valid <= 1'b1;
                    axi_bresp <= SLVERR;
                end
            end
        end
    end

    always_ff @(posedge clk_axi) begin
        if (axi_awvalid & axi_awready) begin
            write_address <= axi_awaddr[11:2];
        end
        if (axi_wvalid & axi_wready) begin
            request_data <= axi_wdata;
            request_strobe <= axi_wstrb;
        end
    end

    assign axi_bvalid = b_valid & rst_n;

    // READ CHANNELS
    logic       read_full;
    logic [9:0] read_address;
    logic       read_sent;
    logic       r_valid;
    logic       read_waiting;
    logic       read_send;
    logic       read_fail;

    assign axi_arready = rst_n & core_active & ~read_full;

    // A write and a read that complete together go write first
    assign read_waiting = read_full & ~read_sent & ~r_valid;
    assign read_send = read_waiting & core_active & ~write_waiting;
    assign read_fail = read_waiting & ~core_active;

    always_ff @(posedge clk_axi) begin
        if (!rst_n) begin
            read_full <= 1'b0;
            read_sent <= 1'b0;
            r_valid <= 1'b0;
            axi_rresp <= OKAY;
            axi_rdata <= '0;
        end else begin
            read_sent <= read_send;
            if (r_valid & axi_rready) begin
                read_full <= 1'b0;
                r_valid <= 1'b0;
            end else begin
                read_full <= read_full | (axi_arvalid & axi_arready);
                if (read_sent) begin
                    r_valid <= 1'b1;
                    axi_rresp <= (response_valid & ~response_error) ? OKAY : SLVERR;
                    axi_rdata <= response_valid ? response_data : 32'd0;
                end else if (read_fail) begin
                    r_valid <= 1'b1;
                    axi_rresp <= SLVERR;
                    axi_rdata <= '0;
                end
            end
        end
    end

    always_ff @(posedge clk_axi) begin
        if (axi_arvalid & axi_arready) begin
            read_address <= axi_araddr[11:2];
        end
    end

    assign axi_rvalid = r_valid & rst_n;

    // REQUEST TO THE REGISTER FILE
    // A request is answered on the next clk_axi edge or, with the core in
    // reset, not at all, which gives SLVERR.
    always_ff @(posedge clk_axi) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_write <= 1'b0;
        end else begin
            request_valid <= write_send | read_send;
            request_write <= write_send;
        end
    end

    assign request_address = request_write ? write_address : read_address;

endmodule
