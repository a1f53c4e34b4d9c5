// Test mode buffer cell
module cell_test_buf (
    input  wire in,
    output wire out
);

    BUFx2_ASAP7_75t_R u_cell (
        .A (in),
        .Y (out)
    );

endmodule
