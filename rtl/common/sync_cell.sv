// Two-stage synchronizer for a single-bit level.
module sync_cell (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic stage1_n;

    // Both stages have QN only, so the pair passes d through uninverted
    DFFHQNx1_ASAP7_75t_R u_stage1 (
        .CLK (clk),
        .D   (d),
        .QN  (stage1_n)
    );

    DFFHQNx1_ASAP7_75t_R u_stage2 (
        .CLK (clk),
        .D   (stage1_n),
        .QN  (q)
    );

endmodule
