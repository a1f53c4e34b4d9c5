// Skyros-MCG directed cases

`timescale 1ns/1ps

module skyros_mcg_cases_tb;

  typedef struct packed {
    int          cycle;
    logic [8:0]  session;
    logic [1:0]  kind;
    logic [13:0] length;
    logic [20:0] handle;
  } word_t;

  typedef struct packed {
    int          cycle;
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
  } access_t;

  typedef struct packed {
    int          cycle;
    logic [1:0]  kind;
    logic [8:0]  session;
    logic [1:0]  type_;
    logic [13:0] length;
    logic [20:0] handle;
  } verdict_t;

  typedef struct packed {
    int          cycle;
    logic        write;
    logic [15:0] address;
    logic [31:0] rdata;
    logic [31:0] mask;
    logic        error;
    logic        cut;
  } response_t;

  typedef struct packed {
    int   cycle;
    logic level;
  } level_t;

  typedef struct packed {
    int   cycle;
    logic core;
    int   length;
    int   span;
  } pulse_t;

  typedef struct packed {
    int          cycle;
    int          access;
    int          offset;
    logic [8:0]  session;
    logic [20:0] handle;
  } race_t;

  typedef struct packed {
    int          cycle;
    int          access;
    int          offset;
    logic [31:0] value;
  } race_result_t;

  // Race stream: single copies, then the original that fills the table; each try may take at most RACE_TRIES
  localparam int RACE_LEAD = 7;
  localparam int RACE_SIBLINGS = 31;
  localparam int RACE_COPIES = RACE_LEAD + RACE_SIBLINGS;
  localparam int RACE_OUTPUTS = 2 * RACE_COPIES - RACE_SIBLINGS + 1;
  localparam int RACE_TRIES = 24;

  // clocks and resets
  real period_ns = 0.909;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #2.5 pclk = ~pclk;
  always #10 tck = ~tck;

  // design ports
  logic        eg_cpy_valid = 1'b0;
  logic        eg_cpy_ready;
  logic [8:0]  eg_cpy_session = '0;
  logic [1:0]  eg_cpy_type = '0;
  logic [13:0] eg_cpy_length = '0;
  logic [20:0] eg_cpy_handle = '0;
  logic        eg_rel_valid = 1'b0;
  logic        eg_rel_ready;
  logic [8:0]  eg_rel_session = '0;
  logic [1:0]  eg_rel_type = '0;
  logic [13:0] eg_rel_length = '0;
  logic [20:0] eg_rel_handle = '0;
  logic        bm_valid;
  logic [1:0]  bm_kind;
  logic [8:0]  bm_session;
  logic [1:0]  bm_type;
  logic [13:0] bm_length;
  logic [20:0] bm_handle;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_tdo;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  skyros_mcg dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .eg_cpy_valid   (eg_cpy_valid),
    .eg_cpy_ready   (eg_cpy_ready),
    .eg_cpy_session (eg_cpy_session),
    .eg_cpy_type    (eg_cpy_type),
    .eg_cpy_length  (eg_cpy_length),
    .eg_cpy_handle  (eg_cpy_handle),
    .eg_rel_valid   (eg_rel_valid),
    .eg_rel_ready   (eg_rel_ready),
    .eg_rel_session (eg_rel_session),
    .eg_rel_type    (eg_rel_type),
    .eg_rel_length  (eg_rel_length),
    .eg_rel_handle  (eg_rel_handle),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // case contents
  word_t     copies[$];
  word_t     releases[$];
  access_t   accesses[$];
  int        irq_checks[$];
  pulse_t    pulses[$];
  race_t     races[$];
  race_result_t race_results[$];
  verdict_t  verdicts[$];
  response_t responses[$];
  level_t    levels[$];

  string case_name;
  int    last_cycle;
  int    case_errors;
  int    total_errors = 0;
  int    failed_cases = 0;
  int    verdicts_seen;
  int    responses_seen;
  int    levels_seen;
  int    races_seen;
  bit    running = 1'b0;
  bit    abort = 1'b0;
  int    drivers_done;

  // cycle count, 0 at the first edge with both ready outputs high
  longint edges = 0;
  longint base = 0;

  always @(posedge clk) edges <= edges + 1;

  // Hold the case clock while a race runs
  bit frozen = 1'b0;

  always @(posedge clk) begin
    if (frozen)
      base <= base + 1;
  end

  realtime clk_rise = 0.0;

  always @(posedge clk) clk_rise = $realtime;

  function automatic int now_cycle();
    return int'(edges - base);
  endfunction

  task automatic fail(input string text);
    case_errors++;
    if (case_errors <= 20)
      $display("case %s cycle %0d: %s", case_name, now_cycle(), text);
  endtask

  // Race accesses: 0 reads STATUS, 1 reads IRQ_STATUS, 2 writes 1 to IRQ_STATUS[3] and reads it back
  function automatic int access_code(input string access);
    if (access == "status")
      return 0;
    if (access == "irq")
      return 1;
    if (access == "clear")
      return 2;
    return -1;
  endfunction

  function automatic string access_name(input int access);
    return access == 0 ? "status" : (access == 1 ? "irq" : "clear");
  endfunction

  // read a case
  function automatic bit load_case(input string name);
    int fd;
    int n;
    string line;
    string op;
    logic [63:0] f0, f1, f2, f3, f4, f5, f6;
    copies.delete();
    releases.delete();
    accesses.delete();
    irq_checks.delete();
    pulses.delete();
    races.delete();
    race_results.delete();
    verdicts.delete();
    responses.delete();
    levels.delete();
    last_cycle = 0;

    fd = $fopen({case_dir, name, ".stim"}, "r");
    if (fd == 0) begin
      $display("case %s: cannot open %s%s.stim", name, case_dir, name);
      return 1'b0;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      f0 = 0; f1 = 0; f2 = 0; f3 = 0; f4 = 0;
      op = "";
      n = $sscanf(line, "%h %s %h %h %h %h", f0, op, f1, f2, f3, f4);
      if (int'(f0) > last_cycle)
        last_cycle = int'(f0);
      if (op == "cpy")
        copies.push_back('{int'(f0), f1[8:0], f2[1:0], f3[13:0], f4[20:0]});
      else if (op == "rel")
        releases.push_back('{int'(f0), f1[8:0], f2[1:0], f3[13:0], f4[20:0]});
      else if (op == "wr")
        accesses.push_back('{int'(f0), 1'b1, f1[15:0], f2[31:0]});
      else if (op == "rd")
        accesses.push_back('{int'(f0), 1'b0, f1[15:0], 32'd0});
      else if (op == "irq")
        irq_checks.push_back(int'(f0));
      else if (op == "rst")
        pulses.push_back('{int'(f0), 1'b1, int'(f1), int'(f2)});
      else if (op == "prst")
        pulses.push_back('{int'(f0), 1'b0, int'(f1), 0});
      else if (op == "race") begin
        string access;
        int    offset;
        n = $sscanf(line, "%h %s %s %d %h %h", f0, op, access, offset, f1, f2);
        if (n != 6 || access_code(access) < 0) begin
          $display("case %s: bad race line: %s", name, line);
          $fclose(fd);
          return 1'b0;
        end
        races.push_back('{int'(f0), access_code(access), offset, f1[8:0], f2[20:0]});
      end
      else begin
        $display("case %s: unknown stimulus line: %s", name, line);
        $fclose(fd);
        return 1'b0;
      end
    end
    $fclose(fd);

    fd = $fopen({case_dir, name, ".expect"}, "r");
    if (fd == 0) begin
      $display("case %s: cannot open %s%s.expect", name, case_dir, name);
      return 1'b0;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      f0 = 0; f1 = 0; f2 = 0; f3 = 0; f4 = 0; f5 = 0; f6 = 0;
      op = "";
      n = $sscanf(line, "%s %h %h %h %h %h %h", op, f0, f1, f2, f3, f4, f5);
      if (op == "bm")
        verdicts.push_back('{int'(f5), f0[1:0], f1[8:0], f2[1:0], f3[13:0], f4[20:0]});
      else if (op == "apb")
        responses.push_back('{int'(f5), f0[0], f1[15:0], f2[31:0], f3[31:0], f4[0], f4 == 2});
      else if (op == "irq")
        levels.push_back('{int'(f1), f0[0]});
      else if (op == "race") begin
        string access;
        int    offset;
        n = $sscanf(line, "%s %s %d %h %h", op, access, offset, f2, f5);
        if (n != 5 || access_code(access) < 0) begin
          $display("case %s: bad expected race line: %s", name, line);
          $fclose(fd);
          return 1'b0;
        end
        race_results.push_back('{int'(f5), access_code(access), offset, f2[31:0]});
      end
      else begin
        $display("case %s: unknown expected line: %s", name, line);
        $fclose(fd);
        return 1'b0;
      end
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  // copy stream
  task automatic drive_copies();
    bit ready_seen;
    foreach (copies[i]) begin
      @(negedge clk);
      eg_cpy_valid = 1'b0;
      while (now_cycle() < copies[i].cycle - 1 && !abort)
        @(negedge clk);
      if (abort)
        break;
      eg_cpy_valid = 1'b1;
      eg_cpy_session = copies[i].session;
      eg_cpy_type = copies[i].kind;
      eg_cpy_length = copies[i].length;
      eg_cpy_handle = copies[i].handle;
      forever begin
        ready_seen = eg_cpy_ready;
        @(posedge clk);
        if (ready_seen || abort)
          break;
        @(negedge clk);
      end
    end
    @(negedge clk);
    eg_cpy_valid = 1'b0;
    drivers_done++;
  endtask

  // release stream
  task automatic drive_releases();
    bit ready_seen;
    foreach (releases[i]) begin
      @(negedge clk);
      eg_rel_valid = 1'b0;
      while (now_cycle() < releases[i].cycle - 1 && !abort)
        @(negedge clk);
      if (abort)
        break;
      eg_rel_valid = 1'b1;
      eg_rel_session = releases[i].session;
      eg_rel_type = releases[i].kind;
      eg_rel_length = releases[i].length;
      eg_rel_handle = releases[i].handle;
      forever begin
        ready_seen = eg_rel_ready;
        @(posedge clk);
        if (ready_seen || abort)
          break;
        @(negedge clk);
      end
    end
    @(negedge clk);
    eg_rel_valid = 1'b0;
    drivers_done++;
  endtask

  // APB master
  task automatic drive_accesses();
    logic [31:0] rdata;
    logic        error;
    logic        cut;
    bit          held;
    int          waited;
    response_t   expected;
    foreach (accesses[i]) begin
      while (now_cycle() < accesses[i].cycle && !abort)
        @(negedge clk);
      if (abort)
        break;

      // Start an access that falls in presetn in the first pclk cycle after it
      held = 1'b0;
      while (presetn !== 1'b1 && !abort) begin
        held = 1'b1;
        @(presetn);
      end
      if (now_cycle() > accesses[i].cycle + 8 && !held)
        fail($sformatf("APB access of cycle %0d starts late, the previous one was slow", accesses[i].cycle));
      @(posedge pclk);
      #1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = accesses[i].write;
      apb_paddr = accesses[i].address;
      apb_pwdata = accesses[i].data;
      @(posedge pclk);
      #1;
      apb_penable = 1'b1;
      waited = 0;
      cut = 1'b0;
      forever begin
        @(negedge pclk);
        if (presetn !== 1'b1) begin
          cut = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) begin
          rdata = apb_prdata;
          error = apb_pslverr;
          @(posedge pclk);
          break;
        end
        waited++;
        if (waited > 400 || abort) begin
          fail($sformatf("APB access to %h of cycle %0d never completes", accesses[i].address, accesses[i].cycle));
          abort = 1'b1;
          break;
        end
      end
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      if (abort)
        break;

      // compare the response
      if (responses_seen >= responses.size()) begin
        fail($sformatf("APB access to %h has no expected response", accesses[i].address));
      end else begin
        expected = responses[responses_seen];
        if (expected.address != (accesses[i].address & 16'hFFFC) || expected.write != accesses[i].write)
          fail($sformatf("APB response order: expected %h, accessed %h", expected.address, accesses[i].address));
        else if (cut != expected.cut)
          fail($sformatf("APB access to %h (stimulus cycle %0d) %0s by presetn", accesses[i].address, expected.cycle,
                         cut ? "cut, expected to complete" : "completed, expected to be cut"));
        else if (!cut && (error !== expected.error || ((rdata ^ expected.rdata) & expected.mask) != 0 || $isunknown(rdata & expected.mask)))
          fail($sformatf("APB %0s %h (stimulus cycle %0d): expected data %h pslverr %0d, seen data %h pslverr %0d",
                         expected.write ? "write" : "read", expected.address, expected.cycle,
                         expected.rdata & expected.mask, expected.error, rdata & expected.mask, error));
      end
      responses_seen++;
    end
    drivers_done++;
  endtask

  // core and APB resets inside a case
  task automatic drive_pulses();
    int waited;
    foreach (pulses[i]) begin
      while (now_cycle() < pulses[i].cycle - 1 && !abort)
        @(negedge clk);
      if (abort)
        break;
      if (pulses[i].core) begin
        rst_n = 1'b0;
        repeat (pulses[i].length) @(negedge clk);
        rst_n = 1'b1;

        // Count the first cycle with both ready outputs high as the case states it
        waited = 0;
        while (!(eg_cpy_ready === 1'b1 && eg_rel_ready === 1'b1) && waited < 2000 && !abort) begin
          @(negedge clk);
          waited++;
        end
        if (now_cycle() >= pulses[i].cycle + pulses[i].span - 1) begin
          fail($sformatf("ready rose in cycle %0d, after the %0d cycles that the case allows for the sweep",
                         now_cycle() + 1, pulses[i].span));
          abort = 1'b1;
          break;
        end
        base = edges + 1 - (pulses[i].cycle + pulses[i].span);
      end else begin
        @(negedge pclk);
        presetn = 1'b0;
        repeat (pulses[i].length) @(negedge pclk);
        presetn = 1'b1;
      end
    end
    drivers_done++;
  endtask

  // interrupt level checks
  task automatic check_levels();
    foreach (irq_checks[i]) begin
      while (now_cycle() < irq_checks[i] && !abort)
        @(negedge clk);
      if (abort)
        break;
      if (levels_seen >= levels.size())
        fail("apb_irq check has no expected level");
      else if (apb_irq !== levels[levels_seen].level)
        fail($sformatf("apb_irq (stimulus cycle %0d): expected %0d, seen %b", irq_checks[i],
                       levels[levels_seen].level, apb_irq));
      levels_seen++;
    end
    drivers_done++;
  endtask

  // One APB transfer of a race, started 1 ns after the pclk edge that the caller has waited for
  task automatic race_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                               output logic [31:0] rdata, output bit error);
    int waited;
    rdata = '0;
    error = 1'b1;
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        @(posedge pclk);
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("race access to %h never completes", address));
        abort = 1'b1;
        break;
      end
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic race_register(input bit write, input logic [15:0] address, input logic [31:0] data,
                               output logic [31:0] rdata);
    bit error;
    @(posedge pclk);
    race_transfer(write, address, data, rdata, error);
    if (error)
      fail($sformatf("race access to %h completes with pslverr", address));
  endtask

  // Verdict cycles of a race try
  bit     watch = 1'b0;
  longint watch_cycles[$];
  int     watch_handles[$];

  // Filling offset found by STATUS reads: the last offset at which a read sees the table full
  bit race_calibrated;
  int race_full_last;
  int race_delay;
  int race_offset;

  // One try: start the access on a pclk edge that falls early in a clk cycle, so that its dispatch slot keeps the
  // same distance from that edge in every try, and offer the copy stream from clk edge delay after it. The slot is
  // the one cycle without a verdict in the stream, and the offset is the fill's verdict cycle less that cycle.
  task automatic race_try(input race_t race, input int access, input int first, input int delay, output int offset,
                          output logic [31:0] value, output bit placed);
    longint start;
    longint fill;
    longint gap;
    logic [31:0] rdata;
    bit     error;
    bit     done;
    bit     ready_seen;
    int     waited;
    int     gaps;
    verdicts_seen = first;
    watch_cycles.delete();
    watch_handles.delete();
    watch = 1'b1;
    done = 1'b0;
    do
      @(posedge pclk);
    while (!($realtime - clk_rise > 0.06 * period_ns && $realtime - clk_rise < 0.44 * period_ns));
    start = edges;
    fork
      begin
        race_transfer(access == 2, access == 0 ? 16'h0008 : 16'h000C, 32'h8, rdata, error);
        done = 1'b1;
      end
    join_none

    // Offer the copies from clk edge start + delay on
    while (edges < start + delay - 1 && !abort)
      @(negedge clk);
    for (int i = 0; i < RACE_COPIES && !abort; i++) begin
      eg_cpy_valid = 1'b1;
      eg_cpy_session = race.session;
      eg_cpy_type = i < RACE_LEAD ? 2'd0 : 2'((i - RACE_LEAD) % 3);
      eg_cpy_length = 14'd64;
      eg_cpy_handle = race.handle + 21'(i < RACE_LEAD ? i : RACE_LEAD);
      forever begin
        ready_seen = eg_cpy_ready;
        @(posedge clk);
        @(negedge clk);
        if (ready_seen)
          break;
      end
    end
    eg_cpy_valid = 1'b0;

    // Wait for the access and every verdict
    waited = 0;
    while ((!done || watch_cycles.size() < RACE_COPIES) && waited < 2000 && !abort) begin
      @(negedge clk);
      waited++;
    end
    if (!done || watch_cycles.size() < RACE_COPIES) begin
      fail($sformatf("race try: %0d of %0d verdicts, access %0s", watch_cycles.size(), RACE_COPIES,
                     done ? "done" : "not done"));
      abort = 1'b1;
    end
    if (done && error)
      fail("race access completes with pslverr");
    if (abort) begin
      placed = 1'b0;
      return;
    end

    // Find the fill and the slot without a verdict
    fill = 0;
    gap = 0;
    foreach (watch_handles[i])
      if (fill == 0 && watch_handles[i] == int'(race.handle) + RACE_LEAD)
        fill = watch_cycles[i];
    for (int i = 1; i < watch_cycles.size(); i++)
      if (watch_cycles[i] != watch_cycles[i - 1] + 1)
        gap = watch_cycles[i - 1] + 1;
    gaps = int'(watch_cycles[watch_cycles.size() - 1] - watch_cycles[0] + 1) - watch_cycles.size();
    placed = gaps == 1 && watch_cycles.size() == RACE_COPIES;
    offset = int'(fill - gap);
    if (access == 2)
      race_register(1'b0, 16'h000C, 32'h0, value);
    else
      value = rdata;

    // Release every copy, then clear the bit with the table no longer full
    for (int i = 0; i < RACE_COPIES && !abort; i++) begin
      eg_rel_valid = 1'b1;
      eg_rel_session = race.session;
      eg_rel_type = i < RACE_LEAD ? 2'd0 : 2'((i - RACE_LEAD) % 3);
      eg_rel_length = 14'd64;
      eg_rel_handle = race.handle + 21'(i < RACE_LEAD ? i : RACE_LEAD);
      forever begin
        ready_seen = eg_rel_ready;
        @(posedge clk);
        @(negedge clk);
        if (ready_seen)
          break;
      end
    end
    eg_rel_valid = 1'b0;
    waited = 0;
    while (verdicts_seen < first + RACE_OUTPUTS && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (verdicts_seen != first + RACE_OUTPUTS)
      fail($sformatf("race try: %0d of %0d bm outputs", verdicts_seen - first, RACE_OUTPUTS));
    watch = 1'b0;
    race_register(1'b1, 16'h000C, 32'h8, rdata);
  endtask

  // Place the access of a race line at its offset from the filling cycle, locating that cycle first by STATUS reads
  task automatic run_race(input race_t race);
    int          first;
    int          tries;
    int          target;
    logic [31:0] value;
    bit          placed;
    int          seen[int];
    race_result_t expected;
    first = verdicts_seen;
    tries = 0;

    if (!race_calibrated) begin
      race_delay = 1;
      target = 0;
      while (!race_calibrated && tries < RACE_TRIES && !abort) begin
        if (tries > 0)
          race_delay += target - race_offset;
        if (race_delay < 1) begin
          fail("race: the STATUS read would need the copies to start before it");
          abort = 1'b1;
          break;
        end
        race_try(race, 0, first, race_delay, race_offset, value, placed);
        tries++;
        if (!placed) begin
          fail($sformatf("race: the STATUS read of a try with delay %0d did not land inside the copy stream", race_delay));
          abort = 1'b1;
          break;
        end
        seen[race_offset] = value[0];
        foreach (seen[k])
          if (seen[k] == 1 && seen.exists(k + 1) && seen[k + 1] == 0) begin
            race_calibrated = 1'b1;
            race_full_last = k;
          end
        target = value[0] ? race_offset + 1 : race_offset - 1;
        while (seen.exists(target))
          target += value[0] ? 1 : -1;
      end
      if (!race_calibrated && !abort) begin
        fail("race: STATUS reads found no offset at which the table turns full");
        abort = 1'b1;
      end
      foreach (seen[k])
        if (seen[k] != (k <= race_full_last))
          fail($sformatf("race: STATUS[0] reads %0d at offset %0d, against 1 at offset %0d", seen[k], k, race_full_last));
      $display("case %s: STATUS reads the table full up to offset %0d, found in %0d tries", case_name, race_full_last,
               tries);
    end

    // Repeat the try until the access lands at the offset
    target = race_full_last + race.offset;
    placed = 1'b0;
    while (!abort && tries < RACE_TRIES) begin
      race_delay += target - race_offset;
      if (race_delay < 1) begin
        fail("race: the access would need the copies to start before it");
        abort = 1'b1;
        break;
      end
      race_try(race, race.access, first, race_delay, race_offset, value, placed);
      tries++;
      if (placed && race_offset == target)
        break;
      placed = 1'b0;
    end
    if (!abort && !placed)
      fail($sformatf("race %0s offset %0d: not placed in %0d tries", access_name(race.access), race.offset, tries));

    // compare the result
    if (races_seen >= race_results.size()) begin
      fail("race has no expected result");
    end else begin
      expected = race_results[races_seen];
      if (expected.access != race.access || expected.offset != race.offset)
        fail($sformatf("race order: expected %0s %0d", access_name(expected.access), expected.offset));
      else if (placed && value !== expected.value)
        fail($sformatf("race %0s offset %0d (stimulus cycle %0d): expected %h, seen %h", access_name(race.access),
                       race.offset, expected.cycle, expected.value, value));
    end
    races_seen++;
    $display("case %s: race %0s offset %0d, %0d slots before the fill, read %h after %0d tries", case_name,
             access_name(race.access), race.offset, target, value, tries);
  endtask

  task automatic drive_races();
    foreach (races[i]) begin
      while (now_cycle() < races[i].cycle && !abort)
        @(negedge clk);
      if (abort)
        break;
      frozen = 1'b1;
      run_race(races[i]);
      frozen = 1'b0;
    end
    drivers_done++;
  endtask

  // verdict monitor
  always @(negedge clk) begin
    if (running) begin
      if ($isunknown(bm_valid))
        fail("bm_valid is unknown");
      else if (bm_valid) begin
        if (watch && bm_kind != 2'd3) begin
          watch_cycles.push_back(edges);
          watch_handles.push_back(int'(bm_handle));
        end
        if (verdicts_seen >= verdicts.size()) begin
          fail($sformatf("unexpected bm output kind %0d session %0d type %0d length %0d handle %h",
                         bm_kind, bm_session, bm_type, bm_length, bm_handle));
        end else if ({bm_kind, bm_session, bm_type, bm_length, bm_handle} !==
                     {verdicts[verdicts_seen].kind, verdicts[verdicts_seen].session, verdicts[verdicts_seen].type_,
                      verdicts[verdicts_seen].length, verdicts[verdicts_seen].handle}) begin
          fail($sformatf("bm output %0d (stimulus cycle %0d): expected kind %0d session %0d type %0d length %0d handle %h, seen kind %0d session %0d type %0d length %0d handle %h",
                         verdicts_seen, verdicts[verdicts_seen].cycle,
                         verdicts[verdicts_seen].kind, verdicts[verdicts_seen].session, verdicts[verdicts_seen].type_,
                         verdicts[verdicts_seen].length, verdicts[verdicts_seen].handle,
                         bm_kind, bm_session, bm_type, bm_length, bm_handle));
        end
        verdicts_seen++;
      end
    end
  end

  // one case
  task automatic run_case(input string name);
    int waited;
    case_name = name;
    case_errors = 0;
    verdicts_seen = 0;
    responses_seen = 0;
    levels_seen = 0;
    races_seen = 0;
    race_calibrated = 1'b0;
    abort = 1'b0;
    drivers_done = 0;

    if (!load_case(name)) begin
      case_errors = 1;
    end else begin
      $display("case %s: %0d copies, %0d releases, %0d APB accesses", name, copies.size(), releases.size(),
               accesses.size());

      // reset both domains, then wait for the ready outputs
      @(negedge clk);
      rst_n = 1'b0;
      presetn = 1'b0;
      repeat (20) @(negedge clk);
      @(negedge pclk);
      presetn = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      waited = 0;
      while (!(eg_cpy_ready === 1'b1 && eg_rel_ready === 1'b1) && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 2000) begin
        $display("case %s: ready outputs never rise after reset", name);
        case_errors = 1;
      end else begin
        base = edges + 1;
        running = 1'b1;

        fork
          drive_copies();
          drive_releases();
          drive_accesses();
          check_levels();
          drive_pulses();
          drive_races();
        join_none

        // wait for the drivers, then for the pipeline to empty
        while (drivers_done < 6 && now_cycle() < last_cycle + 6000)
          @(negedge clk);
        if (drivers_done < 6) begin
          fail("stimulus not accepted in time");
          abort = 1'b1;
          while (drivers_done < 6)
            @(negedge clk);
        end
        while (now_cycle() < last_cycle + 400)
          @(negedge clk);
        running = 1'b0;

        if (verdicts_seen < verdicts.size())
          fail($sformatf("%0d of %0d bm outputs seen; next expected from stimulus cycle %0d", verdicts_seen,
                         verdicts.size(), verdicts[verdicts_seen].cycle));
        if (responses_seen != responses.size())
          fail($sformatf("%0d of %0d APB responses compared", responses_seen, responses.size()));
        if (levels_seen != levels.size())
          fail($sformatf("%0d of %0d interrupt levels compared", levels_seen, levels.size()));
        if (races_seen != race_results.size())
          fail($sformatf("%0d of %0d races compared", races_seen, race_results.size()));
      end
    end

    if (case_errors == 0) begin
      $display("case %s: pass (%0d bm outputs, %0d APB responses)", name, verdicts.size(), responses.size());
    end else begin
      $display("case %s: FAIL (%0d errors)", name, case_errors);
      failed_cases++;
      total_errors += case_errors;
    end
  endtask

  // Directed cases are read from tests/cases, or from the folder that +case_dir gives
  string case_dir = "tests/cases/";

  // case list
  initial begin
    string selected;
    string names[$];
    string line;
    int    fd;
    int    n;

    if ($value$plusargs("case_dir=%s", case_dir))
      case_dir = {case_dir, "/"};
    if (!$value$plusargs("case=%s", selected))
      selected = "all";
    if (selected == "all") begin
      fd = $fopen({case_dir, "cases.list"}, "r");
      if (fd == 0) begin
        $display("cannot open %scases.list", case_dir);
        $display("BENCH FAIL");
        $finish;
      end
      while ($fgets(line, fd) != 0) begin
        string name;
        if (line.len() < 2 || line.substr(0, 1) == "//")
          continue;
        n = $sscanf(line, "%s", name);
        if (n == 1)
          names.push_back(name);
      end
      $fclose(fd);
    end else begin
      names.push_back(selected);
    end

    $display("clk period %0.3f ns, %0d cases", period_ns, names.size());

    // hold the TAP in reset briefly, then leave it in Test-Logic-Reset
    #50;
    trst_n = 1'b1;

    foreach (names[i])
      run_case(names[i]);

    $display("%0d of %0d cases passed", names.size() - failed_cases, names.size());
    if (failed_cases == 0 && names.size() > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("watchdog: simulation time limit reached in case %s", case_name);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
