// Simulation model of fakeregfile_32x46
module fakeregfile_32x46 (
    output reg  [45:0] rdata_out,
    input  wire [4:0]  raddr_in,
    input  wire        ren_in,
    input  wire [45:0] wdata_in,
    input  wire [4:0]  waddr_in,
    input  wire        wen_in,
    input  wire [45:0] wmask_in,
    input  wire        rclk,
    input  wire        wclk
);

    reg [45:0] memory [0:31];
    realtime   write_time;
    reg [4:0]  write_address;
    realtime   read_time;
    reg [4:0]  read_address;

    initial begin
        write_time = -1.0;
        read_time = -1.0;
    end

    // Write the masked bits on the write port's own clock
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
            write_time = $realtime;
            write_address = waddr_in;
            if (read_time == $realtime && read_address == waddr_in) begin
                rdata_out <= {46{1'bx}};
            end
        end
    end

    // Read one edge after the address, on the read port's own clock
    // The two ports are clocked through gates of their own, so either edge may be missing. A read and a write of
    // one address at edges of the same instant leave the read data unknown, whichever edge is seen first; the read
    // data is also unknown after an edge without a read.
    always @(posedge rclk) begin
        if (ren_in) begin
            read_time = $realtime;
            read_address = raddr_in;
            if (write_time == $realtime && write_address == raddr_in) begin
                rdata_out <= {46{1'bx}};
            end else begin
                rdata_out <= memory[raddr_in];
            end
        end else begin
            rdata_out <= {46{1'bx}};
        end
    end

endmodule
