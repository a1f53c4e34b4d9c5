// In-flight table and sub-pool accounting
module mcg_account #(
    parameter INFLIGHT_DEPTH = 64
) (
    input  wire                              clk,
    input  wire                              reset_n,
    input  wire                              test_enable,
    input  wire                              core_clear,

    // Entry allocation
    input  wire                              ds_copy_valid,
    input  wire                              ds_copy_alloc,
    input  wire [$clog2(INFLIGHT_DEPTH)-1:0] ds_copy_entry,
    input  wire [20:0]                       ds_copy_handle,
    input  wire                              copy_waiting,
    output reg                               table_free_valid,
    output reg  [$clog2(INFLIGHT_DEPTH)-1:0] table_free_entry,
    output reg                               table_full,

    // Event record
    input  wire                              rd_valid,
    input  wire [2:0]                        rd_op,
    input  wire [8:0]                        rd_session,
    input  wire [1:0]                        rd_type,
    input  wire [13:0]                       rd_length,
    input  wire [20:0]                       rd_handle,
    input  wire [$clog2(INFLIGHT_DEPTH)-1:0] rd_entry,
    input  wire                              rd_alloc,
    input  wire                              rd_forced_drop,
    input  wire [15:0]                       rd_now,
    input  wire                              rd_apb_write,
    input  wire [15:2]                       rd_apb_addr,
    input  wire [31:0]                       rd_apb_wdata,
    input  wire                              rd_apb_error,

    // Session configuration
    input  wire [63:0]                       p1_cfg,

    // Meter
    input  wire [13:0]                       p2_charge,
    input  wire                              p2_truncated,
    output reg                               p2_release_hit,
    output wire                              up_pool_ok,
    input  wire                              up_admit,
    input  wire [23:0]                       ac_tokens,
    input  wire [23:0]                       ac_occupancy,

    // Counters
    input  wire                              counter_saturated,
    output reg                               cnt_valid,
    output reg  [8:0]                        cnt_session,
    output reg                               cnt_dropped,
    output reg  [13:0]                       cnt_bytes,
    output reg                               cnt_read,
    output reg                               cnt_read_drop,

    // Verdicts
    output reg                               bm_valid,
    output reg  [1:0]                        bm_kind,
    output reg  [8:0]                        bm_session,
    output reg  [1:0]                        bm_type,
    output reg  [13:0]                       bm_length,
    output reg  [20:0]                       bm_handle,

    // Register responses
    output reg                               apb_rsp_valid,
    output reg  [31:0]                       apb_rsp_rdata,
    output reg                               apb_rsp_error,
    output reg                               irq_level
);

    localparam ENTRY_BITS = $clog2(INFLIGHT_DEPTH);
    localparam SLOTS = 1 << ENTRY_BITS;

    localparam [2:0] OP_COPY       = 3'd0;
    localparam [2:0] OP_RELEASE    = 3'd1;
    localparam [2:0] OP_COMMIT     = 3'd3;
    localparam [2:0] OP_STATE_READ = 3'd4;
    localparam [2:0] OP_COUNT_READ = 3'd5;
    localparam [2:0] OP_REGISTER   = 3'd6;

    localparam [13:0] WORD_ID           = 14'h0000;
    localparam [13:0] WORD_STATUS       = 14'h0002;
    localparam [13:0] WORD_IRQ_STATUS   = 14'h0003;
    localparam [13:0] WORD_IRQ_ENABLE   = 14'h0004;
    localparam [13:0] WORD_TICK         = 14'h0005;
    localparam [13:0] WORD_ERR_RESERVED = 14'h0008;
    localparam [13:0] WORD_ERR_RELEASE  = 14'h0009;
    localparam [9:0]  BLOCK_POOL_LIMIT  = 10'h004;
    localparam [9:0]  BLOCK_POOL_OCC    = 10'h005;
    localparam [3:0]  REGION_CFG        = 4'h1;

    localparam [31:0] DEPTH_WORD = INFLIGHT_DEPTH;
    localparam [31:0] ID_VALUE = {8'h4D, 8'h04, 8'h00, DEPTH_WORD[7:0]};

    // Encode a one-hot match vector
    function [ENTRY_BITS-1:0] match_index;
        input [INFLIGHT_DEPTH-1:0] match;
        integer i;
        begin
            match_index = {ENTRY_BITS{1'b0}};
            for (i = 0; i < INFLIGHT_DEPTH; i = i + 1) begin
                match_index = match_index | (i[ENTRY_BITS-1:0] & {ENTRY_BITS{match[i]}});
            end
        end
    endfunction

    // Find the two lowest free entries with a tree of selects
    // The result is {two found, one found, second entry, first entry}. An entry not found reads as all ones.
    function [2*ENTRY_BITS+1:0] first_two_free;
        input [SLOTS-1:0] free;
        integer level;
        integer node;
        reg [SLOTS-1:0] found_one;
        reg [SLOTS-1:0] found_two;
        reg [SLOTS*ENTRY_BITS-1:0] first_tree;
        reg [SLOTS*ENTRY_BITS-1:0] second_tree;
        begin
            found_one = free;
            found_two = {SLOTS{1'b0}};
            for (node = 0; node < SLOTS; node = node + 1) begin
                first_tree[node * ENTRY_BITS +: ENTRY_BITS] = node[ENTRY_BITS-1:0];
                second_tree[node * ENTRY_BITS +: ENTRY_BITS] = {ENTRY_BITS{1'b1}};
            end
            for (level = 1; level <= ENTRY_BITS; level = level + 1) begin
                for (node = 0; node < (SLOTS >> level); node = node + 1) begin
                    second_tree[node * ENTRY_BITS +: ENTRY_BITS] = found_two[2 * node] ? second_tree[2 * node * ENTRY_BITS +: ENTRY_BITS] :
                                                                  found_one[2 * node] ? first_tree[(2 * node + 1) * ENTRY_BITS +: ENTRY_BITS] :
                                                                  second_tree[(2 * node + 1) * ENTRY_BITS +: ENTRY_BITS];
                    first_tree[node * ENTRY_BITS +: ENTRY_BITS] = found_one[2 * node] ? first_tree[2 * node * ENTRY_BITS +: ENTRY_BITS] : first_tree[(2 * node + 1) * ENTRY_BITS +: ENTRY_BITS];
                    found_two[node] = found_two[2 * node] | (found_one[2 * node] & found_one[2 * node + 1]) | found_two[2 * node + 1];
                    found_one[node] = found_one[2 * node] | found_one[2 * node + 1];
                end
            end
            first_two_free = {found_two[0], found_one[0], second_tree[ENTRY_BITS-1:0], first_tree[ENTRY_BITS-1:0]};
        end
    endfunction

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

    // Add a charge and minus a held charge to minus the limit less one
    function [26:0] fit_sum;
        input [26:0] limit_fit;
        input [13:0] charge;
        input [13:0] held;
        reg   [26:0] held_inverse;
        reg   [26:0] partial_sum;
        reg   [26:0] partial_carry;
        reg   [32:0] total;
        begin
            held_inverse = ~{13'd0, held};
            partial_sum = limit_fit ^ {13'd0, charge} ^ held_inverse;
            partial_carry = ((limit_fit & {13'd0, charge}) | (limit_fit & held_inverse) | ({13'd0, charge} & held_inverse)) << 1;
            total = prefix_sum({5'd0, partial_sum}, {5'd0, partial_carry}, 1'b1);
            fit_sum = total[26:0];
        end
    endfunction

    // Stage registers used across the table

    reg                   p1_valid;
    reg  [2:0]            p1_op;
    reg  [ENTRY_BITS-1:0] p1_entry;
    reg  [INFLIGHT_DEPTH-1:0] p1_entry_select;
    reg                   p1_alloc;
    reg                   p1_forced_drop;
    wire                  p1_pool_write;

    reg                   ac_entry_write;
    reg                   ac_copy_entry;
    reg                   ac_entry_event;
    reg  [ENTRY_BITS-1:0] ac_entry;
    reg  [INFLIGHT_DEPTH-1:0] ac_entry_select;
    reg  [8:0]            ac_new_count;
    reg                   ac_new_count_held;
    reg  [13:0]           ac_new_charge;

    // In-flight table

    wire [INFLIGHT_DEPTH*4-1:0]  entry_pools;
    wire [INFLIGHT_DEPTH*14-1:0] entry_charges;
    wire [INFLIGHT_DEPTH*9-1:0]  entry_counts;
    wire [INFLIGHT_DEPTH-1:0]    entry_in_use;
    wire [INFLIGHT_DEPTH-1:0]    entry_held_next;
    wire [INFLIGHT_DEPTH-1:0]    release_match;

    wire clear = ~reset_n | core_clear;
    wire rd_release = rd_valid & (rd_op == OP_RELEASE);

    genvar i;
    generate
        for (i = 0; i < INFLIGHT_DEPTH; i = i + 1) begin : entry
            reg  [20:0] handle;
            reg  [3:0]  pool;
            reg  [13:0] charge;
            reg  [8:0]  count;
            reg  [3:0]  pending;
            wire        count_clock;
            wire        pending_clock;
            wire        handle_clock;
            wire        pool_clock;

            // Decode the accesses to this entry
            wire target = ds_copy_entry == i;
            wire dispatch = ds_copy_valid & target;
            wire allocate = dispatch & ds_copy_alloc;
            wire pool_load = p1_pool_write & p1_entry_select[i];
            wire settle = ac_copy_entry & ac_entry_select[i];
            wire update = ac_entry_write & ac_entry_select[i];

            // Gate each field group on its own enable
            // A group then loads only when it changes and needs no hold multiplexer. An update never meets an
            // allocation, because only a free entry is allocated and an update needs a copy or a count in it.
            cell_clock_gate u_count_gate (
                .clk         (clk),
                .enable      (clear | allocate | update),
                .test_enable (test_enable),
                .gated_clk   (count_clock)
            );

            cell_clock_gate u_pending_gate (
                .clk         (clk),
                .enable      (clear | dispatch | settle),
                .test_enable (test_enable),
                .gated_clk   (pending_clock)
            );

            cell_clock_gate u_handle_gate (
                .clk         (clk),
                .enable      (allocate),
                .test_enable (test_enable),
                .gated_clk   (handle_clock)
            );

            cell_clock_gate u_pool_gate (
                .clk         (clk),
                .enable      (clear | pool_load),
                .test_enable (test_enable),
                .gated_clk   (pool_clock)
            );

            always @(posedge count_clock) begin
                if (clear || allocate) begin
                    count <= 9'd0;
                    charge <= 14'd0;
                end else begin
                    count <= ac_new_count;
                    charge <= ac_new_charge;
                end
            end

            always @(posedge pending_clock) begin
                if (clear) begin
                    pending <= 4'd0;
                end else begin
                    pending <= pending + {3'd0, dispatch} - {3'd0, settle};
                end
            end

            always @(posedge handle_clock) begin
                handle <= ds_copy_handle;
            end

            always @(posedge pool_clock) begin
                if (clear) begin
                    pool <= 4'd0;
                end else begin
                    pool <= p1_cfg[62:59];
                end
            end

            // Tell whether the entry stays held, leaving out a copy dispatched now
            wire count_left = ~clear & (update ? ac_new_count_held : (count != 9'd0));
            wire pending_left = ~clear & (pending != {3'd0, settle});

            assign entry_pools[i * 4 +: 4] = pool;
            assign entry_charges[i * 14 +: 14] = charge;
            assign entry_counts[i * 9 +: 9] = count;
            assign entry_in_use[i] = (count != 9'd0) | (pending != 4'd0);
            assign entry_held_next[i] = count_left | pending_left;

            // Compare the release handle
            assign release_match[i] = rd_release & entry_in_use[i] & (handle == rd_handle);
        end
    endgenerate

    // Offer the lowest free entry of the next cycle
    // A copy dispatched now takes its entry, but the dispatch is late in DS. The search therefore finds the
    // two lowest free entries without it, and the dispatched entry only decides between them at the end.
    wire [SLOTS-1:0]            free_slots = {{(SLOTS - INFLIGHT_DEPTH){1'b0}}, ~entry_held_next};
    wire [2*ENTRY_BITS+1:0]     free_pair = first_two_free(free_slots);
    wire [ENTRY_BITS-1:0]       free_first = free_pair[ENTRY_BITS-1:0];
    wire [ENTRY_BITS-1:0]       free_second = free_pair[2*ENTRY_BITS-1:ENTRY_BITS];
    wire                        free_taken = ds_copy_valid & free_pair[2*ENTRY_BITS] & (ds_copy_entry == free_first);
    wire [ENTRY_BITS:0]         free_search = free_taken ? {free_pair[2*ENTRY_BITS+1], free_second} : {free_pair[2*ENTRY_BITS], free_first};

    always @(posedge clk) begin
        if (!reset_n) begin
            table_free_valid <= 1'b0;
            table_free_entry <= {ENTRY_BITS{1'b0}};
            table_full <= 1'b0;
        end else begin
            table_free_valid <= free_search[ENTRY_BITS];
            table_free_entry <= free_search[ENTRY_BITS-1:0];
            table_full <= ~free_search[ENTRY_BITS];
        end
    end

    // Decode the copy entry at RD, so that P1 and P2 read the table with one-hot selects
    // The entry of the table update is decoded at UP in the same way, for the enables at AC.
    wire [INFLIGHT_DEPTH-1:0] rd_entry_select;
    wire [INFLIGHT_DEPTH-1:0] up_entry_select;
    reg  [ENTRY_BITS-1:0]     up_entry;

    generate
        for (i = 0; i < INFLIGHT_DEPTH; i = i + 1) begin : decode
            assign rd_entry_select[i] = rd_entry == i;
            assign up_entry_select[i] = up_entry == i;
        end
    endgenerate

    // P1: release lookup result, copy sub-pool, early register reads

    reg  [8:0]                p1_session;
    reg  [1:0]                p1_type;
    reg  [13:0]               p1_length;
    reg  [20:0]               p1_handle;
    reg  [15:0]               p1_now;
    reg                       p1_apb_write;
    reg  [15:2]               p1_apb_addr;
    reg  [23:0]               p1_apb_wdata;
    reg                       p1_apb_error;
    reg  [INFLIGHT_DEPTH-1:0] p1_release_match;

    (* keep *) always @(posedge clk) begin
        if (!reset_n) begin
            p1_valid <= 1'b0;
        end else begin
            p1_valid <= rd_valid;
        end
    end

    (* keep *) always @(posedge clk) begin
        p1_op <= rd_op;
        p1_session <= rd_session;
        p1_type <= rd_type;
        p1_length <= rd_length;
        p1_handle <= rd_handle;
        p1_entry <= rd_entry;
        p1_entry_select <= rd_entry_select;
        p1_alloc <= rd_alloc;
        p1_forced_drop <= rd_forced_drop;
        p1_now <= rd_now;
        p1_apb_write <= rd_apb_write;
        p1_apb_addr <= rd_apb_addr;
        p1_apb_wdata <= rd_apb_wdata[23:0];
        p1_apb_error <= rd_apb_error;
        p1_release_match <= release_match;
    end

    // Classify the event
    wire p1_copy = p1_valid & (p1_op == OP_COPY);
    wire p1_copy_entry = p1_copy & ~p1_forced_drop;
    wire p1_release = p1_valid & (p1_op == OP_RELEASE);
    wire p1_register = p1_valid & (p1_op == OP_REGISTER);

    // Write the sub-pool of a new entry
    assign p1_pool_write = p1_copy_entry & p1_alloc;

    // Take the sub-pool from the configuration for a new entry
    reg  [3:0] p1_entry_pool;
    integer    pool_entry;

    always @* begin
        p1_entry_pool = 4'd0;
        for (pool_entry = 0; pool_entry < INFLIGHT_DEPTH; pool_entry = pool_entry + 1) begin
            p1_entry_pool = p1_entry_pool | (entry_pools[pool_entry * 4 +: 4] & {4{p1_entry_select[pool_entry]}});
        end
    end

    wire [3:0] p1_pool = p1_alloc ? p1_cfg[62:59] : p1_entry_pool;

    // Sub-pool limits, written and read at P1 so that every event sees the writes dispatched before it
    wire [16*24-1:0] pool_limits;
    wire             p1_limit_write = p1_register & p1_apb_write & ~p1_apb_error & (p1_apb_addr[15:6] == BLOCK_POOL_LIMIT);

    genvar p;
    generate
        for (p = 0; p < 16; p = p + 1) begin : limit
            reg  [23:0] value;
            wire        limit_clock;

            cell_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (~reset_n | (p1_limit_write & (p1_apb_addr[5:2] == p))),
                .test_enable (test_enable),
                .gated_clk   (limit_clock)
            );

            always @(posedge limit_clock) begin
                if (!reset_n) begin
                    value <= 24'hFFFFFF;
                end else begin
                    value <= p1_apb_wdata;
                end
            end

            assign pool_limits[p * 24 +: 24] = value;
        end
    endgenerate

    // Read the limits of the copy and of the register read apart
    // The register read then does not wait for the entry's sub-pool.
    wire [23:0] p1_copy_limit = pool_limits[p1_pool * 24 +: 24];
    wire [23:0] p1_limit = pool_limits[p1_apb_addr[5:2] * 24 +: 24];

    // Read the registers that are ready at P1
    wire [31:0] p1_read_data = (p1_apb_addr == WORD_ID) ? ID_VALUE :
                               (p1_apb_addr == WORD_TICK) ? {16'd0, p1_now} :
                               (p1_apb_addr[15:6] == BLOCK_POOL_LIMIT) ? {8'd0, p1_limit} :
                               (p1_apb_addr[15:12] != REGION_CFG) ? 32'd0 :
                               p1_apb_addr[2] ? p1_cfg[63:32] :
                               p1_cfg[31:0];

    // P2: entry read, sub-pool limit

    reg                   p2_copy;
    reg                   p2_copy_entry;
    reg                   p2_release;
    reg                   p2_register;
    reg                   p2_other_response;
    reg                   p2_count_read;
    reg  [8:0]            p2_session;
    reg  [1:0]            p2_type;
    reg  [13:0]           p2_length;
    reg  [20:0]           p2_handle;
    reg  [ENTRY_BITS-1:0] p2_entry;
    reg  [INFLIGHT_DEPTH-1:0] p2_entry_select;
    reg  [3:0]            p2_copy_pool;
    reg  [23:0]           p2_limit;
    reg  [1:0]            p2_preference;
    reg                   p2_apb_write;
    reg  [15:2]           p2_apb_addr;
    reg  [3:0]            p2_apb_wdata;
    reg                   p2_apb_error;
    reg  [31:0]           p2_read_data;

    (* keep *) always @(posedge clk) begin
        if (!reset_n) begin
            p2_copy <= 1'b0;
            p2_copy_entry <= 1'b0;
            p2_release <= 1'b0;
            p2_register <= 1'b0;
            p2_other_response <= 1'b0;
            p2_count_read <= 1'b0;
            p2_release_hit <= 1'b0;
        end else begin
            p2_copy <= p1_copy;
            p2_copy_entry <= p1_copy_entry;
            p2_release <= p1_release;
            p2_register <= p1_register;
            p2_other_response <= p1_valid & ((p1_op == OP_COMMIT) | (p1_op == OP_STATE_READ));
            p2_count_read <= p1_valid & (p1_op == OP_COUNT_READ);
            p2_release_hit <= p1_release & (|p1_release_match);
        end
    end

    (* keep *) always @(posedge clk) begin
        p2_session <= p1_session;
        p2_type <= p1_type;
        p2_length <= p1_length;
        p2_handle <= p1_handle;
        p2_entry <= p1_copy ? p1_entry : match_index(p1_release_match);
        p2_entry_select <= p1_copy ? p1_entry_select : p1_release_match;
        p2_copy_pool <= p1_pool;
        p2_limit <= p1_copy_limit;
        p2_preference <= p1_cfg[28:27];
        p2_apb_write <= p1_apb_write;
        p2_apb_addr <= p1_apb_addr;
        p2_apb_wdata <= p1_apb_wdata[3:0];
        p2_apb_error <= p1_apb_error;
        p2_read_data <= p1_read_data;
    end

    // Stage registers of the events ahead
    reg                   p3_entry_event;
    reg  [ENTRY_BITS-1:0] p3_entry;
    reg                   up_entry_event;

    // Read the entry of a copy or of a release hit
    wire                  p2_entry_event = p2_copy_entry | (p2_release & p2_release_hit);
    reg  [8:0]            p2_table_count;
    reg  [13:0]           p2_table_charge;
    reg  [3:0]            p2_table_pool;
    integer               read_entry;

    always @* begin
        p2_table_count = 9'd0;
        p2_table_charge = 14'd0;
        p2_table_pool = 4'd0;
        for (read_entry = 0; read_entry < INFLIGHT_DEPTH; read_entry = read_entry + 1) begin
            p2_table_count = p2_table_count | (entry_counts[read_entry * 9 +: 9] & {9{p2_entry_select[read_entry]}});
            p2_table_charge = p2_table_charge | (entry_charges[read_entry * 14 +: 14] & {14{p2_entry_select[read_entry]}});
            p2_table_pool = p2_table_pool | (entry_pools[read_entry * 4 +: 4] & {4{p2_entry_select[read_entry]}});
        end
    end

    // Compare with the three events ahead
    wire p2_sibling1 = p2_entry_event & p3_entry_event & (p3_entry == p2_entry);
    wire p2_sibling2 = p2_entry_event & up_entry_event & (up_entry == p2_entry);
    wire p2_sibling3 = p2_entry_event & ac_entry_event & (ac_entry == p2_entry);

    // Take the update of the event in AC
    wire [8:0]  p2_count = p2_sibling3 ? ac_new_count : p2_table_count;
    wire [13:0] p2_held = p2_sibling3 ? ac_new_charge : p2_table_charge;
    wire [3:0]  p2_pool = p2_copy ? p2_copy_pool : p2_table_pool;

    // Adjust the limit by the drop preference
    // Minus the adjusted limit less one is the inverted limit plus the headroom, so the headroom is added
    // with a carry-save step and one carry chain. The charge joins it at P3.
    wire [26:0] p2_limit_inverse = ~{3'd0, p2_limit};
    wire [26:0] p2_eighth = p2_preference[0] ? {6'd0, p2_limit[23:3]} : 27'd0;
    wire [26:0] p2_quarter = p2_preference[1] ? {5'd0, p2_limit[23:3], 1'b0} : 27'd0;
    wire [26:0] p2_limit_sum = p2_limit_inverse ^ p2_eighth ^ p2_quarter;
    wire [26:0] p2_limit_carry = ((p2_limit_inverse & p2_eighth) | (p2_limit_inverse & p2_quarter) | (p2_eighth & p2_quarter)) << 1;
    wire [32:0] p2_limit_total = prefix_sum({5'd0, p2_limit_sum}, {5'd0, p2_limit_carry}, 1'b0);

    // A copy that adds extra fits when occupancy + extra - limit - 1 is negative
    wire signed [26:0] p2_limit_fit = $signed(p2_limit_total[26:0]);

    // P3: extra charge for both outcomes of the event ahead

    reg                   p3_copy;
    reg                   p3_copy_entry;
    reg                   p3_release;
    reg                   p3_release_hit;
    reg                   p3_register;
    reg                   p3_other_response;
    reg                   p3_count_read;
    reg  [8:0]            p3_session;
    reg  [1:0]            p3_type;
    reg  [13:0]           p3_length;
    reg  [20:0]           p3_handle;
    reg  [13:0]           p3_charge;
    reg                   p3_truncated;
    reg  [8:0]            p3_count;
    reg  [13:0]           p3_held;
    reg  [3:0]            p3_pool;
    reg  signed [26:0]    p3_limit_fit;
    reg                   p3_sibling1;
    reg                   p3_sibling2;
    reg                   p3_apb_write;
    reg  [15:2]           p3_apb_addr;
    reg  [3:0]            p3_apb_wdata;
    reg                   p3_apb_error;
    reg  [31:0]           p3_read_data;

    (* keep *) always @(posedge clk) begin
        if (!reset_n) begin
            p3_copy <= 1'b0;
            p3_copy_entry <= 1'b0;
            p3_release <= 1'b0;
            p3_release_hit <= 1'b0;
            p3_register <= 1'b0;
            p3_other_response <= 1'b0;
            p3_count_read <= 1'b0;
            p3_entry_event <= 1'b0;
        end else begin
            p3_copy <= p2_copy;
            p3_copy_entry <= p2_copy_entry;
            p3_release <= p2_release;
            p3_release_hit <= p2_release & p2_release_hit;
            p3_register <= p2_register;
            p3_other_response <= p2_other_response;
            p3_count_read <= p2_count_read;
            p3_entry_event <= p2_entry_event;
        end
    end

    // Keep the accounting's own event fields
    (* keep *) always @(posedge clk) begin
        p3_session <= p2_session;
        p3_charge <= p2_charge;
    end

    always @(posedge clk) begin
        p3_type <= p2_type;
        p3_length <= p2_length;
        p3_handle <= p2_handle;
        p3_truncated <= p2_truncated;
        p3_entry <= p2_entry;
        p3_count <= p2_count;
        p3_held <= p2_held;
        p3_pool <= p2_pool;
        p3_limit_fit <= p2_limit_fit;
        p3_sibling1 <= p2_sibling1;
        p3_sibling2 <= p2_sibling2;
        p3_apb_write <= p2_apb_write;
        p3_apb_addr <= p2_apb_addr;
        p3_apb_wdata <= p2_apb_wdata;
        p3_apb_error <= p2_apb_error;
        p3_read_data <= p2_read_data;
    end

    // Stage registers of the event ahead in UP
    reg         up_copy_entry;
    reg  [13:0] up_charge;

    // Take the update of the event in AC
    wire [8:0]  p3_count_now = p3_sibling2 ? ac_new_count : p3_count;
    wire [13:0] p3_held_now = p3_sibling2 ? ac_new_charge : p3_held;

    // Compare and subtract the charges in parallel
    wire [32:0] p3_ahead_compare = prefix_sum({18'd0, up_charge}, {18'd0, ~p3_held_now}, 1'b0);
    wire [32:0] p3_over_held = prefix_sum({18'd0, p3_charge}, {18'd0, ~p3_held_now}, 1'b0);
    wire [32:0] p3_over_ahead = prefix_sum({18'd0, p3_charge}, {18'd0, ~up_charge}, 1'b0);
    wire [32:0] p3_less_held = prefix_sum({18'd0, p3_charge}, {18'd0, ~p3_held_now}, 1'b1);
    wire [32:0] p3_less_ahead = prefix_sum({18'd0, p3_charge}, {18'd0, ~up_charge}, 1'b1);

    // Raise the held charge as if the copy ahead were admitted
    wire        p3_ahead_higher = p3_ahead_compare[14];
    wire [13:0] p3_held_if = p3_ahead_higher ? up_charge : p3_held_now;
    wire        p3_adds_not = p3_over_held[14];
    wire        p3_adds_if = p3_ahead_higher ? p3_over_ahead[14] : p3_over_held[14];

    // Compute the extra charge for both outcomes
    wire [13:0] p3_extra_if = !p3_adds_if ? 14'd0 : p3_ahead_higher ? p3_less_ahead[13:0] : p3_less_held[13:0];
    wire [13:0] p3_extra_not = p3_adds_not ? p3_less_held[13:0] : 14'd0;
    wire [13:0] p3_raised_if = p3_adds_if ? p3_charge : p3_held_if;
    wire [13:0] p3_raised_not = p3_adds_not ? p3_charge : p3_held_now;

    // Add the extra charge to minus the limit less one for both outcomes
    // UP then adds only the occupancy, and the sum is negative exactly when the copy fits. Each sum of the
    // limit, the charge and a held charge is taken for both sources of the held charge, so that the sibling
    // select follows the carry chains.
    wire [26:0] p3_fit_table = fit_sum(p3_limit_fit, p3_charge, p3_held);
    wire [26:0] p3_fit_settled = fit_sum(p3_limit_fit, p3_charge, ac_new_charge);
    wire [26:0] p3_fit_ahead = fit_sum(p3_limit_fit, p3_charge, up_charge);
    wire [26:0] p3_fit_held = p3_sibling2 ? p3_fit_settled : p3_fit_table;
    wire signed [26:0] p3_fit_if = !p3_adds_if ? p3_limit_fit : p3_ahead_higher ? $signed(p3_fit_ahead) : $signed(p3_fit_held);
    wire signed [26:0] p3_fit_not = p3_adds_not ? $signed(p3_fit_held) : p3_limit_fit;

    // Select the sub-pool one-hot
    wire [15:0] p3_pool_select = p3_entry_event ? (16'd1 << p3_pool) : 16'd0;

    // Read the sub-pool occupancy left by the events two and more ahead
    // The sub-pools are written one cycle after UP, so the result of the event in AC is taken from its
    // own register.
    reg  [16*24-1:0] pool_occupancy;
    reg  [23:0]      pool_last;
    reg  [15:0]      ac_pool_select;
    reg  [23:0]      p3_pool_stored;
    integer          pool_read;

    always @* begin
        p3_pool_stored = 24'd0;
        for (pool_read = 0; pool_read < 16; pool_read = pool_read + 1) begin
            p3_pool_stored = p3_pool_stored | (pool_occupancy[pool_read * 24 +: 24] & {24{p3_pool_select[pool_read]}});
        end
    end

    wire        p3_pool_from_ac = |(p3_pool_select & ac_pool_select);
    wire [23:0] p3_pool_occupancy = p3_pool_from_ac ? pool_last : p3_pool_stored;

    // UP: sub-pool loop and table outcome

    reg                   up_copy;
    reg                   up_release;
    reg                   up_release_hit;
    reg                   up_register;
    reg                   up_other_response;
    reg                   up_count_read;
    reg  [8:0]            up_session;
    reg  [1:0]            up_type;
    reg  [13:0]           up_length;
    reg  [20:0]           up_handle;
    reg                   up_truncated;
    reg  [8:0]            up_count;
    reg  [13:0]           up_held;
    reg  [15:0]           up_pool_select;
    reg                   up_pool_from_last;
    reg  [23:0]           up_pool_base;
    reg                   up_sibling1;
    reg                   up_sibling1_copy;
    reg  signed [26:0]    up_fit_if;
    reg  signed [26:0]    up_fit_not;
    reg  [13:0]           up_extra_if;
    reg  [13:0]           up_extra_not;
    reg  [13:0]           up_raised_if;
    reg  [13:0]           up_raised_not;
    reg                   up_apb_write;
    reg  [15:2]           up_apb_addr;
    reg  [3:0]            up_apb_wdata;
    reg                   up_apb_error;
    reg  [31:0]           up_read_data;

    (* keep *) always @(posedge clk) begin
        if (!reset_n) begin
            up_copy <= 1'b0;
            up_copy_entry <= 1'b0;
            up_release <= 1'b0;
            up_release_hit <= 1'b0;
            up_register <= 1'b0;
            up_other_response <= 1'b0;
            up_count_read <= 1'b0;
            up_entry_event <= 1'b0;
        end else begin
            up_copy <= p3_copy;
            up_copy_entry <= p3_copy_entry;
            up_release <= p3_release;
            up_release_hit <= p3_release_hit;
            up_register <= p3_register;
            up_other_response <= p3_other_response;
            up_count_read <= p3_count_read;
            up_entry_event <= p3_entry_event;
        end
    end

    // Keep the accounting's own session
    (* keep *) always @(posedge clk) begin
        up_session <= p3_session;
    end

    always @(posedge clk) begin
        up_type <= p3_type;
        up_length <= p3_length;
        up_handle <= p3_handle;
        up_charge <= p3_charge;
        up_truncated <= p3_truncated;
        up_entry <= p3_entry;
        up_count <= p3_count_now;
        up_held <= p3_held_now;
        up_pool_select <= p3_pool_select;
        up_pool_from_last <= |(p3_pool_select & up_pool_select);
        up_pool_base <= p3_pool_occupancy;
        up_sibling1 <= p3_sibling1;
        up_sibling1_copy <= p3_sibling1 & up_copy_entry;
        up_fit_if <= p3_fit_if;
        up_fit_not <= p3_fit_not;
        up_extra_if <= p3_extra_if;
        up_extra_not <= p3_extra_not;
        up_raised_if <= p3_raised_if;
        up_raised_not <= p3_raised_not;
        up_apb_write <= p3_apb_write;
        up_apb_addr <= p3_apb_addr;
        up_apb_wdata <= p3_apb_wdata;
        up_apb_error <= p3_apb_error;
        up_read_data <= p3_read_data;
    end

    // Sub-pool occupancy is computed in UP
    // The event ahead in the same sub-pool has just computed it, so its new value is taken from a register of its own.
    reg                ac_admit;

    // Select the extra charge by the outcome of a sibling ahead
    wire               up_ahead_admitted = up_sibling1_copy & ac_admit;

    // Select the occupancy of the sub-pool
    wire [23:0] up_pool_occupancy = up_pool_from_last ? pool_last : up_pool_base;

    // Test occupancy + extra against the adjusted limit
    // Each sign is taken from both occupancy candidates and for both outcomes of the sibling ahead, each by a carry
    // tree of its own, so that the candidate select and the sibling's admit come after the carry trees.
    wire        up_last_fits_if;
    mcg_fast_sign #(.WIDTH(27)) u_last_fits_if (.left({3'd0, pool_last}), .right(up_fit_if), .carry_in(1'b0), .sign(up_last_fits_if));
    wire        up_last_fits_not;
    mcg_fast_sign #(.WIDTH(27)) u_last_fits_not (.left({3'd0, pool_last}), .right(up_fit_not), .carry_in(1'b0), .sign(up_last_fits_not));
    wire        up_base_fits_if;
    mcg_fast_sign #(.WIDTH(27)) u_base_fits_if (.left({3'd0, up_pool_base}), .right(up_fit_if), .carry_in(1'b0), .sign(up_base_fits_if));
    wire        up_base_fits_not;
    mcg_fast_sign #(.WIDTH(27)) u_base_fits_not (.left({3'd0, up_pool_base}), .right(up_fit_not), .carry_in(1'b0), .sign(up_base_fits_not));
    wire        up_pool_fits_if = up_pool_from_last ? up_last_fits_if : up_base_fits_if;
    wire        up_pool_fits_not = up_pool_from_last ? up_last_fits_not : up_base_fits_not;

    // Take the table update of the event in AC
    wire [8:0]  up_count_now = up_sibling1 ? ac_new_count : up_count;

    // Pass the copy when its sub-pool passes and its original's count has room
    // A count of 511 admitted copies is the most that the entry holds, so a further copy is dropped rather than
    // wrap the count.
    wire        up_count_room = ~&up_count_now;

    assign up_pool_ok = (up_ahead_admitted ? up_pool_fits_if : up_pool_fits_not) & up_count_room;
    wire [13:0] up_held_now = up_sibling1 ? ac_new_charge : up_held;

    // Settle a release
    wire up_release_ok = up_release_hit & (up_count_now != 9'd0);
    wire up_release_last = up_release_hit & (up_count_now == 9'd1);

    // Compute the entry update
    wire [8:0]  up_count_raised = up_count_now + 9'd1;
    wire [13:0] up_raised = up_ahead_admitted ? up_raised_if : up_raised_not;
    wire [8:0]  up_count_kept = up_release_ok ? up_count_now - 9'd1 : up_count_now;
    wire [8:0]  up_new_count = (up_copy_entry & up_admit) ? up_count_raised : up_count_kept;
    wire        up_count_kept_held = up_count_kept != 9'd0;
    wire        up_count_raised_held = up_count_raised != 9'd0;
    wire        up_new_count_held = (up_copy_entry & up_admit) ? up_count_raised_held : up_count_kept_held;
    wire [13:0] up_new_charge = up_release_last ? 14'd0 :
                                (up_copy_entry & up_admit) ? up_raised :
                                up_held_now;

    // Compute the sub-pool update
    // The sums have slack, so they take the selected occupancy. Both candidates are ready before the admit, which
    // only drives the final select.
    wire [32:0] up_pool_added_if = prefix_sum({8'd0, up_pool_occupancy}, {18'd0, up_extra_if}, 1'b0);
    wire [32:0] up_pool_added_not = prefix_sum({8'd0, up_pool_occupancy}, {18'd0, up_extra_not}, 1'b0);
    wire [23:0] up_pool_added = up_ahead_admitted ? up_pool_added_if[23:0] : up_pool_added_not[23:0];
    wire [32:0] up_pool_returned = prefix_sum({8'd0, up_pool_occupancy}, {8'd0, ~{10'd0, up_held_now}}, 1'b1);
    wire [23:0] up_pool_unchanged = up_release_last ? up_pool_returned[23:0] : up_pool_occupancy;
    wire        up_pool_add = up_copy_entry & up_admit;
    wire [23:0] up_pool_next = up_pool_add ? up_pool_added : up_pool_unchanged;

    always @(posedge clk) begin
        pool_last <= up_pool_next;
    end

    // Write the sub-pool from its register one cycle later
    // The admit then drives only the register, not the sixteen sub-pools. A write that meets a clear is
    // dropped, as it would have been in UP.
    always @(posedge clk) begin
        if (clear) begin
            ac_pool_select <= 16'd0;
        end else begin
            ac_pool_select <= up_pool_select;
        end
    end

    integer pool_number;

    always @(posedge clk) begin
        for (pool_number = 0; pool_number < 16; pool_number = pool_number + 1) begin
            if (clear) begin
                pool_occupancy[pool_number * 24 +: 24] <= 24'd0;
            end else if (ac_pool_select[pool_number]) begin
                pool_occupancy[pool_number * 24 +: 24] <= pool_last;
            end
        end
    end

    // AC: table, sub-pools, errors, verdict

    reg                   ac_copy;
    reg                   ac_free;
    reg                   ac_release_error;
    reg                   ac_reserved_error;
    reg                   ac_register;
    reg                   ac_other_response;
    reg                   ac_count_read;
    reg  [8:0]            ac_session;
    reg  [1:0]            ac_type;
    reg  [13:0]           ac_length;
    reg  [20:0]           ac_handle;
    reg  [13:0]           ac_charge;
    reg                   ac_truncated;
    reg                   ac_apb_write;
    reg  [15:2]           ac_apb_addr;
    reg  [3:0]            ac_apb_wdata;
    reg                   ac_apb_error;
    reg  [31:0]           ac_read_data;

    always @(posedge clk) begin
        if (!reset_n) begin
            ac_copy <= 1'b0;
            ac_copy_entry <= 1'b0;
            ac_entry_event <= 1'b0;
            ac_entry_write <= 1'b0;
            ac_admit <= 1'b0;
            ac_free <= 1'b0;
            ac_release_error <= 1'b0;
            ac_reserved_error <= 1'b0;
            ac_register <= 1'b0;
            ac_other_response <= 1'b0;
            ac_count_read <= 1'b0;
        end else begin
            ac_copy <= up_copy;
            ac_copy_entry <= up_copy_entry;
            ac_entry_event <= up_entry_event;
            ac_entry_write <= up_copy_entry | up_release_ok;
            ac_admit <= up_admit;
            ac_free <= up_release_last;
            ac_release_error <= up_release & ~up_release_ok;
            ac_reserved_error <= up_copy & (up_type == 2'd3);
            ac_register <= up_register;
            ac_other_response <= up_other_response;
            ac_count_read <= up_count_read & ~up_apb_error;
        end
    end

    (* keep *) always @(posedge clk) begin
        ac_entry <= up_entry;
        ac_entry_select <= up_entry_select;
        ac_new_count <= up_new_count;
        ac_new_count_held <= up_new_count_held;
        ac_new_charge <= up_new_charge;
        ac_session <= up_session;
        ac_type <= up_type;
        ac_length <= up_length;
        ac_handle <= up_handle;
        ac_charge <= up_charge;
        ac_truncated <= up_truncated;
        ac_apb_write <= up_apb_write;
        ac_apb_addr <= up_apb_addr;
        ac_apb_wdata <= up_apb_wdata;
        ac_apb_error <= up_apb_error;
        ac_read_data <= up_read_data;
    end

    // Decode register accesses
    wire ac_register_ok = ac_register & ~ac_apb_error;
    wire ac_register_write = ac_register_ok & ac_apb_write;
    wire ac_register_read = ac_register_ok & ~ac_apb_write;

    // Count errors
    reg  [15:0] error_reserved;
    reg  [15:0] error_release;
    wire        error_reserved_clear = ac_register_read & (ac_apb_addr == WORD_ERR_RESERVED);
    wire        error_release_clear = ac_register_read & (ac_apb_addr == WORD_ERR_RELEASE);

    always @(posedge clk) begin
        if (clear || error_reserved_clear) begin
            error_reserved <= 16'd0;
        end else if (ac_reserved_error && (error_reserved != 16'hFFFF)) begin
            error_reserved <= error_reserved + 16'd1;
        end
    end

    always @(posedge clk) begin
        if (clear || error_release_clear) begin
            error_release <= 16'd0;
        end else if (ac_release_error && (error_release != 16'hFFFF)) begin
            error_release <= error_release + 16'd1;
        end
    end

    // Interrupt status and enables
    reg  [3:0] irq_status;
    reg  [3:0] irq_enable;
    reg        table_full_previous;
    reg  [4:0] table_filled_carry;
    wire [3:0] irq_clear = (ac_register_write && (ac_apb_addr == WORD_IRQ_STATUS)) ? ac_apb_wdata : 4'd0;
    wire       table_filled = table_full & ~table_full_previous;
    wire [3:0] irq_set = {table_filled_carry[4], ac_release_error, ac_reserved_error, counter_saturated};

    // Register the table-full flag for its rising edge
    always @(posedge clk) begin
        if (!reset_n) begin
            table_full_previous <= 1'b0;
        end else begin
            table_full_previous <= table_full;
        end
    end

    // Carry the fill to the AC cycle of the copy that took the last entry
    // The fill is seen the cycle after that copy's DS. Setting bit 3 at its AC puts the set in dispatch order with
    // the IRQ_STATUS reads and writes, which act at their own AC.
    always @(posedge clk) begin
        if (clear) begin
            table_filled_carry <= 5'd0;
        end else begin
            table_filled_carry <= {table_filled_carry[3:0], table_filled};
        end
    end

    // Carry out bit 0's clear and read four cycles after AC, where the counter pipeline flags the saturating add
    // of the event in AC. Every operation on that bit then takes effect in dispatch order.
    reg  [3:0] irq_saturated_clear;
    reg  [3:0] irq_status_read;
    reg  [3:1] irq_status_held;
    wire       ac_irq_status_read = ac_register_ok & ~ac_apb_write & (ac_apb_addr == WORD_IRQ_STATUS);

    always @(posedge clk) begin
        if (!reset_n) begin
            irq_saturated_clear <= 4'd0;
            irq_status_read <= 4'd0;
        end else begin
            irq_saturated_clear <= {irq_saturated_clear[2:0], irq_clear[0]};
            irq_status_read <= {irq_status_read[2:0], ac_irq_status_read};
        end
    end

    always @(posedge clk) begin
        if (ac_irq_status_read) begin
            irq_status_held <= irq_status[3:1];
        end
    end

    always @(posedge clk) begin
        if (clear) begin
            irq_status <= 4'd0;
        end else begin
            irq_status[3:1] <= (irq_status[3:1] & ~irq_clear[3:1]) | irq_set[3:1];
            irq_status[0] <= (irq_status[0] & ~irq_saturated_clear[3]) | irq_set[0];
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            irq_enable <= 4'd0;
        end else if (ac_register_write && (ac_apb_addr == WORD_IRQ_ENABLE)) begin
            irq_enable <= ac_apb_wdata;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            irq_level <= 1'b0;
        end else begin
            irq_level <= |(irq_status & irq_enable);
        end
    end

    // Read the registers that are ready at AC
    wire [23:0] ac_pool_read = pool_occupancy[ac_apb_addr[5:2] * 24 +: 24];
    reg  [31:0] ac_late_data;

    always @* begin
        case (ac_apb_addr)
            WORD_STATUS:       ac_late_data = {30'd0, copy_waiting, table_full};
            WORD_IRQ_ENABLE:   ac_late_data = {28'd0, irq_enable};
            WORD_ERR_RESERVED: ac_late_data = {16'd0, error_reserved};
            WORD_ERR_RELEASE:  ac_late_data = {16'd0, error_release};
            default:           ac_late_data = (ac_apb_addr[15:6] == BLOCK_POOL_OCC) ? {8'd0, ac_pool_read} : 32'd0;
        endcase
    end

    wire [31:0] ac_state_data = {8'd0, ac_apb_addr[2] ? ac_occupancy : ac_tokens};
    wire [31:0] ac_response_data = ac_other_response ? ac_state_data : (ac_read_data | ac_late_data);

    // Register the response, verdict and counter event
    // Read data stays zero outside a response because the top ORs it with the counter response. An IRQ_STATUS
    // read answers four cycles after AC, with bit 0 as it stands then.
    wire ac_respond = (ac_register & ~ac_irq_status_read) | ac_other_response;

    always @(posedge clk) begin
        if (!reset_n) begin
            apb_rsp_valid <= 1'b0;
            apb_rsp_rdata <= 32'd0;
            apb_rsp_error <= 1'b0;
        end else if (irq_status_read[3]) begin
            apb_rsp_valid <= 1'b1;
            apb_rsp_rdata <= {28'd0, irq_status_held, irq_status[0]};
            apb_rsp_error <= 1'b0;
        end else begin
            apb_rsp_valid <= ac_respond;
            apb_rsp_rdata <= (ac_respond & ~ac_apb_write & ~ac_apb_error) ? ac_response_data : 32'd0;
            apb_rsp_error <= ac_respond & ac_apb_error;
        end
    end

    (* keep *) always @(posedge clk) begin
        if (!reset_n) begin
            bm_valid <= 1'b0;
            bm_kind <= 2'd0;
            bm_session <= 9'd0;
            bm_type <= 2'd0;
            bm_length <= 14'd0;
            bm_handle <= 21'd0;
        end else begin
            bm_valid <= ac_copy | ac_free;
            bm_kind <= ac_copy ? (ac_admit ? {1'b0, ac_truncated} : 2'd2) : 2'd3;
            bm_session <= ac_session;
            bm_type <= ac_type;
            bm_length <= (ac_copy & ac_admit) ? ac_charge : ac_length;
            bm_handle <= ac_handle;
        end
    end

    (* keep *) always @(posedge clk) begin
        if (!reset_n) begin
            cnt_valid <= 1'b0;
            cnt_session <= 9'd0;
            cnt_dropped <= 1'b0;
            cnt_bytes <= 14'd0;
            cnt_read <= 1'b0;
            cnt_read_drop <= 1'b0;
        end else begin
            cnt_valid <= ac_copy | ac_count_read;
            cnt_session <= ac_session;
            cnt_dropped <= ~ac_admit;
            cnt_bytes <= ac_charge;
            cnt_read <= ac_count_read;
            cnt_read_drop <= ac_apb_addr[2];
        end
    end

endmodule
