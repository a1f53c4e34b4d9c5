// Two-flop synchronizer with asynchronous clear
module cell_sync_clear (
    input  wire clk,
    input  wire clear_n,
    input  wire d,
    output wire q
);

    reg first;
    reg second;

    always @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            first <= 1'b0;
            second <= 1'b0;
        end else begin
            first <= d;
            second <= first;
        end
    end

    assign q = second;

endmodule
