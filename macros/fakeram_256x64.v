// Simulation model of fakeram_256x64
module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] memory [0:255];

    // Write, or read one edge after the address
    // The read data is unknown after a write cycle and after a cycle without the chip enable.
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
            rd_out <= {64{1'bx}};
        end else if (ce_in) begin
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= {64{1'bx}};
        end
    end

endmodule
