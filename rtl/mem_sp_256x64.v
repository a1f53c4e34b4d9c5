// Configuration memory wrapper
module mem_sp_256x64 (
    input  wire          clk,
    input  wire          test_enable,
    input  wire          bist_mode,
    input  wire          gate,
    input  wire          en,
    input  wire          we,
    input  wire [7:0]    addr,
    input  wire [63:0]   wdata,
    output reg  [63:0]   rdata,
    input  wire          bist_read,
    input  wire          bist_write,
    input  wire [7:0]    bist_addr,
    input  wire          bist_value,
    input  wire          bist_check,
    input  wire          bist_clear,
    output reg           bist_fail
);

    wire          macro_ce;
    wire          macro_we;
    wire [7:0]    macro_addr;
    wire [63:0]   macro_wdata;
    wire [63:0]   macro_rdata;
    wire          gate_enable;
    wire          macro_clk;
    reg           read_pending;
    reg           check_pending;
    reg           expect_pending;
    reg           check_ready;
    reg           expect_ready;

    // Select the BIST port in BIST mode
    assign macro_ce = bist_mode ? (bist_read | bist_write) : en;
    assign macro_we = bist_mode ? bist_write : we;
    assign macro_addr = bist_mode ? bist_addr : addr;
    assign macro_wdata = bist_mode ? {64{bist_value}} : wdata;

    // Open the clock for the accesses that the enable can make
    // gate must cover en in every cycle.
    assign gate_enable = bist_mode ? (bist_read | bist_write) : gate;

    cell_memory_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    // Check that every access finds the clock open
    always @(posedge clk) begin
        if (macro_ce)
            assert (gate_enable | test_enable);
    end

    fakeram_256x64 u_macro (
        .rd_out  (macro_rdata),
        .addr_in (macro_addr),
        .we_in   (macro_we),
        .wd_in   (macro_wdata),
        .clk     (macro_clk),
        .ce_in   (macro_ce)
    );

    // Capture the word after each read
    always @(posedge clk) begin
        read_pending <= macro_ce & ~macro_we;
    end

    always @(posedge clk) begin
        if (read_pending) begin
            rdata <= macro_rdata;
        end
    end

    // Carry the expected value alongside the read
    // Keep these flops in every wrapper, since flat synthesis would otherwise share one set across the strip.
    (* keep *) always @(posedge clk) begin
        check_pending <= bist_mode & bist_check & bist_read & ~bist_write;
        expect_pending <= bist_value;
        check_ready <= check_pending;
        expect_ready <= expect_pending;
    end

    // Compare the captured word
    always @(posedge clk) begin
        if (bist_mode && bist_clear) begin
            bist_fail <= 1'b0;
        end else if (bist_mode && check_ready && (rdata != {64{expect_ready}})) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
