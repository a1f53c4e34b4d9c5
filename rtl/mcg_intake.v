// Event intake and dispatch

module mcg_intake #(
    parameter INFLIGHT_DEPTH = 64
) (
    input  wire                      clk,
    input  wire                      reset_n,
    input  wire                      test_enable,

    // Copy requests
    input  wire                      eg_cpy_valid,
    output wire                      eg_cpy_ready,
    input  wire [8:0]                eg_cpy_session,
    input  wire [1:0]                eg_cpy_type,
    input  wire [13:0]               eg_cpy_length,
    input  wire [20:0]               eg_cpy_handle,

    // Buffer releases
    input  wire                      eg_rel_valid,
    output wire                      eg_rel_ready,
    input  wire [8:0]                eg_rel_session,
    input  wire [1:0]                eg_rel_type,
    input  wire [13:0]               eg_rel_length,
    input  wire [20:0]               eg_rel_handle,

    // APB requests
    input  wire                      apb_req_valid,
    input  wire                      apb_req_write,
    input  wire [15:2]               apb_req_addr,
    input  wire [31:0]               apb_req_wdata,
    output reg                       apb_req_taken,
    output wire                      core_ready,

    // Table allocation
    input  wire                      table_free_valid,
    input  wire [$clog2(INFLIGHT_DEPTH)-1:0] table_free_entry,
    output wire                      ds_copy_valid,
    output wire                      ds_copy_alloc,
    output wire [$clog2(INFLIGHT_DEPTH)-1:0] ds_copy_entry,
    output wire [20:0]               ds_copy_handle,
    output wire                      copy_waiting,

    // Free verdicts seen at the output
    input  wire                      bm_valid,
    input  wire [1:0]                bm_kind,
    input  wire [20:0]               bm_handle,

    // Dispatch stage
    output wire                      ds_valid,
    output wire [2:0]                ds_op,
    output wire [8:0]                ds_session,
    output wire                      ds_sweep,
    output wire [7:0]                ds_sweep_index,
    output wire [3:0]                ds_bank_open,

    // Event record at RD
    output reg                       rd_valid,
    output reg  [2:0]                rd_op,
    output reg  [8:0]                rd_session,
    output reg  [1:0]                rd_type,
    output reg  [13:0]               rd_length,
    output reg  [20:0]               rd_handle,
    output reg  [$clog2(INFLIGHT_DEPTH)-1:0] rd_entry,
    output reg                       rd_alloc,
    output reg                       rd_forced_drop,
    output reg  [15:0]               rd_now,
    output reg                       rd_apb_write,
    output reg  [15:2]               rd_apb_addr,
    output reg  [31:0]               rd_apb_wdata,
    output reg                       rd_apb_error,

    // BIST control
    input  wire                      bist_mode,
    input  wire                      bist_drain,
    input  wire                      bist_exit,
    input  wire                      counters_busy,
    output reg                       core_drained,
    output reg                       core_clear,

    // BIST broadcast
    input  wire                      bist_read,
    input  wire                      bist_write,
    input  wire [7:0]                bist_addr,
    input  wire                      bist_value,
    input  wire                      bist_check,
    input  wire                      bist_clear,
    output wire [1:0]                bist_fail
);

    localparam ENTRY_BITS = $clog2(INFLIGHT_DEPTH);

    localparam [2:0] OP_COPY = 3'd0;
    localparam [2:0] OP_RELEASE = 3'd1;
    localparam [2:0] OP_REFRESH = 3'd2;
    localparam [2:0] OP_CFG_COMMIT = 3'd3;
    localparam [2:0] OP_STATE_READ = 3'd4;
    localparam [2:0] OP_COUNT_READ = 3'd5;
    localparam [2:0] OP_REG = 3'd6;
    localparam [2:0] OP_SWEEP = 3'd7;

    wire clear = bist_exit;

    // Initialization sweep

    reg       sweep_active;
    reg [7:0] sweep_index;

    wire grant_sweep = sweep_active & ~bist_mode & reset_n;
    wire sweep_last = grant_sweep & (sweep_index == 8'hFF);
    wire sweep_active_next = clear | (sweep_active & ~sweep_last);

    // Step the sweep address
    always @(posedge clk) begin
        if (!reset_n || clear) begin
            sweep_active <= 1'b1;
            sweep_index <= 8'd0;
        end else if (grant_sweep) begin
            sweep_active <= ~sweep_last;
            sweep_index <= sweep_index + 1'b1;
        end
    end

    // Ready for traffic after the sweep
    wire accepting_next = sweep_active_next == 1'b0 && !bist_drain && !bist_mode;

    // Ready for APB before the sweep ends
    // The APB slave sees core_ready through a two-flop pclk synchronizer, so it rises 32 cycles before the
    // sweep ends, and an access made when the egress ready outputs rise is served. Such an access waits
    // behind the sweep, which keeps its priority.
    wire sweep_ending = sweep_active && !clear && sweep_index >= 8'd224;
    wire core_ready_next = (sweep_active_next == 1'b0 || sweep_ending) && !bist_drain && !bist_mode;
    reg  core_ready_reg;

    always @(posedge clk) begin
        if (!reset_n)
            core_ready_reg <= 1'b0;
        else
            core_ready_reg <= core_ready_next;
    end

    // The register keeps its value while the clock is stopped in reset, so gate it with the reset.
    assign core_ready = core_ready_reg & reset_n;

    // Tick counter

    reg [9:0]  prescale;
    reg [15:0] now;

    // Count ticks of 1,024 cycles
    always @(posedge clk) begin
        if (!reset_n) begin
            prescale <= 10'd0;
            now <= 16'd0;
        end else begin
            prescale <= prescale + 1'b1;
            if (&prescale)
                now <= now + 1'b1;
        end
    end

    // Grants, driven by the arbiter below

    wire grant_apb;
    wire grant_refresh;
    wire grant_release;
    wire grant_copy;

    // Copy stream

    reg         cpy_ready_reg;
    reg         cpy_in_valid;
    reg  [45:0] cpy_in_word;

    assign eg_cpy_ready = cpy_ready_reg & reset_n;

    wire cpy_transfer = eg_cpy_valid & eg_cpy_ready;

    // Register the port
    // The word register loads every cycle, because a clock gate enabled straight from the port valid
    // would put the input budget in series with the gate's setup.
    always @(posedge clk) begin
        if (!reset_n || clear)
            cpy_in_valid <= 1'b0;
        else
            cpy_in_valid <= cpy_transfer;
    end

    always @(posedge clk) begin
        if (!reset_n)
            cpy_in_word <= 46'd0;
        else
            cpy_in_word <= {eg_cpy_session, eg_cpy_type, eg_cpy_length, eg_cpy_handle};
    end

    // Macro pointers and prefetch state
    reg  [4:0]  cpy_write_pointer;
    reg  [4:0]  cpy_read_pointer;
    reg  [5:0]  cpy_macro_count;
    reg         cpy_read_d1;
    reg         cpy_read_d2;
    reg  [1:0]  cpy_count;
    reg  [46:0] cpy_slot0;
    reg  [46:0] cpy_slot1;
    reg  [46:0] cpy_slot2;
    wire [45:0] cpy_macro_word;

    wire cpy_pop = grant_copy;

    // Bypass the macro only when nothing older is in it or on its way out
    wire cpy_macro_idle = cpy_macro_count == 6'd0 && !cpy_read_d1 && !cpy_read_d2;
    wire cpy_bypass = cpy_in_valid & cpy_macro_idle & (cpy_count != 2'd3 || cpy_pop);
    wire cpy_write = cpy_in_valid & ~cpy_bypass;

    // Read ahead while the prefetch has a slot for every read in flight
    wire [2:0] cpy_claimed = {1'b0, cpy_count} + {2'b00, cpy_read_d1} + {2'b00, cpy_read_d2};
    wire cpy_credit = cpy_claimed <= 3'd2 || (cpy_claimed == 3'd3 && cpy_pop);
    wire cpy_read = cpy_macro_count != 6'd0 && cpy_credit;

    // Push into the prefetch with the sibling flag
    reg  [20:0] last_handle;
    reg         last_handle_valid;
    wire        cpy_push = cpy_bypass | cpy_read_d2;
    wire [45:0] cpy_push_word = cpy_bypass ? cpy_in_word : cpy_macro_word;
    wire        cpy_push_sibling = last_handle_valid && cpy_push_word[20:0] == last_handle;
    wire [46:0] cpy_push_entry = {cpy_push_sibling, cpy_push_word};

    mem_rf_32x46 u_fifo_cpy (
        .clk        (clk),
        .test_enable (test_enable),
        .bist_mode  (bist_mode),
        .rd_gate    (cpy_read),
        .wr_gate    (cpy_write),
        .rd_en      (cpy_read),
        .rd_addr    (cpy_read_pointer),
        .rd_data    (cpy_macro_word),
        .wr_en      (cpy_write),
        .wr_addr    (cpy_write_pointer),
        .wr_data    (cpy_in_word),
        .bist_read  (bist_read),
        .bist_write (bist_write),
        .bist_addr  (bist_addr),
        .bist_value (bist_value),
        .bist_check (bist_check),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[0])
    );

    // Track the macro and reads in flight
    wire [5:0] cpy_macro_count_next = cpy_macro_count + {5'd0, cpy_write} - {5'd0, cpy_read};

    always @(posedge clk) begin
        if (!reset_n || clear) begin
            cpy_write_pointer <= 5'd0;
            cpy_read_pointer <= 5'd0;
            cpy_macro_count <= 6'd0;
            cpy_read_d1 <= 1'b0;
            cpy_read_d2 <= 1'b0;
            cpy_count <= 2'd0;
        end else begin
            if (cpy_write)
                cpy_write_pointer <= cpy_write_pointer + 1'b1;
            if (cpy_read)
                cpy_read_pointer <= cpy_read_pointer + 1'b1;
            cpy_macro_count <= cpy_macro_count_next;
            cpy_read_d1 <= cpy_read;
            cpy_read_d2 <= cpy_read_d1;
            cpy_count <= cpy_count + {1'b0, cpy_push} - {1'b0, cpy_pop};
        end
    end

    // Allow a transfer only if its word will find room two cycles later
    wire cpy_room = cpy_macro_count_next < 6'd31 || (cpy_macro_count_next == 6'd31 && !cpy_transfer);

    always @(posedge clk) begin
        if (!reset_n)
            cpy_ready_reg <= 1'b0;
        else
            cpy_ready_reg <= accepting_next & cpy_room;
    end

    // Shift the prefetch slots
    wire cpy_slot0_clk;
    wire cpy_slot1_clk;
    wire cpy_slot2_clk;

    cell_clock_gate u_cpy_slot0_gate (
        .clk         (clk),
        .enable      (cpy_pop | (cpy_push & cpy_count == 2'd0) | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (cpy_slot0_clk)
    );

    cell_clock_gate u_cpy_slot1_gate (
        .clk         (clk),
        .enable      (cpy_pop | (cpy_push & cpy_count == 2'd1) | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (cpy_slot1_clk)
    );

    cell_clock_gate u_cpy_slot2_gate (
        .clk         (clk),
        .enable      (cpy_pop | (cpy_push & cpy_count == 2'd2) | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (cpy_slot2_clk)
    );

    always @(posedge cpy_slot0_clk) begin
        if (!reset_n)
            cpy_slot0 <= 47'd0;
        else if (cpy_pop && cpy_count[1])
            cpy_slot0 <= cpy_slot1;
        else
            cpy_slot0 <= cpy_push_entry;
    end

    always @(posedge cpy_slot1_clk) begin
        if (!reset_n)
            cpy_slot1 <= 47'd0;
        else if (cpy_pop && cpy_count == 2'd3)
            cpy_slot1 <= cpy_slot2;
        else
            cpy_slot1 <= cpy_push_entry;
    end

    always @(posedge cpy_slot2_clk) begin
        if (!reset_n)
            cpy_slot2 <= 47'd0;
        else
            cpy_slot2 <= cpy_push_entry;
    end

    // Remember the last handle pushed
    // A free of that handle ends the original, so a later copy with the same handle starts a new one.
    wire last_handle_freed = bm_valid && bm_kind == 2'd3 && bm_handle == last_handle;
    wire last_handle_clk;

    cell_clock_gate u_last_handle_gate (
        .clk         (clk),
        .enable      (cpy_push | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (last_handle_clk)
    );

    always @(posedge last_handle_clk) begin
        if (!reset_n)
            last_handle <= 21'd0;
        else
            last_handle <= cpy_push_word[20:0];
    end

    always @(posedge clk) begin
        if (!reset_n || clear)
            last_handle_valid <= 1'b0;
        else if (cpy_push)
            last_handle_valid <= 1'b1;
        else if (last_handle_freed)
            last_handle_valid <= 1'b0;
    end

    // Release stream

    reg         rel_ready_reg;
    reg         rel_in_valid;
    reg  [45:0] rel_in_word;

    assign eg_rel_ready = rel_ready_reg & reset_n;

    wire rel_transfer = eg_rel_valid & eg_rel_ready;

    // Register the port
    always @(posedge clk) begin
        if (!reset_n || clear)
            rel_in_valid <= 1'b0;
        else
            rel_in_valid <= rel_transfer;
    end

    always @(posedge clk) begin
        if (!reset_n)
            rel_in_word <= 46'd0;
        else
            rel_in_word <= {eg_rel_session, eg_rel_type, eg_rel_length, eg_rel_handle};
    end

    // Macro pointers and prefetch state
    reg  [4:0]  rel_write_pointer;
    reg  [4:0]  rel_read_pointer;
    reg  [5:0]  rel_macro_count;
    reg         rel_read_d1;
    reg         rel_read_d2;
    reg  [1:0]  rel_count;
    reg  [45:0] rel_slot0;
    reg  [45:0] rel_slot1;
    reg  [45:0] rel_slot2;
    wire [45:0] rel_macro_word;

    wire rel_pop = grant_release;

    // Bypass the macro only when nothing older is in it or on its way out
    wire rel_macro_idle = rel_macro_count == 6'd0 && !rel_read_d1 && !rel_read_d2;
    wire rel_bypass = rel_in_valid & rel_macro_idle & (rel_count != 2'd3 || rel_pop);
    wire rel_write = rel_in_valid & ~rel_bypass;

    // Read ahead while the prefetch has a slot for every read in flight
    wire [2:0] rel_claimed = {1'b0, rel_count} + {2'b00, rel_read_d1} + {2'b00, rel_read_d2};
    wire rel_credit = rel_claimed <= 3'd2 || (rel_claimed == 3'd3 && rel_pop);
    wire rel_read = rel_macro_count != 6'd0 && rel_credit;

    wire        rel_push = rel_bypass | rel_read_d2;
    wire [45:0] rel_push_word = rel_bypass ? rel_in_word : rel_macro_word;

    mem_rf_32x46 u_fifo_rel (
        .clk        (clk),
        .test_enable (test_enable),
        .bist_mode  (bist_mode),
        .rd_gate    (rel_read),
        .wr_gate    (rel_write),
        .rd_en      (rel_read),
        .rd_addr    (rel_read_pointer),
        .rd_data    (rel_macro_word),
        .wr_en      (rel_write),
        .wr_addr    (rel_write_pointer),
        .wr_data    (rel_in_word),
        .bist_read  (bist_read),
        .bist_write (bist_write),
        .bist_addr  (bist_addr),
        .bist_value (bist_value),
        .bist_check (bist_check),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[1])
    );

    // Track the macro and reads in flight
    wire [5:0] rel_macro_count_next = rel_macro_count + {5'd0, rel_write} - {5'd0, rel_read};

    always @(posedge clk) begin
        if (!reset_n || clear) begin
            rel_write_pointer <= 5'd0;
            rel_read_pointer <= 5'd0;
            rel_macro_count <= 6'd0;
            rel_read_d1 <= 1'b0;
            rel_read_d2 <= 1'b0;
            rel_count <= 2'd0;
        end else begin
            if (rel_write)
                rel_write_pointer <= rel_write_pointer + 1'b1;
            if (rel_read)
                rel_read_pointer <= rel_read_pointer + 1'b1;
            rel_macro_count <= rel_macro_count_next;
            rel_read_d1 <= rel_read;
            rel_read_d2 <= rel_read_d1;
            rel_count <= rel_count + {1'b0, rel_push} - {1'b0, rel_pop};
        end
    end

    // Allow a transfer only if its word will find room two cycles later
    wire rel_room = rel_macro_count_next < 6'd31 || (rel_macro_count_next == 6'd31 && !rel_transfer);

    always @(posedge clk) begin
        if (!reset_n)
            rel_ready_reg <= 1'b0;
        else
            rel_ready_reg <= accepting_next & rel_room;
    end

    // Shift the prefetch slots
    wire rel_slot0_clk;
    wire rel_slot1_clk;
    wire rel_slot2_clk;

    cell_clock_gate u_rel_slot0_gate (
        .clk         (clk),
        .enable      (rel_pop | (rel_push & rel_count == 2'd0) | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (rel_slot0_clk)
    );

    cell_clock_gate u_rel_slot1_gate (
        .clk         (clk),
        .enable      (rel_pop | (rel_push & rel_count == 2'd1) | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (rel_slot1_clk)
    );

    cell_clock_gate u_rel_slot2_gate (
        .clk         (clk),
        .enable      (rel_pop | (rel_push & rel_count == 2'd2) | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (rel_slot2_clk)
    );

    always @(posedge rel_slot0_clk) begin
        if (!reset_n)
            rel_slot0 <= 46'd0;
        else if (rel_pop && rel_count[1])
            rel_slot0 <= rel_slot1;
        else
            rel_slot0 <= rel_push_word;
    end

    always @(posedge rel_slot1_clk) begin
        if (!reset_n)
            rel_slot1 <= 46'd0;
        else if (rel_pop && rel_count == 2'd3)
            rel_slot1 <= rel_slot2;
        else
            rel_slot1 <= rel_push_word;
    end

    always @(posedge rel_slot2_clk) begin
        if (!reset_n)
            rel_slot2 <= 46'd0;
        else
            rel_slot2 <= rel_push_word;
    end

    // APB request decode

    wire [3:0]  apb_region = apb_req_addr[15:12];
    wire [11:0] apb_offset = {apb_req_addr[11:2], 2'b00};

    wire reg_id = apb_offset == 12'h000;
    wire reg_status = apb_offset == 12'h008;
    wire reg_irq_status = apb_offset == 12'h00C;
    wire reg_irq_enable = apb_offset == 12'h010;
    wire reg_tick = apb_offset == 12'h014;
    wire reg_err_reserved = apb_offset == 12'h020;
    wire reg_err_release = apb_offset == 12'h024;
    wire reg_pool_limit = apb_offset[11:6] == 6'b000100;
    wire reg_pool_occ = apb_offset[11:6] == 6'b000101;

    wire low_writable = reg_irq_status | reg_irq_enable | reg_pool_limit;
    wire low_readable = low_writable | reg_id | reg_status | reg_tick | reg_err_reserved | reg_err_release | reg_pool_occ;
    wire low_error = apb_req_write ? ~low_writable : ~low_readable;

    reg [2:0] decoded_op;
    reg       decoded_error;

    // Map the address to an operation
    always @* begin
        decoded_op = OP_REG;
        decoded_error = 1'b1;
        case (apb_region)
            4'h0: begin
                decoded_error = low_error;
            end
            4'h1: begin
                decoded_error = 1'b0;
                if (apb_req_write && apb_req_addr[2])
                    decoded_op = OP_CFG_COMMIT;
            end
            4'h2: begin
                if (!apb_req_write) begin
                    decoded_op = OP_STATE_READ;
                    decoded_error = 1'b0;
                end
            end
            4'h4: begin
                if (!apb_req_write) begin
                    decoded_op = OP_COUNT_READ;
                    decoded_error = 1'b0;
                end
            end
            default: begin
                decoded_error = 1'b1;
            end
        endcase
    end

    // Latch one request at a time
    // The request is held until it is seen low after being taken, so a slow withdrawal is never taken twice.
    reg       apb_latched;
    reg       apb_hold;
    reg [2:0] apb_op;
    reg       apb_error;

    wire apb_new = apb_req_valid & ~apb_latched & ~apb_hold;

    always @(posedge clk) begin
        if (!reset_n || clear) begin
            apb_latched <= 1'b0;
            apb_hold <= 1'b0;
            apb_op <= OP_REG;
            apb_error <= 1'b0;
            apb_req_taken <= 1'b0;
        end else begin
            apb_req_taken <= 1'b0;
            if (grant_apb) begin
                apb_latched <= 1'b0;
                apb_hold <= 1'b1;
                apb_req_taken <= 1'b1;
            end else if (apb_new) begin
                apb_latched <= 1'b1;
                apb_op <= decoded_op;
                apb_error <= decoded_error;
            end else if (!apb_req_valid) begin
                apb_latched <= 1'b0;
                apb_hold <= 1'b0;
            end
        end
    end

    // Refresh scheduler

    wire       refresh_due;
    wire       refresh_forced;
    wire [8:0] refresh_session;
    wire       idle_slot;

    mcg_refresh u_refresh (
        .clk       (clk),
        .reset_n   (reset_n),
        .idle_slot (idle_slot),
        .granted   (grant_refresh),
        .due       (refresh_due),
        .forced    (refresh_forced),
        .session   (refresh_session)
    );

    // Dispatch arbiter

    reg                  prefer_copy;
    reg  [ENTRY_BITS-1:0] last_copy_entry;
    reg                  last_copy_entry_valid;

    wire cpy_head_valid = cpy_count != 2'd0;
    wire rel_head_valid = rel_count != 2'd0;
    wire cpy_sibling = cpy_slot0[46] & last_copy_entry_valid;

    // A new original needs a free entry, except in the BIST drain where it leaves as a drop
    wire cpy_can_go = cpy_head_valid & (cpy_sibling | table_free_valid | bist_drain);
    wire rel_can_go = rel_head_valid;

    wire refresh_allowed = ~bist_drain & ~bist_mode;
    assign grant_apb = ~grant_sweep & apb_latched & core_ready_reg;
    wire grant_forced = ~grant_sweep & ~grant_apb & refresh_forced & refresh_allowed;
    wire streams_open = ~grant_sweep & ~grant_apb & ~grant_forced & ~bist_mode;

    assign grant_release = streams_open & rel_can_go & (~cpy_can_go | ~prefer_copy);
    assign grant_copy = streams_open & cpy_can_go & (~rel_can_go | prefer_copy);
    assign idle_slot = streams_open & ~rel_can_go & ~cpy_can_go;
    wire grant_due = idle_slot & refresh_due & refresh_allowed;
    assign grant_refresh = grant_forced | grant_due;

    // Allocate or reuse the table entry
    wire forced_drop = grant_copy & ~cpy_sibling & ~table_free_valid;

    assign ds_copy_valid = grant_copy & ~forced_drop;
    assign ds_copy_alloc = grant_copy & ~cpy_sibling & table_free_valid;
    assign ds_copy_entry = cpy_sibling ? last_copy_entry : table_free_entry;
    assign ds_copy_handle = cpy_slot0[20:0];
    assign copy_waiting = cpy_head_valid & ~cpy_sibling & ~table_free_valid;

    // Alternate the streams and remember the copy's entry
    always @(posedge clk) begin
        if (!reset_n || clear) begin
            prefer_copy <= 1'b0;
            last_copy_entry <= {ENTRY_BITS{1'b0}};
            last_copy_entry_valid <= 1'b0;
        end else begin
            if (grant_release)
                prefer_copy <= 1'b1;
            else if (grant_copy)
                prefer_copy <= 1'b0;
            if (grant_copy) begin
                last_copy_entry <= ds_copy_entry;
                last_copy_entry_valid <= ~forced_drop;
            end
        end
    end

    // Drive the dispatch stage
    assign ds_valid = grant_sweep | grant_apb | grant_refresh | grant_release | grant_copy;
    assign ds_sweep = grant_sweep;
    assign ds_sweep_index = sweep_index;

    assign ds_op = ({3{grant_sweep}} & OP_SWEEP)
                 | ({3{grant_apb}} & apb_op)
                 | ({3{grant_refresh}} & OP_REFRESH)
                 | ({3{grant_release}} & OP_RELEASE)
                 | ({3{grant_copy}} & OP_COPY);

    assign ds_session = ({9{grant_copy}} & cpy_slot0[45:37])
                      | ({9{grant_release}} & rel_slot0[45:37])
                      | ({9{grant_refresh}} & refresh_session)
                      | ({9{grant_apb}} & apb_req_addr[11:3]);

    wire [36:0] stream_word = ({37{grant_copy}} & cpy_slot0[36:0]) | ({37{grant_release}} & rel_slot0[36:0]);

    // Open the state banks that any waiting head can read
    // The arbiter's grant settles too late for the state banks' clock gates, so their enables are taken from the
    // registered heads. Every event that the grant can pick this cycle is among them.
    wire apb_reads_state = apb_latched & ((apb_op == OP_CFG_COMMIT) | (apb_op == OP_STATE_READ));
    wire refresh_waiting = refresh_due | refresh_forced;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank_open
            assign ds_bank_open[bank] = (cpy_head_valid & (cpy_slot0[38:37] == bank))
                                      | (rel_head_valid & (rel_slot0[38:37] == bank))
                                      | (apb_reads_state & (apb_req_addr[4:3] == bank))
                                      | (refresh_waiting & (refresh_session[1:0] == bank));
        end
    endgenerate

    // Register the event record
    (* keep *) always @(posedge clk) begin
        if (!reset_n) begin
            rd_valid <= 1'b0;
            rd_op <= OP_COPY;
            rd_session <= 9'd0;
            rd_type <= 2'd0;
            rd_length <= 14'd0;
            rd_handle <= 21'd0;
            rd_entry <= {ENTRY_BITS{1'b0}};
            rd_alloc <= 1'b0;
            rd_forced_drop <= 1'b0;
            rd_now <= 16'd0;
            rd_apb_write <= 1'b0;
            rd_apb_addr <= 14'd0;
            rd_apb_wdata <= 32'd0;
            rd_apb_error <= 1'b0;
        end else begin
            rd_valid <= ds_valid;
            rd_op <= ds_op;
            rd_session <= ds_session;
            rd_type <= stream_word[36:35];
            rd_length <= stream_word[34:21];
            rd_handle <= stream_word[20:0];
            rd_entry <= ds_copy_entry;
            rd_alloc <= ds_copy_alloc;
            rd_forced_drop <= forced_drop;
            rd_now <= now;
            rd_apb_write <= grant_apb & apb_req_write;
            rd_apb_addr <= apb_req_addr;
            rd_apb_wdata <= apb_req_wdata;
            rd_apb_error <= grant_apb & apb_error;
        end
    end

    // Drain for BIST

    reg [7:0] dispatch_history;

    wire streams_empty = ~cpy_in_valid & cpy_macro_idle & ~cpy_head_valid
                       & ~rel_in_valid & rel_macro_idle & ~rel_head_valid;

    // Track events still in the pipeline
    // The drained flag waits for the closed core ready register, because in the drain's first cycle ready and
    // the APB grant are still open and a word or access taken then is not yet in the pipeline.
    (* keep *) always @(posedge clk) begin
        if (!reset_n) begin
            dispatch_history <= 8'd0;
            core_drained <= 1'b0;
            core_clear <= 1'b0;
        end else begin
            dispatch_history <= {dispatch_history[6:0], ds_valid};
            core_drained <= ~core_ready_reg & streams_empty & ~sweep_active & ~ds_valid & ~|dispatch_history & ~counters_busy;
            core_clear <= bist_exit;
        end
    end

endmodule
