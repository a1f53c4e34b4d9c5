// Port fault scenarios
`timescale 1ns/1ps

module port_faults_tb;

  localparam int DEPTH = 92;
  localparam logic [31:0] ID_VALUE = {8'h4D, 8'h04, 8'h00, 8'(DEPTH)};
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [3:0] IR_TEST_CTRL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam realtime CLK_PERIOD = 0.909;
  localparam realtime STROBE = 0.010;
  localparam int READY_BOUND = 400;
  localparam int POLL_BOUND = 60;
  localparam int COMPLETE_BOUND = 200;
  localparam int MACROS = 12;

  string scenario = "none";
  int errors = 0;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic trst_n = 1'b1;
  bit   tck_running = 1'b0;
  event clk_strobe;
  event pclk_strobe;

  // Egress streams held idle
  wire        eg_cpy_ready;
  wire        eg_rel_ready;
  wire        bm_valid;
  wire [1:0]  bm_kind;
  wire [8:0]  bm_session;
  wire [1:0]  bm_type;
  wire [13:0] bm_length;
  wire [20:0] bm_handle;

  // APB
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;

  // JTAG and scan
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  wire         jtag_tdo;
  wire  [15:0] scan_out;

  skyros_mcg #(
    .INFLIGHT_DEPTH (DEPTH)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .eg_cpy_valid   (1'b0),
    .eg_cpy_ready   (eg_cpy_ready),
    .eg_cpy_session (9'd0),
    .eg_cpy_type    (2'd0),
    .eg_cpy_length  (14'd0),
    .eg_cpy_handle  (21'd0),
    .eg_rel_valid   (1'b0),
    .eg_rel_ready   (eg_rel_ready),
    .eg_rel_session (9'd0),
    .eg_rel_type    (2'd0),
    .eg_rel_length  (14'd0),
    .eg_rel_handle  (21'd0),
    .bm_valid       (bm_valid),
    .bm_kind        (bm_kind),
    .bm_session     (bm_session),
    .bm_type        (bm_type),
    .bm_length      (bm_length),
    .bm_handle      (bm_handle),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .tck            (tck),
    .trst_n         (trst_n),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Run clk at 909 ps and pclk at 5 ns, out of phase, each with a strobe 10 ps before its rising edge
  initial begin
    #0.3;
    forever begin
      clk = 1'b1;
      #0.455 clk = 1'b0;
      #(0.454 - STROBE) -> clk_strobe;
      #(STROBE);
    end
  end

  initial begin
    #1.7;
    forever begin
      pclk = 1'b1;
      #2.5 pclk = 1'b0;
      #(2.5 - STROBE) -> pclk_strobe;
      #(STROBE);
    end
  end

  // Run tck at 20 ns once started, low first
  initial begin
    forever begin
      wait (tck_running);
      #10.0 tck = 1'b1;
      #10.0 tck = 1'b0;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("ERROR %0s at %0.3f ns: %0s", scenario, $realtime, message);
  endfunction

  // Check apb_pready at every pclk edge with presetn asserted and at the two edges after its release
  int presetn_edges = 99;
  int pready_in_reset = 0;

  always @(pclk_strobe) begin
    if (presetn !== 1'b1) begin
      presetn_edges = 0;
    end else if (presetn_edges < 99) begin
      presetn_edges++;
    end
    if (presetn_edges <= 2 && apb_pready !== 1'b0) begin
      pready_in_reset++;
      fail($sformatf("apb_pready is %b at a pclk edge %0s", apb_pready,
                     presetn_edges == 0 ? "with presetn asserted" : "in the presetn synchronizer"));
    end
  end

  // Check both ready outputs at every clk edge while asked to
  bit ready_watch = 1'b0;
  int ready_low = 0;

  always @(clk_strobe) begin
    if (ready_watch && (eg_cpy_ready !== 1'b1 || eg_rel_ready !== 1'b1)) begin
      ready_low++;
      if (ready_low <= 3) fail($sformatf("ready outputs %b%b, not both high", eg_cpy_ready, eg_rel_ready));
    end
  end

  // Power up with every reset asserted and tck still
  // Each reset falls 100 ps after time 0, since Verilator applies an asynchronous reset only on its edge. The
  // memory wrappers' clock gate assertions are held off for the reset cycles, because the first clk edges see the
  // random power-up values of the enables that the synchronous reset then clears.
  task automatic power_up();
    $assertoff;
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    repeat (20) @(posedge clk);
    $asserton;

    // Release presetn, trst_n and rst_n with jtag_tms high and tck still
    #0.2 presetn = 1'b1;
    #3.1 trst_n = 1'b1;
    #2.3 rst_n = 1'b1;
    wait_ready(READY_BOUND);
    repeat (4) @(posedge pclk);
  endtask

  task automatic wait_ready(input int bound);
    int waited = 0;
    @(clk_strobe);
    while ((eg_cpy_ready !== 1'b1 || eg_rel_ready !== 1'b1) && waited <= bound) begin
      @(clk_strobe);
      waited++;
    end
    if (eg_cpy_ready !== 1'b1 || eg_rel_ready !== 1'b1) fail($sformatf("ready did not rise within %0d cycles", bound));
  endtask

  // APB master, driving 1 ns after a pclk edge and sampling just before one
  realtime access_start;

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data_in,
                            output logic [31:0] data_out, output bit error, output bit completed);
    int waits = 0;
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data_in;
    @(posedge pclk);
    access_start = $realtime;
    #1.0;
    apb_penable = 1'b1;
    completed = 1'b0;
    while (!completed && waits < COMPLETE_BOUND) begin
      @(pclk_strobe);
      if (apb_pready === 1'b1) begin
        completed = 1'b1;
        data_out = apb_prdata;
        error = apb_pslverr;
      end
      @(posedge pclk);
      waits++;
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!completed)
      fail($sformatf("APB access to 0x%04h did not complete in %0d pclk cycles", address, COMPLETE_BOUND));
  endtask

  task automatic apb_read_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit error;
    bit completed;
    apb_access(1'b0, address, '0, data, error, completed);
    if (completed && (error !== 1'b0 || data !== expected))
      fail($sformatf("%0s: read 0x%04h gave %08h, pslverr %b, expected %08h", what, address, data, error, expected));
  endtask

  task automatic apb_write_expect(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    bit error;
    bit completed;
    apb_access(1'b1, address, value, data, error, completed);
    if (completed && error !== 1'b0) fail($sformatf("%0s: write 0x%04h completed with pslverr", what, address));
  endtask

  // TAP access: TMS and TDI change on the falling edge of tck, TDO is read there
  task automatic tap_start();
    jtag_tms = 1'b0;
    tck_running = 1'b1;
    @(posedge tck);
  endtask

  task automatic tap_step(input bit tms);
    @(negedge tck);
    jtag_tms = tms;
    @(posedge tck);
  endtask

  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    data_out = '0;
    tap_step(1'b1);
    if (instruction) tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < length; i++) begin
      @(negedge tck);
      data_out[i] = jtag_tdo;
      jtag_tdi = data_in[i];
      jtag_tms = (i == length - 1);
      @(posedge tck);
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] captured;
    tap_scan(1'b1, 4, {28'd0, code}, captured);
    if (captured[3:0] !== 4'b0001) fail($sformatf("Capture-IR shifted out %b, not 0001", captured[3:0]));
  endtask

  task automatic test_control(input logic [1:0] value, input logic [1:0] expected_capture);
    logic [31:0] captured;
    tap_instruction(IR_TEST_CTRL);
    tap_scan(1'b0, 2, {30'd0, value}, captured);
    if (captured[1:0] !== expected_capture)
      fail($sformatf("TEST_CTRL captured %b before the write of %b, expected %b", captured[1:0], value,
                     expected_capture));
  endtask

  task automatic bist_status(output logic [13:0] status);
    logic [31:0] captured;
    tap_scan(1'b0, 14, '0, captured);
    status = captured[13:0];
    if ($isunknown(status)) fail($sformatf("BIST_STATUS holds unknown bits: %b", status));
  endtask

  // Damage one bit of one macro's read data, as a stuck-at-1 on the macro output
  `define DAMAGE(wrapper) if (on) force wrapper.macro_rdata[3] = 1'b1; else release wrapper.macro_rdata[3]

  task automatic damage(input int macro, input bit on);
    case (macro)
      0: `DAMAGE(dut.u_config.u_cfg0);
      1: `DAMAGE(dut.u_config.u_cfg1);
      2: `DAMAGE(dut.u_intake.u_fifo_cpy);
      3: `DAMAGE(dut.u_intake.u_fifo_rel);
      4: `DAMAGE(dut.u_meter.u_state0);
      5: `DAMAGE(dut.u_meter.u_state1);
      6: `DAMAGE(dut.u_meter.u_state2);
      7: `DAMAGE(dut.u_meter.u_state3);
      8: `DAMAGE(dut.u_counters.u_count0);
      9: `DAMAGE(dut.u_counters.u_count1);
      10: `DAMAGE(dut.u_counters.u_count2);
      11: `DAMAGE(dut.u_counters.u_count3);
      default: ;
    endcase
  endtask

  `undef DAMAGE

  // BIST_STATUS with no run since trst_n
  task automatic status_idle();
    logic [13:0] status;
    power_up();
    $display("Resets released with tck still and the sweep done, tck started");
    tap_start();
    tap_instruction(IR_BIST_STATUS);
    for (int scan = 0; scan < 8; scan++) begin
      bist_status(status);
      $display("  scan %0d: done %b active %b fail bits %03h", scan, status[0], status[1], status[13:2]);
      if (status !== 14'd0) fail($sformatf("BIST_STATUS reads %04h with no BIST run since trst_n", status));
    end
  endtask

  // Request BIST and poll until done
  // Before done every scan must show the result held from the last run, and the first scan with done must show
  // this run's fail bits.
  logic [11:0] held_fail = 12'd0;

  task automatic bist_run_to_done(input int macro, input int offset, input int extra_polls, output int polls);
    logic [11:0] expected;
    logic [13:0] status;
    expected = (macro < 0) ? 12'd0 : 12'(1) << macro;
    if (macro >= 0) damage(macro, 1'b1);
    test_control(2'b01, 2'b00);
    repeat (offset) tap_step(1'b0);
    tap_instruction(IR_BIST_STATUS);
    polls = 0;
    status = '0;
    while (status[0] !== 1'b1 && polls < POLL_BOUND) begin
      bist_status(status);
      polls++;
      if (status[0] !== 1'b1 && status[13:2] !== held_fail)
        fail($sformatf("poll %0d before done shows fail bits %03h, held result %03h", polls, status[13:2], held_fail));
    end
    if (status[0] !== 1'b1) begin
      fail($sformatf("done not seen in %0d polls", POLL_BOUND));
    end else begin
      if (status[13:2] !== expected)
        fail($sformatf("first scan with done (poll %0d, wait %0d) shows fail bits %03h, run's result %03h",
                       polls, offset, status[13:2], expected));
      if (status[1] !== 1'b1) fail("first scan with done shows BIST mode inactive");
    end
    for (int extra = 0; extra < extra_polls; extra++) begin
      bist_status(status);
      if (status !== {expected, 2'b11})
        fail($sformatf("scan %0d after done reads %04h, expected %04h", extra + 1, status, {expected, 2'b11}));
    end
    if (macro >= 0) damage(macro, 1'b0);
    held_fail = expected;
  endtask

  task automatic bist_withdraw();
    logic [13:0] status;
    test_control(2'b00, 2'b01);
    wait_ready(READY_BOUND);
    tap_instruction(IR_BIST_STATUS);
    bist_status(status);
    if (status !== {held_fail, 2'b00})
      fail($sformatf("BIST_STATUS after withdrawal reads %04h, expected %04h", status, {held_fail, 2'b00}));
  endtask

  // The guide's BIST procedure after power-up, then runs with one damaged macro each and a trst_n pulse
  task automatic status_run(input int runs);
    int polls;
    logic [13:0] status;
    power_up();
    tap_start();
    bist_run_to_done(-1, 0, 2, polls);
    $display("Run with good macros: done on poll %0d", polls);
    bist_withdraw();

    // Move the first poll by one tck cycle a run, so that one capture meets the rise of done
    for (int run = 0; run < runs; run++) begin
      bist_run_to_done(run % MACROS, run % 19, 0, polls);
      bist_withdraw();
    end
    $display("%0d runs with one damaged macro each, first poll moved 0 to %0d tck cycles", runs, (runs - 1) % 19);

    // Pulse trst_n with tck running while done is held, then release it with jtag_tms high
    bist_run_to_done(5, 0, 0, polls);
    @(negedge tck);
    jtag_tms = 1'b1;
    @(posedge tck);
    #2.0 trst_n = 1'b0;
    #4.0 trst_n = 1'b1;
    tap_step(1'b0);
    held_fail = 12'd0;
    tap_instruction(IR_BIST_STATUS);
    for (int scan = 0; scan < 3; scan++) begin
      bist_status(status);
      if (status !== 14'd0) fail($sformatf("BIST_STATUS reads %04h after trst_n, before any run", status));
    end
    wait_ready(READY_BOUND);
    bist_status(status);
    if (status !== 14'd0) fail($sformatf("BIST_STATUS reads %04h after trst_n and the sweep", status));
    $display("trst_n pulse with done held: status cleared");

    // Run again after the pulse with another damaged macro
    bist_run_to_done(9, 0, 1, polls);
    bist_withdraw();
    $display("Run after trst_n: done on poll %0d", polls);
  endtask

  // pready with presetn falling in the cycle after the slave raised it
  task automatic pready_reset(input realtime delay);
    logic [31:0] data;
    bit error;
    bit completed = 1'b0;
    bit dropped = 1'b0;
    int edges = 0;
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = A_ID;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    while (!completed && edges < COMPLETE_BOUND) begin
      @(pclk_strobe);
      if (apb_pready === 1'b1) begin
        completed = 1'b1;
        data = apb_prdata;
        error = apb_pslverr;
        if (presetn !== 1'b1) fail("the master saw the transfer complete with presetn asserted");
      end
      @(posedge pclk);
      edges++;
      if (!dropped && !completed) begin
        #1.0;
        if (apb_pready === 1'b1) begin
          #(delay - 1.0) presetn = 1'b0;
          dropped = 1'b1;
          $display("  pready rose at the edge at %0.3f ns, presetn falls %0.1f ns later", $realtime - delay, delay);
          fork
            begin
              #(3 * 5.0) presetn = 1'b1;
            end
          join_none
        end
      end
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!dropped) fail("the slave never raised pready, so presetn was not applied");
    if (!completed) fail("the access held through presetn did not complete");
    else if (error === 1'b0 && data !== ID_VALUE) fail($sformatf("the access held through presetn read %08h", data));
    else $display("  access completed after %0d edges, pslverr %b, data %08h", edges, error, data);
    repeat (4) @(posedge pclk);
    apb_read_expect(A_ID, ID_VALUE, "read after presetn");
  endtask

  task automatic pready_resets();
    power_up();
    apb_read_expect(A_ID, ID_VALUE, "read before presetn");
    pready_reset(1.2);
    pready_reset(2.5);
    pready_reset(4.6);
    if (pready_in_reset == 0) $display("apb_pready low at every pclk edge in presetn and its synchronizer");
  endtask

  // TEST_CTRL written 0b11: a BIST request together with scan_mode
  task automatic scan_request();
    localparam logic [15:0] A_CFG_LO = 16'h1000 + 16'd8 * 16'd37;
    localparam logic [15:0] A_CFG_HI = A_CFG_LO + 16'd4;
    localparam logic [63:0] CONFIG = {1'b1, 4'd5, 16'd300, 14'd1500, 2'd1, 16'd1000, 11'd64};
    logic [13:0] baseline;
    logic [13:0] status;
    int polls;
    power_up();

    // Leave a nonzero BIST result behind, then configure one session
    tap_start();
    bist_run_to_done(6, 0, 0, polls);
    bist_withdraw();
    repeat (4) @(posedge pclk);
    apb_write_expect(A_CFG_LO, CONFIG[31:0], "configuration write");
    apb_write_expect(A_CFG_HI, CONFIG[63:32], "configuration write");
    apb_read_expect(A_CFG_LO, CONFIG[31:0], "configuration read before the test");
    apb_read_expect(A_CFG_HI, CONFIG[63:32], "configuration read before the test");
    tap_instruction(IR_BIST_STATUS);
    bist_status(baseline);
    if (baseline !== {held_fail, 2'b00}) fail($sformatf("BIST_STATUS reads %04h before the test", baseline));
    $display("BIST run with u_state2 damaged, configuration written, BIST_STATUS %04h", baseline);

    // Hold scan_en low and the clocks running while scan_mode is set
    tap_instruction(IR_TEST_CTRL);
    ready_watch = 1'b1;
    test_control(2'b11, 2'b00);
    repeat (3000) @(posedge clk);
    tap_instruction(IR_BIST_STATUS);
    bist_status(status);
    $display("After 3,000 cycles with TEST_CTRL 0b11: BIST_STATUS %04h, ready low in %0d cycles", status, ready_low);
    if (status[1:0] !== 2'b00)
      fail($sformatf("BIST_STATUS shows done %b, active %b with scan_mode set", status[0], status[1]));
    if (status[13:2] !== baseline[13:2]) fail($sformatf("fail bits changed to %03h", status[13:2]));

    // Leave scan_mode and watch for a drain or a sweep
    test_control(2'b00, 2'b11);
    repeat (600) @(posedge clk);
    ready_watch = 1'b0;
    repeat (4) @(posedge pclk);
    apb_read_expect(A_CFG_LO, CONFIG[31:0], "configuration read after TEST_CTRL 0b00");
    apb_read_expect(A_CFG_HI, CONFIG[63:32], "configuration read after TEST_CTRL 0b00");
    tap_instruction(IR_BIST_STATUS);
    bist_status(status);
    if (status !== baseline) fail($sformatf("BIST_STATUS reads %04h after the test, %04h before", status, baseline));
  endtask

  // Probe the response registers of the APB crossing
  // Zero-delay RTL cannot show at the ports a reload that races the pclk edge taking the response, so the
  // response clock, the acknowledge synchronizer and the take are watched inside u_apb.
  bit      probe_on = 1'b0;
  realtime reload_times[$];
  realtime ack_held = -1.0;
  realtime take_edge = -1.0;

  always @(posedge dut.u_apb.response_clk) begin
    if (probe_on) reload_times.push_back($realtime);
  end

  always @(posedge dut.u_apb.u_acknowledge_sync.first) begin
    if (probe_on && ack_held < 0.0) ack_held = $realtime;
  end

  always @(pclk_strobe) begin
    if (probe_on && take_edge < 0.0 && dut.u_apb.response_take && !dut.u_apb.abort && dut.u_apb.apb_reset_n)
      take_edge = $realtime + STROBE;
  end

  function automatic realtime distance(realtime a, realtime b);
    return (a > b) ? a - b : b - a;
  endfunction

  // Short rst_n pulses while a read response crosses to pclk
  task automatic short_resets(input int pulses, input realtime first_start, input realtime start_step,
                              input int held_needed);
    logic [31:0] data;
    bit error;
    bit completed;
    int held_at_pulse = 0;
    int taken = 0;
    int errored = 0;
    int races = 0;
    realtime pulse_start;
    realtime pulse_width;
    realtime pulse_time;
    realtime closest = 1.0e9;
    bit pulse_over;
    power_up();
    for (int pulse = 0; pulse < pulses; pulse++) begin
      pulse_start = first_start + start_step * pulse;
      pulse_width = 5.0 + 1.5 * ((pulse * 37) % 100) / 99.0;
      reload_times.delete();
      ack_held = -1.0;
      take_edge = -1.0;
      probe_on = 1'b1;
      pulse_over = 1'b0;
      fork
        begin
          wait (apb_penable === 1'b1);
          #(access_start + pulse_start - $realtime) rst_n = 1'b0;
          pulse_time = $realtime;
          #(pulse_width) rst_n = 1'b1;
          pulse_over = 1'b1;
        end
      join_none
      apb_access(1'b0, A_ID, '0, data, error, completed);
      wait (pulse_over);
      repeat (2) @(posedge pclk);
      probe_on = 1'b0;

      // Check the outcome and the reloads around the take
      // A reload up to one clk period after the take counts too, because it races the same pclk edge.
      if (ack_held >= 0.0 && ack_held < pulse_time) held_at_pulse++;
      if (completed && error === 1'b0 && data !== ID_VALUE)
        fail($sformatf("pulse %0d (%0.3f ns, %0.3f ns wide): read ID as %08h with pslverr low", pulse, pulse_start,
                       pulse_width, data));
      if (completed && error === 1'b1) errored++;
      if (take_edge >= 0.0) begin
        taken++;
        foreach (reload_times[i]) begin
          if (reload_times[i] > ack_held && reload_times[i] <= take_edge + CLK_PERIOD) begin
            races++;
            fail($sformatf("pulse %0d (%0.3f ns, %0.3f ns wide): response reloaded at %0.3f ns, %0s",
                           pulse, pulse_start, pulse_width, reload_times[i],
                           $sformatf("acknowledge held at %0.3f ns, taken at %0.3f ns", ack_held, take_edge)));
          end
          if (reload_times[i] > ack_held && distance(reload_times[i], take_edge) < closest)
            closest = distance(reload_times[i], take_edge);
        end
      end

      // Read ID once the sweep has ended
      wait_ready(READY_BOUND);
      repeat (4) @(posedge pclk);
      apb_read_expect(A_ID, ID_VALUE, $sformatf("read after pulse %0d", pulse));
      if (pulse % 250 == 249) $display("  %0d pulses", pulse + 1);
    end
    $display("%0d pulses: acknowledge held at %0d, response taken in %0d, pslverr in %0d, %0s", pulses, held_at_pulse,
             taken, errored, $sformatf("%0d reloads after the acknowledge", races));
    if (closest < 1.0e9) $display("Closest reload to a take after the acknowledge: %0.3f ns", closest);
    if (held_at_pulse < held_needed)
      fail($sformatf("only %0d of %0d pulses began with the acknowledge held", held_at_pulse, pulses));
  endtask

  // Choose the scenario
  initial begin
    int count;
    int needed;
    real first_start;
    real start_step;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "none";
    $display("Scenario %0s", scenario);
    case (scenario)
      "status_idle": status_idle();
      "status_run": begin
        if (!$value$plusargs("runs=%d", count)) count = 19;
        status_run(count);
      end
      "pready_reset": pready_resets();
      "scan_request": scan_request();
      "short_reset": begin
        if (!$value$plusargs("pulses=%d", count)) count = 1000;
        if (!$value$plusargs("first_start=%f", first_start)) first_start = 15.0;
        if (!$value$plusargs("start_step=%f", start_step)) start_step = 0.002;
        if (!$value$plusargs("held_needed=%d", needed)) needed = count / 2;
        short_resets(count, first_start, start_step, needed);
      end
      default: fail("unknown scenario");
    endcase
    if (errors == 0) $display("SCENARIO %0s PASS", scenario);
    else $display("SCENARIO %0s FAIL: %0d errors", scenario, errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("SCENARIO %0s FAIL: time-out at %0.3f ns", scenario, $realtime);
    $finish;
  end

endmodule
