// Memory BIST controller
module mcg_mbist (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_mode,
    input  wire        tap_bist_request,
    input  wire        core_drained,
    output wire        bist_drain,
    output wire        bist_mode,
    output reg         bist_exit,
    output reg         bist_done,
    output reg         bist_read,
    output reg         bist_write,
    output reg  [7:0]  bist_addr,
    output reg         bist_value,
    output reg         bist_check,
    output reg         bist_clear
);

    localparam [1:0] MODE_IDLE = 2'd0;
    localparam [1:0] MODE_DRAIN = 2'd1;
    localparam [1:0] MODE_RUN = 2'd2;
    localparam [1:0] MODE_DONE = 2'd3;

    localparam [2:0] LAST_ELEMENT = 3'd5;
    localparam [2:0] FLUSH_CYCLES = 3'd5;

    wire       request;
    reg  [1:0] mode;
    reg        bist_mode_flop;
    reg        running;
    reg        starting;
    reg  [2:0] element;
    reg  [7:0] address;
    reg        phase;
    reg  [2:0] flush;
    wire       descending;
    wire       two_operations;
    wire       last_address;
    wire       last_operation;
    wire       next_descending;
    wire       sequence_end;
    wire       operation_read;
    wire       operation_write;
    wire       operation_value;
    reg        issue_read;
    reg        issue_write;
    reg  [7:0] issue_addr;
    reg        issue_value;
    reg        issue_check;
    reg        issue_clear;

    cell_sync u_request_sync (
        .clk     (clk),
        .reset_n (reset_n),
        .d       (tap_bist_request),
        .q       (request)
    );

    // Step through the modes
    always @(posedge clk) begin
        if (!reset_n) begin
            mode <= MODE_IDLE;
            bist_mode_flop <= 1'b0;
            bist_exit <= 1'b0;
        end else begin
            bist_exit <= 1'b0;
            case (mode)
                MODE_IDLE: begin
                    if (request) begin
                        mode <= MODE_DRAIN;
                    end
                end
                MODE_DRAIN: begin
                    if (!request) begin
                        mode <= MODE_IDLE;
                    end else if (core_drained) begin
                        mode <= MODE_RUN;
                        bist_mode_flop <= 1'b1;
                    end
                end
                MODE_RUN: begin
                    if (!request) begin
                        mode <= MODE_IDLE;
                        bist_mode_flop <= 1'b0;
                        bist_exit <= 1'b1;
                    end else if (!running && (flush == FLUSH_CYCLES)) begin
                        mode <= MODE_DONE;
                    end
                end
                default: begin
                    if (!request) begin
                        mode <= MODE_IDLE;
                        bist_mode_flop <= 1'b0;
                        bist_exit <= 1'b1;
                    end
                end
            endcase
        end
    end

    // Hold the macros functional during scan, because a shifted pattern can set the flop
    assign bist_mode = bist_mode_flop & ~scan_mode;
    assign bist_drain = (mode != MODE_IDLE);

    // Decode the March C- element
    assign descending = (element == 3'd3) || (element == 3'd4);
    assign next_descending = (element == 3'd2) || (element == 3'd3);
    assign two_operations = (element != 3'd0) && (element != LAST_ELEMENT);
    assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
    assign last_operation = !two_operations || phase;
    assign sequence_end = (element == LAST_ELEMENT) && last_address && last_operation;

    // Walk elements, addresses and operations
    always @(posedge clk) begin
        if (!reset_n) begin
            running <= 1'b0;
            starting <= 1'b0;
            element <= 3'd0;
            address <= 8'd0;
            phase <= 1'b0;
            flush <= 3'd0;
        end else if ((mode == MODE_DRAIN) && request && core_drained) begin
            running <= 1'b1;
            starting <= 1'b1;
            element <= 3'd0;
            address <= 8'd0;
            phase <= 1'b0;
            flush <= 3'd0;
        end else if ((mode != MODE_RUN) || !request) begin
            running <= 1'b0;
            starting <= 1'b0;
        end else if (running) begin
            starting <= 1'b0;
            if (!last_operation) begin
                phase <= 1'b1;
            end else begin
                phase <= 1'b0;
                if (sequence_end) begin
                    running <= 1'b0;
                end else if (last_address) begin
                    element <= element + 3'd1;
                    address <= next_descending ? 8'd255 : 8'd0;
                end else if (descending) begin
                    address <= address - 8'd1;
                end else begin
                    address <= address + 8'd1;
                end
            end
        end else if (flush != FLUSH_CYCLES) begin
            flush <= flush + 3'd1;
        end
    end

    // Form this cycle's operation
    assign operation_read = running && (two_operations ? !phase : (element == LAST_ELEMENT));
    assign operation_write = running && (two_operations ? phase : (element == 3'd0));
    assign operation_value = phase ? ((element == 3'd1) || (element == 3'd3)) : ((element == 3'd2) || (element == 3'd4));

    // Register the operation at the sequencer
    always @(posedge clk) begin
        if (!reset_n) begin
            issue_read <= 1'b0;
            issue_write <= 1'b0;
            issue_check <= 1'b0;
            issue_clear <= 1'b0;
        end else begin
            issue_read <= operation_read;
            issue_write <= operation_write;
            issue_check <= operation_read;
            issue_clear <= starting;
        end
    end

    always @(posedge clk) begin
        issue_addr <= address;
        issue_value <= operation_value;
    end

    // Register the broadcast once more, placed between the sequencer and the far banks
    always @(posedge clk) begin
        if (!reset_n) begin
            bist_read <= 1'b0;
            bist_write <= 1'b0;
            bist_check <= 1'b0;
            bist_clear <= 1'b0;
        end else begin
            bist_read <= issue_read;
            bist_write <= issue_write;
            bist_check <= issue_check;
            bist_clear <= issue_clear;
        end
    end

    always @(posedge clk) begin
        bist_addr <= issue_addr;
        bist_value <= issue_value;
    end

    // Report done once the last compare has settled
    always @(posedge clk) begin
        if (!reset_n) begin
            bist_done <= 1'b0;
        end else if (mode == MODE_IDLE) begin
            bist_done <= 1'b0;
        end else if ((mode == MODE_RUN) && request && !running && (flush == FLUSH_CYCLES)) begin
            bist_done <= 1'b1;
        end
    end

endmodule
