// Skyros-MCG top-level testbench
`timescale 1ns/1ps

package skyros_mcg_tb_pkg;

  // Limits and the probe session
  localparam int PROBE = 511;
  localparam longint TOKEN_MAX = 64'hFFFFFF;
  localparam longint COUNT_MAX = 64'hFFFF_FFFF;

  function automatic longint lmin(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint lmax(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // Configuration word fields
  function automatic logic [63:0] cfg_word(bit en, int pool, int thr, int trunc, int pref, int rate, int burst);
    logic [63:0] w;
    w = {en, pool[3:0], thr[15:0], trunc[13:0], pref[1:0], rate[15:0], burst[10:0]};
    return w;
  endfunction

  function automatic bit cf_en(logic [63:0] w);
    return w[63];
  endfunction

  function automatic int cf_pool(logic [63:0] w);
    return int'(w[62:59]);
  endfunction

  function automatic longint cf_thr(logic [63:0] w);
    return longint'(w[58:43]) * 256;
  endfunction

  function automatic int cf_trunc(logic [63:0] w);
    return int'(w[42:29]);
  endfunction

  function automatic int cf_pref(logic [63:0] w);
    return int'(w[28:27]);
  endfunction

  function automatic longint cf_rate(logic [63:0] w);
    return longint'(w[26:11]);
  endfunction

  function automatic longint cf_burst(logic [63:0] w);
    return longint'(w[10:0]) * 8192;
  endfunction

  // Register addresses
  localparam int A_ID = 16'h0000;
  localparam int A_STATUS = 16'h0008;
  localparam int A_IRQ_STATUS = 16'h000C;
  localparam int A_IRQ_ENABLE = 16'h0010;
  localparam int A_TICK = 16'h0014;
  localparam int A_ERR_RES = 16'h0020;
  localparam int A_ERR_REL = 16'h0024;

  function automatic int a_limit(int p);
    return 16'h0100 + 4 * p;
  endfunction

  function automatic int a_pool_occ(int p);
    return 16'h0140 + 4 * p;
  endfunction

  function automatic int a_cfg_lo(int s);
    return 16'h1000 + 8 * s;
  endfunction

  function automatic int a_tokens(int s);
    return 16'h2000 + 8 * s;
  endfunction

  function automatic int a_count(int s);
    return 16'h4000 + 8 * s;
  endfunction

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_TEST_CTRL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h3534D001;

  // ID register's part and version fields
  localparam logic [15:0] ID_HIGH = 16'h4D04;

  // Copy request or release word
  typedef struct {
    int     session;
    int     ctype;
    int     length;
    int     handle;
    int     orig;
    longint xfer;
  } word_t;

  // In-flight table entry
  typedef struct {
    int     pool;
    longint charge;
    int     count;
  } entry_t;

  // History points, by the cycle in which the change left on bm_*
  typedef struct {
    longint cyc;
    longint val;
  } point_t;

  typedef struct {
    longint cyc;
    longint tokens;
    longint stamp;
    bit     full;
    bit     unknown;
  } tpoint_t;

  localparam int K_POOL = 100;
  localparam int K_ADMIT = 1000;
  localparam int K_DROP = 2000;
  localparam int K_RESERVED = 1;
  localparam int K_FILLED = 2;

  // Requests to the APB server
  typedef struct {
    int          kind;
    int          addr;
    logic [31:0] data;
    logic [63:0] word;
  } apb_req_t;

  localparam int RQ_READ = 0;
  localparam int RQ_WRITE = 1;
  localparam int RQ_RAW_READ = 2;
  localparam int RQ_RAW_WRITE = 3;
  localparam int RQ_CONFIG = 4;
  localparam int RQ_COUNTERS = 5;
  localparam int RQ_CONFIG_RACE = 6;

  // Reference model, stimulus bookkeeping and generator
  class bench_state;

    string  test_name = "random";
    int     seed = 1;
    longint cycle = 0;
    bit     failed = 1'b0;
    int     run_sessions [$];
    bit     debug = 1'b0;
    bit     keep_going = 1'b0;
    int     fail_count = 0;

    longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

    function int unsigned rnd();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 7);
      rng_state = rng_state ^ (rng_state << 17);
      return rng_state[31:0] ^ rng_state[63:32];
    endfunction

    function int range(int lo, int hi);
      if (hi <= lo) return lo;
      return lo + int'(rnd() % unsigned'(hi - lo + 1));
    endfunction

    function bit chance(int pct);
      return int'(rnd() % 100) < pct;
    endfunction

    // Report a failure, and with +keep_going carry on to see what else breaks
    function void fail(string msg);
      if (!failed) $display("BENCH FAIL: %s (test %s, seed %0d, cycle %0d, %0t)", msg, test_name, seed, cycle, $realtime);
      fail_count++;
      if (keep_going) return;
      failed = 1'b1;
      $finish;
    endfunction

    word_t cpy_src [$];
    word_t rel_src [$];
    word_t cur_cpy;
    word_t cur_rel;
    word_t copy_q [$];
    word_t rel_q [$];
    word_t rel_wait [$];
    word_t rel_ready [$];
    word_t orphans [$];

    int     o_handle [int];
    int     o_n [int];
    int     o_pushed [int];
    int     o_xfer [int];
    int     o_verd [int];
    int     o_adm [int];
    int     o_relx [int];
    int     o_relq [int];
    bit     o_open [int];
    bit     o_complete [int];
    bit     o_done [int];
    bit     o_freed [int];
    int     hnd_owner [int];

    int     next_orig = 0;
    int     next_handle = 4096;
    int     held_cnt = 0;
    int     frees_queued = 0;
    int     s_inflight [512];
    bit     frozen [512];
    int     last_xfer_handle = -1;
    int     last_xfer_orig = -1;
    int     rel_seq = 0;
    longint last_xfer_cycle = 0;
    longint last_out_cycle = 0;

    // Generator settings
    bit     gen_on = 1'b0;
    bit     gen_rel_on = 1'b0;
    int     gen_sessions [$];
    int     gen_cmin = 1;
    int     gen_cmax = 3;
    int     gen_lmin = 64;
    int     gen_lmax = 1500;
    int     gen_edge_pct = 5;
    int     gen_t3_pct = 0;
    int     gen_xsess_pct = 20;
    int     gen_hold_max = 16;
    int     gen_rel_hold_min = 0;
    int     gen_rel_random = 0;
    int     gen_src_depth = 6;
    int     gen_cpy_pct = 100;
    int     gen_rel_pct = 100;
    int     gen_rel_lag = 0;
    bit     gen_rel_nonfinal = 1'b0;

    // Counters for figures
    int     lat_max = 0;
    longint copies_out = 0;
    longint frees_out = 0;
    longint cpy_xfers = 0;
    longint rel_xfers = 0;
    bit     meas_on = 1'b0;
    longint meas_free_cyc [$];
    longint meas_free_idx [$];
    longint meas_free_copies [$];

    function int new_orig();
      int o;
      o = next_orig;
      next_orig++;
      o_handle[o] = next_handle;
      next_handle = (next_handle + 1 + int'(rnd() % 3)) & 21'h1FFFFF;
      o_n[o] = 1 << 30;
      o_pushed[o] = 0;
      o_xfer[o] = 0;
      o_verd[o] = 0;
      o_adm[o] = 0;
      o_relx[o] = 0;
      o_relq[o] = 0;
      o_open[o] = 1'b1;
      o_complete[o] = 1'b0;
      o_done[o] = 1'b0;
      o_freed[o] = 1'b0;
      held_cnt++;
      return o;
    endfunction

    // Give a new original the handle of a freed one
    function void reuse_handle(int o, int freed);
      if (!o_freed[freed]) fail("bench: handle reused before its free");
      o_handle[o] = o_handle[freed];
    endfunction

    function void push_copy(int o, int s, int t, int len);
      word_t w;
      w.session = s;
      w.ctype = t;
      w.length = len;
      w.handle = o_handle[o];
      w.orig = o;
      w.xfer = 0;
      cpy_src.push_back(w);
      o_pushed[o]++;
      s_inflight[s]++;
    endfunction

    function void orig_finish(int o);
      if (!o_done[o]) begin
        o_done[o] = 1'b1;
        held_cnt--;
      end
    endfunction

    function void orig_check_complete(int o);
      if (!o_complete[o] && !o_open[o] && o_verd[o] == o_n[o]) begin
        o_complete[o] = 1'b1;
        for (int i = 0; i < rel_wait.size(); i++) begin
          if (rel_wait[i].orig != o) fail("bench: admitted copies of two originals waiting together");
          rel_ready.push_back(rel_wait[i]);
        end
        rel_wait.delete();
        if (o_adm[o] == 0) orig_finish(o);
      end
    endfunction

    // Close an original once every copy is queued
    function void close_orig(int o);
      o_open[o] = 1'b0;
      o_n[o] = o_pushed[o];
      orig_check_complete(o);
    endfunction

    function int send_original(int n, int sessions [$], int types [$], int lengths [$]);
      int o;
      o = new_orig();
      for (int i = 0; i < n; i++) push_copy(o, sessions[i], types[i], lengths[i]);
      close_orig(o);
      return o;
    endfunction

    function int send_single(int s, int t, int len);
      int o;
      o = new_orig();
      push_copy(o, s, t, len);
      close_orig(o);
      return o;
    endfunction

    // Queue one release, counting the originals whose last release is queued but not yet freed
    function void queue_release(int k);
      int o;
      o = rel_ready[k].orig;
      rel_src.push_back(rel_ready[k]);
      rel_ready.delete(k);
      o_relq[o]++;
      if (o_relq[o] == o_adm[o]) frees_queued++;
    endfunction

    // Queue releases of one original
    function int release_orig(int o, int limit);
      int n;
      n = 0;
      for (int i = 0; i < rel_ready.size(); i++) begin
        if (rel_ready[i].orig == o && (limit < 0 || n < limit)) begin
          queue_release(i);
          i--;
          n++;
        end
      end
      return n;
    endfunction

    function int release_count(int o);
      int n;
      n = 0;
      foreach (rel_ready[i]) if (rel_ready[i].orig == o) n++;
      return n;
    endfunction

    function int pick_session();
      int s;
      for (int k = 0; k < 20; k++) begin
        s = gen_sessions[rnd() % gen_sessions.size()];
        if (!frozen[s]) return s;
      end
      return -1;
    endfunction

    function int pick_length(int s);
      int t;
      if (chance(gen_edge_pct)) begin
        t = cf_trunc(m_cfg[s]);
        case (rnd() % 6)
          0: return 1;
          1: return 16383;
          2: return (t > 0) ? t : 64;
          3: return (t > 0 && t < 16383) ? t + 1 : 9000;
          4: return 0;
          default: return 64;
        endcase
      end
      return range(gen_lmin, gen_lmax);
    endfunction

    // Start one generated original
    function void gen_original();
      int o;
      int n;
      int s0;
      int s;
      s0 = pick_session();
      if (s0 < 0) return;
      o = new_orig();
      n = range(gen_cmin, gen_cmax);
      for (int i = 0; i < n; i++) begin
        s = s0;
        if (i > 0 && chance(gen_xsess_pct)) begin
          s = pick_session();
          if (s < 0) s = s0;
        end
        push_copy(o, s, chance(gen_t3_pct) ? 3 : range(0, 2), pick_length(s));
      end
      close_orig(o);
    endfunction

    function void gen_step();
      int k;
      if (gen_on && cpy_src.size() < gen_src_depth && held_cnt < gen_hold_max && gen_sessions.size() > 0) gen_original();
      if (gen_rel_on) begin
        while (rel_src.size() < 4 && rel_ready.size() > gen_rel_lag && held_cnt - frees_queued > gen_rel_hold_min) begin
          k = (gen_rel_random != 0) ? int'(rnd() % rel_ready.size()) : 0;
          queue_release(k);
        end

        // Keep the release stream busy with releases that leave their original held
        if (gen_rel_nonfinal && rel_src.size() < 2) begin
          foreach (rel_ready[i]) begin
            if (o_relq[rel_ready[i].orig] + 1 < o_adm[rel_ready[i].orig]) begin
              queue_release(i);
              break;
            end
          end
        end
      end
    endfunction

    logic [63:0] m_cfg [512];
    longint m_tokens [512];
    longint m_stamp [512];
    bit     m_full [512];
    bit     m_tok_unknown [512];
    longint m_occ [512];
    longint m_cum_admit [512];
    longint m_cum_drop [512];
    longint m_base_admit [512];
    longint m_base_drop [512];
    longint m_pool [16];
    longint m_limit [16];
    logic [31:0] m_staged = '0;
    bit [3:0] m_irq_status = '0;
    bit [3:0] m_irq_enable = '0;
    bit       m_irq_known = 1'b1;

    // IRQ_STATUS[3] is unsure while the order of a table fill and a clear of the bit is not known
    bit     m_filled_unsure = 1'b0;
    longint m_filled_at = -1000;
    longint m_filled_cleared = -1000;
    int     n_fills = 0;
    int     n_fills_unsure = 0;
    int     n_filled_reads = 0;
    longint m_copy_out [int];
    longint m_emptied [int];
    longint m_cum_reserved = 0;
    longint m_base_reserved = 0;
    longint m_cum_relerr = 0;
    longint m_base_relerr = 0;
    entry_t m_table [int];
    int     m_prev_handle = -1;
    int     m_held = 0;
    int     depth = 0;

    point_t  hist [int][$];
    longint  hist_floor [int];
    tpoint_t thist [int][$];

    // Meter tick, counted from the cycle in which an event's verdict would leave
    bit     tick_known = 1'b0;
    longint tick_phase = 0;
    bit     probe_active = 1'b0;
    longint probe_last_out = -10;
    int     tick_offsets [$];

    // Sub-pool limit write not yet known to be dispatched
    bit     pw_active = 1'b0;
    int     pw_pool = 0;
    longint pw_value = 0;
    longint pw_deadline = 0;

    // Configuration commit raced against copies of its own session
    bit          pc_active = 1'b0;
    int          pc_session = 0;
    logic [63:0] pc_word = '0;
    longint      pc_deadline = 0;
    bit          pc_seen = 1'b0;

    // Counts of the ways verdicts were settled, printed with +debug
    int     n_admit = 0;
    int     n_drop_meter = 0;
    int     n_drop_session = 0;
    int     n_drop_pool = 0;
    int     n_drop_other = 0;
    int     n_release_hint = 0;
    int     n_limit_seen = 0;

    bit     bist_req = 1'b0;
    int     forced_drops = 0;
    longint cnt_cands [$];

    function longint tick_of(longint t);
      return (t - tick_phase + (longint'(1) << 40)) / 1024 - (longint'(1) << 30);
    endfunction

    function void hist_set(int key, longint val);
      point_t p;
      p.cyc = cycle;
      p.val = val;
      hist[key].push_back(p);
      if (hist[key].size() > 3000) begin
        hist_floor[key] = hist[key][0].val;
        void'(hist[key].pop_front());
      end
    endfunction

    function longint hist_at(int key, longint x);
      if (hist.exists(key)) begin
        for (int i = hist[key].size() - 1; i >= 0; i--) begin
          if (hist[key][i].cyc <= x) return hist[key][i].val;
        end
      end
      return hist_floor.exists(key) ? hist_floor[key] : 0;
    endfunction

    // Collect the values a key had in a window
    function void hist_window(int key, longint a, longint b, output longint vals [$], output longint cycs [$]);
      vals.delete();
      cycs.delete();
      vals.push_back(hist_at(key, a));
      cycs.push_back(a);
      if (hist.exists(key)) begin
        for (int i = 0; i < hist[key].size(); i++) begin
          if (hist[key][i].cyc > a && hist[key][i].cyc <= b) begin
            vals.push_back(hist[key][i].val);
            cycs.push_back(hist[key][i].cyc);
          end
        end
      end
    endfunction

    function void thist_set(int s);
      tpoint_t p;
      p.cyc = cycle;
      p.tokens = m_tokens[s];
      p.stamp = m_stamp[s];
      p.full = m_full[s];
      p.unknown = m_tok_unknown[s];
      thist[s].push_back(p);
      if (thist[s].size() > 3000) void'(thist[s].pop_front());
    endfunction

    // Clear what rst_n or leaving BIST clears
    function void model_core_clear(bit full_reset);
      m_table.delete();
      m_prev_handle = -1;
      m_held = 0;
      for (int p = 0; p < 16; p++) begin
        m_pool[p] = 0;
        hist_set(K_POOL + p, 0);
        if (full_reset) m_limit[p] = TOKEN_MAX;
      end
      for (int s = 0; s < 512; s++) begin
        m_cfg[s] = '0;
        m_tokens[s] = 0;
        m_stamp[s] = 0;
        m_full[s] = 1'b0;
        m_tok_unknown[s] = 1'b0;
        m_occ[s] = 0;
        m_cum_admit[s] = 0;
        m_cum_drop[s] = 0;
        m_base_admit[s] = 0;
        m_base_drop[s] = 0;
        hist.delete(K_ADMIT + s);
        hist.delete(K_DROP + s);
        hist_floor.delete(K_ADMIT + s);
        hist_floor.delete(K_DROP + s);
        thist.delete(s);
        thist_set(s);
      end
      m_cum_reserved = 0;
      m_base_reserved = 0;
      hist.delete(K_RESERVED);
      hist_floor.delete(K_RESERVED);
      m_cum_relerr = 0;
      m_base_relerr = 0;
      pw_active = 1'b0;
      m_copy_out.delete();
      m_emptied.delete();
      if (full_reset) begin
        m_irq_status = '0;
        m_irq_enable = '0;
        m_irq_known = 1'b1;
        m_filled_unsure = 1'b0;
        tick_known = 1'b0;
        tick_offsets.delete();
      end else begin
        m_irq_known = 1'b0;
        m_filled_unsure = 1'b1;
      end
      filled_note();
      copy_q.delete();
      rel_q.delete();
    endfunction

    function void apply_pending_config();
      if (pc_active) begin
        m_cfg[pc_session] = pc_word;
        if (cf_en(pc_word)) begin
          m_full[pc_session] = 1'b1;
          m_tok_unknown[pc_session] = 1'b0;
          m_tokens[pc_session] = cf_burst(pc_word);
        end
        thist_set(pc_session);
        pc_active = 1'b0;
      end
    endfunction

    function void apply_pending_write();
      if (pw_active) begin
        m_limit[pw_pool] = pw_value;
        pw_active = 1'b0;
      end
    endfunction

    // Apply one release in dispatch order
    function bit apply_release(word_t r);
      int h;
      h = r.handle;
      if (m_table.exists(h) && m_table[h].count > 0) begin
        m_occ[r.session] = lmax(m_occ[r.session] - r.length, 0);
        m_table[h].count--;
        if (m_table[h].count == 0) begin
          if (m_pool[m_table[h].pool] < m_table[h].charge) fail("model: sub-pool occupancy would go below zero");
          m_pool[m_table[h].pool] -= m_table[h].charge;
          hist_set(K_POOL + m_table[h].pool, m_pool[m_table[h].pool]);
          m_held--;
          m_table.delete(h);
          m_copy_out.delete(h);
          m_emptied[h] = cycle;
          if (h == m_prev_handle) m_prev_handle = -1;
          return 1'b1;
        end
      end else begin
        m_cum_relerr++;
        m_irq_status[2] = 1'b1;
      end
      return 1'b0;
    endfunction

    // Count the releases that can precede an event leaving in cycle t, and the lowest occupancy of s they give
    function int release_window(longint t, int s, output longint occ_low);
      int used [int];
      int j;
      int h;
      int left;
      occ_low = m_occ[s];
      j = 0;
      foreach (rel_q[i]) begin
        if (rel_q[i].xfer > t - 9) break;
        h = rel_q[i].handle;
        left = 0;
        if (m_table.exists(h)) left = m_table[h].count - (used.exists(h) ? used[h] : 0);
        if (left == 1) break;
        if (left > 0) begin
          used[h] = (used.exists(h) ? used[h] : 0) + 1;
          if (rel_q[i].session == s) occ_low = lmax(occ_low - rel_q[i].length, 0);
        end
        j++;
      end
      return j;
    endfunction

    // Record IRQ_STATUS[3] for reads: 0, 1, or 2 while unsure
    function void filled_note();
      hist_set(K_FILLED, m_filled_unsure ? 2 : longint'(m_irq_status[3]));
    endfunction

    // Set IRQ_STATUS[3] for a table fill that is certain or only possible. A fill by a copy taken before a clear of
    // the bit completed, and out within 12 cycles of it, may have come before the clear took effect.
    function void table_filled(bit certain, longint xfer);
      if (certain) n_fills++;
      else n_fills_unsure++;
      m_filled_at = cycle;
      if (m_irq_status[3] && !m_filled_unsure) return;
      if (certain && (xfer > m_filled_cleared || cycle - m_filled_cleared > 12)) begin
        m_irq_status[3] = 1'b1;
        m_filled_unsure = 1'b0;
      end else begin
        m_filled_unsure = 1'b1;
      end
      filled_note();
    endfunction

    // Clear IRQ_STATUS[3] by a write issued in cycle t0, unsure when a fill came out during the write
    function void filled_clear(longint t0);
      m_irq_status[3] = 1'b0;
      m_filled_unsure = (m_filled_at >= t0 - 2);
      m_filled_cleared = cycle;
      filled_note();
    endfunction

    // Judge whether a copy that takes an entry fills the table. Entries emptied by a free or a dropped copy up to
    // 2 cycles before this verdict were still held when the copy was dispatched, and those emptied 3 to 8 cycles
    // before may have been. A first copy takes a free entry of either kind; a sibling takes its own.
    function void check_fill(word_t cp, bit first, bit sure, longint t);
      int     held_now;
      int     freeing;
      int     spare;
      int     h;
      longint d;
      bit     certain;
      bit     possible;
      if (depth == 0) return;
      held_now = 0;
      freeing = 0;
      if (m_emptied.first(h)) begin
        do begin
          d = t - m_emptied[h];
          if (h != cp.handle && !(m_table.exists(h) && m_table[h].count > 0)) begin
            if (d <= 2) held_now++;
            else if (d <= 8) freeing++;
          end
        end while (m_emptied.next(h));
      end
      spare = depth - m_held - held_now - freeing - (first ? 0 : 1);
      if (first) begin
        certain = (spare == 1 && freeing == 0) || (spare == 0 && freeing == 1);
        possible = spare <= 1 && spare + freeing >= 1;
      end else begin
        certain = sure && spare == 0 && freeing == 0;
        possible = spare == 0;
      end
      if (debug && possible)
        $display("%0d fill h%0d: first %0d sure %0d, %0d held, %0d just emptied, %0d emptying, %0d free%0s", cycle, cp.handle,
                 first, sure, m_held, held_now, freeing, spare, certain ? "" : ", unsure");
      if (certain) table_filled(1'b1, cp.xfer);
      else if (possible) table_filled(1'b0, cp.xfer);
    endfunction

    // Forget emptied entries that can no longer matter
    function void prune_emptied();
      int h;
      int old [$];
      if (m_emptied.first(h)) begin
        do begin
          if (cycle - m_emptied[h] > 16) old.push_back(h);
        end while (m_emptied.next(h));
      end
      foreach (old[i]) m_emptied.delete(old[i]);
    endfunction

    function longint trunc_charge(logic [63:0] w, int len);
      return (cf_trunc(w) != 0 && len > cf_trunc(w)) ? cf_trunc(w) : len;
    endfunction

    function bit pool_pass(int p, longint extra, int pref, longint limit);
      return m_pool[p] + extra <= limit - pref * (limit >> 3);
    endfunction

    function void model_verdict(word_t cp, int kind, int olen, longint t);
      logic [63:0] w;
      int     s;
      bit     first;
      longint B;
      longint rate;
      longint T1;
      longint now;
      longint c;
      bit     truncd;
      bit     en;
      bit     meter;
      bit     sess0;
      bit     sess_hi;
      longint occ_low;
      int     jhi;
      int     P;
      longint extra;
      longint lim_old;
      bit     p_old;
      bit     p_new;
      bit     admit_ok;
      bit     drop_ok;
      bit     probe_unknown;

      s = cp.session;

      // Apply a raced commit once a verdict shows its truncation
      if (pc_active && s == pc_session && kind != 2) begin
        if (olen == trunc_charge(pc_word, cp.length) && olen != trunc_charge(m_cfg[s], cp.length)) begin
          apply_pending_config();
          pc_seen = 1'b1;
        end
      end

      w = m_cfg[s];
      first = (cp.handle != m_prev_handle);

      // Allocate an entry for a new original
      if (first) begin
        if (m_prev_handle >= 0 && m_table.exists(m_prev_handle) && m_table[m_prev_handle].count == 0) begin
          m_table.delete(m_prev_handle);
          m_copy_out.delete(m_prev_handle);
        end
        m_prev_handle = cp.handle;
        if (depth > 0 && m_held >= depth) begin
          if (bist_req) begin
            if (kind != 2 || olen != cp.length)
              fail($sformatf("copy h%0d waiting for an entry in the BIST drain left as kind %0d length %0d, expected a drop of %0d",
                             cp.handle, kind, olen, cp.length));
            forced_drops++;
            return;
          end
          fail($sformatf("copy of new original %0d dispatched while all %0d table entries were held", cp.handle, depth));
          return;
        end
        if (m_table.exists(cp.handle)) fail("bench: handle of a new original is still in the table");
        m_table[cp.handle] = '{pool: cf_pool(w), charge: 0, count: 0};
        prune_emptied();
        check_fill(cp, 1'b1, 1'b1, t);
      end else if (!m_table.exists(cp.handle)) begin
        fail($sformatf("model: sibling copy of handle %0d has no entry", cp.handle));
        return;
      end else if (m_table[cp.handle].count == 0 && t - m_copy_out[cp.handle] > 3) begin
        // Every earlier copy was dropped: the entry emptied if the last one settled before this one came
        prune_emptied();
        check_fill(cp, 1'b0, t - m_copy_out[cp.handle] >= 12, t);
      end
      m_copy_out[cp.handle] = t;

      // Charge and truncation
      B = cf_burst(w);
      rate = cf_rate(w);
      truncd = (cf_trunc(w) != 0) && (cp.length > cf_trunc(w));
      c = truncd ? cf_trunc(w) : cp.length;

      // Refill the bucket
      probe_unknown = 1'b0;
      now = tick_known ? tick_of(t) : 0;
      if (m_full[s]) T1 = B;
      else if (m_tok_unknown[s]) begin
        if (cf_en(w)) fail("model: enabled session with unknown tokens");
        T1 = 0;
      end else if (rate == 0) T1 = lmin(m_tokens[s], B);
      else if (!tick_known) begin
        if (s == PROBE && probe_active) probe_unknown = 1'b1;
        else fail("bench: a refilling session was judged before the tick was calibrated");
        T1 = 0;
      end else begin
        if (now < m_stamp[s]) fail("model: tick went backwards");
        T1 = lmin(m_tokens[s] + lmin(rate * (now - m_stamp[s]), TOKEN_MAX), B);
      end

      // Calibrate the tick from the probe, which is admitted only when the tick has moved
      if (probe_unknown) begin
        if (kind != 2) begin
          T1 = B;
          if (t - probe_last_out == 1) begin
            tick_phase = t % 1024;
            tick_known = 1'b1;
            now = tick_of(t);
          end
        end else begin
          T1 = m_tokens[s];
        end
      end
      if (s == PROBE) probe_last_out = t;

      // Judge the copy
      en = cf_en(w) && (cp.ctype != 3);
      meter = (T1 >= c);
      sess0 = (m_occ[s] + c <= cf_thr(w));
      sess_hi = sess0;
      jhi = 0;
      if (!sess0) begin
        jhi = release_window(t, s, occ_low);
        sess_hi = (occ_low + c <= cf_thr(w));
      end
      P = m_table[cp.handle].pool;
      extra = lmax(c - m_table[cp.handle].charge, 0);
      lim_old = m_limit[P];
      p_old = pool_pass(P, extra, cf_pref(w), lim_old);
      p_new = (pw_active && pw_pool == P) ? pool_pass(P, extra, cf_pref(w), pw_value) : p_old;
      admit_ok = en && meter && sess_hi && (p_old || p_new);
      drop_ok = !en || !meter || !sess0 || !p_old || !p_new;

      if (kind == 0 || kind == 1) begin
        if (!admit_ok)
          fail($sformatf("copy s%0d h%0d type %0d len %0d admitted, model drops it (en %0d meter %0d/%0d sess %0d+%0d/%0d pool%0d %0d+%0d/%0d pref %0d)",
                         s, cp.handle, cp.ctype, cp.length, cf_en(w), T1, c, m_occ[s], c, cf_thr(w), P, m_pool[P], extra, lim_old, cf_pref(w)));
        if (kind != (truncd ? 1 : 0) || olen != c)
          fail($sformatf("copy s%0d h%0d len %0d: verdict kind %0d length %0d, expected kind %0d length %0d",
                         s, cp.handle, cp.length, kind, olen, truncd ? 1 : 0, c));
        n_admit++;
        if (pw_active && pw_pool == P && !p_old) begin
          apply_pending_write();
          n_limit_seen++;
        end
        if (!sess0) begin
          n_release_hint++;
          while (m_occ[s] + c > cf_thr(w)) begin
            if (rel_q.size() == 0) begin
              fail("model: no release left to explain an admit");
              return;
            end
            void'(apply_release(rel_q.pop_front()));
          end
        end
        m_tokens[s] = T1 - c;
        m_occ[s] += c;
        m_pool[P] += extra;
        if (extra > 0) hist_set(K_POOL + P, m_pool[P]);
        if (c > m_table[cp.handle].charge) m_table[cp.handle].charge = c;
        if (m_table[cp.handle].count == 0) m_held++;
        m_table[cp.handle].count++;
        m_cum_admit[s] += c;
      end else if (kind == 2) begin
        if (!drop_ok)
          fail($sformatf("copy s%0d h%0d type %0d len %0d dropped, model admits it (meter %0d/%0d sess %0d+%0d/%0d pool%0d %0d+%0d/%0d pref %0d)",
                         s, cp.handle, cp.ctype, cp.length, T1, c, m_occ[s], c, cf_thr(w), P, m_pool[P], extra, lim_old, cf_pref(w)));
        if (olen != cp.length)
          fail($sformatf("dropped copy s%0d h%0d: length %0d, expected the requested %0d", s, cp.handle, olen, cp.length));
        if (pw_active && pw_pool == P && en && meter && sess0 && p_old && !p_new) begin
          apply_pending_write();
          n_limit_seen++;
        end
        if (!en) n_drop_other++;
        else if (!meter) n_drop_meter++;
        else if (!sess0) n_drop_session++;
        else n_drop_pool++;
        m_tokens[s] = T1;
        m_cum_drop[s] += c;
        if (cp.ctype == 3) begin
          m_cum_reserved++;
          m_irq_status[1] = 1'b1;
          hist_set(K_RESERVED, m_cum_reserved);
        end
      end
      if (m_table[cp.handle].count == 0) m_emptied[cp.handle] = t;
      m_stamp[s] = now;
      m_full[s] = 1'b0;
      thist_set(s);
      hist_set(K_ADMIT + s, m_cum_admit[s]);
      hist_set(K_DROP + s, m_cum_drop[s]);
    endfunction

    // Apply the releases up to the one that emptied an entry
    function int model_free(int sess, int typ, int len, int h, longint t);
      word_t r;
      bit freed;
      forever begin
        if (rel_q.size() == 0) begin
          fail($sformatf("free for handle %0d with no release outstanding that could empty an entry", h));
          return -1;
        end
        r = rel_q.pop_front();
        if (r.xfer > t - 9)
          fail($sformatf("free for handle %0d came %0d cycles after release of handle %0d was taken, at least 9 expected",
                         h, t - r.xfer, r.handle));
        freed = apply_release(r);
        if (freed) begin
          if (r.session != sess || r.ctype != typ || r.length != len || r.handle != h)
            fail($sformatf("free s%0d type %0d len %0d h%0d, expected s%0d type %0d len %0d h%0d",
                           sess, typ, len, h, r.session, r.ctype, r.length, r.handle));
          foreach (copy_q[i]) if (copy_q[i].handle == h)
            fail($sformatf("free for handle %0d before the verdict of one of its copies", h));
          return r.orig;
        end
      end
    endfunction

    // Apply every release at a quiet point
    function void resolve_all_releases();
      word_t r;
      while (rel_q.size() > 0) begin
        r = rel_q.pop_front();
        if (apply_release(r)) fail($sformatf("release of handle %0d session %0d should have sent free, none came",
                                             r.handle, r.session));
      end
    endfunction

    function void on_copy_xfer();
      word_t w;
      w = cur_cpy;
      w.xfer = cycle;
      if (w.handle != last_xfer_handle) begin
        if (o_xfer[w.orig] != 0) fail("bench rule 1: copies of one original are not consecutive");
        if (hnd_owner.exists(w.handle) && hnd_owner[w.handle] != w.orig && !o_done[hnd_owner[w.handle]])
          fail("bench rule 3: handle reused before its original was freed");
        hnd_owner[w.handle] = w.orig;
      end else if (w.orig != last_xfer_orig) begin
        if (!o_freed[last_xfer_orig]) fail("bench rule 3: handle reused before its original was freed");
        hnd_owner[w.handle] = w.orig;
      end
      last_xfer_handle = w.handle;
      last_xfer_orig = w.orig;
      o_xfer[w.orig]++;
      if (debug) $display("%0d xfer copy s%0d t%0d l%0d h%0d o%0d", cycle, w.session, w.ctype, w.length, w.handle, w.orig);
      copy_q.push_back(w);
      cpy_xfers++;
      last_xfer_cycle = cycle;
    endfunction

    function void on_rel_xfer();
      word_t w;
      w = cur_rel;
      w.xfer = cycle;
      if (!o_complete[w.orig]) fail("bench rule 2: release sent before every copy of its original had its verdict");
      o_relx[w.orig]++;
      if (o_relx[w.orig] > o_adm[w.orig]) fail("bench rule 3: more releases than admitted copies");
      if (debug) $display("%0d xfer release s%0d l%0d h%0d o%0d", cycle, w.session, w.length, w.handle, w.orig);
      rel_q.push_back(w);
      rel_seq++;
      rel_xfers++;
      last_xfer_cycle = cycle;
    endfunction

    function void on_output(int bkind, int bsession, int btype, int blength, int bhandle);
      word_t cp;
      int kind;
      int o;
      int lat;
      kind = bkind;
      if (debug) $display("%0d out kind %0d s%0d t%0d l%0d h%0d", cycle, bkind, bsession, btype, blength, bhandle);
      last_out_cycle = cycle;
      if (kind == 3) begin
        o = model_free(bsession, btype, blength, bhandle, cycle);
        if (failed || o < 0) return;
        frees_out++;
        if (o_relx[o] != o_adm[o]) fail($sformatf("free for handle %0d with %0d of %0d copies released",
                                                  o_handle[o], o_relx[o], o_adm[o]));
        if (o_relq[o] == o_adm[o]) frees_queued--;
        o_freed[o] = 1'b1;
        orig_finish(o);
        if (meas_on) begin
          meas_free_cyc.push_back(cycle);
          meas_free_idx.push_back(rel_seq - rel_q.size());
          meas_free_copies.push_back(copies_out);
        end
        return;
      end
      if (copy_q.size() == 0) begin
        fail($sformatf("verdict (kind %0d handle %0d) with no copy request outstanding", kind, bhandle));
        return;
      end
      cp = copy_q.pop_front();
      if (bsession != cp.session || btype != cp.ctype || bhandle != cp.handle)
        fail($sformatf("verdict for s%0d type %0d h%0d, expected the copy s%0d type %0d h%0d taken in cycle %0d",
                       bsession, btype, bhandle, cp.session, cp.ctype, cp.handle, cp.xfer));
      lat = int'(cycle - cp.xfer);
      if (lat < 9) fail($sformatf("verdict %0d cycles after its transfer, the pipeline takes 9", lat));
      if (lat > lat_max) lat_max = lat;
      model_verdict(cp, kind, blength, cycle);
      if (failed) return;
      copies_out++;
      s_inflight[cp.session]--;
      o = cp.orig;
      o_verd[o]++;
      if (kind != 2) begin
        o_adm[o]++;
        cp.length = blength;
        rel_wait.push_back(cp);
      end
      orig_check_complete(o);
    endfunction

    // Register classes: 0 unlisted, 1 read only, 2 read-write, 3 read and clear
    function int reg_class(int addr);
      int a;
      a = addr & 16'hFFFC;
      if (a == A_ID || a == A_STATUS || a == A_TICK) return 1;
      if (a == A_IRQ_STATUS || a == A_IRQ_ENABLE) return 2;
      if (a == A_ERR_RES || a == A_ERR_REL) return 3;
      if (a >= 16'h0100 && a < 16'h0140) return 2;
      if (a >= 16'h0140 && a < 16'h0180) return 1;
      if (a >= 16'h1000 && a < 16'h2000) return 2;
      if (a >= 16'h2000 && a < 16'h3000) return 1;
      if (a >= 16'h4000 && a < 16'h5000) return ((a & 4) != 0) ? 1 : 3;
      return 0;
    endfunction

    // Bits each register defines; the rest read as 0
    function logic [31:0] listed_bits(int a);
      if (a == A_ID) return 32'hFFFF_00FF;
      if (a == A_STATUS) return 32'h3;
      if (a == A_IRQ_STATUS || a == A_IRQ_ENABLE) return 32'hF;
      if (a == A_TICK || a == A_ERR_RES || a == A_ERR_REL) return 32'hFFFF;
      if (a >= 16'h0100 && a < 16'h0180) return 32'hFF_FFFF;
      if (a >= 16'h2000 && a < 16'h3000) return 32'hFF_FFFF;
      return 32'hFFFF_FFFF;
    endfunction

    // Check a read against the model
    function void check_read(int addr, logic [31:0] data, bit err, longint t0, longint t1, bit idle);
      int a;
      int cls;
      int s;
      int p;
      longint vals [$];
      longint cycs [$];
      longint lo;
      longint hi;
      bit ok;
      a = addr & 16'hFFFC;
      cls = reg_class(a);
      if (cls == 0) begin
        if (!err || data !== 32'h0) fail($sformatf("read of unlisted address 0x%04h gave data 0x%08h error %0d",
                                                   addr, data, err));
        return;
      end
      if (err) begin
        fail($sformatf("read of 0x%04h completed with pslverr", addr));
        return;
      end
      if ($isunknown(data)) fail($sformatf("read of 0x%04h returned unknown bits 0x%08h", addr, data));
      if ((data & ~listed_bits(a)) != 0) fail($sformatf("read of 0x%04h sets unlisted bits, 0x%08h", addr, data));
      if (a == A_ID) begin
        if (data[31:16] !== ID_HIGH) fail($sformatf("ID reads 0x%08h", data));
        if (depth != 0 && int'(data[7:0]) != depth) fail("ID depth changed");
      end else if (a == A_IRQ_ENABLE) begin
        if (data[3:0] !== m_irq_enable) fail($sformatf("IRQ_ENABLE reads %04b, expected %04b", data[3:0], m_irq_enable));
      end else if (a == A_IRQ_STATUS) begin
        hist_window(K_FILLED, t0 - 2, t1 + 8, vals, cycs);
        ok = 1'b0;
        foreach (vals[i]) if (vals[i] == 2 || vals[i] == longint'(data[3])) ok = 1'b1;
        if (!ok) fail($sformatf("IRQ_STATUS[3] reads %0d, the model has %0d since cycle %0d", data[3],
                                vals[vals.size() - 1], cycs[cycs.size() - 1]));
        if (vals.size() == 1 && vals[0] != 2) n_filled_reads++;
      end else if (a == A_TICK) begin
        if (tick_known) begin
          int keep [$];
          lo = tick_of(t0 + 7);
          hi = tick_of(t1 + 7);
          for (longint k = lo; k <= hi; k++) begin
            int off;
            off = int'((longint'(data[15:0]) - k) & 16'hFFFF);
            if (tick_offsets.size() == 0) keep.push_back(off);
            else foreach (tick_offsets[i]) if (tick_offsets[i] == off) keep.push_back(off);
          end
          if (keep.size() == 0) fail($sformatf("TICK reads %0d, not consistent with the elapsed cycles", data[15:0]));
          tick_offsets = keep;
        end
      end else if (a == A_ERR_RES) begin
        hist_window(K_RESERVED, t0 + 6, t1 + 6, vals, cycs);
        ok = 1'b0;
        foreach (vals[i]) begin
          if (!ok && longint'(data) == lmin(vals[i] - m_base_reserved, 16'hFFFF)) begin
            ok = 1'b1;
            m_base_reserved = vals[i];
          end
        end
        if (!ok) fail($sformatf("ERR_RESERVED reads %0d, model has %0d reserved copies since the last read",
                                data, vals[vals.size() - 1] - m_base_reserved));
      end else if (a == A_ERR_REL) begin
        if (rel_q.size() != 0 || !idle) fail("bench: ERR_RELEASE read with releases in flight");
        if (longint'(data) != lmin(m_cum_relerr - m_base_relerr, 16'hFFFF))
          fail($sformatf("ERR_RELEASE reads %0d, expected %0d", data, m_cum_relerr - m_base_relerr));
        m_base_relerr = m_cum_relerr;
      end else if (a >= 16'h0100 && a < 16'h0140) begin
        p = (a - 16'h0100) / 4;
        if (longint'(data[23:0]) != m_limit[p] && !(pw_active && pw_pool == p && longint'(data[23:0]) == pw_value))
          fail($sformatf("POOL_LIMIT[%0d] reads 0x%06h, expected 0x%06h", p, data[23:0], m_limit[p]));
      end else if (a >= 16'h0140 && a < 16'h0180) begin
        p = (a - 16'h0140) / 4;
        hist_window(K_POOL + p, t0 + 6, t1 + 6, vals, cycs);
        ok = 1'b0;
        foreach (vals[i]) if (longint'(data[23:0]) == vals[i]) ok = 1'b1;
        if (!ok) fail($sformatf("POOL_OCC[%0d] reads %0d, model has %0d", p, data[23:0], m_pool[p]));
      end else if (a >= 16'h1000 && a < 16'h2000) begin
        s = (a - 16'h1000) / 8;
        if ((a & 4) != 0) begin
          if (data !== m_cfg[s][63:32]) fail($sformatf("CFG_HI[%0d] reads 0x%08h, expected 0x%08h", s, data, m_cfg[s][63:32]));
        end else begin
          if (data !== m_cfg[s][31:0]) fail($sformatf("CFG_LO[%0d] reads 0x%08h, expected 0x%08h", s, data, m_cfg[s][31:0]));
        end
      end else if (a >= 16'h2000 && a < 16'h3000) begin
        s = (a - 16'h2000) / 8;
        if ((a & 4) == 0) check_tokens(s, longint'(data[23:0]), t0, t1);
        else if (idle && copy_q.size() == 0 && rel_q.size() == 0) begin
          if (longint'(data[23:0]) != m_occ[s]) fail($sformatf("STATE_OCC[%0d] reads %0d, expected %0d",
                                                               s, data[23:0], m_occ[s]));
        end
      end else if (a >= 16'h4000 && a < 16'h5000) begin
        s = (a - 16'h4000) / 8;
        if ((a & 4) == 0) begin
          hist_window(K_ADMIT + s, t0 + 6, t1 + 6, vals, cycs);
          cnt_cands.delete();
          foreach (vals[i]) if (longint'(data) == lmin(vals[i] - m_base_admit[s], COUNT_MAX)) cnt_cands.push_back(cycs[i]);
          if (cnt_cands.size() == 0)
            fail($sformatf("COUNT_ADMIT[%0d] reads %0d, model has %0d since the last read",
                           s, data, m_cum_admit[s] - m_base_admit[s]));
          else m_base_admit[s] = hist_at(K_ADMIT + s, cnt_cands[0]);
        end
      end
    endfunction

    function void check_tokens(int s, longint v, longint t0, longint t1);
      longint rate;
      longint B;
      longint lo;
      longint hi;
      longint e;
      longint x;
      bit ok;
      tpoint_t cands [$];
      rate = cf_rate(m_cfg[s]);
      B = cf_burst(m_cfg[s]);
      if (v > B && cf_en(m_cfg[s])) fail($sformatf("STATE_TOKENS[%0d] reads %0d, above the burst %0d", s, v, B));
      cands.delete();
      if (thist.exists(s)) begin
        for (int i = thist[s].size() - 1; i >= 0; i--) begin
          if (thist[s][i].cyc <= t1 + 6) cands.push_back(thist[s][i]);
          if (thist[s][i].cyc <= t0 + 6) break;
        end
      end
      if (cands.size() == 0) fail($sformatf("model: no token history for session %0d", s));
      ok = 1'b0;
      lo = tick_known ? tick_of(t0 + 7) : 0;
      hi = tick_known ? tick_of(t1 + 7) : 0;
      foreach (cands[i]) begin
        if (cands[i].unknown) begin
          if (v <= B) ok = 1'b1;
        end else if (cands[i].full) begin
          if (v == B) ok = 1'b1;
        end else if (rate == 0) begin
          if (v == lmin(cands[i].tokens, B)) ok = 1'b1;
        end else if (tick_known) begin
          for (longint k = lo; k <= hi; k++) begin
            e = k - cands[i].stamp;
            if (e >= 0) begin
              x = lmin(cands[i].tokens + lmin(rate * e, TOKEN_MAX), B);
              if (x == v) ok = 1'b1;
            end
          end
        end else begin
          fail($sformatf("bench: tokens of refilling session %0d read before the tick was calibrated", s));
        end
      end
      if (!ok) begin
        string detail;
        detail = "";
        foreach (cands[i]) detail = {detail, $sformatf(" [cycle %0d tokens %0d stamp %0d full %0d]",
                                                       cands[i].cyc, cands[i].tokens, cands[i].stamp, cands[i].full)};
        fail($sformatf("STATE_TOKENS[%0d] reads %0d, model %0d (rate %0d, burst %0d), read in cycles %0d to %0d, ticks %0d to %0d, states%s",
                       s, v, m_tokens[s], rate, B, t0, t1, lo, hi, detail));
      end
    endfunction

    function void gen_defaults();
      gen_sessions = run_sessions;
      gen_cmin = 1;
      gen_cmax = 3;
      gen_lmin = 64;
      gen_lmax = 1500;
      gen_edge_pct = 5;
      gen_t3_pct = 0;
      gen_xsess_pct = 20;
      gen_hold_max = depth - 4;
      gen_rel_hold_min = 0;
      gen_rel_random = 0;
      gen_rel_lag = 0;
      gen_rel_nonfinal = 1'b0;
      gen_src_depth = 6;
      gen_cpy_pct = 100;
      gen_rel_pct = 100;
    endfunction

    // Count events per 1,000 cycles between the first and last free of a window
    function real measured_rate(longint w0, longint w1, output longint events, output longint cycles);
      int a;
      int b;
      a = -1;
      b = -1;
      foreach (meas_free_cyc[i]) begin
        if (a < 0 && meas_free_cyc[i] >= w0) a = i;
        if (meas_free_cyc[i] <= w1) b = i;
      end
      events = 0;
      cycles = 0;
      if (a < 0 || b <= a) return 0.0;
      events = (meas_free_copies[b] - meas_free_copies[a]) + (meas_free_idx[b] - meas_free_idx[a]);
      cycles = meas_free_cyc[b] - meas_free_cyc[a];
      return 1000.0 * real'(events) / real'(cycles);
    endfunction

    // Waiting and register access
    event   tick;
    bit     cpy_valid = 1'b0;
    bit     rel_valid = 1'b0;
    int settle_limit = 20000;
    apb_req_t    apb_reqs [$];
    int          apb_issued = 0;
    int          apb_served = 0;
    logic [31:0] apb_res_data [int];
    bit          apb_res_err [int];
    longint      apb_res_t1 [int];
    int     apb_last_waits = 0;
    bit     apb_aborted = 1'b0;
    longint last_raw_t1 = 0;
    bit     apb_stop = 1'b0;

    function void drop_stimulus(bit cpy_held, bit rel_held, bit keep_orphans);
      gen_on = 1'b0;
      gen_rel_on = 1'b0;
      if (cpy_held) cpy_src.push_front(cur_cpy);
      if (rel_held) rel_src.push_front(cur_rel);
      foreach (cpy_src[i]) s_inflight[cpy_src[i].session]--;
      foreach (copy_q[i]) s_inflight[copy_q[i].session]--;
      cpy_src.delete();
      if (keep_orphans) begin
        foreach (rel_src[i]) orphans.push_back(rel_src[i]);
        foreach (rel_ready[i]) orphans.push_back(rel_ready[i]);
      end
      rel_src.delete();
      rel_ready.delete();
      rel_wait.delete();
      for (int o = 0; o < next_orig; o++) begin
        if (!o_done[o]) begin
          o_open[o] = 1'b0;
          o_complete[o] = 1'b1;
          orig_finish(o);
        end
      end
      last_xfer_handle = -1;
      last_xfer_orig = -1;
      frees_queued = 0;
    endfunction

    function void note(string msg);
      $display("[%0d] %s: %s", cycle, test_name, msg);
    endfunction

    task wait_cycles(int n);
      repeat (n) @(tick);
    endtask

    task wait_until_cycle(longint c);
      while (cycle < c) @(tick);
    endtask

    function bit streams_idle();
      return cpy_src.size() == 0 && rel_src.size() == 0 && !cpy_valid && !rel_valid;
    endfunction

    task settle();
      longint start;
      start = cycle;
      gen_on = 1'b0;
      gen_rel_on = 1'b0;
      while (!(streams_idle() && copy_q.size() == 0 && cycle - last_xfer_cycle > 80 && cycle - last_out_cycle > 20)) begin
        @(tick);
        if (failed) return;
        if (cycle - start > settle_limit) begin
          fail($sformatf("traffic did not drain: %0d copies without verdict, %0d words not taken", copy_q.size(),
                         cpy_src.size() + rel_src.size()));
          return;
        end
      end
      resolve_all_releases();
    endtask

    task wait_verdicts();
      longint start;
      start = cycle;
      while (cpy_src.size() > 0 || cpy_valid || copy_q.size() > 0) begin
        @(tick);
        if (failed) return;
        if (cycle - start > settle_limit) fail("copies did not get their verdicts");
      end
    endtask

    task wait_freed(int o);
      longint start;
      start = cycle;
      while (!o_done[o]) begin
        @(tick);
        if (failed) return;
        if (cycle - start > settle_limit) fail($sformatf("original %0d (handle %0d) was not freed", o, o_handle[o]));
      end
    endtask

    task wait_complete(int o);
      longint start;
      start = cycle;
      while (!o_complete[o]) begin
        @(tick);
        if (failed) return;
        if (cycle - start > settle_limit) fail($sformatf("original %0d did not get every verdict", o));
      end
    endtask

    function int apb_post(int kind, int addr, logic [31:0] data, logic [63:0] word);
      apb_req_t r;
      r.kind = kind;
      r.addr = addr;
      r.data = data;
      r.word = word;
      apb_reqs.push_back(r);
      apb_issued++;
      return apb_issued;
    endfunction

    task apb_wait(int id);
      while (apb_served < id && !failed) @(tick);
    endtask

    task reg_read(input int addr, output logic [31:0] data);
      int id;
      id = apb_post(RQ_READ, addr, 32'h0, 64'h0);
      apb_wait(id);
      data = apb_res_data[id];
      apb_forget(id);
    endtask

    task reg_write(input int addr, input logic [31:0] data);
      int id;
      id = apb_post(RQ_WRITE, addr, data, 64'h0);
      apb_wait(id);
      apb_forget(id);
    endtask

    function void apb_forget(int id);
      apb_res_data.delete(id);
      apb_res_err.delete(id);
      apb_res_t1.delete(id);
    endfunction

    // Make an access that the caller judges
    task apb_raw(input bit write, input int addr, input logic [31:0] data, output logic [31:0] rdata, output bit err);
      int id;
      id = apb_post(write ? RQ_RAW_WRITE : RQ_RAW_READ, addr, data, 64'h0);
      apb_wait(id);
      rdata = apb_res_data[id];
      err = apb_res_err[id];
      last_raw_t1 = apb_res_t1[id];
      apb_forget(id);
    endtask

    task read_counters(int s);
      int id;
      id = apb_post(RQ_COUNTERS, a_count(s), 32'h0, 64'h0);
      apb_wait(id);
      apb_forget(id);
    endtask

    // Write a session's configuration with none of its copies in flight
    task set_session(int s, bit en, int pool, int thr, int trunc, int pref, int rate, int burst);
      int id;
      frozen[s] = 1'b1;
      id = apb_post(RQ_CONFIG, a_cfg_lo(s), 32'h0, cfg_word(en, pool, thr, trunc, pref, rate, burst));
      apb_wait(id);
      apb_forget(id);
    endtask

    // Commit a session's configuration while its copies flow
    task race_session(int s, logic [63:0] w);
      int id;
      id = apb_post(RQ_CONFIG_RACE, a_cfg_lo(s), 32'h0, w);
      apb_wait(id);
      apb_forget(id);
    endtask

    task plain_session(int s, int pool);
      set_session(s, 1'b1, pool, 16'hFFFF, 0, 0, 0, 2047);
    endtask

    task check_quiet_state();
      logic [31:0] d;
      for (int p = 0; p < 16; p++) begin
        reg_read(a_pool_occ(p), d);
        if (m_pool[p] != longint'(d[23:0])) fail("pool occupancy mismatch at a quiet point");
      end
    endtask

    // Read counter pairs and compare their sums with the model
    task drain_counters(int sessions [$]);
      foreach (sessions[i]) begin
        read_counters(sessions[i]);
        if (m_base_admit[sessions[i]] != m_cum_admit[sessions[i]] || m_base_drop[sessions[i]] != m_cum_drop[sessions[i]])
          fail($sformatf("counters of session %0d lost increments", sessions[i]));
      end
    endtask

    task check_irq_status();
      logic [31:0] d;
      reg_read(A_IRQ_STATUS, d);
      if (m_irq_known && d[2:0] !== m_irq_status[2:0])
        fail($sformatf("IRQ_STATUS[2:0] reads %03b, expected %03b", d[2:0], m_irq_status[2:0]));
      if (!m_filled_unsure && d[3] !== m_irq_status[3])
        fail($sformatf("IRQ_STATUS[3] reads %0b, expected %0b", d[3], m_irq_status[3]));
    endtask

    // Find the tick boundary with a probe session that refills one copy a tick
    task calibrate();
      int o;
      int sent;
      int cpy_pct;
      int rel_pct;
      cpy_pct = gen_cpy_pct;
      rel_pct = gen_rel_pct;
      gen_cpy_pct = 100;
      gen_rel_pct = 100;
      set_session(PROBE, 1'b1, 15, 16'hFFFF, 0, 0, 8192, 1);
      tick_known = 1'b0;
      tick_offsets.delete();
      probe_active = 1'b1;
      probe_last_out = -10;
      o = new_orig();
      sent = 0;
      while (!tick_known && sent < 2500) begin
        while (cpy_src.size() < 8 && sent < 2500) begin
          push_copy(o, PROBE, 0, 8192);
          sent++;
        end
        @(tick);
        if (failed) return;
      end
      close_orig(o);
      if (!tick_known) fail("tick calibration saw no tick boundary between two copies a cycle apart");
      wait_complete(o);
      probe_active = 1'b0;
      void'(release_orig(o, -1));
      wait_freed(o);
      gen_cpy_pct = cpy_pct;
      gen_rel_pct = rel_pct;
      note($sformatf("tick phase %0d", tick_phase));
    endtask

    // Release every held original and let the block go quiet
    task drain_all();
      longint start;
      start = cycle;
      gen_on = 1'b0;
      gen_rel_on = 1'b1;
      gen_rel_hold_min = 0;
      gen_rel_lag = 0;
      gen_rel_pct = 100;
      gen_cpy_pct = 100;
      while (held_cnt > 0 || !streams_idle() || copy_q.size() > 0) begin
        @(tick);
        if (failed) return;
        if (cycle - start > settle_limit) begin
          fail($sformatf("drain stuck with %0d originals held, %0d copies without verdict", held_cnt, copy_q.size()));
          return;
        end
      end
      settle();
    endtask

    // Check occupancies, counters and error counts at the end
    task finish_run();
      logic [31:0] d;
      drain_all();
      irq_writes_stop();
      if (failed) return;
      for (int p = 0; p < 16; p++) begin
        reg_read(a_pool_occ(p), d);
        if (d[23:0] != 0) fail($sformatf("POOL_OCC[%0d] is %0d after every release", p, d[23:0]));
      end
      foreach (run_sessions[i]) begin
        reg_read(a_tokens(run_sessions[i]) + 4, d);
        if (d[23:0] != 0) fail($sformatf("STATE_OCC[%0d] is %0d after every release", run_sessions[i], d[23:0]));
      end
      drain_counters(run_sessions);
      reg_read(A_ERR_RES, d);
      if (m_base_reserved != m_cum_reserved) fail("ERR_RESERVED lost a count");
      reg_read(A_ERR_REL, d);
      check_irq_status();
      note($sformatf("%0d IRQ register writes under traffic, %0d table fills (%0d more possible), %0d reads of IRQ_STATUS[3] held to one value",
                     irq_writes, n_fills, n_fills_unsure, n_filled_reads));
    endtask

    // Configure sessions with varied settings
    task config_varied(int sessions [$], bit refill);
      int s;
      foreach (sessions[i]) begin
        s = sessions[i];
        case (i % 6)
          0: set_session(s, 1'b1, i % 16, 16'hFFFF, 0, 0, refill ? 65535 : 0, 2047);
          1: set_session(s, 1'b1, i % 16, 16'hFFFF, 1500, 1, refill ? 40000 : 0, 2047);
          2: set_session(s, 1'b1, i % 16, 16'hFFFF, 128, 2, refill ? 20000 : 0, 1024);
          3: set_session(s, 1'b1, i % 16, 16'hFFFF, 0, 3, 0, 2047);
          4: set_session(s, 1'b1, i % 16, 16'hFFFF, 9000, 0, refill ? 65535 : 0, 1500);
          default: set_session(s, 1'b1, i % 16, 16'hFFFF, 0, 1, refill ? 1000 : 0, 2047);
        endcase
      end
    endtask

    // Read a session's tokens while it is hammered
    task token_reader(int s, int gap);
      logic [31:0] d;
      while (!apb_stop && !failed) begin
        reg_read(a_tokens(s), d);
        if (d[23:0] > cf_burst(m_cfg[s])) fail($sformatf("tokens %0d above the burst %0d", d[23:0], cf_burst(m_cfg[s])));
        wait_cycles(gap);
      end
    endtask

    // Expect an access refused at once
    task apb_refused(int addr, bit write);
      logic [31:0] rd;
      bit err;
      apb_raw(write, addr, 32'h0000_0777, rd, err);
      if (!err) fail($sformatf("APB %s of 0x%04h succeeded while the core was unavailable", write ? "write" : "read", addr));
      if (apb_last_waits > 2) fail($sformatf("refused APB access took %0d wait states", apb_last_waits));
    endtask

    // Write both IRQ registers with bit 3 set and clear while traffic runs. Status writes leave bits 2:0 alone,
    // because their sets under traffic have no defined order against the write.
    bit irq_stop = 1'b1;
    int irq_writes = 0;

    task irq_writer(int gap);
      logic [31:0] d;
      logic [31:0] word;
      int k;
      k = 0;
      while (!irq_stop && !failed) begin
        word = rnd();
        case (k % 4)
          0: reg_write(A_IRQ_ENABLE, {word[31:4], 1'b1, word[2:0]});
          1: reg_write(A_IRQ_STATUS, {word[31:4], 4'b1000});
          2: reg_write(A_IRQ_ENABLE, {word[31:4], 1'b0, word[2:0]});
          default: reg_write(A_IRQ_STATUS, {word[31:4], 4'b0000});
        endcase
        irq_writes++;
        if (k % 2 == 1) reg_read(chance(50) ? A_IRQ_STATUS : A_IRQ_ENABLE, d);
        k++;
        wait_cycles(range(gap / 2, gap));
      end
    endtask

    task irq_writes_start(int gap);
      irq_stop = 1'b0;
      fork
        irq_writer(gap);
      join_none
    endtask

    // Stop the writer and wait until its last access has completed
    task irq_writes_stop();
      irq_stop = 1'b1;
      while (apb_served != apb_issued && !failed) @(tick);
      wait_cycles(2);
      while (apb_served != apb_issued && !failed) @(tick);
    endtask

    // Make random register accesses
    task random_apb();
      logic [31:0] d;
      int s;
      int p;
      while (!apb_stop && !failed) begin
        s = run_sessions[rnd() % run_sessions.size()];
        p = int'(rnd() % 16);
        case (rnd() % 12)
          0: reg_write(a_limit(p), chance(50) ? range(3000, 40000) : 24'hFFFFFF);
          1, 2: read_counters(s);
          3: reg_read(a_pool_occ(p), d);
          4: reg_read(a_tokens(s), d);
          5: reg_read(A_TICK, d);
          6: reg_read(A_ERR_RES, d);
          7: reg_read(chance(50) ? A_ID : 16'h0030, d);
          8: begin
            if (chance(50)) random_config(s);
            else begin
              reg_write(chance(50) ? A_IRQ_ENABLE : A_IRQ_STATUS, rnd() & ~32'h7);
              irq_writes++;
            end
          end
          9: reg_read(a_limit(p), d);
          10: reg_read(a_cfg_lo(s) + 4 * (rnd() % 2), d);
          default: reg_read(A_IRQ_ENABLE, d);
        endcase
        repeat (range(0, 20)) @(tick);
      end
    endtask

    task random_config(int s);
      int thr;
      int trunc;
      int rate;
      int burst;
      thr = chance(50) ? 16'hFFFF : range(4, 64);
      trunc = chance(50) ? 0 : range(64, 4000);
      rate = chance(30) ? 0 : range(100, 65535);
      burst = chance(50) ? range(1, 20) : 2047;
      set_session(s, chance(92), range(0, 15), thr, trunc, range(0, 3), rate, burst);
    endtask

  endclass

endpackage

module skyros_mcg_tb;

  import skyros_mcg_tb_pkg::*;

  bench_state m = new();

  // Run selection
  string  test_name = "random";
  int     seed = 1;
  real    clk_period = 0.909;
  longint cycle = 0;
  bit     mon_on = 1'b0;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;

  // Egress streams
  logic        eg_cpy_valid = 1'b0;
  wire         eg_cpy_ready;
  logic [8:0]  eg_cpy_session = '0;
  logic [1:0]  eg_cpy_type = '0;
  logic [13:0] eg_cpy_length = '0;
  logic [20:0] eg_cpy_handle = '0;
  logic        eg_rel_valid = 1'b0;
  wire         eg_rel_ready;
  logic [8:0]  eg_rel_session = '0;
  logic [1:0]  eg_rel_type = '0;
  logic [13:0] eg_rel_length = '0;
  logic [20:0] eg_rel_handle = '0;

  // Verdicts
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
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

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

  // Core clock from +period_ns, APB and TAP clocks at their own fixed periods
  initial begin
    real high;
    real low;
    void'($value$plusargs("period_ns=%f", clk_period));
    high = clk_period / 2.0;
    low = clk_period - high;
    #0.3;
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(low);
    end
  end

  initial begin
    #1.7;
    forever begin
      pclk = 1'b1;
      #2.5;
      pclk = 1'b0;
      #2.5;
    end
  end

  // A nonzero tck_stretch lengthens the next low phase of tck once, which moves the TAP against clk and pclk
  real tck_stretch = 0.0;

  initial begin
    real stretch_now;
    #5.3;
    forever begin
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
      stretch_now = tck_stretch;
      tck_stretch = 0.0;
      #(10.0 + stretch_now);
    end
  end

  function automatic void note(string msg);
    $display("[%0d] %s: %s", cycle, test_name, msg);
  endfunction

  bit     busy_check = 1'b0;

  // Cycles without a verdict while the copy stream is expected to fill every slot
  bit     gap_watch = 1'b0;
  longint gap_cycles [$];

  // Transfers, full cycles and copy verdicts of a FIFO fill
  bit     fifo_watch = 1'b0;
  longint fifo_cpy_xfers [$];
  longint fifo_cpy_full [$];
  longint fifo_rel_xfers [$];
  longint fifo_rel_full [$];
  longint fifo_verdicts [$];

  // Verdicts of a table fill trial
  bit     fill_watch = 1'b0;
  longint watch_cycles [$];
  int     watch_handles [$];

  // Monitor and stream drivers on the core clock

  int rst_edges = 0;

  bit drop_now = 1'b0;
  bit drop_keep = 1'b0;

  always @(posedge clk) begin
    bit cpy_next;
    bit rel_next;
    bit withdrawn;
    cycle++;
    m.cycle = cycle;

    if (mon_on && !m.failed) begin
      // Check the reset rules of the streams
      if (!rst_n) begin
        rst_edges++;
        if (eg_cpy_ready !== 1'b0 || eg_rel_ready !== 1'b0) m.fail("ready high while rst_n is asserted");
      end else begin
        rst_edges = 0;
        if ($isunknown({eg_cpy_ready, eg_rel_ready, bm_valid})) m.fail("ready or bm_valid unknown out of reset");
      end

      // Sample transfers
      if (eg_cpy_valid && eg_cpy_ready === 1'b1) begin
        if (track_cpy_first == 0) track_cpy_first = cycle;
        track_cpy_last = cycle;
        m.on_copy_xfer();
      end
      if (eg_rel_valid && eg_rel_ready === 1'b1) begin
        if (track_rel_first == 0) track_rel_first = cycle;
        track_rel_last = cycle;
        m.on_rel_xfer();
      end

      // Apply a limit write that has certainly been dispatched
      if (m.pw_active && m.pw_deadline != 0 && cycle >= m.pw_deadline) m.apply_pending_write();
      if (m.pc_active && m.pc_deadline != 0 && cycle >= m.pc_deadline) m.apply_pending_config();

      // Check the verdict port
      if (rst_edges >= 2 && bm_valid !== 1'b0) m.fail("bm_valid high while rst_n is asserted");
      if (bm_valid === 1'b1) begin
        if (track_out_first == 0) track_out_first = cycle;
        track_out_last = cycle;
        if (lat_track && bm_kind != 2'd3 && m.copy_q.size() > 0) lat_list.push_back(int'(cycle - m.copy_q[0].xfer));
        m.on_output(int'(bm_kind), int'(bm_session), int'(bm_type), int'(bm_length), int'(bm_handle));
      end
      if (busy_check && (!eg_cpy_valid || !eg_rel_valid))
        m.fail($sformatf("bench: the %s stream went idle inside the sustained window (%0d originals held, %0d releases ready)",
                         eg_cpy_valid ? "release" : "copy", m.held_cnt, m.rel_ready.size()));
      if (gap_watch && bm_valid !== 1'b1) gap_cycles.push_back(cycle);
      if (fifo_watch) begin
        if (eg_cpy_valid && eg_cpy_ready === 1'b1) fifo_cpy_xfers.push_back(cycle);
        if (eg_cpy_valid && eg_cpy_ready === 1'b0) fifo_cpy_full.push_back(cycle);
        if (eg_rel_valid && eg_rel_ready === 1'b1) fifo_rel_xfers.push_back(cycle);
        if (eg_rel_valid && eg_rel_ready === 1'b0) fifo_rel_full.push_back(cycle);
        if (bm_valid === 1'b1 && bm_kind != 2'd3) fifo_verdicts.push_back(cycle);
      end
      if (fill_watch && bm_valid === 1'b1) begin
        watch_cycles.push_back(cycle);
        watch_handles.push_back(int'(bm_handle));
      end
      if (m.meas_on) begin
        if (m.held_cnt < held_lo) held_lo = m.held_cnt;
        if (m.held_cnt > held_hi) held_hi = m.held_cnt;
      end
    end

    // Withdraw both streams on request
    withdrawn = drop_now;
    if (drop_now) begin
      m.drop_stimulus(eg_cpy_valid && eg_cpy_ready !== 1'b1, eg_rel_valid && eg_rel_ready !== 1'b1, drop_keep);
      drop_now = 1'b0;
    end

    if (!m.failed) m.gen_step();

    // Drive the copy stream
    cpy_next = eg_cpy_valid;
    if (!eg_cpy_valid || eg_cpy_ready === 1'b1) begin
      cpy_next = 1'b0;
      if (m.cpy_src.size() > 0 && (m.gen_cpy_pct >= 100 || m.chance(m.gen_cpy_pct))) begin
        m.cur_cpy = m.cpy_src.pop_front();
        cpy_next = 1'b1;
        eg_cpy_session <= m.cur_cpy.session[8:0];
        eg_cpy_type <= m.cur_cpy.ctype[1:0];
        eg_cpy_length <= m.cur_cpy.length[13:0];
        eg_cpy_handle <= m.cur_cpy.handle[20:0];
      end
    end

    // Drive the release stream
    rel_next = eg_rel_valid;
    if (!eg_rel_valid || eg_rel_ready === 1'b1) begin
      rel_next = 1'b0;
      if (m.rel_src.size() > 0 && (m.gen_rel_pct >= 100 || m.chance(m.gen_rel_pct))) begin
        m.cur_rel = m.rel_src.pop_front();
        rel_next = 1'b1;
        eg_rel_session <= m.cur_rel.session[8:0];
        eg_rel_type <= m.cur_rel.ctype[1:0];
        eg_rel_length <= m.cur_rel.length[13:0];
        eg_rel_handle <= m.cur_rel.handle[20:0];
      end
    end

    if (withdrawn) begin
      cpy_next = 1'b0;
      rel_next = 1'b0;
    end
    eg_cpy_valid <= cpy_next;
    eg_rel_valid <= rel_next;
    m.cpy_valid = cpy_next;
    m.rel_valid = rel_next;
    ->m.tick;
  end

  // Withdraw both streams at the next edge and forget every word the block did not take
  task automatic drop_stimulus(bit keep_orphans);
    drop_keep = keep_orphans;
    drop_now = 1'b1;
    while (drop_now) @(posedge clk);
  endtask

  // Watchdog
  longint watchdog_cycles = 400000;

  initial begin
    wait (cycle > 0);
    while (cycle < watchdog_cycles) @(posedge clk);
    m.fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
  end

  initial begin
    longint since;
    since = 0;
    forever begin
      @(posedge clk);
      if (m.copy_q.size() == 0 && m.cpy_src.size() == 0) since = cycle;
      else if (cycle - lmax(since, lmax(m.last_xfer_cycle, m.last_out_cycle)) > 6000)
        m.fail("watchdog: copies outstanding and nothing moved for 6000 cycles");
    end
  end

  bit     core_up = 1'b0;
  longint apb_count = 0;
  longint core_up_cycle = 0;
  longint rst_release_cycle = 0;

  // Drive 1 ns after each pclk edge and sample at the edge, to keep clear of the slave's own edge. With chain set the
  // next transfer follows at once, with psel held high, and the next call starts right after the completing edge.
  bit apb_hot = 1'b0;

  task automatic apb_access(input bit write, input int addr, input logic [31:0] wdata, input bit chain,
                            output logic [31:0] rdata, output bit err, output longint t_issue, output longint t_done);
    int waits;
    m.apb_aborted = 1'b0;
    if (!apb_hot) @(posedge pclk);
    apb_hot = 1'b0;
    t_issue = cycle;
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr[15:0];
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        m.apb_aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 400) begin
        m.fail($sformatf("APB access to 0x%04h never completed", addr));
        break;
      end
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    t_done = cycle;
    m.apb_last_waits = waits;
    apb_count++;
    if (chain && presetn) begin
      apb_hot = 1'b1;
    end else begin
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // Serve every APB access from one process. Verilator inlines each task at every call, so this keeps the checks
  // in one place in the compiled bench.

  initial begin : apb_server
    apb_req_t    r;
    int          nops;
    bit          op_write [2];
    int          op_addr [2];
    logic [31:0] op_data [2];
    logic [31:0] rd;
    bit          err;
    longint      t0;
    longint      t1;
    logic [31:0] rd0;
    bit          err0;
    longint      t00;
    longint      t10;
    longint      start;
    longint      cands [$];
    int          a;
    int          cls;
    int          p;
    int          s;
    bit          ok;
    forever begin
      wait (m.apb_reqs.size() > 0);
      r = m.apb_reqs.pop_front();

      // Expand the request
      nops = 1;
      op_write[0] = (r.kind == RQ_WRITE || r.kind == RQ_RAW_WRITE);
      op_addr[0] = r.addr;
      op_data[0] = r.data;
      if (r.kind == RQ_CONFIG) begin
        s = (r.addr - 16'h1000) / 8;
        start = cycle;
        while (m.s_inflight[s] != 0 && !m.failed) begin
          @(posedge clk);
          if (cycle - start > m.settle_limit) m.fail($sformatf("session %0d kept copies in flight", s));
        end
        nops = 2;
        op_write = '{1'b1, 1'b1};
        op_addr = '{r.addr, r.addr + 4};
        op_data = '{r.word[31:0], r.word[63:32]};
      end else if (r.kind == RQ_CONFIG_RACE) begin
        nops = 2;
        op_write = '{1'b1, 1'b1};
        op_addr = '{r.addr, r.addr + 4};
        op_data = '{r.word[31:0], r.word[63:32]};
      end else if (r.kind == RQ_COUNTERS) begin
        nops = 2;
        op_write = '{1'b0, 1'b0};
        op_addr = '{r.addr, r.addr + 4};
      end

      for (int k = 0; k < nops && !m.failed; k++) begin
        a = op_addr[k] & 16'hFFFC;
        cls = m.reg_class(a);

        // Note a limit write before it can reach the core
        if (op_write[k] && r.kind != RQ_RAW_WRITE && a >= 16'h0100 && a < 16'h0140) begin
          m.apply_pending_write();
          m.pw_active = 1'b1;
          m.pw_pool = (a - 16'h0100) / 4;
          m.pw_value = longint'(op_data[k][23:0]);
          m.pw_deadline = 0;
        end

        // Note a raced commit before it can reach the core
        if (r.kind == RQ_CONFIG_RACE && k == 1) begin
          m.apply_pending_config();
          m.pc_active = 1'b1;
          m.pc_session = (a - 16'h1000) / 8;
          m.pc_word = r.word;
          m.pc_deadline = 0;
        end

        apb_access(op_write[k], op_addr[k], op_data[k], k + 1 < nops, rd, err, t0, t1);
        m.apb_res_data[m.apb_served + 1] = rd;
        m.apb_res_err[m.apb_served + 1] = err;
        m.apb_res_t1[m.apb_served + 1] = t1;
        if (r.kind == RQ_RAW_READ || r.kind == RQ_RAW_WRITE) continue;

        // Hold the first read of a pair until the second, which follows it back to back, is done
        if (r.kind == RQ_COUNTERS && k == 0) begin
          rd0 = rd;
          err0 = err;
          t00 = t0;
          t10 = t1;
          continue;
        end

        // Check a read once every event that can precede it has left
        if (!op_write[k]) begin
          m.wait_until_cycle(t1 + 9);
          if (r.kind == RQ_COUNTERS && k == 1) begin
            m.check_read(op_addr[0], rd0, err0, t00, t10, m.streams_idle());
            cands = m.cnt_cands;
            s = (a - 16'h4000) / 8;
            if (err) m.fail($sformatf("COUNT_DROP[%0d] read completed with pslverr", s));
            ok = 1'b0;
            foreach (cands[i]) begin
              if (!ok && longint'(rd) == lmin(m.hist_at(K_DROP + s, cands[i]) - m.m_base_drop[s], COUNT_MAX)) begin
                ok = 1'b1;
                m.m_base_drop[s] = m.hist_at(K_DROP + s, cands[i]);
                m.m_base_admit[s] = m.hist_at(K_ADMIT + s, cands[i]);
              end
            end
            if (!ok) m.fail($sformatf("COUNT_DROP[%0d] reads %0d, model has %0d since the last read",
                                      s, rd, m.m_cum_drop[s] - m.m_base_drop[s]));
          end else begin
            m.check_read(op_addr[k], rd, err, t0, t1, m.streams_idle());
            cands = m.cnt_cands;
          end
          continue;
        end

        // Apply a write to the model
        if (cls != 2) begin
          if (!err) m.fail($sformatf("write to 0x%04h (unlisted, read-only or read-and-clear) completed without pslverr", op_addr[k]));
          continue;
        end
        if (err) m.fail($sformatf("write to 0x%04h completed with pslverr", op_addr[k]));
        if (a >= 16'h0100 && a < 16'h0140) begin
          if (m.pw_active) m.pw_deadline = t1 + 8;
        end else if (a == A_IRQ_ENABLE) begin
          m.m_irq_enable = op_data[k][3:0];
        end else if (a == A_IRQ_STATUS) begin
          m.m_irq_status[2:0] = m.m_irq_status[2:0] & ~op_data[k][2:0];
          if (op_data[k][2:0] == 3'b111) m.m_irq_known = 1'b1;
          if (op_data[k][3]) m.filled_clear(t0);
        end else if (r.kind == RQ_CONFIG_RACE && k == 1) begin
          if (m.pc_active) m.pc_deadline = t1 + 8;
        end else if (a >= 16'h1000 && a < 16'h2000) begin
          s = (a - 16'h1000) / 8;
          if ((a & 4) == 0) m.m_staged = op_data[k];
          else begin
            // Mark tokens unknown when a commit with the enable bit clear changes the rate or burst. They then depend on
            // re-stamps that no port shows.
            if (!op_data[k][31] && m.m_staged[26:0] != m.m_cfg[s][26:0])
              m.m_tok_unknown[s] = 1'b1;
            m.m_cfg[s] = {op_data[k], m.m_staged};
            if (op_data[k][31]) begin
              m.m_full[s] = 1'b1;
              m.m_tok_unknown[s] = 1'b0;
              m.m_tokens[s] = cf_burst(m.m_cfg[s]);
            end
            m.thist_set(s);
          end
        end
      end
      if (r.kind == RQ_CONFIG) m.frozen[(r.addr - 16'h1000) / 8] = 1'b0;
      m.apb_served++;
    end
  end

  // Compare the interrupt pin with the model once the synchronizer has settled. Bit 3 may take either value
  // while it is unsure or when a table fill came out in the last 40 cycles.
  task automatic check_irq_pin();
    longint vals [$];
    longint cycs [$];
    bit     low_ok;
    bit     high_ok;
    bit     others;
    repeat (4) @(posedge pclk);
    if (!m.m_irq_known) return;
    others = |(m.m_irq_status[2:0] & m.m_irq_enable[2:0]);
    m.hist_window(K_FILLED, cycle - 40, cycle, vals, cycs);
    low_ok = 1'b0;
    high_ok = others;
    foreach (vals[i]) begin
      if (vals[i] != 0 && m.m_irq_enable[3]) high_ok = 1'b1;
      if (vals[i] != 1 || !m.m_irq_enable[3]) low_ok = !others;
    end
    if ((apb_irq === 1'b1 && !high_ok) || (apb_irq === 1'b0 && !low_ok) || $isunknown(apb_irq))
      m.fail($sformatf("apb_irq is %b, IRQ_STATUS %04b%0s and IRQ_ENABLE %04b", apb_irq, m.m_irq_status,
                       m.m_filled_unsure ? " (bit 3 unsure)" : "", m.m_irq_enable));
  endtask

  task automatic tap_step(bit tms);
    @(negedge tck);
    jtag_tms = tms;
    @(posedge tck);
  endtask

  task automatic tap_reset_tms();
    repeat (5) tap_step(1'b1);
    tap_step(1'b0);
  endtask

  // Shift n bits from Run-Test/Idle through a DR or IR scan and return to Run-Test/Idle
  task automatic tap_scan(bit ir, int n, logic [63:0] din, output logic [63:0] dout);
    dout = '0;
    tap_step(1'b1);
    if (ir) tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < n; i++) begin
      @(negedge tck);
      dout[i] = jtag_tdo;
      jtag_tdi = din[i];
      jtag_tms = (i == n - 1);
      @(posedge tck);
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  // Shift with a stop in Pause after the first part bits, then end through Exit2 and Update
  task automatic tap_scan_paused(bit ir, int n, int part, logic [63:0] din, output logic [63:0] dout);
    dout = '0;
    tap_step(1'b1);
    if (ir) tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < n; i++) begin
      @(negedge tck);
      dout[i] = jtag_tdo;
      jtag_tdi = din[i];
      jtag_tms = (i == part - 1 || i == n - 1);
      @(posedge tck);
      if (i == part - 1) begin
        tap_step(1'b0);
        tap_step(1'b0);
        tap_step(1'b1);
        tap_step(1'b0);
      end
    end
    tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic tap_ir(logic [3:0] code);
    logic [63:0] d;
    tap_scan(1'b1, 4, {60'h0, code}, d);
    if (d[3:0] !== 4'b0001) m.fail($sformatf("Capture-IR shifted out %04b, expected 0001", d[3:0]));
  endtask

  task automatic tap_dr(int n, logic [63:0] din, output logic [63:0] dout);
    tap_scan(1'b0, n, din, dout);
  endtask

  task automatic check_idcode();
    logic [63:0] d;
    tap_dr(32, 64'h0, d);
    if (d[31:0] !== IDCODE) m.fail($sformatf("IDCODE shifted out 0x%08h, expected 0x%08h", d[31:0], IDCODE));
  endtask

  // Reset and bring-up

  task automatic wait_core_ready(int lo, int hi, string what);
    longint start;
    start = cycle;
    while (eg_cpy_ready !== 1'b1 || eg_rel_ready !== 1'b1) begin
      @(posedge clk);
      if (eg_cpy_ready === 1'b1 && eg_rel_ready !== 1'b1 && cycle - start > hi) break;
      if (cycle - start > hi + 10) begin
        m.fail($sformatf("ready did not rise within %0d cycles after %s", hi, what));
        return;
      end
    end
    if (cycle - start < lo) m.fail($sformatf("ready rose %0d cycles after %s, the sweep takes 256", cycle - start, what));
    core_up = 1'b1;
  endtask

  task automatic start_up();
    logic [31:0] d;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    jtag_tms = 1'b1;
    repeat (4) @(posedge clk);
    mon_on = 1'b1;
    repeat (16) @(posedge clk);
    repeat (3) @(posedge pclk);
    presetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    rst_release_cycle = cycle;
    m.model_core_clear(1'b1);
    wait_core_ready(256, 300, "rst_n rose");
    m.reg_read(A_ID, d);
    m.depth = int'(d[7:0]);
    if (m.depth < 32 || m.depth > 96) m.fail($sformatf("ID gives a table depth of %0d, outside 32 to 96", m.depth));
    note($sformatf("up, INFLIGHT_DEPTH %0d", m.depth));
  endtask

  // Latency and throughput tracking

  longint track_cpy_first = 0;
  longint track_cpy_last = 0;
  longint track_rel_first = 0;
  longint track_rel_last = 0;
  longint track_out_first = 0;
  longint track_out_last = 0;
  bit     lat_track = 1'b0;
  int     lat_list [$];
  int     held_lo = 1 << 30;
  int     held_hi = 0;

  function automatic void track_clear();
    track_cpy_first = 0;
    track_cpy_last = 0;
    track_rel_first = 0;
    track_rel_last = 0;
    track_out_first = 0;
    track_out_last = 0;
  endfunction

  // Memory cases

  int memory_cases = 0;

  function automatic void memory_case_done(string what);
    memory_cases++;
    note($sformatf("memory case %0d passed: %s", memory_cases, what));
  endfunction

  // Read both configuration macros, every state bank and every counter bank once, after an idle spell. Each
  // macro's first access is this read, so it comes after at least idle_cycles cycles without one.
  task automatic macro_reads(int sessions [$], int idle_cycles, string when);
    logic [31:0] d;
    bit cfg_done [2];
    bit state_done [4];
    bit count_done [4];
    int one [$];
    m.settle();
    wait (m.apb_served == m.apb_issued);
    m.wait_cycles(idle_cycles);

    // Read each configuration macro
    foreach (sessions[i]) begin
      if (!cfg_done[sessions[i] / 256]) begin
        cfg_done[sessions[i] / 256] = 1'b1;
        m.reg_read(a_cfg_lo(sessions[i]), d);
        m.reg_read(a_cfg_lo(sessions[i]) + 4, d);
      end
    end

    // Read tokens and occupancy from each state bank
    foreach (sessions[i]) begin
      if (!state_done[sessions[i] % 4]) begin
        state_done[sessions[i] % 4] = 1'b1;
        m.reg_read(a_tokens(sessions[i]), d);
        m.reg_read(a_tokens(sessions[i]) + 4, d);
      end
    end

    // Read and clear a counter pair in each counter bank
    foreach (sessions[i]) begin
      if (!count_done[sessions[i] % 4]) begin
        count_done[sessions[i] % 4] = 1'b1;
        one.delete();
        one.push_back(sessions[i]);
        m.drain_counters(one);
      end
    end
    if (!(cfg_done[0] && cfg_done[1] && state_done[0] && state_done[1] && state_done[2] && state_done[3] &&
          count_done[0] && count_done[1] && count_done[2] && count_done[3]))
      m.fail("bench: the sessions of a macro read miss a macro");
    memory_case_done($sformatf("read of both configuration macros, state banks 0 to 3 and counter banks 0 to 3 after %0d idle cycles%s",
                               idle_cycles, when));
  endtask

  // Hit one session of each bank every k slots, for k from 1 to 8, with sessions of the other banks in between.
  // Each limited session admits five 700-byte copies under its 4,096-byte occupancy limit and drops the sixth, so a
  // state word read before the write of an earlier hit changes a verdict, and a lost counter update changes a sum.
  task automatic bank_hits(int limited [4], int others [4], string when);
    int group [$];
    int origs [$];
    int s [$];
    int t [$];
    int l [$];
    int all [$];
    int drops;
    int total;
    longint n0;
    drops = m.n_drop_session;
    foreach (limited[b]) begin
      if (limited[b] % 4 != b || others[b] % 4 != b) m.fail("bench: bank sessions out of order");
      m.set_session(limited[b], 1'b1, b, 16, 0, 0, 0, 2047);
      m.set_session(others[b], 1'b1, 8 + b, 16'hFFFF, 0, 0, 0, 2047);
    end
    for (int k = 1; k <= 8 && !m.failed; k++) begin
      // Group the sessions so that each limited one recurs every k slots
      origs.delete();
      track_clear();
      n0 = m.copies_out;
      total = 0;
      for (int g = 0; g < 4; g += (k < 4) ? k : 4) begin
        group.delete();
        for (int i = 0; i < k; i++) begin
          if (k < 4) group.push_back((g + i < 4) ? limited[g + i] : others[g + i - 4]);
          else group.push_back((i < 4) ? limited[i] : others[i - 4]);
        end
        s.delete();
        t.delete();
        l.delete();
        for (int r = 0; r < 6; r++) begin
          foreach (group[i]) begin
            s.push_back(group[i]);
            t.push_back((r + i) % 3);
            l.push_back((group[i] == limited[group[i] % 4]) ? 700 : 100);
          end
        end
        total += s.size();
        origs.push_back(m.send_original(s.size(), s, t, l));
      end
      foreach (origs[i]) m.wait_complete(origs[i]);
      if (m.copies_out - n0 != total || track_out_last - track_out_first != total - 1)
        m.fail($sformatf("%0d copies of the bank hits left over %0d cycles, expected one a cycle", m.copies_out - n0,
                         track_out_last - track_out_first + 1));
      foreach (origs[i]) void'(m.release_orig(origs[i], -1));
      foreach (origs[i]) m.wait_freed(origs[i]);
    end
    m.settle();
    foreach (limited[b]) all.push_back(limited[b]);
    foreach (others[b]) all.push_back(others[b]);
    m.drain_counters(all);
    drops = m.n_drop_session - drops;
    if (drops != 32) m.fail($sformatf("bench: %0d copies dropped at the occupancy limit in the bank hits, expected one a bank and spacing", drops));
    memory_case_done($sformatf("state and counter banks 0 to 3, one session hit every 1 to 8 slots with other banks between, %0d drops at the limit%s",
                               drops, when));
  endtask

  // Count a stream's words taken and not yet dispatched in cycle c. A copy leaves exactly 7 cycles after its
  // dispatch, and a release can only take a slot that no copy took, from 2 cycles after the first release.
  function automatic int copies_held(longint c);
    int n;
    n = 0;
    foreach (fifo_cpy_xfers[i]) if (fifo_cpy_xfers[i] <= c) n++;
    foreach (fifo_verdicts[i]) if (fifo_verdicts[i] <= c + 7) n--;
    return n;
  endfunction

  function automatic int releases_held(longint c);
    int n;
    longint first;
    first = fifo_rel_xfers[0] + 2;
    n = 0;
    foreach (fifo_rel_xfers[i]) if (fifo_rel_xfers[i] <= c) n++;
    if (c >= first) n -= int'(c - first + 1);
    foreach (fifo_verdicts[i]) if (fifo_verdicts[i] >= first + 7 && fifo_verdicts[i] <= c + 7) n++;
    return n;
  endfunction

  // Offer both streams a word every cycle from idle, so that each gets half of the slots and both FIFOs fill, then
  // let them empty. Ready may fall only with at least 32 words held, a whole FIFO.
  task automatic fifo_fill(int sessions [$], string when);
    int held [$];
    int fresh [$];
    int s [$];
    int t [$];
    int l [$];
    int cpy_low;
    int rel_low;
    int n;
    for (int o = 0; o < 8; o++) begin
      s.delete();
      t.delete();
      l.delete();
      for (int i = 0; i < 12; i++) begin
        s.push_back(sessions[(o + i) % sessions.size()]);
        t.push_back(i % 3);
        l.push_back(m.range(64, 1500));
      end
      held.push_back(m.send_original(12, s, t, l));
    end
    foreach (held[i]) m.wait_complete(held[i]);
    m.settle();
    m.wait_cycles(40);

    // Offer 96 copies and 96 releases at once
    fifo_cpy_xfers.delete();
    fifo_cpy_full.delete();
    fifo_rel_xfers.delete();
    fifo_rel_full.delete();
    fifo_verdicts.delete();
    fifo_watch = 1'b1;
    for (int o = 0; o < 2; o++) begin
      s.delete();
      t.delete();
      l.delete();
      for (int i = 0; i < 48; i++) begin
        s.push_back(sessions[(o + 2 * i) % sessions.size()]);
        t.push_back(i % 3);
        l.push_back(m.range(64, 1500));
      end
      fresh.push_back(m.send_original(48, s, t, l));
    end
    foreach (held[i]) void'(m.release_orig(held[i], -1));
    foreach (fresh[i]) m.wait_complete(fresh[i]);
    foreach (held[i]) m.wait_freed(held[i]);
    m.wait_cycles(20);
    fifo_watch = 1'b0;

    // Check the words held whenever ready was low
    cpy_low = 1 << 30;
    rel_low = 1 << 30;
    foreach (fifo_cpy_full[i]) begin
      n = copies_held(fifo_cpy_full[i]);
      if (n < cpy_low) cpy_low = n;
    end
    foreach (fifo_rel_full[i]) begin
      n = releases_held(fifo_rel_full[i]);
      if (n < rel_low) rel_low = n;
    end
    if (fifo_cpy_full.size() == 0 || fifo_rel_full.size() == 0)
      m.fail($sformatf("both streams offered every cycle: copy ready low in %0d cycles, release ready low in %0d, expected both FIFOs full",
                       fifo_cpy_full.size(), fifo_rel_full.size()));
    else if (cpy_low < 32 || rel_low < 32)
      m.fail($sformatf("ready fell with %0d copies or %0d releases held, a FIFO holds 32", cpy_low, rel_low));

    // Check that both FIFOs are empty again: a lone copy bypasses them
    foreach (fresh[i]) void'(m.release_orig(fresh[i], -1));
    foreach (fresh[i]) m.wait_freed(fresh[i]);
    m.settle();
    lat_list.delete();
    lat_track = 1'b1;
    n = m.send_single(sessions[0], 0, 100);
    m.wait_complete(n);
    lat_track = 1'b0;
    if (lat_list.size() != 1 || lat_list[0] != 9) m.fail("a lone copy after the FIFOs emptied did not leave 9 cycles after its transfer");
    void'(m.release_orig(n, -1));
    m.wait_freed(n);
    memory_case_done($sformatf("copy and release FIFOs from empty to full (ready low in %0d and %0d cycles, at least %0d and %0d words held) and back to empty%s",
                               fifo_cpy_full.size(), fifo_rel_full.size(), cpy_low, rel_low, when));
  endtask

  // Runs

  task automatic run_workload();
    longint w0;
    longint w1;
    longint events;
    longint cycles;
    real rate;
    int figure;
    start_up();
    m.run_sessions = '{3, 17, 40, 66, 101, 130, 200, 255, 256, 300, 333, 381, 402, 450, 490, 509};
    m.config_varied(m.run_sessions, 1'b1);
    m.set_session(77, 1'b1, 5, 16'hFFFF, 0, 0, 30000, 1);
    m.calibrate();
    note("configured 17 sessions, prefilling the table");

    // Prefill the table so that releases can keep up for the whole window
    m.gen_defaults();
    m.gen_sessions = {m.run_sessions, m.run_sessions, 77};
    m.run_sessions.push_back(77);
    m.gen_cmin = 8;
    m.gen_cmax = 32;
    m.gen_lmin = 64;
    m.gen_lmax = 9000;
    m.gen_t3_pct = 1;
    m.gen_hold_max = m.depth - 12;
    m.gen_src_depth = 8;
    m.gen_on = 1'b1;
    while (!(m.held_cnt >= m.depth - 12 && m.rel_ready.size() >= 16 * (m.depth - 14))) begin
      @(posedge clk);
      if (m.failed) return;
    end

    // Run both streams flat out and measure
    m.gen_hold_max = m.depth - 4;
    m.gen_rel_on = 1'b1;
    m.meas_on = 1'b1;
    m.wait_cycles(300);
    w0 = cycle;
    busy_check = 1'b1;
    note($sformatf("sustained window starts at %0.1f ns", $realtime));
    $display("FIGURE window_start_ns %0d", longint'($realtime));

    // Start larger originals while many are held, so that new originals never wait for the hold limit
    repeat (16000) begin
      m.gen_cmin = (m.held_cnt >= m.depth - 9) ? 40 : 8;
      m.gen_cmax = (m.held_cnt >= m.depth - 9) ? 48 : 32;
      @(posedge clk);
    end
    w1 = cycle;
    busy_check = 1'b0;
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    note($sformatf("sustained window ends at %0.1f ns, %0d originals held, %0d releases queued",
                   $realtime, m.held_cnt, m.rel_ready.size()));
    m.meas_on = 1'b0;
    rate = m.measured_rate(w0, w1, events, cycles);
    figure = int'(rate);
    note($sformatf("%0d events in %0d cycles between frees", events, cycles));
    $display("FIGURE events_per_kcycle %0d", figure);
    if (cycles < 15000) m.fail("workload window too short between frees");
    if (figure != 1000) m.fail($sformatf("sustained throughput %0.2f events per 1,000 cycles, expected 1000", rate));

    // Write the IRQ registers while the held originals drain, after the measured window
    m.irq_writes_start(150);
    m.finish_run();
  endtask

  task automatic run_single();
    longint n0;
    longint span;
    start_up();
    m.run_sessions = '{5, 6, 7, 8, 260, 261, 262, 263};
    m.config_varied(m.run_sessions, 1'b0);
    m.set_session(261, 1'b0, 2, 16'hFFFF, 0, 0, 0, 2047);
    note("copy stream alone at one word a cycle");

    // Send copies alone, one a cycle
    m.gen_defaults();
    m.gen_cmin = 150;
    m.gen_cmax = 250;
    m.gen_t3_pct = 2;
    m.gen_hold_max = m.depth - 2;
    m.gen_src_depth = 8;
    track_clear();
    n0 = m.copies_out;
    m.gen_on = 1'b1;
    while (m.cpy_xfers < 4000) begin
      @(posedge clk);
      if (m.failed) return;
    end
    m.gen_on = 1'b0;
    m.wait_verdicts();
    span = track_cpy_last - track_cpy_first + 1;
    if (m.cpy_xfers != span) m.fail($sformatf("copy stream took %0d words in %0d cycles", m.cpy_xfers, span));
    span = track_out_last - track_out_first + 1;
    if (m.copies_out - n0 != span) m.fail($sformatf("%0d verdicts in %0d cycles on a single stream", m.copies_out - n0, span));
    note($sformatf("single: %0d copies, %0d verdicts per 1000 cycles", m.copies_out - n0, (1000 * (m.copies_out - n0)) / span));

    // Send releases alone, one a cycle
    m.settle();
    track_clear();
    n0 = m.rel_xfers;
    note("release stream alone at one word a cycle");
    m.gen_rel_on = 1'b1;
    m.gen_rel_hold_min = 0;
    while (m.held_cnt > 0) begin
      @(posedge clk);
      if (m.failed) return;
    end
    span = track_rel_last - track_rel_first + 1;
    if (m.rel_xfers - n0 != span) m.fail($sformatf("release stream took %0d words in %0d cycles", m.rel_xfers - n0, span));
    note($sformatf("single: %0d releases, one a cycle", m.rel_xfers - n0));

    // Read every macro after idle cycles, and fill both FIFOs from idle
    macro_reads(m.run_sessions, 64, "");
    fifo_fill('{5, 6, 7, 8, 260, 262, 263}, ", after idle");

    // Write the IRQ registers under a copy stream alone
    note("copy stream alone with IRQ register writes");
    m.irq_writes_start(60);
    m.gen_on = 1'b1;
    m.wait_cycles(600);
    m.gen_on = 1'b0;
    m.wait_verdicts();
    m.finish_run();
  endtask

  task automatic run_latency();
    int n;
    int o;
    int nb;
    int s [$];
    int t [$];
    int l [$];
    int origs [$];
    start_up();
    m.run_sessions = '{9, 10, 11, 12, 300, 301};
    m.config_varied(m.run_sessions, 1'b0);
    note("bursts of back-to-back copies on an idle block");
    m.lat_max = 0;
    for (int b = 0; b < 150 && !m.failed; b++) begin
      // Send a burst of one or two originals
      lat_list.delete();
      lat_track = 1'b1;
      origs.delete();
      n = m.range(1, 6);
      nb = (n > 2 && m.chance(40)) ? m.range(1, n - 1) : n;
      s.delete();
      t.delete();
      l.delete();
      for (int i = 0; i < nb; i++) begin
        s.push_back(m.run_sessions[m.rnd() % m.run_sessions.size()]);
        t.push_back(m.range(0, 2));
        l.push_back(m.range(64, 9000));
      end
      origs.push_back(m.send_original(nb, s, t, l));
      if (nb < n) begin
        s.delete();
        t.delete();
        l.delete();
        for (int i = nb; i < n; i++) begin
          s.push_back(m.run_sessions[m.rnd() % m.run_sessions.size()]);
          t.push_back(m.range(0, 2));
          l.push_back(m.range(64, 9000));
        end
        origs.push_back(m.send_original(n - nb, s, t, l));
      end
      m.wait_verdicts();
      lat_track = 1'b0;
      if (lat_list.size() != n) m.fail("latency run lost count of its copies");
      if (lat_list[0] != 9) m.fail($sformatf("first copy of a burst on an idle block took %0d cycles, expected 9", lat_list[0]));
      foreach (lat_list[i]) if (lat_list[i] > 12) m.fail($sformatf("copy %0d of a burst took %0d cycles, bound 12",
                                                                   i, lat_list[i]));

      // Release the burst and let the block go idle
      foreach (origs[i]) void'(m.release_orig(origs[i], -1));
      foreach (origs[i]) m.wait_freed(origs[i]);
      m.wait_cycles(m.range(6, 30));
    end
    note($sformatf("latency max %0d over %0d copies", m.lat_max, m.copies_out));
    $display("FIGURE verdict_latency_max %0d", m.lat_max);
    if (m.lat_max > 12) m.fail("verdict latency above 12 cycles");

    // Write the IRQ registers between and during bursts
    note("bursts with IRQ register writes");
    m.irq_writes_start(40);
    for (int b = 0; b < 15 && !m.failed; b++) begin
      s.delete();
      t.delete();
      l.delete();
      n = m.range(1, 6);
      for (int i = 0; i < n; i++) begin
        s.push_back(m.run_sessions[m.rnd() % m.run_sessions.size()]);
        t.push_back(m.range(0, 2));
        l.push_back(m.range(64, 9000));
      end
      o = m.send_original(n, s, t, l);
      m.wait_complete(o);
      void'(m.release_orig(o, -1));
      m.wait_freed(o);
      m.wait_cycles(m.range(6, 30));
    end
    m.finish_run();
  endtask

  task automatic run_hammer();
    int H;
    logic [31:0] d;
    H = 77;
    start_up();
    m.run_sessions = '{H, 78};
    m.plain_session(78, 2);
    m.set_session(H, 1'b1, 1, 16'hFFFF, 0, 0, 40000, 3);
    m.calibrate();

    // Hammer with the rate above consumption, so the bucket stays clamped at the burst
    note("one session hit every cycle, rate 40000 B/tick, 16-byte copies, burst 24576");
    m.gen_defaults();
    m.gen_sessions = '{H};
    m.gen_cmin = 250;
    m.gen_cmax = 250;
    m.gen_lmin = 16;
    m.gen_lmax = 16;
    m.gen_edge_pct = 0;
    m.gen_xsess_pct = 0;
    m.gen_hold_max = m.depth - 4;
    m.gen_src_depth = 8;
    m.apb_stop = 1'b0;
    fork
      m.token_reader(H, 150);
    join_none
    m.irq_writes_start(200);
    m.gen_on = 1'b1;
    while (m.cpy_xfers < 6000) @(posedge clk);
    m.gen_on = 1'b0;
    m.wait_verdicts();
    m.gen_rel_on = 1'b1;
    while (m.held_cnt > 0 && !m.failed) @(posedge clk);
    m.apb_stop = 1'b1;
    m.settle();
    m.reg_read(a_tokens(H) + 4, d);
    m.reg_read(a_tokens(H), d);

    // Hammer a one-burst bucket, so each tick admits 128 copies of 64 bytes
    note("one session hit every cycle, burst 8192, 64-byte copies");
    m.set_session(H, 1'b1, 1, 16'hFFFF, 0, 0, 40000, 1);
    m.gen_lmin = 64;
    m.gen_lmax = 64;
    m.gen_cmin = 200;
    m.gen_cmax = 300;
    m.apb_stop = 1'b0;
    fork
      m.token_reader(H, 230);
    join_none
    m.gen_on = 1'b1;
    while (m.cpy_xfers < 11000) @(posedge clk);
    m.gen_on = 1'b0;
    m.wait_verdicts();
    m.gen_rel_on = 1'b1;
    while (m.held_cnt > 0 && !m.failed) @(posedge clk);
    m.apb_stop = 1'b1;
    m.settle();

    // Hit one session from both streams with its occupancy limit binding
    note("copies and releases of one session together, occupancy limit 4096 bytes");
    m.set_session(H, 1'b1, 1, 16, 0, 0, 65535, 2047);
    m.gen_cmin = 8;
    m.gen_cmax = 8;
    m.gen_lmin = 100;
    m.gen_lmax = 100;
    m.gen_hold_max = 12;
    m.gen_rel_lag = 28;
    m.gen_on = 1'b1;
    m.gen_rel_on = 1'b1;
    m.wait_cycles(3000);
    m.gen_on = 1'b0;
    m.reg_read(a_tokens(H), d);
    m.finish_run();
  endtask

  // Read IRQ_STATUS at a quiet point and hold bit 3, and the model, to the expected value
  task automatic check_filled(bit expected, string what);
    logic [31:0] d;
    m.reg_read(A_IRQ_STATUS, d);
    if (d[3] !== expected) m.fail($sformatf("IRQ_STATUS[3] reads %b %s, expected %b", d[3], what, expected));
    if (m.m_filled_unsure || m.m_irq_status[3] != expected)
      m.fail($sformatf("bench: the model has IRQ_STATUS[3] %0s %s", m.m_filled_unsure ? "unsure" : "wrong", what));
  endtask

  // Place one APB access against the copy that fills the table, in a stream of verdicts one a cycle, and find
  // its dispatch slot from the one slot without a verdict. Kind 0 reads STATUS, kind 1 reads IRQ_STATUS and kind
  // 2 writes 1 to IRQ_STATUS[3]. The offset is the fill's slot less the access's slot, and the result is STATUS[0],
  // IRQ_STATUS[3], or IRQ_STATUS[3] read after the write.
  task automatic fill_trial(int kind, int delay, output int offset, output bit result, output bit placed);
    int          singles [$];
    int          o2;
    int          sess;
    int          sessions [$];
    int          types [$];
    int          lengths [$];
    logic [31:0] d;
    bit          done;
    longint      fill_cycle;
    longint      gap;
    int          gaps;
    sess = m.run_sessions[0];
    done = 1'b0;
    fork
      begin
        case (kind)
          0: m.reg_read(A_STATUS, d);
          1: m.reg_read(A_IRQ_STATUS, d);
          default: m.reg_write(A_IRQ_STATUS, 32'h8);
        endcase
        done = 1'b1;
      end
    join_none
    m.wait_cycles(delay);

    // Take all free entries but one with single copies, then fill with an original of 8 copies
    watch_cycles.delete();
    watch_handles.delete();
    fill_watch = 1'b1;
    for (int i = 0; i < 8; i++) begin
      sessions.push_back(sess);
      types.push_back(i % 3);
      lengths.push_back(64);
    end
    for (int i = 0; i < 7; i++) singles.push_back(m.send_single(sess, 0, 64));
    o2 = m.send_original(8, sessions, types, lengths);
    m.wait_complete(o2);
    while (!done && !m.failed) @(posedge clk);
    fill_watch = 1'b0;

    // Find the fill and the empty slot
    fill_cycle = 0;
    foreach (watch_handles[i]) if (fill_cycle == 0 && watch_handles[i] == m.o_handle[o2]) fill_cycle = watch_cycles[i];
    gaps = int'(watch_cycles[watch_cycles.size() - 1] - watch_cycles[0] + 1) - watch_cycles.size();
    gap = 0;
    for (int i = 1; i < watch_cycles.size(); i++) if (watch_cycles[i] != watch_cycles[i - 1] + 1) gap = watch_cycles[i - 1] + 1;
    placed = (gaps == 1 && watch_cycles.size() == 15);
    offset = int'(fill_cycle - gap);
    if (m.debug) $display("%0d fill trial kind %0d delay %0d: %0d gaps, offset %0d", cycle, kind, delay, gaps, offset);
    if (kind == 0) result = d[0];
    else if (kind == 1) result = d[3];
    else begin
      m.reg_read(A_IRQ_STATUS, d);
      result = d[3];
    end

    // Empty the entries and clear the bit with the table not full
    foreach (singles[i]) void'(m.release_orig(singles[i], -1));
    void'(m.release_orig(o2, -1));
    foreach (singles[i]) m.wait_freed(singles[i]);
    m.wait_freed(o2);
    m.reg_write(A_IRQ_STATUS, 32'h8);
  endtask

  // Sweep each kind of access across the fill. STATUS gives the last offset at which a read sees the table full.
  // IRQ_STATUS[3] follows dispatch order instead: a read sees the fill only from the slot after the filling copy
  // (offset -1), and a write of 1 in any slot before it (offset 1 or more) leaves the bit set. The IRQ_STATUS
  // sweep runs from the first delay up to the STATUS boundary and repeats until both sides of the copy are
  // placed, because the phase of pclk moves the access by a few slots from one trial to the next.
  task automatic fill_sweep();
    int offset;
    bit result;
    bit placed;
    int full_last;
    int boundary_delay;
    int trials;
    int results [3][int];
    string line;
    full_last = -100;
    boundary_delay = -1;
    trials = 0;
    for (int delay = 0; delay <= 16 && boundary_delay < 0 && !m.failed; delay++) begin
      fill_trial(0, delay, offset, result, placed);
      trials++;
      if (placed) results[0][offset] = result;
      foreach (results[0][k]) begin
        if (results[0][k] == 1 && results[0].exists(k + 1) && results[0][k + 1] == 0) begin
          full_last = k;
          boundary_delay = delay;
        end
      end
    end
    if (boundary_delay < 0) begin
      m.fail("the sweep found no offset at which STATUS turns from full to not full");
      return;
    end
    for (int kind = 1; kind < 3 && !m.failed; kind++) begin
      for (int pass = 0; pass < 4 && !(results[kind].exists(-1) && results[kind].exists(1)); pass++) begin
        for (int delay = 0; delay <= boundary_delay + 2 && !m.failed; delay++) begin
          fill_trial(kind, delay, offset, result, placed);
          trials++;
          if (placed) results[kind][offset] = result;
        end
      end
    end
    if (m.failed) return;

    for (int kind = 0; kind < 3; kind++) begin
      line = "";
      for (int k = -8; k <= 8; k++) if (results[kind].exists(k)) line = {line, $sformatf(" %0d:%0d", k, results[kind][k])};
      note($sformatf("%s by offset from the fill:%s", kind == 0 ? "STATUS[0]" : (kind == 1 ? "IRQ_STATUS[3] read" :
                     "IRQ_STATUS[3] after a write of 1"), line));
    end
    note($sformatf("%0d trials; reads see the table full up to offset %0d", trials, full_last));
    foreach (results[0][k]) if (results[0][k] != (k <= full_last))
      m.fail($sformatf("STATUS[0] reads %0d at offset %0d, against 1 at offset %0d", results[0][k], k, full_last));
    foreach (results[1][k]) if (results[1][k] != (k < 0))
      m.fail($sformatf("IRQ_STATUS[3] reads %0d at offset %0d; only a read dispatched after the filling copy (offset below 0) sees the fill",
                       results[1][k], k));
    foreach (results[2][k]) if (results[2][k] != (k > 0))
      m.fail($sformatf("IRQ_STATUS[3] is %0d after a write of 1 at offset %0d; a write before the filling copy (offset above 0) leaves it set, one after clears it",
                       results[2][k], k));
    if (!results[1].exists(-1) || !results[1].exists(1))
      m.fail("the sweep did not place IRQ_STATUS reads in the slots either side of the filling copy");
    if (!results[2].exists(-1) || !results[2].exists(1))
      m.fail("the sweep did not place writes of IRQ_STATUS in the slots either side of the filling copy");
  endtask

  task automatic run_table_full();
    int o;
    int x;
    int y;
    int z;
    int w;
    int n;
    int backlog [$];
    longint n0;
    int s [$];
    int t [$];
    int l [$];
    int held [$];
    logic [31:0] d;
    longint events;
    longint cycles;
    real rate;
    start_up();
    m.run_sessions = '{20, 21, 22, 23, 276, 277};
    m.config_varied(m.run_sessions, 1'b0);

    // Fill all but one entry
    note($sformatf("filling %0d entries", m.depth - 1));
    for (int i = 0; i < m.depth - 1; i++) begin
      s = '{m.run_sessions[i % 6], m.run_sessions[(i + 1) % 6], m.run_sessions[(i + 2) % 6]};
      t = '{0, 1, 2};
      l = '{m.range(64, 3000), m.range(64, 3000), m.range(64, 3000)};
      held.push_back(m.send_original(m.range(2, 3), s, t, l));
    end
    m.wait_verdicts();
    m.settle();
    check_filled(1'b0, "with one entry free");

    // Fill the last entry with an original whose siblings must flow
    s = '{20, 21, 22, 23, 276, 277, 20, 21};
    t = '{0, 0, 1, 2, 0, 1, 2, 0};
    l = '{1000, 2000, 500, 4000, 100, 3000, 64, 9000};
    track_clear();
    n0 = m.copies_out;
    x = m.send_original(8, s, t, l);
    m.wait_verdicts();
    if (track_out_last - track_out_first != 7) m.fail($sformatf("8 sibling copies with the table full took %0d cycles to leave",
                                                                track_out_last - track_out_first + 1));
    held.push_back(x);
    m.reg_read(A_STATUS, d);
    if (d[1:0] !== 2'b01) m.fail($sformatf("STATUS reads %02b with the table full and nothing waiting, expected 01", d[1:0]));
    m.settle();
    check_filled(1'b1, "once the table is full");

    // Follow IRQ_STATUS[3] on apb_irq with and without its enable, then clear it with the table full
    note("table-filled interrupt with and without its enable, cleared with the table full");
    m.reg_write(A_IRQ_ENABLE, 32'h8);
    check_irq_pin();
    if (apb_irq !== 1'b1) m.fail("apb_irq low with IRQ_STATUS[3] and IRQ_ENABLE[3] set");
    m.reg_write(A_IRQ_ENABLE, 32'h7);
    check_irq_pin();
    if (apb_irq !== 1'b0) m.fail("apb_irq high with IRQ_STATUS[3] set and IRQ_ENABLE[3] clear");
    m.reg_write(A_IRQ_ENABLE, 32'hF);
    check_irq_pin();
    m.reg_write(A_IRQ_STATUS, 32'h7);
    check_filled(1'b1, "after a write of 1 to bits 2:0 alone");
    m.reg_write(A_IRQ_STATUS, 32'h8);
    check_filled(1'b0, "cleared with the table full");
    check_irq_pin();
    if (apb_irq !== 1'b0) m.fail("apb_irq high after IRQ_STATUS[3] was cleared");

    // Hold a new original back through releases that empty no entry
    y = m.send_single(22, 0, 777);
    m.wait_cycles(60);
    if (m.copy_q.size() != 1) m.fail("a new original was not held back with every entry in use");
    m.reg_read(A_STATUS, d);
    if (d[1:0] !== 2'b11) m.fail($sformatf("STATUS reads %02b with an original waiting, expected 11", d[1:0]));
    foreach (held[i]) if (i < 6 && m.release_count(held[i]) > 1) void'(m.release_orig(held[i], 1));
    m.wait_cycles(60);
    if (m.copy_q.size() != 1) m.fail("a new original went ahead of any free");
    check_filled(1'b0, "with the table still full and an original waiting");

    // Empty one entry for the waiting original
    z = held.pop_front();
    void'(m.release_orig(z, -1));
    m.wait_freed(z);
    m.wait_verdicts();
    held.push_back(y);
    m.settle();
    check_filled(1'b1, "once the waiting original took the freed entry");
    check_irq_pin();
    if (apb_irq !== 1'b1) m.fail("apb_irq low after the table filled again");

    // Queue siblings in the copy FIFO behind an original that waits for an entry, then free one
    note("siblings queued behind a waiting original");
    backlog = '{5, 17, 40};
    foreach (backlog[r]) begin
      n = backlog[r];
      s.delete();
      t.delete();
      l.delete();
      for (int i = 0; i < n; i++) begin
        s.push_back(m.run_sessions[(i + r) % 6]);
        t.push_back(i % 3);
        l.push_back(m.range(64, 3000));
      end
      if (m.m_held != m.depth) m.fail("bench: table not full before queueing siblings");
      m.reg_write(A_IRQ_STATUS, 32'h8);
      w = m.send_original(n, s, t, l);
      m.wait_cycles(80);
      if (m.o_verd[w] != 0) m.fail("a new original went ahead with every entry in use");

      // Read and clear a counter pair in each counter bank while the copy FIFO is full and intake stalls
      if (n > 36) begin
        if (eg_cpy_ready !== 1'b0 || !eg_cpy_valid) m.fail("bench: the copy stream is not held back by a full FIFO");
        m.drain_counters('{20, 21, 22, 23});
        if (eg_cpy_ready !== 1'b0 || m.o_verd[w] != 0) m.fail("a counter read let a waiting original go ahead");
        memory_case_done("counter read-and-clear in banks 0 to 3 while intake stalls behind a full table and a full copy FIFO");
      end
      z = held.pop_front();
      void'(m.release_orig(z, -1));
      m.wait_freed(z);
      track_clear();
      n0 = m.copies_out;
      m.wait_complete(w);
      if (m.copies_out - n0 != n || track_out_last - track_out_first != n - 1)
        m.fail($sformatf("%0d copies queued behind a waiting original left over %0d cycles, expected one a cycle",
                         m.copies_out - n0, track_out_last - track_out_first + 1));
      held.push_back(w);
      m.settle();
      check_filled(1'b1, "once a waiting original with queued siblings took the freed entry");
    end

    // Free one entry with nothing waiting, then fill it
    note("one entry freed with nothing waiting, then filled");
    m.reg_write(A_IRQ_STATUS, 32'h8);
    z = held.pop_front();
    void'(m.release_orig(z, -1));
    m.wait_freed(z);
    m.settle();
    m.reg_read(A_STATUS, d);
    if (d[1:0] !== 2'b00) m.fail($sformatf("STATUS reads %02b with one entry free, expected 00", d[1:0]));
    check_filled(1'b0, "with one entry free");
    y = m.send_single(23, 0, 1234);
    m.wait_complete(y);
    held.push_back(y);
    m.settle();
    check_filled(1'b1, "once a new original filled the table");

    // Time reads and writes against the fill, with eight entries free before each trial
    note("APB accesses placed against the fill, cycle by cycle");
    for (int i = 0; i < 8; i++) begin
      z = held.pop_front();
      void'(m.release_orig(z, -1));
      m.wait_freed(z);
    end
    m.settle();
    m.reg_write(A_IRQ_STATUS, 32'h8);
    fill_sweep();

    // Interleave new originals and releases with the table full
    note("churning with the table full");
    m.gen_defaults();
    m.gen_cmin = 2;
    m.gen_cmax = 5;
    m.gen_hold_max = m.depth + 2;
    m.gen_rel_random = 1;
    m.gen_on = 1'b1;
    m.gen_rel_on = 1'b1;
    m.gen_rel_hold_min = m.depth - 1;
    m.irq_writes_start(120);
    for (int i = 0; i < 4000 && !m.failed; i++) begin
      @(posedge clk);
      foreach (held[k]) begin
        if (!m.o_done[held[k]] && m.o_complete[held[k]] && m.release_count(held[k]) > 0 && m.chance(1)) void'(m.release_orig(held[k], -1));
      end
    end

    // Measure throughput with three to one entries free
    m.irq_writes_stop();
    m.gen_rel_random = 0;
    m.gen_cmin = 3;
    m.gen_cmax = 8;
    m.gen_hold_max = m.depth - 1;
    m.gen_rel_hold_min = m.depth - 3;
    m.gen_rel_nonfinal = 1'b1;
    m.wait_cycles(1500);
    m.meas_on = 1'b1;
    held_lo = 1 << 30;
    held_hi = 0;
    m.wait_cycles(200);
    held_lo = 1 << 30;
    held_hi = 0;
    begin
      longint w0;
      longint w1;
      w0 = cycle;
      m.wait_cycles(5000);
      w1 = cycle;
      m.meas_on = 1'b0;
      rate = m.measured_rate(w0, w1, events, cycles);
    end
    note($sformatf("table_full throughput %0d events per 1000 cycles with %0d to %0d originals held (table of %0d)",
                   int'(rate), held_lo, held_hi, m.depth));
    if (int'(rate) != 1000) m.fail($sformatf("throughput %0.2f per 1,000 cycles near a full table", rate));
    if (held_lo < m.depth - 3 || held_hi > m.depth - 1) m.fail("bench: held originals left the range of three to one free entries");
    m.finish_run();
  endtask

  task automatic run_two_pools();
    int a;
    int b;
    int S2;
    int S9;
    int S5;
    int S0;
    int s [$];
    int t [$];
    int l [$];
    int held [$];
    logic [31:0] d;
    start_up();
    S2 = 34;
    S9 = 291;
    S5 = 5;
    S0 = 130;
    m.run_sessions = '{S2, S9, S5, S0, 66, 67};
    m.set_session(S2, 1'b1, 2, 16'hFFFF, 128, 0, 0, 2047);
    m.set_session(S9, 1'b1, 9, 16'hFFFF, 0, 0, 0, 2047);
    m.set_session(S5, 1'b1, 0, 16'hFFFF, 0, 0, 0, 2047);
    m.set_session(S0, 1'b1, 0, 16'hFFFF, 0, 1, 0, 2047);
    m.plain_session(66, 4);
    m.plain_session(67, 7);

    // Send a truncated mirror in sub-pool 2 and a full trap of it from sub-pool 9
    note("one original, copies from sessions in sub-pools 2 and 9");
    a = m.send_original(2, '{S2, S9}, '{0, 2}, '{9000, 9000});
    m.wait_complete(a);
    m.settle();
    m.check_quiet_state();
    if (m.m_pool[2] != 9000 || m.m_pool[9] != 0) m.fail("model: sub-pool charge of a split original");
    m.reg_read(a_tokens(S2) + 4, d);
    m.reg_read(a_tokens(S9) + 4, d);
    void'(m.release_orig(a, 1));
    m.settle();
    m.check_quiet_state();
    void'(m.release_orig(a, -1));
    m.wait_freed(a);
    m.settle();
    m.check_quiet_state();

    // Reverse the order
    b = m.send_original(3, '{S9, S2, S2}, '{2, 0, 1}, '{9000, 9000, 200});
    m.wait_complete(b);
    m.settle();
    m.check_quiet_state();
    void'(m.release_orig(b, -1));
    m.wait_freed(b);
    m.settle();

    // Judge a later copy against the original's sub-pool
    note("second copy judged against the first copy's sub-pool");
    m.reg_write(a_limit(2), 5000);
    m.reg_write(a_limit(9), 100);
    a = m.send_original(2, '{S2, S9}, '{0, 2}, '{9000, 9000});
    b = m.send_original(2, '{S9, S2}, '{0, 0}, '{50, 9000});
    m.wait_complete(b);
    m.settle();
    m.check_quiet_state();
    void'(m.release_orig(a, -1));
    void'(m.release_orig(b, -1));
    m.wait_freed(a);
    m.wait_freed(b);
    m.reg_write(a_limit(2), 24'hFFFFFF);
    m.reg_write(a_limit(9), 24'hFFFFFF);

    // Move a session to another sub-pool with a copy held
    note("session moved from sub-pool 0 to 1 with copies held");
    a = m.send_original(2, '{S5, S5}, '{0, 1}, '{3000, 2500});
    m.wait_complete(a);
    m.set_session(S5, 1'b1, 1, 16'hFFFF, 0, 0, 0, 2047);
    b = m.send_original(1, '{S5}, '{0}, '{1200});
    m.wait_complete(b);
    m.settle();
    m.check_quiet_state();
    if (m.m_pool[0] != 3000 || m.m_pool[1] != 1200) m.fail("model: charges after a sub-pool move");
    void'(m.release_orig(a, -1));
    m.wait_freed(a);
    m.settle();
    m.check_quiet_state();
    void'(m.release_orig(b, -1));
    m.wait_freed(b);
    m.settle();
    m.check_quiet_state();
    m.set_session(S5, 1'b1, 0, 16'hFFFF, 0, 0, 0, 2047);

    // Send a sibling from another sub-pool with the table full
    note("table full, sibling copy from another sub-pool");
    for (int i = 0; i < m.depth - 1; i++) held.push_back(m.send_single(m.run_sessions[i % 6], 0, m.range(64, 2000)));
    a = m.send_original(4, '{S0, S9, S2, S9}, '{0, 2, 0, 1}, '{4000, 6000, 6000, 100});
    m.wait_complete(a);
    m.wait_verdicts();
    b = m.send_original(2, '{S9, S0}, '{0, 0}, '{700, 800});
    m.wait_cycles(50);
    if (m.copy_q.size() != 2) m.fail("a new original was not held back with the table full");
    void'(m.release_orig(a, -1));
    m.wait_freed(a);
    m.wait_complete(b);
    foreach (held[i]) void'(m.release_orig(held[i], -1));
    m.settle();

    // Spread random originals over sub-pools
    note("random originals across sub-pools");
    m.gen_defaults();
    m.gen_cmin = 1;
    m.gen_cmax = 5;
    m.gen_xsess_pct = 70;
    m.gen_lmax = 12000;
    m.gen_rel_random = 1;
    m.gen_on = 1'b1;
    m.gen_rel_on = 1'b1;
    m.irq_writes_start(150);
    m.wait_cycles(4000);
    m.finish_run();
  endtask

  // Poll BIST_STATUS with a two-bit scan
  task automatic bist_poll(output bit done, output bit active);
    logic [63:0] d;
    tap_dr(2, 64'h0, d);
    done = d[0];
    active = d[1];
  endtask

  // Request BIST and time the March C- run
  task automatic bist_session(output int cycles_run);
    bit done;
    bit active;
    longint t_req;
    longint t_idle;
    longint t_done;
    longint start;
    logic [63:0] d;
    logic [31:0] rd;
    tap_ir(IR_TEST_CTRL);

    // Start an APB read so that it is in flight when Update-DR requests BIST
    fork
      begin
        logic [31:0] x;
        bit e;
        repeat (4) @(posedge tck);
        m.apb_raw(1'b0, A_ID, 32'h0, x, e);
        if (!e && x[31:16] !== ID_HIGH) m.fail("APB read in flight at the BIST request returned a wrong ID");

        // Follow it with a write of IRQ_ENABLE that flips bit 3, carried out or refused by the drain
        m.apb_raw(1'b1, A_IRQ_ENABLE, {28'h5A5A5A5, ~m.m_irq_enable[3], m.m_irq_enable[2:0]}, x, e);
        if (!e) m.m_irq_enable[3] = ~m.m_irq_enable[3];
      end
    join_none
    tap_dr(2, 64'h1, d);
    if (d[1:0] !== 2'b00) m.fail($sformatf("TEST_CTRL captured %02b before the request", d[1:0]));
    m.bist_req = 1'b1;
    t_req = cycle;
    tap_ir(IR_BIST_STATUS);
    t_idle = t_req;
    active = 1'b0;
    start = cycle;
    while (!active && !m.failed) begin
      t_idle = cycle;
      bist_poll(done, active);
      if (cycle - start > 20000) m.fail("BIST mode never entered");
    end
    note($sformatf("BIST mode active, %0d cycles after the request", cycle - t_req));

    // Check that every accepted word was served first
    if (m.copy_q.size() != 0) m.fail($sformatf("%0d accepted copies had no verdict when BIST mode began", m.copy_q.size()));
    if (eg_cpy_ready !== 1'b0 || eg_rel_ready !== 1'b0) m.fail("ready high in BIST mode");
    m.wait_cycles(30);
    m.resolve_all_releases();
    drop_stimulus(1'b1);
    m.apb_refused(A_ID, 1'b0);
    m.apb_refused(a_limit(3), 1'b1);

    // Poll until done
    while (!done && !m.failed) begin
      bist_poll(done, active);
      if (cycle - start > 30000) m.fail("BIST did not finish");
    end
    t_done = cycle;
    cycles_run = int'(t_done - t_idle);
    tap_dr(14, 64'h0, d);
    if (d[1:0] !== 2'b11) m.fail($sformatf("BIST_STATUS reads done %0b active %0b", d[0], d[1]));
    if (d[13:2] !== 12'h000) m.fail($sformatf("BIST fail bits 0x%03h", d[13:2]));

    // Leave BIST mode and wait for the sweep
    tap_ir(IR_TEST_CTRL);
    tap_dr(2, 64'h0, d);
    if (d[1:0] !== 2'b01) m.fail($sformatf("TEST_CTRL captured %02b during BIST", d[1:0]));
    core_up = 1'b0;
    m.model_core_clear(1'b0);
    m.bist_req = 1'b0;
    wait_core_ready(0, 600, "the BIST request was withdrawn");
    tap_ir(IR_BIST_STATUS);
    tap_dr(14, 64'h0, d);
    if (d[1] !== 1'b0) m.fail("BIST mode still active after the request was withdrawn");
    m.reg_write(A_IRQ_STATUS, 32'hF);
  endtask

  task automatic run_bist();
    int cycles_run;
    int cycles_run2;
    logic [63:0] d;
    logic [31:0] rd;
    start_up();
    m.run_sessions = '{40, 41, 42, 43, 296, 297};
    m.config_varied(m.run_sessions, 1'b0);
    m.reg_write(a_limit(3), 24'h123456);
    m.reg_write(a_limit(12), 24'h00F000);

    // Check IDCODE, BYPASS, an unlisted code and the TMS reset
    note("TAP instructions");
    tap_reset_tms();
    check_idcode();
    tap_ir(IR_BYPASS);
    tap_dr(8, 64'hA5, d);
    if (d[7:0] !== 8'h4A) m.fail($sformatf("BYPASS shifted out 0x%02h for 0xA5, expected 0x4A", d[7:0]));
    tap_ir(4'b0110);
    tap_dr(4, 64'h3, d);
    if (d[3:0] !== 4'h6) m.fail($sformatf("unlisted instruction shifted out 0x%01h, expected the bypass bit", d[3:0]));
    tap_reset_tms();
    check_idcode();
    tap_scan_paused(1'b0, 32, 13, 64'h0, d);
    if (d[31:0] !== IDCODE) m.fail($sformatf("IDCODE through Pause-DR shifted out 0x%08h", d[31:0]));
    tap_scan_paused(1'b1, 4, 2, {60'h0, IR_BYPASS}, d);
    if (d[3:0] !== 4'b0001) m.fail($sformatf("Capture-IR through Pause-IR shifted out %04b", d[3:0]));
    tap_dr(6, 64'h2D, d);
    if (d[5:0] !== 6'h1A) m.fail($sformatf("BYPASS after a paused IR scan shifted out 0x%02h for 0x2D", d[5:0]));

    // Leave through Select-IR to Test-Logic-Reset, which selects IDCODE
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    check_idcode();

    // Request BIST with both streams busy
    note("BIST requested with both streams busy");
    m.gen_defaults();
    m.gen_cmin = 1;
    m.gen_cmax = 4;
    m.gen_on = 1'b1;
    m.gen_rel_on = 1'b1;
    m.irq_writes_start(150);
    m.wait_cycles(1500);
    m.irq_writes_stop();
    bist_session(cycles_run);
    $display("FIGURE bist_cycles %0d", cycles_run);
    note($sformatf("March C- took at most %0d cycles from the last poll before BIST mode to done", cycles_run));
    if (cycles_run >= 5000) m.fail($sformatf("BIST took %0d cycles, bound 5000", cycles_run));

    // Check limits kept, macros zero and old releases refused
    m.reg_read(a_limit(3), rd);
    m.reg_read(a_limit(12), rd);
    m.reg_read(a_cfg_lo(40), rd);
    m.reg_read(a_cfg_lo(40) + 4, rd);
    m.read_counters(41);
    m.config_varied(m.run_sessions, 1'b0);
    for (int i = 0; i < 5 && m.orphans.size() > 0; i++) m.rel_src.push_back(m.orphans.pop_front());
    m.settle();
    m.reg_read(A_ERR_REL, rd);
    m.orphans.delete();

    // Exercise every macro after BIST
    macro_reads(m.run_sessions, 64, ", after BIST");
    bank_hits('{44, 45, 46, 47}, '{300, 301, 302, 303}, ", after BIST");
    fifo_fill(m.run_sessions, ", after BIST");
    note("traffic after BIST");
    m.gen_defaults();
    m.gen_on = 1'b1;
    m.gen_rel_on = 1'b1;
    m.irq_writes_start(150);
    m.wait_cycles(1000);
    m.drain_all();
    m.irq_writes_stop();

    // Request BIST with the table full and copies queued
    note("BIST requested with the table full and copies queued");
    for (int i = 0; i < m.depth; i++) void'(m.send_single(m.run_sessions[i % 6], 0, m.range(64, 4000)));
    m.wait_verdicts();
    if (m.m_held != m.depth) m.fail("bench: table not full before the BIST request");
    for (int i = 0; i < 40; i++) void'(m.send_single(m.run_sessions[i % 6], m.range(0, 3), m.range(64, 4000)));
    m.wait_cycles(100);
    m.reg_read(A_STATUS, rd);
    if (rd[1:0] !== 2'b11) m.fail($sformatf("STATUS reads %02b with the table full and copies waiting", rd[1:0]));
    m.forced_drops = 0;
    bist_session(cycles_run2);
    if (m.forced_drops == 0) m.fail("no queued copy was dropped to finish the drain");
    note($sformatf("%0d queued copies dropped during the drain, BIST took at most %0d cycles", m.forced_drops, cycles_run2));
    m.orphans.delete();
    m.config_varied(m.run_sessions, 1'b0);
    m.gen_defaults();
    m.gen_on = 1'b1;
    m.gen_rel_on = 1'b1;
    m.wait_cycles(1500);
    m.finish_run();

    // Race accesses with the BIST request
    if (m.failed) return;
    drain_race_sweeps();
    m.finish_run();
  endtask

  task automatic run_apb_traffic();
    logic [31:0] d;
    int held [$];
    int burst [$];
    int sa;
    int sb;
    int o;
    bit err;
    logic [63:0] staged;
    start_up();
    m.run_sessions = '{50, 51, 52, 53, 306, 307, 308, 309};

    // Check reset values, unlisted addresses and read-only registers
    note("register map");
    for (int p = 0; p < 16; p++) m.reg_read(a_limit(p), d);
    m.reg_read(A_IRQ_ENABLE, d);
    m.reg_read(16'h0001, d);
    m.reg_read(16'h0003, d);
    begin
      int addrs [$];
      addrs = '{16'h0004, 16'h0018, 16'h0028, 16'h0180, 16'h3000, 16'h3FFC, 16'h5000, 16'h8000, 16'hFFFC};
      foreach (addrs[i]) begin
        m.reg_read(addrs[i], d);
        m.reg_write(addrs[i], 32'hFFFF_FFFF);
      end
    end
    m.reg_write(A_ID, 32'h0);
    m.reg_write(A_STATUS, 32'h3);
    m.reg_write(A_TICK, 32'h5);
    m.reg_write(a_pool_occ(4), 32'h100);
    m.reg_write(a_tokens(50), 32'h100);
    m.reg_write(a_tokens(50) + 4, 32'h100);
    m.reg_write(a_count(50) + 4, 32'h100);
    m.reg_read(A_ID, d);
    m.reg_read(a_pool_occ(4), d);
    m.reg_write(a_limit(5), 32'hA500_1234);
    m.reg_read(a_limit(5), d);
    m.reg_write(A_IRQ_ENABLE, 32'hFFFF_FFF8);
    m.reg_read(A_IRQ_ENABLE, d);
    m.reg_write(a_limit(5), 24'hFFFFFF);

    // Check that COUNT_DROP reads 0 before any COUNT_ADMIT read
    m.apb_raw(1'b0, a_count(52) + 4, 32'h0, d, err);
    if (err || d !== 32'h0) m.fail($sformatf("COUNT_DROP reads 0x%08h error %0d before any COUNT_ADMIT read, expected 0", d, err));

    // Commit a staged low half through another session's high half
    note("configuration staging");
    sa = 50;
    sb = 309;
    m.plain_session(sa, 3);
    staged = cfg_word(1'b1, 0, 0, 0, 2, 0, 77);
    m.reg_write(a_cfg_lo(sa), staged[31:0]);
    m.reg_read(a_cfg_lo(sa), d);
    m.reg_write(a_cfg_lo(sb) + 4, 32'h8000_0000 | (32'hFFFF << 11) | 32'd1 << 27);
    m.reg_read(a_cfg_lo(sb), d);
    m.reg_read(a_cfg_lo(sb) + 4, d);
    m.reg_read(a_cfg_lo(sa), d);
    m.reg_write(a_cfg_lo(308) + 4, 32'h8000_0000 | (32'h0100 << 11) | 32'd4 << 27);
    m.reg_read(a_cfg_lo(308), d);
    m.reg_read(a_cfg_lo(308) + 4, d);
    m.reg_write(A_IRQ_ENABLE, 32'h6);
    m.reg_read(A_IRQ_ENABLE, d);
    foreach (m.run_sessions[i]) m.set_session(m.run_sessions[i], 1'b1, (i < 4) ? 6 : 8, 16'hFFFF, 0, i % 4, 0, 2047);
    m.calibrate();

    // Move a sub-pool limit across a power of two under traffic
    note("sub-pool limit written under traffic");
    m.reg_write(a_limit(6), 32'h7FFF);
    for (int i = 0; i < 7; i++) held.push_back(m.send_single(50, 0, 4096));
    m.wait_verdicts();
    for (int k = 0; k < 10 && !m.failed; k++) begin
      // Stream single copies into sub-pool 6, which has room for one more only under the higher limit
      burst.delete();
      for (int i = 0; i < 80; i++) burst.push_back(m.send_single(50 + i % 4, 0, 4096));
      m.wait_cycles(m.range(5, 30));
      m.reg_write(a_limit(6), 32'h8000);
      m.wait_verdicts();

      // Release what was admitted and lower the limit again
      foreach (burst[i]) void'(m.release_orig(burst[i], -1));
      m.settle();
      m.reg_write(a_limit(6), 32'h7FFF);
      m.reg_read(a_pool_occ(6), d);
    end
    note($sformatf("%0d of 10 limit writes placed among the copies by their verdicts", m.n_limit_seen));
    if (m.n_limit_seen < 5) m.fail("too few limit writes were seen to change a verdict");
    foreach (held[i]) void'(m.release_orig(held[i], -1));
    m.settle();
    m.reg_write(a_limit(6), 24'hFFFFFF);

    // Commit a new truncation length under that session's traffic
    note("configuration commits racing copies of their session");
    for (int k = 0; k < 6 && !m.failed; k++) begin
      sa = (k % 4 < 2) ? 51 : 307;
      o = m.new_orig();
      for (int i = 0; i < 400; i++) m.push_copy(o, sa, i % 3, m.range(200, 9000));
      m.close_orig(o);
      m.wait_cycles(m.range(20, 120));
      m.pc_seen = 1'b0;
      m.race_session(sa, cfg_word(1'b1, (sa == 51) ? 6 : 8, 16'hFFFF, (k % 2 == 0) ? 100 : 0, 1, 0, 2047));
      m.wait_complete(o);
      if (!m.pc_seen) m.fail("no copy after a configuration commit showed the new truncation length");
      void'(m.release_orig(o, -1));
      m.wait_freed(o);
    end
    if (!m.failed)
      memory_case_done("configuration macros 0 and 1: a commit and the next copy's read of one word in adjacent slots");

    // Send reserved-type copies at one a cycle
    note("reserved-type burst");
    m.reg_read(A_ERR_RES, d);
    m.reg_write(A_IRQ_STATUS, 32'hF);
    check_irq_pin();
    o = m.new_orig();
    for (int i = 0; i < 120; i++) m.push_copy(o, m.run_sessions[i % 8], 3, m.range(64, 1500));
    m.close_orig(o);
    for (int i = 0; i < 80; i++) void'(m.send_single(m.run_sessions[i % 8], 3, m.range(64, 1500)));
    m.wait_cycles(60);
    m.reg_read(A_ERR_RES, d);
    m.wait_verdicts();
    m.settle();
    m.reg_read(A_ERR_RES, d);
    if (m.m_base_reserved != m.m_cum_reserved) m.fail("reserved-type count not read back exactly");
    m.check_irq_status();
    check_irq_pin();
    if (apb_irq !== 1'b1) m.fail("apb_irq low with a reserved-type error enabled");
    m.reg_write(A_IRQ_STATUS, 32'h2);
    check_irq_pin();
    m.check_irq_status();

    // Write the read-and-clear registers, which must refuse and keep their counts
    void'(m.send_single(53, 3, 500));
    m.wait_verdicts();
    m.reg_write(A_ERR_RES, 32'h0);
    m.reg_write(a_count(53), 32'h0);
    m.reg_write(A_ERR_REL, 32'h0);
    m.reg_read(A_ERR_RES, d);
    if (d[15:0] != 1) m.fail("a write to ERR_RESERVED changed the count");
    m.read_counters(53);

    // Read and clear counters under traffic
    note("counter read-and-clear under traffic");
    m.gen_defaults();
    m.gen_cmin = 1;
    m.gen_cmax = 4;
    m.gen_lmax = 16383;
    m.gen_t3_pct = 3;
    m.gen_xsess_pct = 40;
    m.gen_rel_random = 1;
    m.gen_on = 1'b1;
    m.gen_rel_on = 1'b1;
    m.irq_writes_start(100);
    for (int k = 0; k < 40 && !m.failed; k++) begin
      m.read_counters(m.run_sessions[k % 8]);
      if (k % 5 == 0) m.reg_read(a_tokens(m.run_sessions[k % 8]), d);
      if (k % 7 == 0) m.reg_read(A_TICK, d);
      if (k % 4 == 0) m.reg_read(a_pool_occ(k % 2 == 0 ? 6 : 8), d);
      if (k % 9 == 0) m.reg_read(A_ERR_RES, d);
    end
    m.gen_on = 1'b0;
    m.finish_run();
    m.check_irq_status();
    m.reg_write(A_IRQ_STATUS, 32'hF);
    check_irq_pin();
  endtask

  // First output cycle of tick k, from the calibrated tick phase and the cycle in which rst_n rose
  function automatic longint tick_start(int k);
    longint t;
    t = rst_release_cycle + 1024 * longint'(k);
    return t + ((m.tick_phase - t) % 1024 + 1024) % 1024;
  endfunction

  task automatic run_late_enable();
    logic [31:0] d;
    int o;
    int L1;
    int L2;
    int L3;
    int L4;
    longint t64;
    L1 = 140;
    L2 = 141;
    L3 = 398;
    L4 = 399;
    start_up();
    m.run_sessions = '{60, 61, 62, L1, L2, L3, L4};
    m.plain_session(60, 1);
    m.plain_session(61, 2);
    m.calibrate();
    t64 = tick_start(64);
    note($sformatf("tick 64 starts in cycle %0d, %0d cycles after 65,536 cycles from the release of rst_n", t64,
                   t64 - rst_release_cycle - 64 * 1024));
    if (t64 - rst_release_cycle - 64 * 1024 > 32)
      m.fail($sformatf("tick 64 starts %0d cycles after 65,536 cycles from the release of rst_n", t64 - rst_release_cycle - 64 * 1024));

    // Run other sessions until tick 28, and enable the late sessions meanwhile
    note("light traffic on other sessions until tick 28");
    m.gen_defaults();
    m.gen_sessions = '{60, 61};
    m.gen_cpy_pct = 10;
    m.gen_rel_pct = 10;
    m.gen_on = 1'b1;
    m.gen_rel_on = 1'b1;
    m.irq_writes_start(300);

    // Enable a session and spend its burst
    note("late enables under light traffic");
    m.reg_read(a_tokens(L1), d);
    if (d[23:0] != 0) m.fail("tokens of a never-enabled session after the sweep");
    m.set_session(L1, 1'b1, 3, 16'hFFFF, 0, 0, 1, 1);
    m.reg_read(a_tokens(L1), d);
    if (d[23:0] != 8192) m.fail($sformatf("tokens of a session just enabled read %0d, expected the burst 8192", d[23:0]));
    o = m.send_original(3, '{L1, L1, L1}, '{0, 1, 2}, '{4096, 4096, 100});
    m.wait_complete(o);
    if (m.o_adm[o] != 2) m.fail("first copies of a late-enabled session not judged against a full bucket");

    // Drain a bucket and let it refill over some ticks
    m.set_session(L2, 1'b1, 3, 16'hFFFF, 0, 0, 700, 2);
    o = m.send_original(2, '{L2, L2}, '{0, 0}, '{16000, 384});
    m.wait_complete(o);
    m.wait_cycles(5200);
    o = m.send_original(6, '{L2, L2, L2, L2, L2, L2}, '{0, 0, 0, 0, 0, 0}, '{1000, 1000, 1000, 400, 100, 3000});
    m.wait_complete(o);
    m.reg_read(a_tokens(L2), d);

    // Disable a session and enable it again
    m.set_session(L3, 1'b1, 4, 16'hFFFF, 0, 0, 50, 1);
    o = m.send_original(2, '{L3, L3}, '{0, 0}, '{8000, 100});
    m.wait_complete(o);
    m.set_session(L3, 1'b0, 4, 16'hFFFF, 0, 0, 50, 1);
    o = m.send_original(1, '{L3}, '{0}, '{10});
    m.wait_complete(o);
    m.reg_read(a_tokens(L3), d);
    m.wait_cycles(3000);
    m.set_session(L3, 1'b1, 4, 16'hFFFF, 0, 0, 50, 1);
    m.reg_read(a_tokens(L3), d);
    o = m.send_original(2, '{L3, L3}, '{0, 0}, '{8192, 1});
    m.wait_complete(o);

    // Enable the largest burst
    m.set_session(L4, 1'b1, 5, 16'hFFFF, 0, 0, 65535, 2047);
    m.reg_read(a_tokens(L4), d);
    if (d[23:0] != 24'd16769024) m.fail($sformatf("tokens of the largest burst read %0d", d[23:0]));
    o = m.send_original(3, '{L4, L4, L4}, '{0, 2, 2}, '{16383, 16383, 16383});
    m.wait_complete(o);

    // Let the light traffic run out before tick 28
    m.wait_until_cycle(rst_release_cycle + 28 * 1024);
    m.drain_all();
    m.irq_writes_stop();

    // Fill every dispatch slot from tick 31 to past tick 64 with copies of a disabled session. The refresh that falls
    // due at tick 32 then finds no idle slot and is forced at tick 64, which leaves exactly one cycle without a verdict.
    note("copy stream alone filling every slot from tick 31 to past tick 64");
    m.gen_defaults();
    m.gen_sessions = '{62};
    m.gen_cmin = 4;
    m.gen_cmax = 12;
    m.gen_src_depth = 16;
    m.gen_on = 1'b1;
    m.wait_until_cycle(tick_start(31));
    gap_cycles.delete();
    gap_watch = 1'b1;
    m.wait_until_cycle(t64 + 300);
    gap_watch = 1'b0;
    m.gen_on = 1'b0;
    m.wait_verdicts();
    foreach (gap_cycles[i]) note($sformatf("no verdict in cycle %0d, %0d cycles from the start of tick 64", gap_cycles[i],
                                           gap_cycles[i] - t64));
    if (gap_cycles.size() != 1)
      m.fail($sformatf("%0d cycles without a verdict under full load from tick 31 to past tick 64, expected one forced refresh",
                       gap_cycles.size()));
    else if (gap_cycles[0] != t64 && gap_cycles[0] != t64 + 1)
      m.fail($sformatf("forced refresh took the slot leaving in cycle %0d, expected the first or second slot of tick 64 (%0d)",
                       gap_cycles[0], t64));
    m.settle();

    // Run ordinary traffic on the late sessions
    m.gen_defaults();
    m.gen_sessions = '{L1, L2, L3, L4, 60};
    m.gen_lmax = 9000;
    m.gen_cpy_pct = 60;
    m.gen_on = 1'b1;
    m.gen_rel_on = 1'b1;
    m.wait_cycles(2000);
    m.finish_run();
  endtask

  // Assert rst_n alone on an idle block, write TEST_CTRL while it is low, and count cycles from its release to ready
  task automatic reset_with_test_control(logic [1:0] control, logic [1:0] previous, output int cycles_up);
    logic [63:0] dj;
    longint start;
    wait (m.apb_served == m.apb_issued);
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    core_up = 1'b0;
    m.model_core_clear(1'b1);
    tap_ir(IR_TEST_CTRL);
    tap_dr(2, {62'h0, control}, dj);
    if (dj[1:0] !== previous) m.fail($sformatf("TEST_CTRL captured %02b, expected %02b", dj[1:0], previous));
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    rst_release_cycle = cycle;
    start = cycle;
    wait_core_ready(250, 300, "rst_n rose");
    cycles_up = int'(cycle - start);
  endtask

  // Reset each domain alone on an idle block, and make accesses in the first cycle after each reset ends
  task automatic idle_resets(int s0, int s1);
    logic [31:0] d;
    logic [63:0] dj;
    int o;
    int rel0;
    bit taken;

    // Admit a copy whose release will find no entry after rst_n, then let the memories go idle
    m.plain_session(s0, 3);
    o = m.send_single(s0, 0, 900);
    m.wait_complete(o);
    m.settle();
    m.wait_cycles(64);

    // Assert rst_n alone, offer a copy and the old release for the first ready cycle, and read a counter
    // as soon as the core takes accesses
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    @(posedge clk);
    drop_stimulus(1'b1);
    core_up = 1'b0;
    m.model_core_clear(1'b1);
    repeat (8) @(posedge clk);
    foreach (m.orphans[i]) m.rel_src.push_back(m.orphans[i]);
    m.orphans.delete();
    o = m.send_single(s1, 1, 400);
    rel0 = int'(m.rel_xfers);
    @(negedge clk);
    rst_n = 1'b1;
    fork
      begin
        logic [31:0] x;
        bit e;
        e = 1'b1;
        while (e && !m.failed) m.apb_raw(1'b0, a_count(s0), 32'h0, x, e);
        if (x !== 32'h0) m.fail($sformatf("first counter read after rst_n gave %0d, the sweep clears it", x));
      end
    join_none
    wait_core_ready(256, 300, "rst_n rose on an idle block");
    @(posedge clk);
    taken = m.o_xfer[o] != 0 && m.rel_xfers == rel0 + 1;
    if (!taken) m.fail("the copy and release offered before ready rose were not taken in the first ready cycle");
    wait (m.apb_served == m.apb_issued);
    m.wait_complete(o);
    m.settle();
    m.reg_read(A_ERR_REL, d);
    m.reg_read(a_tokens(s1) + 4, d);
    m.reg_write(A_IRQ_STATUS, 32'hF);
    memory_case_done("rst_n alone on an idle block: a copy and a release taken in the first ready cycle, a counter read behind the sweep");

    // Give a session a configuration and counts to read after the APB reset
    m.plain_session(s1, 5);
    o = m.send_single(s1, 2, 1200);
    m.wait_complete(o);
    void'(m.release_orig(o, -1));
    m.wait_freed(o);
    m.settle();
    m.wait_cycles(64);

    // Assert presetn alone and read a configuration word and a counter pair from the first pclk cycle after it
    @(posedge pclk);
    #1.3;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #1.1;
    presetn = 1'b1;
    m.reg_read(a_cfg_lo(s1) + 4, d);
    if (apb_count == 0 || m.apb_last_waits < 2) m.fail("bench: the read after presetn did not wait for the synchronizer");
    m.read_counters(s1);
    memory_case_done("presetn alone on an idle block: a configuration read from the first pclk cycle after, then a counter pair");
    m.wait_cycles(64);

    // Assert trst_n alone, then shift IDCODE from the first tck cycle after while a copy and a state read go in
    @(negedge tck);
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    trst_n = 1'b1;
    o = m.send_single(s1, 0, 300);
    fork
      m.reg_read(a_tokens(s1), d);
    join_none
    @(negedge tck);
    jtag_tms = 1'b0;
    @(posedge tck);
    check_idcode();
    m.wait_complete(o);
    wait (m.apb_served == m.apb_issued);
    void'(m.release_orig(o, -1));
    m.wait_freed(o);
    m.settle();
    m.drain_counters('{s1});
    memory_case_done("trst_n alone on an idle block: IDCODE from the first tck cycle after, a copy and a state read at once");
  endtask

  task automatic run_resets();
    logic [31:0] d;
    logic [63:0] dj;
    bit err;
    longint t1;
    int n_orph;
    int o;
    longint rel0;
    bit done;
    bit active;
    int up_scan;
    int up_func;
    longint start;
    start_up();
    m.run_sessions = '{70, 71, 72, 73, 326, 327};
    m.config_varied(m.run_sessions, 1'b1);
    m.reg_write(a_limit(2), 24'h00ABCD);
    m.calibrate();
    m.gen_defaults();
    m.gen_cpy_pct = 80;
    m.gen_rel_pct = 80;
    m.gen_on = 1'b1;
    m.gen_rel_on = 1'b1;
    m.irq_writes_start(150);
    m.wait_cycles(2500);
    m.irq_writes_stop();

    // Assert rst_n alone with an APB write of IRQ_ENABLE waiting on the core
    note("rst_n alone in mid-traffic");
    fork
      begin
        logic [31:0] x;
        bit e;
        m.apb_raw(1'b1, A_IRQ_ENABLE, 32'h0000_000F, x, e);
        if (!e) m.fail("APB write cut by rst_n completed without an error");
      end
    join_none
    repeat (3) @(posedge pclk);
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    #(clk_period * 0.1);
    if (eg_cpy_ready !== 1'b0 || eg_rel_ready !== 1'b0) m.fail("ready did not fall in the cycle rst_n was asserted");
    @(posedge clk);
    drop_stimulus(1'b1);
    core_up = 1'b0;
    m.model_core_clear(1'b1);
    wait (m.apb_served == m.apb_issued);
    repeat (4) @(posedge pclk);
    m.apb_refused(A_ID, 1'b0);
    m.apb_refused(a_limit(2), 1'b1);
    m.wait_cycles(40);

    // Offer words before ready rises, so that they go in the first ready cycle
    n_orph = (m.orphans.size() < 4) ? m.orphans.size() : 4;
    for (int i = 0; i < n_orph; i++) m.rel_src.push_back(m.orphans[i]);
    m.orphans.delete();
    o = m.send_original(2, '{70, 71}, '{0, 1}, '{1500, 64});
    rel0 = m.rel_xfers;
    @(negedge clk);
    rst_n = 1'b1;
    fork
      begin
        logic [31:0] x;
        bit e;
        e = 1'b1;
        while (e && !m.failed) begin
          m.apb_raw(1'b1, A_IRQ_ENABLE, 32'hFFFF_FFF9, x, e);
          if (e && m.apb_last_waits > 2) m.fail("APB access during the sweep was not refused at once");
          if (e && core_up && cycle - core_up_cycle > 40) m.fail("APB accesses still refused after the sweep ended");
        end
        m.m_irq_enable = 4'h9;
        m.apb_raw(1'b0, A_ID, 32'h0, x, e);
        if (e || x[31:16] !== ID_HIGH) m.fail("first APB read after the sweep returned a wrong ID");
      end
    join_none
    wait_core_ready(256, 300, "rst_n rose");
    core_up_cycle = cycle;
    @(posedge clk);
    if (m.o_xfer[o] == 0) m.fail("no copy taken in the first cycle with ready high after rst_n");
    if (n_orph > 0 && m.rel_xfers == rel0) m.fail("no release taken in the first cycle with ready high after rst_n");
    wait (m.apb_served == m.apb_issued);
    m.wait_complete(o);
    m.settle();
    m.reg_read(A_ERR_REL, d);
    m.reg_read(A_IRQ_ENABLE, d);
    if (d[3:0] !== 4'h9) m.fail($sformatf("IRQ_ENABLE reads %04b after the first write behind the sweep, expected 1001", d[3:0]));
    m.reg_read(a_limit(2), d);
    m.reg_read(a_cfg_lo(70) + 4, d);
    m.check_irq_status();
    m.reg_write(A_IRQ_STATUS, 32'hF);

    // Release rst_n with scan_mode set, which bypasses the reset synchronizer
    note("rst_n released with scan_mode set");
    tap_reset_tms();
    reset_with_test_control(2'b10, 2'b00, up_scan);

    // Request BIST with scan_mode set, which must keep BIST mode off
    note("BIST requested with scan_mode set");
    tap_dr(2, 64'h3, dj);
    if (dj[1:0] !== 2'b10) m.fail($sformatf("TEST_CTRL captured %02b with scan_mode set", dj[1:0]));
    tap_ir(IR_BIST_STATUS);
    start = cycle;
    while (cycle - start < 3000 && !m.failed) begin
      bist_poll(done, active);
      if (active) m.fail("BIST_STATUS shows BIST mode active while scan_mode is set");
    end

    // Withdraw the request, then leave scan_mode in the next reset
    tap_ir(IR_TEST_CTRL);
    tap_dr(2, 64'h2, dj);
    if (dj[1:0] !== 2'b11) m.fail($sformatf("TEST_CTRL captured %02b with scan_mode and the BIST request set", dj[1:0]));
    wait_core_ready(0, 600, "the BIST request was withdrawn with scan_mode set");
    note("rst_n released with scan_mode clear");
    reset_with_test_control(2'b00, 2'b10, up_func);
    tap_ir(IR_IDCODE);
    note($sformatf("ready rose %0d cycles after rst_n with scan_mode set, %0d without", up_scan, up_func));
    if (up_func - up_scan != 2)
      m.fail($sformatf("ready rose %0d cycles after rst_n with scan_mode set and %0d without, expected the synchronizer's 2 fewer",
                       up_scan, up_func));
    idle_resets(70, 327);
    m.config_varied(m.run_sessions, 1'b1);
    m.calibrate();
    m.gen_defaults();
    m.gen_cpy_pct = 80;
    m.gen_rel_pct = 80;
    m.gen_on = 1'b1;
    m.gen_rel_on = 1'b1;
    m.irq_writes_start(150);
    m.wait_cycles(1500);
    m.irq_writes_stop();

    // Assert presetn alone in the middle of a write
    note("presetn alone in mid-traffic");
    m.reg_write(A_IRQ_ENABLE, 32'h2);
    void'(m.send_single(72, 3, 100));
    m.wait_cycles(40);
    check_irq_pin();
    fork
      begin
        logic [31:0] x;
        bit e;
        m.pw_active = 1'b1;
        m.pw_pool = 2;
        m.pw_value = 24'h00BEEF;
        m.pw_deadline = 0;
        m.apb_raw(1'b1, a_limit(2), 32'h0000BEEF, x, e);
        if (!m.apb_aborted) m.fail("bench: presetn missed the access in flight");
      end
    join_none
    repeat (5) @(posedge pclk);
    #1.3;
    presetn = 1'b0;
    @(posedge pclk);
    for (int i = 0; i < 4; i++) begin
      @(posedge pclk);
      if (apb_pready !== 1'b0 || apb_irq !== 1'b0)
        m.fail($sformatf("APB slave in presetn shows pready %b irq %b, expected both low", apb_pready, apb_irq));
    end
    #1.1;
    presetn = 1'b1;
    wait (m.apb_served == m.apb_issued);

    // Check pready through the synchronizer and in the first idle cycle after it
    repeat (2) begin
      @(posedge pclk);
      if (apb_pready !== 1'b0) m.fail("apb_pready rose before the presetn synchronizer released the slave");
    end
    @(posedge pclk);
    @(posedge pclk);
    if (apb_pready !== 1'b1) m.fail("apb_pready low in the first idle cycle after presetn");
    m.apb_raw(1'b0, a_limit(2), 32'h0, d, err);
    t1 = m.last_raw_t1;
    if (err || d[23:0] !== 24'h00BEEF) m.fail($sformatf("first read after presetn gave 0x%06h error %0d, expected the cut write 0x00BEEF",
                                                        d[23:0], err));
    m.pw_deadline = t1 + 8;
    m.wait_cycles(10);
    m.reg_read(A_IRQ_ENABLE, d);
    check_irq_pin();
    if (apb_irq !== 1'b1) m.fail("apb_irq did not return after presetn");
    m.reg_write(A_IRQ_STATUS, 32'hF);

    // Cut a write with a pulse of one pclk edge, so that the next access waits for the core to finish it
    fork
      begin
        logic [31:0] x;
        bit e;
        m.pw_active = 1'b1;
        m.pw_pool = 2;
        m.pw_value = 24'h00CAFE;
        m.pw_deadline = 0;
        m.apb_raw(1'b1, a_limit(2), 32'h0000CAFE, x, e);
        if (!m.apb_aborted) m.fail("bench: presetn missed the access in flight");
      end
    join_none
    repeat (3) @(posedge pclk);
    #1.3;
    presetn = 1'b0;
    @(posedge pclk);
    #1.1;
    presetn = 1'b1;
    wait (m.apb_served == m.apb_issued);
    @(posedge pclk);
    m.apb_raw(1'b0, a_limit(2), 32'h0, d, err);
    t1 = m.last_raw_t1;
    if (err || d[23:0] !== 24'h00CAFE)
      m.fail($sformatf("read right after a short presetn gave 0x%06h error %0d, expected the cut write 0x00CAFE", d[23:0], err));
    note($sformatf("first access after a short presetn took %0d wait states", m.apb_last_waits));
    m.pw_deadline = t1 + 8;
    m.wait_cycles(10);
    m.reg_write(a_limit(2), 24'hFFFFFF);

    // Cut a write of IRQ_ENABLE with bit 3 set; it takes effect, and the first access after presetn reads it
    fork
      begin
        logic [31:0] x;
        bit e;
        m.apb_raw(1'b1, A_IRQ_ENABLE, 32'h0000_000B, x, e);
        if (!m.apb_aborted) m.fail("bench: presetn missed the access in flight");
      end
    join_none
    repeat (3) @(posedge pclk);
    #1.3;
    presetn = 1'b0;
    @(posedge pclk);
    #1.1;
    presetn = 1'b1;
    wait (m.apb_served == m.apb_issued);
    m.m_irq_enable = 4'hB;
    @(posedge pclk);
    m.reg_read(A_IRQ_ENABLE, d);
    if (d[3:0] !== 4'hB) m.fail($sformatf("IRQ_ENABLE reads %04b after a write cut by presetn, expected 1011", d[3:0]));
    check_irq_pin();
    m.reg_write(A_IRQ_ENABLE, 32'h2);

    // Assert trst_n alone in the middle of a scan
    note("trst_n alone in mid-traffic");
    fork
      check_idcode();
    join_none
    repeat (7) @(posedge tck);
    #3.0;
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    disable fork;
    #2.0;
    trst_n = 1'b1;
    @(negedge tck);
    jtag_tms = 1'b0;
    @(posedge tck);
    check_idcode();
    tap_ir(IR_TEST_CTRL);
    tap_dr(2, 64'h0, dj);
    if (dj[1:0] !== 2'b00) m.fail("TEST_CTRL not cleared by trst_n");
    m.wait_cycles(500);

    // Assert trst_n during BIST
    note("trst_n during BIST");
    m.gen_on = 1'b0;
    tap_dr(2, 64'h1, dj);
    m.bist_req = 1'b1;
    tap_ir(IR_BIST_STATUS);
    active = 1'b0;
    while (!active && !m.failed) bist_poll(done, active);
    if (m.copy_q.size() != 0) m.fail("accepted copies without verdict when BIST mode began");
    m.wait_cycles(30);
    m.resolve_all_releases();
    drop_stimulus(1'b0);
    m.wait_cycles(300);
    @(negedge tck);
    trst_n = 1'b0;
    core_up = 1'b0;
    m.model_core_clear(1'b0);
    m.bist_req = 1'b0;
    repeat (2) @(posedge tck);
    trst_n = 1'b1;
    wait_core_ready(0, 600, "trst_n ended BIST");
    @(negedge tck);
    jtag_tms = 1'b0;
    @(posedge tck);
    check_idcode();
    tap_ir(IR_BIST_STATUS);
    tap_dr(14, 64'h0, dj);
    if (dj[1] !== 1'b0) m.fail("BIST mode still active after trst_n");
    m.reg_write(A_IRQ_STATUS, 32'hF);
    m.config_varied(m.run_sessions, 1'b1);
    m.gen_defaults();
    m.gen_on = 1'b1;
    m.gen_rel_on = 1'b1;
    m.irq_writes_start(150);
    m.wait_cycles(1500);
    m.finish_run();
  endtask

  task automatic run_random();
    logic [31:0] d;
    start_up();
    m.run_sessions = '{0, 1, 2, 3, 4, 127, 128, 129, 254, 255, 256, 257, 258, 383, 384, 385, 386, 500, 508, 509, 510, 90, 91, 92};
    m.calibrate();
    foreach (m.run_sessions[i]) m.random_config(m.run_sessions[i]);
    for (int p = 0; p < 16; p++) if (m.chance(40)) m.reg_write(a_limit(p), m.range(4000, 60000));
    note("random traffic with gaps on valid and random APB accesses");
    m.gen_defaults();
    m.gen_cmin = 1;
    m.gen_cmax = 4;
    m.gen_lmin = 1;
    m.gen_lmax = 9000;
    m.gen_t3_pct = 3;
    m.gen_xsess_pct = 30;
    m.gen_rel_random = 1;
    m.gen_rel_lag = 3;
    m.gen_cpy_pct = 70;
    m.gen_rel_pct = 70;
    m.gen_on = 1'b1;
    m.gen_rel_on = 1'b1;
    m.apb_stop = 1'b0;
    fork
      m.random_apb();
    join_none
    for (int k = 0; k < 5 && !m.failed; k++) begin
      m.gen_hold_max = (k == 2) ? m.depth + 3 : m.range(4, m.depth - 2);
      m.gen_cpy_pct = m.range(40, 100);
      m.gen_rel_pct = m.range(40, 100);
      m.gen_rel_lag = m.range(0, 10);
      m.wait_cycles(4000);
    end
    m.apb_stop = 1'b1;
    wait (m.apb_served == m.apb_issued);
    m.gen_on = 1'b0;
    m.finish_run();
  endtask

  task automatic run_dropped_first();
    int held [$];
    int a;
    int b;
    int z;
    int Sd;
    int Sa;
    int Sb;
    logic [31:0] d;
    start_up();
    Sd = 80;
    Sa = 81;
    Sb = 337;
    m.run_sessions = '{Sd, Sa, Sb, 82};
    m.set_session(Sd, 1'b1, 0, 16'hFFFF, 0, 0, 0, 1);
    m.set_session(Sa, 1'b1, 0, 16'hFFFF, 0, 0, 0, 2047);
    m.set_session(Sb, 1'b1, 5, 16'hFFFF, 0, 2, 0, 2047);
    m.plain_session(82, 0);

    // Empty the small bucket so that the meter drops its copies
    a = m.send_single(Sd, 0, 8192);
    m.wait_complete(a);
    void'(m.release_orig(a, -1));
    m.wait_freed(a);

    // Hold all but one entry
    for (int i = 0; i < m.depth - 1; i++) held.push_back(m.send_single((i % 2 == 0) ? 82 : Sb, 0, m.range(64, 1500)));
    m.wait_verdicts();
    note($sformatf("%0d entries held, dropped first copies with siblings behind", m.depth - 1));
    for (int gap = 0; gap < 10 && !m.failed; gap++) begin
      // Drop a first copy, admit a sibling a few cycles behind it, and queue a new original. The dropped copy
      // holds the last entry while it is in the pipeline, so it fills the table.
      m.reg_write(A_IRQ_STATUS, 32'h8);
      a = m.new_orig();
      m.push_copy(a, (gap % 3 == 2) ? Sa : Sd, (gap % 3 == 2) ? 3 : 0, 500 + gap);
      m.gen_cpy_pct = 100;
      m.wait_cycles(1);
      repeat (gap) begin
        @(posedge clk);
      end
      m.push_copy(a, Sa, 1, 700);
      if (gap % 2 == 1) m.push_copy(a, Sb, 0, 900);
      m.close_orig(a);
      b = m.send_single(Sb, 0, 300 + gap);
      m.wait_complete(a);
      m.wait_cycles(40);
      check_filled(1'b1, "after a dropped first copy took the last entry");
      if (m.copy_q.size() == 0 && m.o_verd[b] != 0) m.fail("a new original took the entry of a dropped copy whose sibling was admitted");
      if (gap == 4) begin
        m.reg_read(A_STATUS, d);
        if (d[1:0] !== 2'b11) m.fail($sformatf("STATUS reads %02b with an original waiting", d[1:0]));
      end

      // Free an older original for the waiting one, then free this one
      z = held.pop_front();
      void'(m.release_orig(z, -1));
      m.wait_freed(z);
      m.wait_complete(b);
      held.push_back(b);
      void'(m.release_orig(a, -1));
      m.wait_freed(a);
    end

    // Drop every copy of an original so that its entry empties without a free
    note("all copies of an original dropped with one entry free");
    for (int k = 0; k < 4 && !m.failed; k++) begin
      a = m.send_original(2, '{Sd, Sd}, '{0, 2}, '{600, 700});
      b = m.send_single(Sb, 0, 200);
      m.wait_complete(a);
      m.wait_complete(b);
      z = held.pop_front();
      void'(m.release_orig(z, -1));
      m.wait_freed(z);
      held.push_back(b);
    end

    // Reuse the handle of the original just before, once it is freed, in another sub-pool
    note("handle reused by the next original after its free");
    for (int k = 0; k < 4 && !m.failed; k++) begin
      a = m.send_single(Sa, 0, 3000 + k);
      m.wait_complete(a);
      void'(m.release_orig(a, -1));
      m.wait_freed(a);
      b = m.new_orig();
      m.reuse_handle(b, a);
      m.push_copy(b, (k % 2 == 0) ? Sb : Sa, 0, 1000 + k);
      m.push_copy(b, Sa, 1, 2000 + k);
      m.close_orig(b);
      m.wait_complete(b);
      m.settle();
      m.check_quiet_state();
      void'(m.release_orig(b, -1));
      m.wait_freed(b);
    end

    // Send a sibling long after every earlier copy of its original was dropped
    note("sibling 200 cycles after its dropped first copy");
    a = m.new_orig();
    m.push_copy(a, Sd, 0, 900);
    m.wait_verdicts();
    m.wait_cycles(200);
    m.push_copy(a, Sb, 0, 1100);
    m.close_orig(a);
    m.wait_complete(a);
    m.settle();
    m.check_quiet_state();
    void'(m.release_orig(a, -1));
    m.wait_freed(a);

    // Run random originals with the table near full
    foreach (held[i]) void'(m.release_orig(held[i], -1));
    m.settle();
    m.gen_defaults();
    m.gen_sessions = '{Sd, Sa, Sb, 82};
    m.gen_cmin = 1;
    m.gen_cmax = 4;
    m.gen_xsess_pct = 60;
    m.gen_t3_pct = 10;
    m.gen_hold_max = m.depth + 2;
    m.gen_rel_random = 1;
    m.gen_on = 1'b1;
    m.gen_rel_on = 1'b1;
    m.gen_rel_hold_min = m.depth - 2;
    m.irq_writes_start(150);
    m.wait_cycles(3000);
    m.finish_run();
  endtask

  // Request BIST as an APB counter read or a copy request arrives
  // Each read trial stretches tck by a quarter nanosecond, so 20 trials move the TAP across one pclk period and the
  // read's arrival across the drain start in steps of about a quarter core cycle. Copies are offered a nanosecond
  // later in each trial. Each access must either be refused or be carried out in full before BIST mode, and each
  // sweep must see both outcomes.
  task automatic drain_race_trial(bit use_copy, real delay, real stretch, output bit served_first);
    logic [63:0] d;
    logic [31:0] rd;
    bit          err;
    bit          done;
    bit          active;
    bit          served;
    bit          carried;
    longint      expect_admit;
    longint      verdicts;
    longint      start;
    int          s;
    s = 4;
    tck_stretch = stretch;

    // Load a known count into the session
    m.plain_session(s, 0);
    for (int i = 0; i < 3; i++) void'(m.send_single(s, 0, 300 + 40 * i));
    m.wait_verdicts();
    m.settle();
    expect_admit = m.m_cum_admit[s] - m.m_base_admit[s];
    if (expect_admit == 0) m.fail("bench: no admitted bytes before the drain trial");
    verdicts = m.copies_out;

    // Arm the access and request BIST
    tap_ir(IR_TEST_CTRL);
    served = 1'b0;
    carried = 1'b0;
    fork
      begin
        #(delay);
        if (use_copy) begin
          void'(m.send_single(s, 0, 1000));
          served = 1'b1;
        end else begin
          m.apb_raw(1'b0, a_count(s), 32'h0, rd, err);
          served = 1'b1;
          carried = !err;
          if (!err && longint'(rd) != expect_admit)
            m.fail($sformatf("COUNT_ADMIT[%0d] completed at the BIST request with %0d, the counter holds %0d",
                             s, rd, expect_admit));
        end
      end
    join_none
    tap_dr(2, 64'h1, d);
    m.bist_req = 1'b1;

    // Wait for BIST mode and check that the access was settled first
    tap_ir(IR_BIST_STATUS);
    active = 1'b0;
    start = cycle;
    while (!active && !m.failed) begin
      bist_poll(done, active);
      if (cycle - start > 5000) m.fail("BIST mode never entered");
    end
    while (!served && !m.failed) @(posedge clk);
    if (use_copy) begin
      carried = (m.copies_out > verdicts);
      if (m.copy_q.size() != 0)
        m.fail($sformatf("%0d accepted copies had no verdict when BIST mode began", m.copy_q.size()));
    end

    served_first = carried;
    m.resolve_all_releases();
    drop_stimulus(1'b0);

    // Leave BIST mode and wait for the sweep
    tap_ir(IR_TEST_CTRL);
    tap_dr(2, 64'h0, d);
    core_up = 1'b0;
    m.model_core_clear(1'b0);
    m.bist_req = 1'b0;
    wait_core_ready(0, 600, "the BIST request was withdrawn");
    m.wait_verdicts();
    m.settle();
    m.reg_write(A_IRQ_STATUS, 32'hF);
  endtask

  // Sweep counter reads and copy requests across the drain start
  task automatic drain_race_sweeps();
    bit served_first;
    int n_served;
    int n_after;
    tap_reset_tms();

    // Race a counter read with the request
    note("counter read against the BIST request");
    n_served = 0;
    n_after = 0;
    for (int k = 0; k < 20 && !m.failed; k++) begin
      drain_race_trial(1'b0, 130.0, 0.25, served_first);
      if (served_first) n_served++;
      else n_after++;
    end
    note($sformatf("%0d reads carried out, %0d refused", n_served, n_after));
    if (!m.failed && (n_served == 0 || n_after == 0)) m.fail("bench: the read sweep did not cross the drain start");

    // Race a copy request with the request
    note("copy request against the BIST request");
    n_served = 0;
    n_after = 0;
    for (int k = 0; k < 14 && !m.failed; k++) begin
      drain_race_trial(1'b1, 136.0 + 1.0 * k, 0.0, served_first);
      if (served_first) n_served++;
      else n_after++;
    end
    note($sformatf("%0d copies served before BIST mode, %0d after", n_served, n_after));
    if (!m.failed && (n_served == 0 || n_after == 0)) m.fail("bench: the copy sweep did not cross the drain start");
  endtask

  task automatic run_drain_race();
    start_up();
    drain_race_sweeps();
    m.finish_run();
  endtask

  // Run selection

  initial begin
    for (int s = 0; s < 512; s++) begin
      m.s_inflight[s] = 0;
      m.frozen[s] = 1'b0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    m.test_name = test_name;
    m.debug = $test$plusargs("debug");
    m.keep_going = $test$plusargs("keep_going");
    m.seed = seed;
    m.rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    m.next_handle = 4096 + (seed % 997) * 1024;
    $display("skyros_mcg_tb: test %s seed %0d clk %0.3f ns", test_name, seed, clk_period);
    case (test_name)
      "workload": run_workload();
      "single": run_single();
      "latency": run_latency();
      "hammer": run_hammer();
      "table_full": run_table_full();
      "two_pools": run_two_pools();
      "bist": run_bist();
      "apb_traffic": run_apb_traffic();
      "late_enable": run_late_enable();
      "resets": run_resets();
      "random": run_random();
      "dropped_first": run_dropped_first();
      "drain_race": run_drain_race();
      default: m.fail($sformatf("unknown test %s", test_name));
    endcase
    if (m.debug)
      $display("verdicts: %0d admitted, dropped by meter %0d, session %0d, sub-pool %0d, other %0d, %0d placed releases, %0d placed a limit",
               m.n_admit, m.n_drop_meter, m.n_drop_session, m.n_drop_pool, m.n_drop_other, m.n_release_hint, m.n_limit_seen);
    if (!m.failed && m.fail_count == 0) begin
      note($sformatf("%0d verdicts, %0d frees, %0d APB accesses, %0d memory cases, %0d cycles", m.copies_out, m.frees_out,
                     apb_count, memory_cases, cycle));
      $display("BENCH PASS");
    end else if (!m.failed) begin
      $display("BENCH FAIL: %0d failures", m.fail_count);
    end
    $finish;
  end

endmodule
