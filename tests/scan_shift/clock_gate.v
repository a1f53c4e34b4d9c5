// Clock gate cell models
// Liberty describes the clock gates by a state table, which the Liberty reader leaves out, so they are written here.
// The latch is open while CLK is low and holds ENA or SE for the high phase.

module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg state;

    always @* begin
        if (!CLK) state = ENA | SE;
    end

    assign GCLK = CLK & state;
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg state;

    always @* begin
        if (!CLK) state = ENA | SE;
    end

    assign GCLK = CLK & state;
endmodule

module ICGx1_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg state;

    always @* begin
        if (!CLK) state = ENA | SE;
    end

    assign GCLK = CLK & state;
endmodule

module ICGx5_ASAP7_75t_L (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg state;

    always @* begin
        if (!CLK) state = ENA | SE;
    end

    assign GCLK = CLK & state;
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg state;

    always @* begin
        if (!CLK) state = ENA | SE;
    end

    assign GCLK = CLK & state;
endmodule

module ICGx5_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg state;

    always @* begin
        if (!CLK) state = ENA | SE;
    end

    assign GCLK = CLK & state;
endmodule
