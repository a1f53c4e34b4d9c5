// Refresh scheduler testbench
`timescale 1ns/1ps

module refresh_tb;

  // The period is cut from 2^15 to 2^6 cycles, and the 1,024-cycle tick is cut by the same factor of 2^9 to 2 cycles,
  // so the bound of 2^15 ticks becomes 2^16 cycles
  localparam int PERIOD_LOG2 = 6;
  localparam int PERIOD = 1 << PERIOD_LOG2;
  localparam int TICK_CYCLES = 1024 >> (15 - PERIOD_LOG2);
  localparam longint BOUND = longint'(TICK_CYCLES) << 15;
  localparam int SPEC_GAP = 513 * PERIOD;
  localparam int SESSIONS = 512;

  logic       clk = 1'b0;
  logic       reset_n = 1'b0;
  logic       idle_slot = 1'b0;
  logic       granted;
  wire        due;
  wire        forced;
  wire  [8:0] session;

  mcg_refresh #(.PERIOD_LOG2(PERIOD_LOG2)) dut (
    .clk       (clk),
    .reset_n   (reset_n),
    .idle_slot (idle_slot),
    .granted   (granted),
    .due       (due),
    .forced    (forced),
    .session   (session)
  );

  always #0.5 clk = ~clk;

  // Load: 0 every slot busy, 1 mixed, 2 every slot idle
  int     load = 0;
  longint cycle = 0;
  longint last_visit [SESSIONS];
  bit     visited [SESSIONS];
  longint max_gap = 0;
  int     max_gap_session = 0;
  longint max_first = 0;
  longint grants = 0;
  longint forced_grants = 0;
  longint due_since = -1;
  int     expected_session = -1;
  bit     failed = 1'b0;
  bit     checking = 1'b0;
  int     unsigned rng = 32'h1234_5678;
  int     busy_left = 0;
  int     idle_left = 0;

  // Grant a due refresh an idle slot, and a forced one the slot ahead of traffic
  assign granted = checking && due && (forced || idle_slot);

  function automatic int unsigned rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic void fail(string msg);
    if (!failed) $display("BENCH FAIL: %s (cycle %0d)", msg, cycle);
    failed = 1'b1;
    $finish;
  endfunction

  // Pick the next slot, with long busy runs broken by short idle gaps in the mixed load
  function automatic bit next_idle();
    if (load == 0) return 1'b0;
    if (load == 2) return 1'b1;
    if (busy_left > 0) begin
      busy_left--;
      return 1'b0;
    end
    if (idle_left > 0) begin
      idle_left--;
      return 1'b1;
    end
    if (rnd() % 4 == 0) busy_left = int'(rnd() % (4 * PERIOD));
    else busy_left = int'(rnd() % 8);
    idle_left = int'(rnd() % 3);
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (checking && !failed) begin
      // Check the handshake
      if ($isunknown({due, forced, session})) fail("due, forced or session unknown after reset");
      if (forced && !due) fail("forced without a due refresh");
      if (due && due_since < 0) due_since = cycle;
      if (!due) due_since = -1;
      // Count the cycle in which due rises as the first cycle of waiting
      if (forced && due_since >= 0 && cycle - due_since + 1 < longint'(PERIOD))
        fail($sformatf("forced after the refresh waited %0d cycles, the period is %0d", cycle - due_since + 1, PERIOD));
      if (due && !forced && due_since >= 0 && cycle - due_since > longint'(PERIOD) + 2)
        fail($sformatf("refresh waited %0d cycles without being forced", cycle - due_since));
      if (expected_session >= 0 && int'(session) != expected_session)
        fail($sformatf("session %0d, expected %0d", session, expected_session));

      // Record a visit
      if (granted) begin
        if (cycle - last_visit[session] > BOUND)
          fail($sformatf("session %0d visited after %0d cycles, bound %0d", session, cycle - last_visit[session], BOUND));
        // Hold gaps between two visits to the specification's 513 periods, and the first visit only to the bound
        if (!visited[session]) begin
          if (cycle - last_visit[session] > max_first) max_first = cycle - last_visit[session];
        end else if (cycle - last_visit[session] > max_gap) begin
          max_gap = cycle - last_visit[session];
          max_gap_session = int'(session);
        end
        visited[session] = 1'b1;
        last_visit[session] = cycle;
        grants++;
        if (!idle_slot) forced_grants++;
        expected_session = (int'(session) + 1) % SESSIONS;
        due_since = -1;
      end
    end
    idle_slot <= next_idle();
  end

  // Check that no session has gone unvisited for longer than the bound
  task automatic check_all_visited(string phase);
    for (int s = 0; s < SESSIONS; s++) begin
      if (cycle - last_visit[s] > BOUND)
        fail($sformatf("%s: session %0d not visited for %0d cycles, bound %0d", phase, s, cycle - last_visit[s], BOUND));
    end
  endtask

  task automatic run_phase(string phase, int phase_load, int cycles);
    longint g0;
    longint f0;
    longint c0;
    load = phase_load;
    g0 = grants;
    f0 = forced_grants;
    c0 = cycle;
    repeat (cycles) @(posedge clk);
    check_all_visited(phase);
    $display("%s: %0d cycles, %0d refreshes (%0d forced), longest gap between visits so far %0d cycles (session %0d)",
             phase, cycle - c0, grants - g0, forced_grants - f0, max_gap, max_gap_session);
    if (phase_load == 0 && ((grants - g0) * PERIOD < longint'(cycles) - 2 * PERIOD || (grants - g0) * PERIOD > longint'(cycles) + 2 * PERIOD))
      fail($sformatf("%s: %0d forced refreshes in %0d cycles, one per %0d expected", phase, grants - g0, cycles, PERIOD));
    if (phase_load == 2 && (grants - g0) * PERIOD > longint'(cycles) + 2 * PERIOD)
      fail($sformatf("%s: %0d refreshes in %0d idle cycles, one per %0d expected", phase, grants - g0, cycles, PERIOD));
  endtask

  initial begin
    $display("refresh_tb: period %0d cycles, tick %0d cycles, bound %0d cycles, specification's gap %0d cycles",
             PERIOD, TICK_CYCLES, BOUND, SPEC_GAP);

    // Release the reset between clock edges
    repeat (5) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;
    @(negedge clk);
    for (int s = 0; s < SESSIONS; s++) begin
      last_visit[s] = cycle;
      visited[s] = 1'b0;
    end
    checking = 1'b1;

    // Run under full load, where only forced refreshes get a slot
    run_phase("continuous load", 0, 3 * SPEC_GAP);

    // Run a mixed load with long busy runs
    run_phase("mixed load", 1, 3 * SPEC_GAP);

    // Run full load again, then idle
    run_phase("continuous load after mixed", 0, 2 * SPEC_GAP);
    run_phase("idle", 2, 40 * PERIOD);

    if (max_gap > longint'(SPEC_GAP))
      fail($sformatf("longest gap %0d cycles, above the specification's 513 periods (%0d)", max_gap, SPEC_GAP));
    if (!failed) begin
      $display("every session visited again within %0d cycles, and first within %0d cycles of reset (bound %0d)",
               max_gap, max_first, BOUND);
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #50_000_000;
    fail("watchdog");
  end

endmodule
