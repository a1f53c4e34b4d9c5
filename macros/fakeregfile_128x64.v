// Simulation model of fakeregfile_128x64
module fakeregfile_128x64 (
    output reg  [63:0] rdata_out,
    input  wire [6:0]  raddr_in,
    input  wire        ren_in,
    input  wire [63:0] wdata_in,
    input  wire [6:0]  waddr_in,
    input  wire        wen_in,
    input  wire [63:0] wmask_in,
    input  wire        rclk,
    input  wire        wclk
);

    reg [63:0] memory [0:127];

    // Write the masked bits
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Read one edge after the address
    // The read data is unknown without a read, and on a read of the address being written.
    // Both clocks are the same net in this design, so the write pins are sampled on rclk.
    always @(posedge rclk) begin
        if (ren_in && !(wen_in && (waddr_in == raddr_in))) begin
            rdata_out <= memory[raddr_in];
        end else begin
            rdata_out <= {64{1'bx}};
        end
    end

endmodule
