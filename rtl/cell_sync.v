// Two-flop synchronizer
module cell_sync (
    input  wire clk,
    input  wire reset_n,
    input  wire d,
    output wire q
);

    reg first;
    reg second;

    always @(posedge clk) begin
        if (!reset_n) begin
            first <= 1'b0;
            second <= 1'b0;
        end else begin
            first <= d;
            second <= first;
        end
    end

    assign q = second;

endmodule
