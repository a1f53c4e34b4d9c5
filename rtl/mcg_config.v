// Session configuration store

module mcg_config (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        test_enable,
    input  wire        bist_mode,

    // Dispatch stage
    input  wire        ds_valid,
    input  wire [2:0]  ds_op,
    input  wire [8:0]  ds_session,
    input  wire        ds_sweep,
    input  wire [7:0]  ds_sweep_index,
    input  wire [31:0] ds_apb_wdata,

    // Event record at RD
    input  wire        rd_valid,
    input  wire [2:0]  rd_op,
    input  wire        rd_apb_write,
    input  wire [3:0]  rd_apb_region,
    input  wire        rd_apb_half,
    input  wire [31:0] rd_apb_wdata,
    input  wire        rd_apb_error,

    // Configuration word at P1
    output wire [63:0] p1_cfg,

    // BIST broadcast
    input  wire        bist_read,
    input  wire        bist_write,
    input  wire [7:0]  bist_addr,
    input  wire        bist_value,
    input  wire        bist_check,
    input  wire        bist_clear,
    output wire [1:0]  bist_fail
);

    localparam [2:0] OP_COPY = 3'd0;
    localparam [2:0] OP_CFG_COMMIT = 3'd3;
    localparam [2:0] OP_REG = 3'd6;

    reg  [31:0] staged_low;
    reg  [31:0] p1_commit_high;
    reg         rd_bank;
    reg         rd_commit;
    reg         p1_select_commit;
    reg         p1_select_cfg0;
    reg         p1_select_cfg1;
    reg         p1_field_cfg0;
    reg         p1_field_cfg1;
    wire [63:0] cfg0_word;
    wire [63:0] cfg1_word;

    // Address the macros at DS
    // The sweep writes zeros to both macros at once.
    wire        ds_commit = ds_valid & ~ds_sweep & (ds_op == OP_CFG_COMMIT);
    wire        ds_access = ds_valid & ~ds_sweep;
    wire        cfg0_enable = ds_sweep | (ds_access & ~ds_session[8]);
    wire        cfg1_enable = ds_sweep | (ds_access & ds_session[8]);
    wire        cfg_write = ds_sweep | ds_commit;
    wire [7:0]  cfg_address = ds_sweep ? ds_sweep_index : ds_session[7:0];
    wire [63:0] cfg_write_word = ds_sweep ? 64'd0 : {ds_apb_wdata, staged_low};

    mem_sp_256x64 u_cfg0 (
        .clk        (clk),
        .test_enable (test_enable),
        .bist_mode  (bist_mode),
        .gate       (cfg0_enable),
        .en         (cfg0_enable),
        .we         (cfg_write),
        .addr       (cfg_address),
        .wdata      (cfg_write_word),
        .rdata      (cfg0_word),
        .bist_read  (bist_read),
        .bist_write (bist_write),
        .bist_addr  (bist_addr),
        .bist_value (bist_value),
        .bist_check (bist_check),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[0])
    );

    mem_sp_256x64 u_cfg1 (
        .clk        (clk),
        .test_enable (test_enable),
        .bist_mode  (bist_mode),
        .gate       (cfg1_enable),
        .en         (cfg1_enable),
        .we         (cfg_write),
        .addr       (cfg_address),
        .wdata      (cfg_write_word),
        .rdata      (cfg1_word),
        .bist_read  (bist_read),
        .bist_write (bist_write),
        .bist_addr  (bist_addr),
        .bist_value (bist_value),
        .bist_check (bist_check),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[1])
    );

    // Stage the low half
    // APB operations never overlap in the pipeline, so the staged word is stable from RD of one
    // operation to P1 of the next.
    wire stage_load = rd_valid && rd_op == OP_REG && rd_apb_write && !rd_apb_error
                   && rd_apb_region == 4'h1 && !rd_apb_half;
    wire staged_clk;

    cell_clock_gate u_staged_gate (
        .clk         (clk),
        .enable      (stage_load | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (staged_clk)
    );

    always @(posedge staged_clk) begin
        if (!reset_n)
            staged_low <= 32'd0;
        else
            staged_low <= rd_apb_wdata;
    end

    // Carry the committed high half to P1
    wire rd_commit_load = rd_valid & rd_commit;
    wire commit_clk;

    cell_clock_gate u_commit_gate (
        .clk         (clk),
        .enable      (rd_commit_load | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (commit_clk)
    );

    always @(posedge commit_clk) begin
        if (!reset_n)
            p1_commit_high <= 32'd0;
        else
            p1_commit_high <= rd_apb_wdata;
    end

    // Track the bank and the commit to RD
    (* keep *) always @(posedge clk) begin
        if (!reset_n) begin
            rd_bank <= 1'b0;
            rd_commit <= 1'b0;
        end else begin
            rd_bank <= ds_session[8];
            rd_commit <= ds_commit;
        end
    end

    // Decode the word source at RD
    // The selects are registered one-hot, so that P1 starts with an AND-OR beside the macros. The truncation
    // length and the sub-pool have selects of their own, used only by copies and register reads, because they
    // start the charge and limit paths at P1 and the other selects drive the rest of the word.
    wire rd_copy_field = rd_valid & ((rd_op == OP_COPY) | (rd_op == OP_REG));

    always @(posedge clk) begin
        if (!reset_n) begin
            p1_select_commit <= 1'b0;
            p1_select_cfg0 <= 1'b0;
            p1_select_cfg1 <= 1'b0;
            p1_field_cfg0 <= 1'b0;
            p1_field_cfg1 <= 1'b0;
        end else begin
            p1_select_commit <= rd_commit;
            p1_select_cfg0 <= ~rd_commit & ~rd_bank;
            p1_select_cfg1 <= ~rd_commit & rd_bank;
            p1_field_cfg0 <= rd_copy_field & ~rd_bank;
            p1_field_cfg1 <= rd_copy_field & rd_bank;
        end
    end

    // Select the word read, or the word written by a commit
    wire [63:0] commit_word = {p1_commit_high, staged_low};
    wire [63:0] general_word = ({64{p1_select_commit}} & commit_word) | ({64{p1_select_cfg0}} & cfg0_word) | ({64{p1_select_cfg1}} & cfg1_word);
    wire [63:0] field_word = ({64{p1_field_cfg0}} & cfg0_word) | ({64{p1_field_cfg1}} & cfg1_word);

    assign p1_cfg = {general_word[63], field_word[62:59], general_word[58:43], field_word[42:29], general_word[28:0]};

endmodule
