// Memory wrapper clock gate bench

`timescale 1ns / 1ps

module memory_gates_tb;

    // Clock and reset
    real  period_ns = 0.909;
    logic clk = 1'b0;
    logic reset_n = 1'b0;
    int   cycle = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0) clk = ~clk;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // FIFO wrapper, with each gate driven by its own enable as the intake drives it
    logic        fifo_rd_en = 1'b0;
    logic [4:0]  fifo_rd_addr = '0;
    logic        fifo_wr_en = 1'b0;
    logic [4:0]  fifo_wr_addr = '0;
    logic [45:0] fifo_wr_data = '0;
    wire  [45:0] fifo_rd_data;
    wire         fifo_bist_fail;

    mem_rf_32x46 u_fifo (
        .clk         (clk),
        .test_enable (1'b0),
        .bist_mode   (1'b0),
        .rd_gate     (fifo_rd_en),
        .wr_gate     (fifo_wr_en),
        .rd_en       (fifo_rd_en),
        .rd_addr     (fifo_rd_addr),
        .rd_data     (fifo_rd_data),
        .wr_en       (fifo_wr_en),
        .wr_addr     (fifo_wr_addr),
        .wr_data     (fifo_wr_data),
        .bist_read   (1'b0),
        .bist_write  (1'b0),
        .bist_addr   (8'd0),
        .bist_value  (1'b0),
        .bist_check  (1'b0),
        .bist_clear  (1'b0),
        .bist_fail   (fifo_bist_fail)
    );

    // Counter unit with its four banks
    logic        ds_sweep = 1'b0;
    logic [6:0]  ds_sweep_index = '0;
    logic        cnt_valid = 1'b0;
    logic [8:0]  cnt_session = '0;
    logic        cnt_dropped = 1'b0;
    logic [13:0] cnt_bytes = '0;
    logic        cnt_read = 1'b0;
    logic        cnt_read_drop = 1'b0;
    wire         counter_saturated;
    wire         counters_busy;
    wire         apb_rsp_valid;
    wire  [31:0] apb_rsp_rdata;
    wire  [3:0]  counters_bist_fail;

    mcg_counters u_counters (
        .clk               (clk),
        .reset_n           (reset_n),
        .test_enable       (1'b0),
        .bist_mode         (1'b0),
        .ds_sweep          (ds_sweep),
        .ds_sweep_index    (ds_sweep_index),
        .cnt_valid         (cnt_valid),
        .cnt_session       (cnt_session),
        .cnt_dropped       (cnt_dropped),
        .cnt_bytes         (cnt_bytes),
        .cnt_read          (cnt_read),
        .cnt_read_drop     (cnt_read_drop),
        .counter_saturated (counter_saturated),
        .counters_busy     (counters_busy),
        .apb_rsp_valid     (apb_rsp_valid),
        .apb_rsp_rdata     (apb_rsp_rdata),
        .bist_read         (1'b0),
        .bist_write        (1'b0),
        .bist_addr         (8'd0),
        .bist_value        (1'b0),
        .bist_check        (1'b0),
        .bist_clear        (1'b0),
        .bist_fail         (counters_bist_fail)
    );

    // State banks behind the meter, with each read gate on a superset that the bench drives as the intake does
    logic        ds_valid = 1'b0;
    logic [2:0]  ds_op = 3'd0;
    logic [8:0]  ds_session = '0;
    logic        meter_sweep = 1'b0;
    logic [7:0]  meter_sweep_index = '0;
    logic [3:0]  ds_bank_open = '0;
    wire  [13:0] p2_charge;
    wire         p2_truncated;
    wire         up_admit;
    wire         ac_admit;
    wire  [23:0] ac_tokens;
    wire  [23:0] ac_occupancy;
    wire  [3:0]  state_bist_fail;

    mcg_meter u_meter (
        .clk            (clk),
        .reset_n        (reset_n),
        .test_enable    (1'b0),
        .ds_valid       (ds_valid),
        .ds_op          (ds_op),
        .ds_session     (ds_session),
        .ds_sweep       (meter_sweep),
        .ds_sweep_index (meter_sweep_index),
        .ds_bank_open   (ds_bank_open),
        .rd_valid       (1'b0),
        .rd_op          (3'd0),
        .rd_session     (9'd0),
        .rd_type        (2'd0),
        .rd_length      (14'd0),
        .rd_forced_drop (1'b0),
        .rd_now         (16'd0),
        .p1_cfg         (64'd0),
        .p2_release_hit (1'b0),
        .up_pool_ok     (1'b1),
        .p2_charge      (p2_charge),
        .p2_truncated   (p2_truncated),
        .up_admit       (up_admit),
        .ac_admit       (ac_admit),
        .ac_tokens      (ac_tokens),
        .ac_occupancy   (ac_occupancy),
        .bist_mode      (1'b0),
        .bist_read      (1'b0),
        .bist_write     (1'b0),
        .bist_addr      (8'd0),
        .bist_value     (1'b0),
        .bist_check     (1'b0),
        .bist_clear     (1'b0),
        .bist_fail      (state_bist_fail)
    );

    // Failures, in all and in the current case
    int failures = 0;
    int checks = 0;
    int cases = 0;
    int case_failures = 0;
    string case_name = "reset";

    task automatic fail(string message);
        $display("FAIL: %s (case %s, cycle %0d)", message, case_name, cycle);
        failures++;
        case_failures++;
    endtask

    task automatic begin_case(string name);
        case_name = name;
        case_failures = 0;
        cases++;
    endtask

    task automatic end_case();
        if (case_failures == 0)
            $display("PASS %s", case_name);
        else
            $display("FAIL %s (%0d failures)", case_name, case_failures);
    endtask

    // Macro clock pulses of each port
    // Each gated clock is counted on its own edge, then held at that clk edge against the gate input that the
    // parent drives and against the macro's own enable.
    int fifo_read_pulses = 0;
    int fifo_write_pulses = 0;
    int bank_read_pulses [4] = '{default: 0};
    int bank_write_pulses [4] = '{default: 0};
    int state_read_pulses [4] = '{default: 0};
    int state_write_pulses [4] = '{default: 0};
    int gate_openings = 0;
    int port_pulses = 0;
    int port_accesses = 0;

    always @(posedge u_fifo.read_clk) fifo_read_pulses++;
    always @(posedge u_fifo.write_clk) fifo_write_pulses++;
    always @(posedge u_counters.u_count0.read_clk) bank_read_pulses[0]++;
    always @(posedge u_counters.u_count0.write_clk) bank_write_pulses[0]++;
    always @(posedge u_counters.u_count1.read_clk) bank_read_pulses[1]++;
    always @(posedge u_counters.u_count1.write_clk) bank_write_pulses[1]++;
    always @(posedge u_counters.u_count2.read_clk) bank_read_pulses[2]++;
    always @(posedge u_counters.u_count2.write_clk) bank_write_pulses[2]++;
    always @(posedge u_counters.u_count3.read_clk) bank_read_pulses[3]++;
    always @(posedge u_counters.u_count3.write_clk) bank_write_pulses[3]++;
    always @(posedge u_meter.u_state0.read_clk) state_read_pulses[0]++;
    always @(posedge u_meter.u_state0.write_clk) state_write_pulses[0]++;
    always @(posedge u_meter.u_state1.read_clk) state_read_pulses[1]++;
    always @(posedge u_meter.u_state1.write_clk) state_write_pulses[1]++;
    always @(posedge u_meter.u_state2.read_clk) state_read_pulses[2]++;
    always @(posedge u_meter.u_state2.write_clk) state_write_pulses[2]++;
    always @(posedge u_meter.u_state3.read_clk) state_read_pulses[3]++;
    always @(posedge u_meter.u_state3.write_clk) state_write_pulses[3]++;

    task automatic check_port(string port, logic gate, logic access, int first, int last);
        checks++;
        gate_openings += gate;
        port_accesses += access;
        port_pulses += last - first;
        if (last - first > 1)
            fail($sformatf("%s clock pulsed %0d times in one cycle", port, last - first));
        else if (access && last == first)
            fail($sformatf("%s access without a clock pulse", port));
        else if (last != first && !gate)
            fail($sformatf("%s clock pulsed without its gate enable", port));
        else if (last == first && gate)
            fail($sformatf("%s gate enable set without a clock pulse", port));
    endtask

    // Sample the gate inputs, the macro enables and the pulse counts at an edge
    typedef struct {
        logic gate;
        logic access;
        int   pulses;
    } port_sample;

    function automatic port_sample sample(logic gate, logic access, int pulses);
        port_sample result;
        result.gate = gate;
        result.access = access;
        result.pulses = pulses;
        return result;
    endfunction

    // Hold every pulse against its gate and access, 50 ps after the edge
    always @(posedge clk) begin
        port_sample fifo_read;
        port_sample fifo_write;
        port_sample bank_read [4];
        port_sample bank_write [4];
        port_sample state_read [4];
        port_sample state_write [4];

        fifo_read = sample(u_fifo.rd_gate, u_fifo.macro_ren, fifo_read_pulses);
        fifo_write = sample(u_fifo.wr_gate, u_fifo.macro_wen, fifo_write_pulses);
        bank_read[0] = sample(u_counters.u_count0.rd_gate, u_counters.u_count0.macro_ren, bank_read_pulses[0]);
        bank_read[1] = sample(u_counters.u_count1.rd_gate, u_counters.u_count1.macro_ren, bank_read_pulses[1]);
        bank_read[2] = sample(u_counters.u_count2.rd_gate, u_counters.u_count2.macro_ren, bank_read_pulses[2]);
        bank_read[3] = sample(u_counters.u_count3.rd_gate, u_counters.u_count3.macro_ren, bank_read_pulses[3]);
        bank_write[0] = sample(u_counters.u_count0.wr_gate, u_counters.u_count0.macro_wen, bank_write_pulses[0]);
        bank_write[1] = sample(u_counters.u_count1.wr_gate, u_counters.u_count1.macro_wen, bank_write_pulses[1]);
        bank_write[2] = sample(u_counters.u_count2.wr_gate, u_counters.u_count2.macro_wen, bank_write_pulses[2]);
        bank_write[3] = sample(u_counters.u_count3.wr_gate, u_counters.u_count3.macro_wen, bank_write_pulses[3]);
        state_read[0] = sample(u_meter.u_state0.rd_gate, u_meter.u_state0.macro_ren, state_read_pulses[0]);
        state_read[1] = sample(u_meter.u_state1.rd_gate, u_meter.u_state1.macro_ren, state_read_pulses[1]);
        state_read[2] = sample(u_meter.u_state2.rd_gate, u_meter.u_state2.macro_ren, state_read_pulses[2]);
        state_read[3] = sample(u_meter.u_state3.rd_gate, u_meter.u_state3.macro_ren, state_read_pulses[3]);
        state_write[0] = sample(u_meter.u_state0.wr_gate, u_meter.u_state0.macro_wen, state_write_pulses[0]);
        state_write[1] = sample(u_meter.u_state1.wr_gate, u_meter.u_state1.macro_wen, state_write_pulses[1]);
        state_write[2] = sample(u_meter.u_state2.wr_gate, u_meter.u_state2.macro_wen, state_write_pulses[2]);
        state_write[3] = sample(u_meter.u_state3.wr_gate, u_meter.u_state3.macro_wen, state_write_pulses[3]);
        #0.05;
        if (reset_n) begin
            check_port("FIFO rclk", fifo_read.gate, fifo_read.access, fifo_read.pulses, fifo_read_pulses);
            check_port("FIFO wclk", fifo_write.gate, fifo_write.access, fifo_write.pulses, fifo_write_pulses);
            for (int bank = 0; bank < 4; bank++) begin
                check_port($sformatf("counter bank %0d rclk", bank), bank_read[bank].gate, bank_read[bank].access,
                    bank_read[bank].pulses, bank_read_pulses[bank]);
                check_port($sformatf("counter bank %0d wclk", bank), bank_write[bank].gate, bank_write[bank].access,
                    bank_write[bank].pulses, bank_write_pulses[bank]);
                check_port($sformatf("state bank %0d rclk", bank), state_read[bank].gate, state_read[bank].access,
                    state_read[bank].pulses, state_read_pulses[bank]);
                check_port($sformatf("state bank %0d wclk", bank), state_write[bank].gate, state_write[bank].access,
                    state_write[bank].pulses, state_write_pulses[bank]);
            end
        end
    end

    // FIFO reference and expected read data
    logic [45:0] fifo_model [32];
    int          fifo_due [$];
    logic [45:0] fifo_expect [$];
    logic [4:0]  fifo_expect_addr [$];

    // Drive one FIFO cycle from the falling edge
    // A read is checked two edges after its cycle, when the wrapper has captured the macro's word. The read takes
    // the word of every write of an earlier cycle; a write in its own cycle must be to another address.
    task automatic fifo_cycle(logic read, logic [4:0] read_addr, logic write, logic [4:0] write_addr,
                              logic [45:0] write_data);
        @(negedge clk);
        fifo_rd_en = read;
        fifo_rd_addr = read_addr;
        fifo_wr_en = write;
        fifo_wr_addr = write_addr;
        fifo_wr_data = write_data;
        if (read && write && read_addr == write_addr)
            fail("the bench read and wrote one FIFO address in one cycle");
        if (read) begin
            fifo_due.push_back(cycle + 2);
            fifo_expect.push_back(fifo_model[read_addr]);
            fifo_expect_addr.push_back(read_addr);
        end
        if (write)
            fifo_model[write_addr] = write_data;
    endtask

    task automatic fifo_idle(int count);
        repeat (count) fifo_cycle(1'b0, 5'd0, 1'b0, 5'd0, 46'd0);
    endtask

    // Compare FIFO read data in the middle of its cycle
    always @(negedge clk) begin
        while (fifo_due.size() > 0 && fifo_due[0] == cycle) begin
            checks++;
            if (fifo_rd_data !== fifo_expect[0])
                fail($sformatf("FIFO read of address %0d gave %h, expected %h", fifo_expect_addr[0], fifo_rd_data,
                    fifo_expect[0]));
            void'(fifo_due.pop_front());
            void'(fifo_expect.pop_front());
            void'(fifo_expect_addr.pop_front());
        end
    end

    function automatic logic [45:0] word(int tag, int index);
        return {tag[13:0], index[15:0], 16'hA5C3 ^ index[15:0]};
    endfunction

    // Counter reference and expected responses
    logic [63:0] counter_model [512];
    logic [31:0] held_model = '0;
    int          response_due [$];
    logic [31:0] response_expect [$];

    // Drive one counter event from the falling edge
    // The model takes each event in order when it is issued, as the pipeline's forwarding must make it appear.
    task automatic counter_event(logic valid, logic [8:0] session, logic read, logic read_drop, logic dropped,
                                 logic [13:0] bytes);
        logic [63:0] current;
        logic [32:0] sum;

        @(negedge clk);
        cnt_valid = valid;
        cnt_session = session;
        cnt_read = read;
        cnt_read_drop = read_drop;
        cnt_dropped = dropped;
        cnt_bytes = bytes;
        if (!valid)
            return;
        current = counter_model[session];
        if (read && !read_drop) begin
            response_due.push_back(cycle + 3);
            response_expect.push_back(current[31:0]);
            held_model = current[63:32];
            counter_model[session] = 64'd0;
        end else if (read) begin
            response_due.push_back(cycle + 3);
            response_expect.push_back(held_model);
        end else if (dropped) begin
            sum = {1'b0, current[63:32]} + {19'd0, bytes};
            counter_model[session][63:32] = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
        end else begin
            sum = {1'b0, current[31:0]} + {19'd0, bytes};
            counter_model[session][31:0] = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
        end
    endtask

    task automatic count(logic [8:0] session, logic dropped, logic [13:0] bytes);
        counter_event(1'b1, session, 1'b0, 1'b0, dropped, bytes);
    endtask

    task automatic read_admitted(logic [8:0] session);
        counter_event(1'b1, session, 1'b1, 1'b0, 1'b0, 14'd0);
    endtask

    task automatic read_dropped(logic [8:0] session);
        counter_event(1'b1, session, 1'b1, 1'b1, 1'b0, 14'd0);
    endtask

    task automatic counter_idle(int cycles);
        repeat (cycles) counter_event(1'b0, 9'd0, 1'b0, 1'b0, 1'b0, 14'd0);
    endtask

    // Compare counter responses in the middle of their cycle
    always @(negedge clk) begin
        if (reset_n && apb_rsp_valid) begin
            checks++;
            if (response_due.size() == 0 || response_due[0] != cycle) begin
                fail($sformatf("counter response %h that no read asked for", apb_rsp_rdata));
            end else begin
                if (apb_rsp_rdata !== response_expect[0])
                    fail($sformatf("counter response %h, expected %h", apb_rsp_rdata, response_expect[0]));
                void'(response_due.pop_front());
                void'(response_expect.pop_front());
            end
        end
        if (response_due.size() > 0 && response_due[0] < cycle) begin
            fail("a counter read got no response");
            void'(response_due.pop_front());
            void'(response_expect.pop_front());
        end
        if (reset_n && counter_saturated)
            fail("a counter saturated");
    end

    // Read every counter that a case touched and compare it with the model
    task automatic drain_counters(int sessions[$]);
        counter_idle(4);
        foreach (sessions[index]) begin
            read_admitted(sessions[index][8:0]);
            read_dropped(sessions[index][8:0]);
        end
        counter_idle(6);
    endtask

    // Dispatch one copy that reads a state bank, with the read gates that the bench opens
    // The state words are zero after the sweep, and a read of a word is checked when the wrapper captures it.
    int          state_due [$];
    int          state_bank [$];

    task automatic read_state(logic [8:0] session, logic [3:0] open_banks);
        @(negedge clk);
        ds_valid = 1'b1;
        ds_op = 3'd0;
        ds_session = session;
        meter_sweep = 1'b0;
        ds_bank_open = open_banks;
        state_due.push_back(cycle + 2);
        state_bank.push_back(session[1:0]);
    endtask

    task automatic state_idle(int cycles);
        repeat (cycles) begin
            @(negedge clk);
            ds_valid = 1'b0;
            ds_op = 3'd0;
            meter_sweep = 1'b0;
            ds_bank_open = 4'b0000;
        end
    endtask

    // Compare state words in the middle of their cycle
    always @(negedge clk) begin
        logic [63:0] captured;

        while (state_due.size() > 0 && state_due[0] == cycle) begin
            case (state_bank[0])
                0: captured = u_meter.u_state0.rd_data;
                1: captured = u_meter.u_state1.rd_data;
                2: captured = u_meter.u_state2.rd_data;
                default: captured = u_meter.u_state3.rd_data;
            endcase
            checks++;
            if (captured !== 64'd0)
                fail($sformatf("state bank %0d read gave %h after the sweep", state_bank[0], captured));
            void'(state_due.pop_front());
            void'(state_bank.pop_front());
        end
    end

    // Sessions of each bank, some at one address in every bank
    function automatic logic [8:0] session_of(int bank, int address);
        return {address[6:0], bank[1:0]};
    endfunction

    int touched [$];

    // Count the accesses that the ports of the block cannot show
    // A FIFO address read in the cycle after its write or written in the cycle after its read, and a counter read
    // suppressed because its word is written back in the same cycle.
    int         write_then_read = 0;
    int         read_then_write = 0;
    int         suppressed_reads [4] = '{default: 0};
    logic       last_fifo_read = 1'b0;
    logic       last_fifo_write = 1'b0;
    logic [4:0] last_fifo_read_addr;
    logic [4:0] last_fifo_write_addr;

    always @(posedge clk) begin
        if (fifo_rd_en && last_fifo_write && fifo_rd_addr == last_fifo_write_addr)
            write_then_read++;
        if (fifo_wr_en && last_fifo_read && fifo_wr_addr == last_fifo_read_addr)
            read_then_write++;
        if (cnt_valid && u_counters.a_match[2])
            suppressed_reads[cnt_session[1:0]]++;
        last_fifo_read <= fifo_rd_en;
        last_fifo_write <= fifo_wr_en;
        last_fifo_read_addr <= fifo_rd_addr;
        last_fifo_write_addr <= fifo_wr_addr;
    end

    // Run the cases
    initial begin
        // Reset the counters
        repeat (4) @(negedge clk);
        reset_n = 1'b1;

        // Zero every counter word with the sweep
        begin_case("sweep writes every counter bank, reads none");
        for (int index = 0; index < 128; index++) begin
            @(negedge clk);
            ds_sweep = 1'b1;
            ds_sweep_index = index[6:0];
        end
        @(negedge clk);
        ds_sweep = 1'b0;
        foreach (counter_model[session])
            counter_model[session] = 64'd0;
        counter_idle(4);
        end_case();

        // Fill the FIFO macro
        begin_case("FIFO fill of all 32 addresses");
        for (int address = 0; address < 32; address++)
            fifo_cycle(1'b0, 5'd0, 1'b1, address[4:0], word(1, address));
        fifo_idle(4);
        end_case();

        begin_case("FIFO write then read of one address in the next cycle returns the new word");
        fifo_cycle(1'b0, 5'd0, 1'b1, 5'd5, word(2, 5));
        fifo_cycle(1'b1, 5'd5, 1'b0, 5'd0, 46'd0);
        fifo_idle(4);
        end_case();

        begin_case("FIFO read then write of one address in the next cycle returns the old word");
        fifo_cycle(1'b1, 5'd9, 1'b0, 5'd0, 46'd0);
        fifo_cycle(1'b0, 5'd0, 1'b1, 5'd9, word(3, 9));
        fifo_idle(2);
        fifo_cycle(1'b1, 5'd9, 1'b0, 5'd0, 46'd0);
        fifo_idle(4);
        end_case();

        begin_case("FIFO write and read of one address in adjacent cycles with both ports busy");
        fifo_cycle(1'b1, 5'd1, 1'b1, 5'd12, word(4, 12));
        fifo_cycle(1'b1, 5'd12, 1'b1, 5'd13, word(4, 13));
        fifo_cycle(1'b1, 5'd13, 1'b1, 5'd12, word(5, 12));
        fifo_cycle(1'b1, 5'd12, 1'b1, 5'd14, word(4, 14));
        fifo_idle(4);
        end_case();

        begin_case("FIFO streaming, each word read in the cycle after its write");
        fifo_cycle(1'b0, 5'd0, 1'b1, 5'd20, word(6, 20));
        for (int step = 1; step < 40; step++)
            fifo_cycle(1'b1, 5'((20 + step - 1) % 32), 1'b1, 5'((20 + step) % 32), word(6, step));
        fifo_cycle(1'b1, 5'((20 + 39) % 32), 1'b0, 5'd0, 46'd0);
        fifo_idle(4);
        end_case();

        begin_case("FIFO streaming, each address written in the cycle after its read");
        for (int step = 0; step < 40; step++)
            fifo_cycle(1'b1, 5'(step % 32), step > 0, 5'((step + 31) % 32), word(7, step));
        fifo_cycle(1'b0, 5'd0, 1'b1, 5'd7, word(7, 40));
        fifo_idle(4);
        end_case();

        begin_case("FIFO read after 64 idle cycles with both gates closed");
        fifo_idle(64);
        for (int address = 0; address < 32; address++)
            fifo_cycle(1'b1, address[4:0], 1'b0, 5'd0, 46'd0);
        fifo_idle(4);
        end_case();

        // Read-modify-write of one session at every distance, in every bank
        // At distance 3 the read meets the write-back of the same word and is suppressed, so the bank's read clock
        // must stay closed while its write clock pulses. A gap of one cycle is the slot that an APB access takes.
        for (int bank = 0; bank < 4; bank++) begin
            for (int distance = 1; distance <= 5; distance++) begin
                logic [8:0] session;
                session = session_of(bank, 10 + distance);
                touched.push_back(session);
                begin_case($sformatf("counter bank %0d, two updates of one session %0d cycles apart", bank,
                    distance));
                count(session, 1'b0, 14'd100 + distance);
                counter_idle(distance - 1);
                count(session, 1'b0, 14'd1000);
                counter_idle(distance - 1);
                count(session, 1'b1, 14'd7);
                drain_counters('{session});
                end_case();
            end
        end

        // Read-and-clear against updates of the same session, both orders
        for (int bank = 0; bank < 4; bank++) begin
            for (int distance = 1; distance <= 5; distance++) begin
                logic [8:0] session;
                session = session_of(bank, 20 + distance);
                begin_case($sformatf("counter bank %0d, update then read-and-clear %0d cycles apart", bank,
                    distance));
                count(session, 1'b0, 14'd300);
                count(session, 1'b1, 14'd40);
                counter_idle(distance - 1);
                read_admitted(session);
                counter_idle(distance - 1);
                read_dropped(session);
                drain_counters('{session});
                end_case();

                begin_case($sformatf("counter bank %0d, read-and-clear then update %0d cycles apart", bank,
                    distance));
                count(session, 1'b0, 14'd55);
                count(session, 1'b1, 14'd66);
                counter_idle(3);
                read_admitted(session);
                counter_idle(distance - 1);
                count(session, 1'b0, 14'd77);
                counter_idle(distance - 1);
                count(session, 1'b1, 14'd88);
                read_dropped(session);
                drain_counters('{session});
                end_case();
            end
        end

        begin_case("counter updates of one session in 12 consecutive cycles, with reads between");
        for (int step = 0; step < 12; step++) begin
            if (step == 5 || step == 9)
                read_admitted(session_of(2, 40));
            count(session_of(2, 40), step[0], 14'(step * 37 + 1));
        end
        drain_counters('{session_of(2, 40)});
        end_case();

        begin_case("counter updates rotating over one address of all four banks");
        for (int step = 0; step < 24; step++)
            count(session_of(step % 4, 50), step[2], 14'(step + 5));
        read_admitted(session_of(1, 50));
        count(session_of(1, 50), 1'b0, 14'd9);
        read_admitted(session_of(3, 50));
        drain_counters('{session_of(0, 50), session_of(1, 50), session_of(2, 50), session_of(3, 50)});
        end_case();

        begin_case("counter reads after every touched session");
        drain_counters(touched);
        counter_idle(8);
        end_case();

        // Zero the state banks with the meter's sweep
        begin_case("sweep writes every state bank, reads none");
        for (int index = 0; index < 128; index++) begin
            @(negedge clk);
            ds_valid = 1'b1;
            ds_op = 3'd7;
            meter_sweep = 1'b1;
            meter_sweep_index = index[7:0];
        end
        state_idle(4);
        end_case();

        // Read each bank with its gate open on the exact bank, then on the superset of four waiting heads
        begin_case("state bank reads with only the read bank's gate open");
        for (int bank = 0; bank < 4; bank++)
            read_state(session_of(bank, 60 + bank), 4'b0001 << bank);
        state_idle(4);
        end_case();

        begin_case("state bank reads with every bank's gate open");
        for (int step = 0; step < 8; step++)
            read_state(session_of(step % 4, 70 + step), 4'b1111);
        state_idle(4);
        end_case();

        // Keep the gates open on waiting heads while the slot goes to an access without state
        begin_case("state bank gates open while the dispatch slot reads no state");
        for (int step = 0; step < 6; step++) begin
            @(negedge clk);
            ds_valid = 1'b1;
            ds_op = 3'd6;
            ds_session = session_of(step % 4, 80);
            ds_bank_open = 4'b0001 << (step % 4);
        end
        state_idle(4);
        end_case();

        begin_case("state banks idle for 32 cycles with every gate closed, then read");
        state_idle(32);
        for (int bank = 3; bank >= 0; bank--)
            read_state(session_of(bank, 90), 4'b0001 << bank);
        state_idle(4);
        end_case();

        // Summary
        if (fifo_due.size() != 0 || response_due.size() != 0 || state_due.size() != 0)
            fail("reads still outstanding at the end");
        if (port_accesses == 0 || port_pulses != gate_openings)
            fail($sformatf("%0d clock pulses for %0d gate openings", port_pulses, gate_openings));
        if (write_then_read == 0 || read_then_write == 0)
            fail("no FIFO address was written and read in adjacent cycles");
        for (int bank = 0; bank < 4; bank++) begin
            if (suppressed_reads[bank] == 0)
                fail($sformatf("no read of counter bank %0d met its write-back", bank));
        end
        $display("%0d cases, %0d checks, %0d macro accesses, %0d clock pulses for %0d gate openings", cases, checks,
            port_accesses, port_pulses, gate_openings);
        $display("FIFO write then read of one address: %0d, read then write: %0d", write_then_read, read_then_write);
        $display("Counter reads suppressed by their write-back, banks 0 to 3: %0d %0d %0d %0d", suppressed_reads[0],
            suppressed_reads[1], suppressed_reads[2], suppressed_reads[3]);
        if (failures == 0)
            $display("MEMORY GATES PASS");
        else
            $display("MEMORY GATES FAIL: %0d failures", failures);
        $finish;
    end

    // Stop a bench that hangs
    initial begin
        #100000;
        $display("MEMORY GATES FAIL: watchdog");
        $finish;
    end

endmodule
