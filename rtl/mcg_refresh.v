// Refresh scheduler

module mcg_refresh #(
    parameter PERIOD_LOG2 = 15
) (
    input  wire       clk,
    input  wire       reset_n,
    input  wire       idle_slot,
    input  wire       granted,
    output wire       due,
    output wire       forced,
    output reg  [8:0] session
);

    reg [PERIOD_LOG2-1:0] phase;
    reg [1:0]             pending;

    wire boundary = &phase;

    // The arbiter alone decides which slot is idle, so idle_slot is not used here.
    // verilator lint_off UNUSEDSIGNAL
    wire unused_idle_slot = idle_slot;
    // verilator lint_on UNUSEDSIGNAL

    // Count cycles of the period
    always @(posedge clk) begin
        if (!reset_n)
            phase <= {PERIOD_LOG2{1'b0}};
        else
            phase <= phase + 1'b1;
    end

    // Count refreshes owed
    // A refresh still pending at a boundary has waited a whole period, so the count reaches 2 and the
    // older one is forced while the new one is due. The count saturates at 3 only when dispatch has
    // been stopped for more than two periods (BIST mode with a short period).
    always @(posedge clk) begin
        if (!reset_n)
            pending <= 2'd0;
        else if (boundary && !granted && pending != 2'd3)
            pending <= pending + 1'b1;
        else if (granted && !boundary && pending != 2'd0)
            pending <= pending - 1'b1;
    end

    assign due = pending != 2'd0;
    assign forced = pending[1];

    // Walk the sessions
    always @(posedge clk) begin
        if (!reset_n)
            session <= 9'd0;
        else if (granted && due)
            session <= session + 1'b1;
    end

endmodule
