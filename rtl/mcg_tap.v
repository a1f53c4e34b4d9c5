// JTAG TAP controller
module mcg_tap (
    input  wire        tck,
    input  wire        trst_n,
    input  wire        jtag_tms,
    input  wire        jtag_tdi,
    output reg         jtag_tdo,
    output wire        tap_scan_mode,
    output wire        tap_bist_request,
    input  wire        bist_done,
    input  wire        bist_active,
    input  wire [11:0] bist_fail
);

    localparam [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam [3:0] RUN_TEST_IDLE = 4'hC;
    localparam [3:0] SELECT_DR = 4'h7;
    localparam [3:0] CAPTURE_DR = 4'h6;
    localparam [3:0] SHIFT_DR = 4'h2;
    localparam [3:0] EXIT1_DR = 4'h1;
    localparam [3:0] PAUSE_DR = 4'h3;
    localparam [3:0] EXIT2_DR = 4'h0;
    localparam [3:0] UPDATE_DR = 4'h5;
    localparam [3:0] SELECT_IR = 4'h4;
    localparam [3:0] CAPTURE_IR = 4'hE;
    localparam [3:0] SHIFT_IR = 4'hA;
    localparam [3:0] EXIT1_IR = 4'h9;
    localparam [3:0] PAUSE_IR = 4'hB;
    localparam [3:0] EXIT2_IR = 4'h8;
    localparam [3:0] UPDATE_IR = 4'hD;

    localparam [3:0] IDCODE = 4'b0001;
    localparam [3:0] TEST_CTRL = 4'b0010;
    localparam [3:0] BIST_STATUS = 4'b0011;

    localparam [31:0] IDCODE_VALUE = 32'h3534D001;

    reg  [3:0]  state;
    reg  [3:0]  next_state;
    reg  [3:0]  instruction;
    reg  [3:0]  ir_shift;
    reg  [3:0]  ir_shift_next;
    reg  [31:0] dr_shift;
    reg  [31:0] dr_shift_next;
    reg  [31:0] dr_capture;
    reg  [31:0] dr_shifted;
    reg  [1:0]  test_control;
    reg         bist_request;
    wire        done_seen;
    wire        active_seen;
    reg         done_sample;
    reg  [11:0] fail_sample;

    // Follow TMS through the 16 states
    always @* begin
        case (state)
            TEST_LOGIC_RESET: next_state = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE: next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR: next_state = jtag_tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR: next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR: next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR: next_state = jtag_tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR: next_state = jtag_tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR: next_state = jtag_tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR: next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR: next_state = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR: next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR: next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR: next_state = jtag_tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR: next_state = jtag_tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR: next_state = jtag_tms ? UPDATE_IR : SHIFT_IR;
            default: next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= next_state;
        end
    end

    // Shift the instruction register
    always @* begin
        if (state == CAPTURE_IR) begin
            ir_shift_next = 4'b0001;
        end else if (state == SHIFT_IR) begin
            ir_shift_next = {jtag_tdi, ir_shift[3:1]};
        end else begin
            ir_shift_next = ir_shift;
        end
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift <= 4'b0001;
            instruction <= IDCODE;
        end else begin
            ir_shift <= ir_shift_next;
            if (state == TEST_LOGIC_RESET) begin
                instruction <= IDCODE;
            end else if (state == UPDATE_IR) begin
                instruction <= ir_shift;
            end
        end
    end

    // Select the data register
    always @* begin
        case (instruction)
            IDCODE: dr_capture = IDCODE_VALUE;
            TEST_CTRL: dr_capture = {30'd0, test_control};
            BIST_STATUS: dr_capture = {18'd0, fail_sample, active_seen, done_sample};
            default: dr_capture = 32'd0;
        endcase
    end

    always @* begin
        case (instruction)
            IDCODE: dr_shifted = {jtag_tdi, dr_shift[31:1]};
            TEST_CTRL: dr_shifted = {30'd0, jtag_tdi, dr_shift[1]};
            BIST_STATUS: dr_shifted = {18'd0, jtag_tdi, dr_shift[13:1]};
            default: dr_shifted = {31'd0, jtag_tdi};
        endcase
    end

    always @* begin
        if (state == CAPTURE_DR) begin
            dr_shift_next = dr_capture;
        end else if (state == SHIFT_DR) begin
            dr_shift_next = dr_shifted;
        end else begin
            dr_shift_next = dr_shift;
        end
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr_shift <= 32'd0;
        end else begin
            dr_shift <= dr_shift_next;
        end
    end

    // Update the test control register
    // The BIST request has a register of its own, loaded with the request bit only while the scan-mode bit is
    // 0, so a request written with scan_mode never reaches the BIST controller, and no edge of TEST_CTRL can
    // glitch it.
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            test_control <= 2'b00;
            bist_request <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            test_control <= 2'b00;
            bist_request <= 1'b0;
        end else if ((state == UPDATE_DR) && (instruction == TEST_CTRL)) begin
            test_control <= dr_shift[1:0];
            bist_request <= dr_shift[0] & ~dr_shift[1];
        end
    end

    assign tap_bist_request = bist_request;
    assign tap_scan_mode = test_control[1];

    // Launch TDO on the rising edge with the bit that the next shift state presents
    // The chip-level TAP logic moves it to the falling edge at the pin.
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            jtag_tdo <= 1'b0;
        end else if (next_state == SHIFT_DR) begin
            jtag_tdo <= dr_shift_next[0];
        end else if (next_state == SHIFT_IR) begin
            jtag_tdo <= ir_shift_next[0];
        end else begin
            jtag_tdo <= 1'b0;
        end
    end

    // Bring BIST status into tck through synchronizers that trst_n clears at once, tck running or not,
    // so that no power-up value can look like a rise of done
    cell_sync_clear u_done_sync (
        .clk     (tck),
        .clear_n (trst_n),
        .d       (bist_done),
        .q       (done_seen)
    );

    cell_sync_clear u_active_sync (
        .clk     (tck),
        .clear_n (trst_n),
        .d       (bist_active),
        .q       (active_seen)
    );

    // Sample the fail bits once as done rises, when they have long settled. BIST_STATUS shows done_sample, which
    // is loaded in the same edge as fail_sample, so every capture that shows done carries that run's fail bits.
    // Both registers hold in Test-Logic-Reset, so that trst_n releases them while their next state equals
    // the reset value, however done_seen stands.
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            done_sample <= 1'b0;
            fail_sample <= 12'd0;
        end else if (state != TEST_LOGIC_RESET) begin
            done_sample <= done_seen;
            if (done_seen && !done_sample) begin
                fail_sample <= bist_fail;
            end
        end
    end

endmodule
