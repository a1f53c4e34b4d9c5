// FIFO memory wrapper
module mem_rf_32x46 (
    input  wire          clk,
    input  wire          test_enable,
    input  wire          bist_mode,
    input  wire          rd_gate,
    input  wire          wr_gate,
    input  wire          rd_en,
    input  wire [4:0]    rd_addr,
    output reg  [45:0]   rd_data,
    input  wire          wr_en,
    input  wire [4:0]    wr_addr,
    input  wire [45:0]   wr_data,
    input  wire          bist_read,
    input  wire          bist_write,
    input  wire [7:0]    bist_addr,
    input  wire          bist_value,
    input  wire          bist_check,
    input  wire          bist_clear,
    output reg           bist_fail
);

    wire          bist_in_range;
    wire          macro_ren;
    wire [4:0]    macro_raddr;
    wire          macro_wen;
    wire [4:0]    macro_waddr;
    wire [45:0]   macro_wdata;
    wire [45:0]   macro_rdata;
    wire          read_gate_enable;
    wire          write_gate_enable;
    wire          read_clk;
    wire          write_clk;
    reg           read_pending;
    reg           check_pending;
    reg           expect_pending;
    reg           check_ready;
    reg           expect_ready;

    // Drop BIST addresses beyond the depth
    assign bist_in_range = (bist_addr[7:5] == 3'b000);

    // Select the BIST port in BIST mode
    assign macro_ren = bist_mode ? (bist_read & bist_in_range) : rd_en;
    assign macro_raddr = bist_mode ? bist_addr[4:0] : rd_addr;
    assign macro_wen = bist_mode ? (bist_write & bist_in_range) : wr_en;
    assign macro_waddr = bist_mode ? bist_addr[4:0] : wr_addr;
    assign macro_wdata = bist_mode ? {46{bist_value}} : wr_data;

    // Open each port's clock for the accesses that its enable can make
    // rd_gate and wr_gate must cover rd_en and wr_en in every cycle. They equal them where the enable
    // meets the gate's setup, and are a superset decided from registers where it does not.
    assign read_gate_enable = bist_mode ? (bist_read & bist_in_range) : rd_gate;
    assign write_gate_enable = bist_mode ? (bist_write & bist_in_range) : wr_gate;

    cell_memory_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_gate_enable),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    cell_memory_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_gate_enable),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    // Check that every access finds its port's clock open
    always @(posedge clk) begin
        if (macro_ren)
            assert (read_gate_enable | test_enable);
        if (macro_wen)
            assert (write_gate_enable | test_enable);
    end

    fakeregfile_32x46 u_macro (
        .rdata_out (macro_rdata),
        .raddr_in  (macro_raddr),
        .ren_in    (macro_ren),
        .wdata_in  (macro_wdata),
        .waddr_in  (macro_waddr),
        .wen_in    (macro_wen),
        .wmask_in  ({46{1'b1}}),
        .rclk      (read_clk),
        .wclk      (write_clk)
    );

    // Capture the word after each read
    always @(posedge clk) begin
        read_pending <= macro_ren;
    end

    always @(posedge clk) begin
        if (read_pending) begin
            rd_data <= macro_rdata;
        end
    end

    // Carry the expected value alongside the read
    // Keep these flops in every wrapper, since flat synthesis would otherwise share one set across the strip.
    (* keep *) always @(posedge clk) begin
        check_pending <= bist_mode & bist_check & bist_read & bist_in_range;
        expect_pending <= bist_value;
        check_ready <= check_pending;
        expect_ready <= expect_pending;
    end

    // Compare the captured word
    always @(posedge clk) begin
        if (bist_mode && bist_clear) begin
            bist_fail <= 1'b0;
        end else if (bist_mode && check_ready && (rd_data != {46{expect_ready}})) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
