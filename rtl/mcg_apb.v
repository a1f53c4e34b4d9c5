// APB slave and core crossing
module mcg_apb (
    input  wire        pclk,
    input  wire        apb_reset_n,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [15:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output wire        apb_pready,
    output reg         apb_pslverr,
    output wire        apb_irq,
    input  wire        clk,
    input  wire        core_reset_n,
    output wire        apb_req_valid,
    output reg         apb_req_write,
    output reg  [15:2] apb_req_addr,
    output reg  [31:0] apb_req_wdata,
    input  wire        apb_req_taken,
    input  wire        apb_rsp_valid,
    input  wire [31:0] apb_rsp_rdata,
    input  wire        apb_rsp_error,
    input  wire        core_ready,
    input  wire        irq_level,
    input  wire        scan_en
);

    localparam [1:0] BUS_IDLE = 2'd0;
    localparam [1:0] BUS_HOLD = 2'd1;
    localparam [1:0] BUS_WAIT = 2'd2;
    localparam [1:0] BUS_DONE = 2'd3;

    // pclk side
    reg  [1:0]  bus_state;
    reg         pready_reg;
    reg         request;
    reg         hold_write;
    reg  [15:2] hold_addr;
    reg  [31:0] hold_wdata;
    wire        start;
    wire        launch;
    wire        handshake_open;
    wire        response_take;
    wire        abort;
    wire        refuse_now;
    wire        prdata_load;
    wire        hold_clk;
    wire        prdata_clk;
    wire        acknowledge_seen;
    wire        core_ready_seen;
    wire        core_running_seen;
    wire        core_ready_level;
    wire        core_running_level;
    wire        core_open;

    // clk side
    wire        request_seen;
    reg         core_started;
    reg         request_open;
    reg         request_valid;
    reg         request_busy;
    reg         acknowledge;
    reg         response_error;
    reg  [31:0] response_data;
    wire        request_load;
    wire        refuse;
    wire        response_load;
    wire        request_clk;
    wire        response_clk;

    // Bring core status into pclk
    // These synchronizers are not reset by presetn, so an open handshake is still seen after it. The running
    // level stays low from a core reset until the sweep after it ends, so pclk sees every core reset, however
    // short.
    assign core_ready_level = core_ready & core_reset_n;
    assign core_running_level = core_started & core_reset_n;

    cell_sync u_core_ready_sync (
        .clk     (pclk),
        .reset_n (1'b1),
        .d       (core_ready_level),
        .q       (core_ready_seen)
    );

    cell_sync u_core_reset_sync (
        .clk     (pclk),
        .reset_n (1'b1),
        .d       (core_running_level),
        .q       (core_running_seen)
    );

    cell_sync u_acknowledge_sync (
        .clk     (pclk),
        .reset_n (1'b1),
        .d       (acknowledge),
        .q       (acknowledge_seen)
    );

    cell_sync u_irq_sync (
        .clk     (pclk),
        .reset_n (apb_reset_n),
        .d       (irq_level),
        .q       (apb_irq)
    );

    // Decode the bus phase
    // An access phase seen with pready low in idle is one whose setup came while the slave was in reset.
    assign start = apb_psel & (~apb_penable | ~apb_pready);
    assign core_open = core_ready_seen & core_running_seen;
    assign handshake_open = request | acknowledge_seen;
    assign launch = core_open & ~handshake_open & (((bus_state == BUS_IDLE) & start) | (bus_state == BUS_HOLD));
    assign response_take = (bus_state == BUS_WAIT) & request & acknowledge_seen;
    assign abort = (bus_state == BUS_WAIT) & ~core_running_seen;
    assign refuse_now = ((bus_state == BUS_IDLE) & start & ~core_open) | ((bus_state == BUS_HOLD) & ~core_open);

    // Gate ready with the APB reset, which asserts as soon as presetn falls (its synchronizer clears at once),
    // so no transfer completes at a pclk edge at which the slave is in reset
    assign apb_pready = pready_reg & apb_reset_n;

    // Run the bus state machine
    always @(posedge pclk) begin
        if (!apb_reset_n) begin
            bus_state <= BUS_IDLE;
            pready_reg <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            case (bus_state)
                BUS_IDLE: begin
                    if (start && !core_open) begin
                        pready_reg <= 1'b1;
                        apb_pslverr <= 1'b1;
                        bus_state <= BUS_DONE;
                    end else if (start && handshake_open) begin
                        pready_reg <= 1'b0;
                        bus_state <= BUS_HOLD;
                    end else if (start) begin
                        pready_reg <= 1'b0;
                        bus_state <= BUS_WAIT;
                    end else begin
                        pready_reg <= 1'b1;
                    end
                end
                BUS_HOLD: begin
                    if (!core_open) begin
                        pready_reg <= 1'b1;
                        apb_pslverr <= 1'b1;
                        bus_state <= BUS_DONE;
                    end else if (!handshake_open) begin
                        bus_state <= BUS_WAIT;
                    end
                end
                BUS_WAIT: begin
                    if (abort) begin
                        pready_reg <= 1'b1;
                        apb_pslverr <= 1'b1;
                        bus_state <= BUS_DONE;
                    end else if (response_take) begin
                        pready_reg <= 1'b1;
                        apb_pslverr <= response_error;
                        bus_state <= BUS_DONE;
                    end
                end
                default: begin
                    apb_pslverr <= 1'b0;
                    bus_state <= BUS_IDLE;
                end
            endcase
        end
    end

    // Run the request side of the handshake
    // presetn leaves the request alone, so an access already passed to the core finishes there.
    // A core reset drops it, because the core side has forgotten it.
    always @(posedge pclk) begin
        if (!core_running_seen) begin
            request <= 1'b0;
        end else if (launch) begin
            request <= 1'b1;
        end else if (request && acknowledge_seen) begin
            request <= 1'b0;
        end
    end

    // Hold the request for the core
    cell_clock_gate u_hold_gate (
        .clk         (pclk),
        .enable      (launch),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_write <= apb_pwrite;
        hold_addr <= apb_paddr[15:2];
        hold_wdata <= apb_pwdata;
    end

    // Take the read data from the core
    assign prdata_load = response_take | abort | refuse_now | ~apb_reset_n;

    cell_clock_gate u_prdata_gate (
        .clk         (pclk),
        .enable      (prdata_load),
        .test_enable (scan_en),
        .gated_clk   (prdata_clk)
    );

    always @(posedge prdata_clk) begin
        if (!apb_reset_n || abort || refuse_now) begin
            apb_prdata <= 32'd0;
        end else begin
            apb_prdata <= response_data;
        end
    end

    // Bring the request into clk
    // The synchronizer runs through a core reset, so the clk side sees a request left open from before it.
    cell_sync u_request_sync (
        .clk     (clk),
        .reset_n (1'b1),
        .d       (request),
        .q       (request_seen)
    );

    // Mark the core started once its sweep has ended, and hold off requests after a core reset
    // After a core reset the clk side takes no request until it has seen the request low. pclk may still take
    // the response of a handshake that the reset cut short, so it must not be reloaded until then.
    always @(posedge clk) begin
        if (!core_reset_n) begin
            core_started <= 1'b0;
            request_open <= 1'b0;
        end else begin
            if (core_ready) begin
                core_started <= 1'b1;
            end
            if (!request_seen) begin
                request_open <= 1'b1;
            end
        end
    end

    // Refuse a request that the core can't take, without passing it on
    assign request_load = request_open & request_seen & ~request_valid & ~request_busy & ~acknowledge;
    assign refuse = ~core_ready & ((request_load) | (request_valid & ~apb_req_taken));
    assign response_load = refuse | (request_busy & apb_rsp_valid);

    always @(posedge clk) begin
        if (!core_reset_n) begin
            request_valid <= 1'b0;
            request_busy <= 1'b0;
            acknowledge <= 1'b0;
        end else if (request_load) begin
            request_valid <= core_ready;
            acknowledge <= ~core_ready;
        end else if (request_valid && apb_req_taken) begin
            request_valid <= 1'b0;
            request_busy <= 1'b1;
        end else if (request_valid && !core_ready) begin
            request_valid <= 1'b0;
            acknowledge <= 1'b1;
        end else if (request_busy && apb_rsp_valid) begin
            request_busy <= 1'b0;
            acknowledge <= 1'b1;
        end else if (acknowledge && !request_seen) begin
            acknowledge <= 1'b0;
        end
    end

    assign apb_req_valid = request_valid;

    // Hold the request in clk
    cell_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (request_load),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        apb_req_write <= hold_write;
        apb_req_addr <= hold_addr;
        apb_req_wdata <= hold_wdata;
    end

    // Hold the response for pclk
    cell_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (response_load),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk) begin
        if (refuse) begin
            response_error <= 1'b1;
            response_data <= 32'd0;
        end else begin
            response_error <= apb_rsp_error;
            response_data <= apb_rsp_rdata;
        end
    end

endmodule
