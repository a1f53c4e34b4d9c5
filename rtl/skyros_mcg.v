// Skyros-MCG top level

module skyros_mcg #(
    parameter INFLIGHT_DEPTH = 92
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        eg_cpy_valid,
    output wire        eg_cpy_ready,
    input  wire [8:0]  eg_cpy_session,
    input  wire [1:0]  eg_cpy_type,
    input  wire [13:0] eg_cpy_length,
    input  wire [20:0] eg_cpy_handle,

    input  wire        eg_rel_valid,
    output wire        eg_rel_ready,
    input  wire [8:0]  eg_rel_session,
    input  wire [1:0]  eg_rel_type,
    input  wire [13:0] eg_rel_length,
    input  wire [20:0] eg_rel_handle,

    output wire        bm_valid,
    output wire [1:0]  bm_kind,
    output wire [8:0]  bm_session,
    output wire [1:0]  bm_type,
    output wire [13:0] bm_length,
    output wire [20:0] bm_handle,

    input  wire        pclk,
    input  wire        presetn,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [15:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    output wire        apb_irq,

    input  wire        tck,
    input  wire        trst_n,
    input  wire        jtag_tms,
    input  wire        jtag_tdi,
    output wire        jtag_tdo,

    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    localparam ENTRY_BITS = $clog2(INFLIGHT_DEPTH);

    // Scan chains are stitched after placement, so the RTL leaves scan_in open and ties scan_out low.
    // verilator lint_off UNUSEDSIGNAL
    wire [15:0] unused_scan_in = scan_in;
    // verilator lint_on UNUSEDSIGNAL

    assign scan_out = 16'd0;

    // Account keeps the table-full flag for its status register, and the top does not use the meter's
    // registered admit.
    // verilator lint_off UNUSEDSIGNAL
    wire table_full;
    wire ac_admit;
    // verilator lint_on UNUSEDSIGNAL

    // Test modes
    wire tap_scan_mode;
    wire tap_bist_request;
    wire scan_mode;
    wire bist_mode_gated;
    wire bist_mode;

    cell_test_buf u_scan_mode_buf (
        .in  (tap_scan_mode),
        .out (scan_mode)
    );

    cell_test_buf u_bist_mode_buf (
        .in  (bist_mode_gated),
        .out (bist_mode)
    );

    // Resets
    wire core_reset_n;
    wire apb_reset_n;

    cell_reset_sync u_core_reset (
        .clk       (clk),
        .arst_n    (rst_n),
        .scan_mode (scan_mode),
        .reset_n   (core_reset_n)
    );

    cell_reset_sync u_apb_reset (
        .clk       (pclk),
        .arst_n    (presetn),
        .scan_mode (scan_mode),
        .reset_n   (apb_reset_n)
    );

    // BIST broadcast and status
    wire        bist_drain;
    wire        bist_exit;
    wire        bist_done;
    wire        bist_read;
    wire        bist_write;
    wire [7:0]  bist_addr;
    wire        bist_value;
    wire        bist_check;
    wire        bist_clear;
    wire [1:0]  config_fail;
    wire [1:0]  fifo_fail;
    wire [3:0]  state_fail;
    wire [3:0]  count_fail;
    wire [11:0] bist_fail = {count_fail, state_fail, fifo_fail, config_fail};

    // Core event signals
    wire                  core_ready;
    wire                  core_drained;
    wire                  core_clear;
    wire                  counters_busy;
    wire                  counter_saturated;
    wire                  copy_waiting;

    wire                  apb_req_valid;
    wire                  apb_req_write;
    wire [15:2]           apb_req_addr;
    wire [31:0]           apb_req_wdata;
    wire                  apb_req_taken;
    wire                  account_rsp_valid;
    wire [31:0]           account_rsp_rdata;
    wire                  account_rsp_error;
    wire                  counters_rsp_valid;
    wire [31:0]           counters_rsp_rdata;
    wire                  irq_level;

    wire                  table_free_valid;
    wire [ENTRY_BITS-1:0] table_free_entry;
    wire                  ds_copy_valid;
    wire                  ds_copy_alloc;
    wire [ENTRY_BITS-1:0] ds_copy_entry;
    wire [20:0]           ds_copy_handle;

    wire                  ds_valid;
    wire [2:0]            ds_op;
    wire [8:0]            ds_session;
    wire                  ds_sweep;
    wire [7:0]            ds_sweep_index;
    wire [3:0]            ds_bank_open;

    wire                  rd_valid;
    wire [2:0]            rd_op;
    wire [8:0]            rd_session;
    wire [1:0]            rd_type;
    wire [13:0]           rd_length;
    wire [20:0]           rd_handle;
    wire [ENTRY_BITS-1:0] rd_entry;
    wire                  rd_alloc;
    wire                  rd_forced_drop;
    wire [15:0]           rd_now;
    wire                  rd_apb_write;
    wire [15:2]           rd_apb_addr;
    wire [31:0]           rd_apb_wdata;
    wire                  rd_apb_error;

    wire [63:0]           p1_cfg;
    wire [13:0]           p2_charge;
    wire                  p2_truncated;
    wire                  p2_release_hit;
    wire                  up_pool_ok;
    wire                  up_admit;
    wire [23:0]           ac_tokens;
    wire [23:0]           ac_occupancy;

    wire                  cnt_valid;
    wire [8:0]            cnt_session;
    wire                  cnt_dropped;
    wire [13:0]           cnt_bytes;
    wire                  cnt_read;
    wire                  cnt_read_drop;

    // Intake and dispatch
    mcg_intake #(
        .INFLIGHT_DEPTH (INFLIGHT_DEPTH)
    ) u_intake (
        .clk              (clk),
        .reset_n          (core_reset_n),
        .test_enable      (scan_en),
        .eg_cpy_valid     (eg_cpy_valid),
        .eg_cpy_ready     (eg_cpy_ready),
        .eg_cpy_session   (eg_cpy_session),
        .eg_cpy_type      (eg_cpy_type),
        .eg_cpy_length    (eg_cpy_length),
        .eg_cpy_handle    (eg_cpy_handle),
        .eg_rel_valid     (eg_rel_valid),
        .eg_rel_ready     (eg_rel_ready),
        .eg_rel_session   (eg_rel_session),
        .eg_rel_type      (eg_rel_type),
        .eg_rel_length    (eg_rel_length),
        .eg_rel_handle    (eg_rel_handle),
        .apb_req_valid    (apb_req_valid),
        .apb_req_write    (apb_req_write),
        .apb_req_addr     (apb_req_addr),
        .apb_req_wdata    (apb_req_wdata),
        .apb_req_taken    (apb_req_taken),
        .core_ready       (core_ready),
        .table_free_valid (table_free_valid),
        .table_free_entry (table_free_entry),
        .ds_copy_valid    (ds_copy_valid),
        .ds_copy_alloc    (ds_copy_alloc),
        .ds_copy_entry    (ds_copy_entry),
        .ds_copy_handle   (ds_copy_handle),
        .copy_waiting     (copy_waiting),
        .bm_valid         (bm_valid),
        .bm_kind          (bm_kind),
        .bm_handle        (bm_handle),
        .ds_valid         (ds_valid),
        .ds_op            (ds_op),
        .ds_session       (ds_session),
        .ds_sweep         (ds_sweep),
        .ds_sweep_index   (ds_sweep_index),
        .ds_bank_open     (ds_bank_open),
        .rd_valid         (rd_valid),
        .rd_op            (rd_op),
        .rd_session       (rd_session),
        .rd_type          (rd_type),
        .rd_length        (rd_length),
        .rd_handle        (rd_handle),
        .rd_entry         (rd_entry),
        .rd_alloc         (rd_alloc),
        .rd_forced_drop   (rd_forced_drop),
        .rd_now           (rd_now),
        .rd_apb_write     (rd_apb_write),
        .rd_apb_addr      (rd_apb_addr),
        .rd_apb_wdata     (rd_apb_wdata),
        .rd_apb_error     (rd_apb_error),
        .bist_mode        (bist_mode),
        .bist_drain       (bist_drain),
        .bist_exit        (bist_exit),
        .counters_busy    (counters_busy),
        .core_drained     (core_drained),
        .core_clear       (core_clear),
        .bist_read        (bist_read),
        .bist_write       (bist_write),
        .bist_addr        (bist_addr),
        .bist_value       (bist_value),
        .bist_check       (bist_check),
        .bist_clear       (bist_clear),
        .bist_fail        (fifo_fail)
    );

    // Session configuration
    mcg_config u_config (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .test_enable    (scan_en),
        .bist_mode      (bist_mode),
        .ds_valid       (ds_valid),
        .ds_op          (ds_op),
        .ds_session     (ds_session),
        .ds_sweep       (ds_sweep),
        .ds_sweep_index (ds_sweep_index),
        .ds_apb_wdata   (apb_req_wdata),
        .rd_valid       (rd_valid),
        .rd_op          (rd_op),
        .rd_apb_write   (rd_apb_write),
        .rd_apb_region  (rd_apb_addr[15:12]),
        .rd_apb_half    (rd_apb_addr[2]),
        .rd_apb_wdata   (rd_apb_wdata),
        .rd_apb_error   (rd_apb_error),
        .p1_cfg         (p1_cfg),
        .bist_read      (bist_read),
        .bist_write     (bist_write),
        .bist_addr      (bist_addr),
        .bist_value     (bist_value),
        .bist_check     (bist_check),
        .bist_clear     (bist_clear),
        .bist_fail      (config_fail)
    );

    // Token and occupancy state
    mcg_meter u_meter (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .test_enable    (scan_en),
        .ds_valid       (ds_valid),
        .ds_op          (ds_op),
        .ds_session     (ds_session),
        .ds_sweep       (ds_sweep),
        .ds_sweep_index (ds_sweep_index),
        .ds_bank_open   (ds_bank_open),
        .rd_valid       (rd_valid),
        .rd_op          (rd_op),
        .rd_session     (rd_session),
        .rd_type        (rd_type),
        .rd_length      (rd_length),
        .rd_forced_drop (rd_forced_drop),
        .rd_now         (rd_now),
        .p1_cfg         (p1_cfg),
        .p2_release_hit (p2_release_hit),
        .up_pool_ok     (up_pool_ok),
        .p2_charge      (p2_charge),
        .p2_truncated   (p2_truncated),
        .up_admit       (up_admit),
        .ac_admit       (ac_admit),
        .ac_tokens      (ac_tokens),
        .ac_occupancy   (ac_occupancy),
        .bist_mode      (bist_mode),
        .bist_read      (bist_read),
        .bist_write     (bist_write),
        .bist_addr      (bist_addr),
        .bist_value     (bist_value),
        .bist_check     (bist_check),
        .bist_clear     (bist_clear),
        .bist_fail      (state_fail)
    );

    // Table, sub-pools and verdicts
    mcg_account #(
        .INFLIGHT_DEPTH (INFLIGHT_DEPTH)
    ) u_account (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .test_enable       (scan_en),
        .core_clear        (core_clear),
        .ds_copy_valid     (ds_copy_valid),
        .ds_copy_alloc     (ds_copy_alloc),
        .ds_copy_entry     (ds_copy_entry),
        .ds_copy_handle    (ds_copy_handle),
        .copy_waiting      (copy_waiting),
        .table_free_valid  (table_free_valid),
        .table_free_entry  (table_free_entry),
        .table_full        (table_full),
        .rd_valid          (rd_valid),
        .rd_op             (rd_op),
        .rd_session        (rd_session),
        .rd_type           (rd_type),
        .rd_length         (rd_length),
        .rd_handle         (rd_handle),
        .rd_entry          (rd_entry),
        .rd_alloc          (rd_alloc),
        .rd_forced_drop    (rd_forced_drop),
        .rd_now            (rd_now),
        .rd_apb_write      (rd_apb_write),
        .rd_apb_addr       (rd_apb_addr),
        .rd_apb_wdata      (rd_apb_wdata),
        .rd_apb_error      (rd_apb_error),
        .p1_cfg            (p1_cfg),
        .p2_charge         (p2_charge),
        .p2_truncated      (p2_truncated),
        .p2_release_hit    (p2_release_hit),
        .up_pool_ok        (up_pool_ok),
        .up_admit          (up_admit),
        .ac_tokens         (ac_tokens),
        .ac_occupancy      (ac_occupancy),
        .counter_saturated (counter_saturated),
        .cnt_valid         (cnt_valid),
        .cnt_session       (cnt_session),
        .cnt_dropped       (cnt_dropped),
        .cnt_bytes         (cnt_bytes),
        .cnt_read          (cnt_read),
        .cnt_read_drop     (cnt_read_drop),
        .bm_valid          (bm_valid),
        .bm_kind           (bm_kind),
        .bm_session        (bm_session),
        .bm_type           (bm_type),
        .bm_length         (bm_length),
        .bm_handle         (bm_handle),
        .apb_rsp_valid     (account_rsp_valid),
        .apb_rsp_rdata     (account_rsp_rdata),
        .apb_rsp_error     (account_rsp_error),
        .irq_level         (irq_level)
    );

    // Byte counters
    mcg_counters u_counters (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .test_enable       (scan_en),
        .bist_mode         (bist_mode),
        .ds_sweep          (ds_sweep),
        .ds_sweep_index    (ds_sweep_index[6:0]),
        .cnt_valid         (cnt_valid),
        .cnt_session       (cnt_session),
        .cnt_dropped       (cnt_dropped),
        .cnt_bytes         (cnt_bytes),
        .cnt_read          (cnt_read),
        .cnt_read_drop     (cnt_read_drop),
        .counter_saturated (counter_saturated),
        .counters_busy     (counters_busy),
        .apb_rsp_valid     (counters_rsp_valid),
        .apb_rsp_rdata     (counters_rsp_rdata),
        .bist_read         (bist_read),
        .bist_write        (bist_write),
        .bist_addr         (bist_addr),
        .bist_value        (bist_value),
        .bist_check        (bist_check),
        .bist_clear        (bist_clear),
        .bist_fail         (count_fail)
    );

    // Merge the responses
    // Only one APB operation is in the core at a time, so at most one source is valid.
    wire        apb_rsp_valid = account_rsp_valid | counters_rsp_valid;
    wire [31:0] apb_rsp_rdata = ({32{account_rsp_valid}} & account_rsp_rdata)
                              | ({32{counters_rsp_valid}} & counters_rsp_rdata);
    wire        apb_rsp_error = account_rsp_valid & account_rsp_error;

    // APB slave
    mcg_apb u_apb (
        .clk           (clk),
        .core_reset_n  (core_reset_n),
        .pclk          (pclk),
        .apb_reset_n   (apb_reset_n),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .apb_irq       (apb_irq),
        .apb_req_valid (apb_req_valid),
        .apb_req_write (apb_req_write),
        .apb_req_addr  (apb_req_addr),
        .apb_req_wdata (apb_req_wdata),
        .apb_req_taken (apb_req_taken),
        .apb_rsp_valid (apb_rsp_valid),
        .apb_rsp_rdata (apb_rsp_rdata),
        .apb_rsp_error (apb_rsp_error),
        .core_ready    (core_ready),
        .irq_level     (irq_level),
        .scan_en       (scan_en)
    );

    // Test access port, reset by trst_n alone
    mcg_tap u_tap (
        .tck              (tck),
        .trst_n           (trst_n),
        .jtag_tms         (jtag_tms),
        .jtag_tdi         (jtag_tdi),
        .jtag_tdo         (jtag_tdo),
        .tap_scan_mode    (tap_scan_mode),
        .tap_bist_request (tap_bist_request),
        .bist_done        (bist_done),
        .bist_active      (bist_mode),
        .bist_fail        (bist_fail)
    );

    // Memory BIST
    mcg_mbist u_mbist (
        .clk              (clk),
        .reset_n          (core_reset_n),
        .scan_mode        (scan_mode),
        .tap_bist_request (tap_bist_request),
        .core_drained     (core_drained),
        .bist_drain       (bist_drain),
        .bist_mode        (bist_mode_gated),
        .bist_exit        (bist_exit),
        .bist_done        (bist_done),
        .bist_read        (bist_read),
        .bist_write       (bist_write),
        .bist_addr        (bist_addr),
        .bist_value       (bist_value),
        .bist_check       (bist_check),
        .bist_clear       (bist_clear)
    );

endmodule
