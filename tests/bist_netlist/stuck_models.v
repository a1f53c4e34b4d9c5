// Macro models with one stuck bit

// Hold one bit on one port of the instance whose name contains +stuck_macro. Every other instance behaves as the
// project's macro model.
module stuck_select #(parameter WIDTH = 64) (
    output reg             write_fault,
    output reg             read_fault,
    output reg [WIDTH-1:0] force_mask,
    output reg [WIDTH-1:0] force_value
);

    reg [8*200-1:0] target;
    reg [8*200-1:0] here;
    reg [8*8-1:0]   port;
    integer         bit_index;
    integer         value;
    integer         length;

    initial begin
        write_fault = 1'b0;
        read_fault = 1'b0;
        force_mask = {WIDTH{1'b0}};
        force_value = {WIDTH{1'b0}};
        if ($value$plusargs("stuck_macro=%s", target) && $value$plusargs("stuck_port=%s", port)
            && $value$plusargs("stuck_bit=%d", bit_index) && $value$plusargs("stuck_value=%d", value)) begin
            $sformat(here, "%m");
            length = 0;
            while (length < 200 && target[8*length +: 8] != 0) length = length + 1;
            if (contains(here, target, length) && bit_index < WIDTH) begin
                write_fault = (port == "write");
                read_fault = (port == "read");
                force_mask[bit_index] = 1'b1;
                force_value[bit_index] = (value != 0);
                $display("Stuck bit: %0s port bit %0d at %0d in %0s", port, bit_index, value, here);
            end
        end
    end

    // Tell whether the pattern's length characters occur anywhere in the text
    function contains(input [8*200-1:0] text, input [8*200-1:0] pattern, input integer length);
        integer start;
        integer k;
        reg     same;
        begin
            contains = 1'b0;
            for (start = 0; start + length <= 200; start = start + 1) begin
                same = 1'b1;
                for (k = 0; k < length; k = k + 1) begin
                    if (text[8*(start + k) +: 8] != pattern[8*k +: 8]) same = 1'b0;
                end
                if (same && length > 0) contains = 1'b1;
            end
        end
    endfunction

endmodule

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

    reg  [45:0] memory [0:31];
    wire        write_fault;
    wire        read_fault;
    wire [45:0] force_mask;
    wire [45:0] force_value;
    wire [45:0] written;

    stuck_select #(.WIDTH(46)) u_stuck (write_fault, read_fault, force_mask, force_value);

    assign written = write_fault ? ((wdata_in & ~force_mask) | force_value) : wdata_in;

    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (written & wmask_in);
        end
    end

    always @(posedge rclk) begin
        if (ren_in && !(wen_in && (waddr_in == raddr_in))) begin
            rdata_out <= read_fault ? ((memory[raddr_in] & ~force_mask) | force_value) : memory[raddr_in];
        end else begin
            rdata_out <= {46{1'bx}};
        end
    end

endmodule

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

    reg  [63:0] memory [0:127];
    wire        write_fault;
    wire        read_fault;
    wire [63:0] force_mask;
    wire [63:0] force_value;
    wire [63:0] written;

    stuck_select #(.WIDTH(64)) u_stuck (write_fault, read_fault, force_mask, force_value);

    assign written = write_fault ? ((wdata_in & ~force_mask) | force_value) : wdata_in;

    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (written & wmask_in);
        end
    end

    always @(posedge rclk) begin
        if (ren_in && !(wen_in && (waddr_in == raddr_in))) begin
            rdata_out <= read_fault ? ((memory[raddr_in] & ~force_mask) | force_value) : memory[raddr_in];
        end else begin
            rdata_out <= {64{1'bx}};
        end
    end

endmodule

module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg  [63:0] memory [0:255];
    wire        write_fault;
    wire        read_fault;
    wire [63:0] force_mask;
    wire [63:0] force_value;

    stuck_select #(.WIDTH(64)) u_stuck (write_fault, read_fault, force_mask, force_value);

    always @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= write_fault ? ((wd_in & ~force_mask) | force_value) : wd_in;
            rd_out <= {64{1'bx}};
        end else if (ce_in) begin
            rd_out <= read_fault ? ((memory[addr_in] & ~force_mask) | force_value) : memory[addr_in];
        end else begin
            rd_out <= {64{1'bx}};
        end
    end

endmodule
