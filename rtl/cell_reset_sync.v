// Reset synchronizer
module cell_reset_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire scan_mode,
    output wire reset_n
);

    reg first;
    reg second;

    // Assert at once, release after two edges
    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            first <= 1'b0;
            second <= 1'b0;
        end else begin
            first <= 1'b1;
            second <= first;
        end
    end

    // Hand the pin straight to the logic in scan mode, so the tester controls reset
    assign reset_n = scan_mode ? arst_n : second;

endmodule
