// Per-session byte counters

module mcg_counters (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        test_enable,
    input  wire        bist_mode,

    // Sweep at the dispatch stage
    input  wire        ds_sweep,
    input  wire [6:0]  ds_sweep_index,

    // Counter events after AC
    input  wire        cnt_valid,
    input  wire [8:0]  cnt_session,
    input  wire        cnt_dropped,
    input  wire [13:0] cnt_bytes,
    input  wire        cnt_read,
    input  wire        cnt_read_drop,

    output reg         counter_saturated,
    output wire        counters_busy,

    // APB response for counter reads
    output reg         apb_rsp_valid,
    output reg  [31:0] apb_rsp_rdata,

    // BIST broadcast
    input  wire        bist_read,
    input  wire        bist_write,
    input  wire [7:0]  bist_addr,
    input  wire        bist_value,
    input  wire        bist_check,
    input  wire        bist_clear,
    output wire [3:0]  bist_fail
);

    // Add with a parallel-prefix carry network
    function [32:0] prefix_sum;
        input [31:0] left;
        input [31:0] right;
        input        carry_in;
        reg   [31:0] propagate_bits;
        reg   [31:0] group_generate;
        reg   [31:0] group_propagate;
        integer      span;
        integer      bit_index;
        begin
            propagate_bits = left ^ right;
            group_generate = left & right;
            group_propagate = propagate_bits;
            group_generate[0] = group_generate[0] | (propagate_bits[0] & carry_in);
            for (span = 1; span < 32; span = span * 2) begin
                for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
                    if ((bit_index & span) != 0) begin
                        group_generate[bit_index] = group_generate[bit_index] | (group_propagate[bit_index] & group_generate[(bit_index & ~(2 * span - 1)) + span - 1]);
                        group_propagate[bit_index] = group_propagate[bit_index] & group_propagate[(bit_index & ~(2 * span - 1)) + span - 1];
                    end
                end
            end
            prefix_sum = {group_generate[31], propagate_bits ^ {group_generate[30:0], carry_in}};
        end
    endfunction

    // Stage registers, read in A, update in C, write back in D
    reg        b_valid;
    reg [8:0]  b_session;
    reg        b_dropped;
    reg [13:0] b_bytes;
    reg        b_read;
    reg        b_read_drop;
    reg [2:0]  b_match;

    reg        c_valid;
    reg [8:0]  c_session;
    reg        c_dropped;
    reg [13:0] c_bytes;
    reg        c_read;
    reg        c_read_drop;
    reg [2:0]  c_take_ahead;
    reg [3:0]  c_take_bank;

    reg        d_valid;
    reg [8:0]  d_session;
    reg [63:0] d_word;
    reg [63:0] e_word;
    reg [63:0] f_word;

    reg [31:0] held_dropped;

    // Compare with the events ahead
    // Bit 0 is the event one ahead (written back while this one is in C), bit 2 the event three ahead,
    // whose write meets this read. That read is suppressed, because read and write of one address in
    // one cycle is undefined.
    wire [2:0] a_match;

    assign a_match[0] = b_valid && b_session == cnt_session;
    assign a_match[1] = c_valid && c_session == cnt_session;
    assign a_match[2] = d_valid && d_session == cnt_session;

    // Read and write the banks
    wire [63:0] bank0_word;
    wire [63:0] bank1_word;
    wire [63:0] bank2_word;
    wire [63:0] bank3_word;
    wire        sweep_write = ds_sweep;
    wire [6:0]  write_address = sweep_write ? ds_sweep_index : d_session[8:2];
    wire [63:0] write_word = sweep_write ? 64'd0 : d_word;
    wire [3:0]  read_enable;
    wire [3:0]  write_enable;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            assign read_enable[bank] = cnt_valid && cnt_session[1:0] == bank && !a_match[2];
            assign write_enable[bank] = sweep_write || (d_valid && d_session[1:0] == bank);
        end
    endgenerate

    mem_rf_128x64 u_count0 (
        .clk        (clk),
        .test_enable (test_enable),
        .bist_mode  (bist_mode),
        .rd_gate    (read_enable[0]),
        .wr_gate    (write_enable[0]),
        .rd_en      (read_enable[0]),
        .rd_addr    (cnt_session[8:2]),
        .rd_data    (bank0_word),
        .wr_en      (write_enable[0]),
        .wr_addr    (write_address),
        .wr_data    (write_word),
        .bist_read  (bist_read),
        .bist_write (bist_write),
        .bist_addr  (bist_addr),
        .bist_value (bist_value),
        .bist_check (bist_check),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[0])
    );

    mem_rf_128x64 u_count1 (
        .clk        (clk),
        .test_enable (test_enable),
        .bist_mode  (bist_mode),
        .rd_gate    (read_enable[1]),
        .wr_gate    (write_enable[1]),
        .rd_en      (read_enable[1]),
        .rd_addr    (cnt_session[8:2]),
        .rd_data    (bank1_word),
        .wr_en      (write_enable[1]),
        .wr_addr    (write_address),
        .wr_data    (write_word),
        .bist_read  (bist_read),
        .bist_write (bist_write),
        .bist_addr  (bist_addr),
        .bist_value (bist_value),
        .bist_check (bist_check),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[1])
    );

    mem_rf_128x64 u_count2 (
        .clk        (clk),
        .test_enable (test_enable),
        .bist_mode  (bist_mode),
        .rd_gate    (read_enable[2]),
        .wr_gate    (write_enable[2]),
        .rd_en      (read_enable[2]),
        .rd_addr    (cnt_session[8:2]),
        .rd_data    (bank2_word),
        .wr_en      (write_enable[2]),
        .wr_addr    (write_address),
        .wr_data    (write_word),
        .bist_read  (bist_read),
        .bist_write (bist_write),
        .bist_addr  (bist_addr),
        .bist_value (bist_value),
        .bist_check (bist_check),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[2])
    );

    mem_rf_128x64 u_count3 (
        .clk        (clk),
        .test_enable (test_enable),
        .bist_mode  (bist_mode),
        .rd_gate    (read_enable[3]),
        .wr_gate    (write_enable[3]),
        .rd_en      (read_enable[3]),
        .rd_addr    (cnt_session[8:2]),
        .rd_data    (bank3_word),
        .wr_en      (write_enable[3]),
        .wr_addr    (write_address),
        .wr_data    (write_word),
        .bist_read  (bist_read),
        .bist_write (bist_write),
        .bist_addr  (bist_addr),
        .bist_value (bist_value),
        .bist_check (bist_check),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[3])
    );

    // Decide the source of the current word one stage early
    // The selects are registered one-hot, so that C starts with an AND-OR rather than a priority chain
    // and a bank select that fan out across the four banks.
    wire [2:0] b_take_ahead;
    wire [3:0] b_take_bank;

    assign b_take_ahead[0] = b_match[0];
    assign b_take_ahead[1] = b_match[1] & ~b_match[0];
    assign b_take_ahead[2] = b_match[2] & ~b_match[1] & ~b_match[0];
    assign b_take_bank[0] = ~|b_match & (b_session[1:0] == 2'd0);
    assign b_take_bank[1] = ~|b_match & (b_session[1:0] == 2'd1);
    assign b_take_bank[2] = ~|b_match & (b_session[1:0] == 2'd2);
    assign b_take_bank[3] = ~|b_match & (b_session[1:0] == 2'd3);

    always @(posedge clk) begin
        c_take_ahead <= b_take_ahead;
        c_take_bank <= b_take_bank;
    end

    // Select the current word
    wire [63:0] current_word = ({64{c_take_ahead[0]}} & d_word)
                             | ({64{c_take_ahead[1]}} & e_word)
                             | ({64{c_take_ahead[2]}} & f_word)
                             | ({64{c_take_bank[0]}} & bank0_word)
                             | ({64{c_take_bank[1]}} & bank1_word)
                             | ({64{c_take_bank[2]}} & bank2_word)
                             | ({64{c_take_bank[3]}} & bank3_word);

    wire [31:0] admitted = current_word[31:0];
    wire [31:0] dropped = current_word[63:32];

    // Add with saturation
    wire [31:0] addend = c_dropped ? dropped : admitted;
    wire [32:0] sum = prefix_sum(addend, {18'd0, c_bytes}, 1'b0);
    wire        saturate = sum[32];
    wire [31:0] bounded = saturate ? 32'hFFFF_FFFF : sum[31:0];

    reg [63:0] next_word;

    always @* begin
        if (c_read && !c_read_drop)
            next_word = 64'd0;
        else if (c_read)
            next_word = current_word;
        else if (c_dropped)
            next_word = {bounded, admitted};
        else
            next_word = {dropped, bounded};
    end

    // Advance the pipeline
    always @(posedge clk) begin
        if (!reset_n) begin
            b_valid <= 1'b0;
            b_session <= 9'd0;
            b_dropped <= 1'b0;
            b_bytes <= 14'd0;
            b_read <= 1'b0;
            b_read_drop <= 1'b0;
            b_match <= 3'd0;
            c_valid <= 1'b0;
            c_session <= 9'd0;
            c_dropped <= 1'b0;
            c_bytes <= 14'd0;
            c_read <= 1'b0;
            c_read_drop <= 1'b0;
            d_valid <= 1'b0;
            d_session <= 9'd0;
            d_word <= 64'd0;
            e_word <= 64'd0;
            f_word <= 64'd0;
        end else begin
            b_valid <= cnt_valid;
            b_session <= cnt_session;
            b_dropped <= cnt_dropped;
            b_bytes <= cnt_bytes;
            b_read <= cnt_read;
            b_read_drop <= cnt_read_drop;
            b_match <= a_match & {3{cnt_valid}};
            c_valid <= b_valid;
            c_session <= b_session;
            c_dropped <= b_dropped;
            c_bytes <= b_bytes;
            c_read <= b_read;
            c_read_drop <= b_read_drop;
            d_valid <= c_valid;
            d_session <= c_session;
            d_word <= next_word;
            e_word <= d_word;
            f_word <= e_word;
        end
    end

    // Hold the dropped bytes of a counter read
    wire hold_load = c_valid & c_read & ~c_read_drop;
    wire hold_clk;

    cell_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold_load | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        if (!reset_n)
            held_dropped <= 32'd0;
        else
            held_dropped <= dropped;
    end

    // Respond to the read and flag saturation
    always @(posedge clk) begin
        if (!reset_n) begin
            apb_rsp_valid <= 1'b0;
            apb_rsp_rdata <= 32'd0;
            counter_saturated <= 1'b0;
        end else begin
            apb_rsp_valid <= c_valid & c_read;
            if (c_valid && c_read)
                apb_rsp_rdata <= c_read_drop ? held_dropped : admitted;
            else
                apb_rsp_rdata <= 32'd0;
            counter_saturated <= c_valid & ~c_read & saturate;
        end
    end

    assign counters_busy = cnt_valid | b_valid | c_valid | d_valid;

endmodule
