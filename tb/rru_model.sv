`timescale 1ns/1ps

module rru_model (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         fab_clk,
  input logic         reg_clk,
  input logic         reg_rst_n,
  input logic         dma_wr_valid,
  input logic         dma_wr_ready,
  input logic [127:0] dma_wr_hdr,
  input logic [511:0] dma_wr_data,
  input logic [63:0]  dma_wr_be,
  input logic         ck_valid,
  input logic         ck_ready,
  input logic [6:0]   ck_channel,
  input logic [3:0]   ck_epoch,
  input logic [2:0]   ck_field,
  input logic [31:0]  ck_value,
  input logic         rw_cmd_valid,
  input logic [63:0]  rw_cmd,
  input logic         tl_wr_valid,
  input logic         tl_wr_ready,
  input logic [127:0] tl_wr_hdr,
  input logic [511:0] tl_wr_data,
  input logic [63:0]  tl_wr_be,
  input logic         tc_req_valid,
  input logic         tc_req_ready,
  input logic [95:0]  tc_req,
  input logic         tc_rsp_valid,
  input logic         tc_rsp_ready,
  input logic [127:0] tc_rsp,
  input logic         tc_drain_req,
  input logic         tc_drain_ack,
  input logic         pr_req_valid,
  input logic         pr_req_ready,
  input logic [63:0]  pr_req,
  input logic         pr_rsp_valid,
  input logic         pr_rsp_ready,
  input logic [31:0]  pr_rsp,
  input logic [575:0] fab_rr_in,
  input logic [575:0] fab_rr_out,
  input logic         reg_req,
  input logic         reg_we,
  input logic [15:0]  reg_addr,
  input logic [31:0]  reg_wdata,
  input logic         reg_ack,
  input logic [31:0]  reg_rdata
);

  localparam int RING = 4096;
  localparam int REWIND_LIMIT = 8;
  localparam int DRAIN_WINDOW = 26;
  localparam int RACE = 3;
  localparam int CMD_DEADLINE = 2000;
  localparam int ENTRY_DEADLINE = 100;
  localparam int MAYBE_TIMEOUT = 25;
  localparam int OPEN_GAP = 3;
  localparam int MISS_LAG = 4;
  localparam int OPEN_LAG = 3;
  localparam int HC = 16;

  localparam int E_ENTER = 1;
  localparam int E_SQUASH = 2;
  localparam int E_CLOSED = 4;

  localparam int W_WAIT = 0;
  localparam int W_HIT = 1;
  localparam int W_MISS = 2;
  localparam int W_DROP = 3;

  localparam int OP_REWIND = 0;
  localparam int OP_RESUME = 1;
  localparam int OP_ABORT = 2;
  localparam int OP_COMMIT = 3;

  localparam int C_MISSES = 0;
  localparam int C_COMMITS = 1;
  localparam int C_CLOSED = 2;
  localparam int C_PROTOCOL = 3;
  localparam int C_RSP_DROPS = 4;
  localparam int C_TAG = 5;
  localparam int C_STALE = 6;
  localparam int C_WRITES = 7;

  localparam int T_FREE = 0;
  localparam int T_ALLOC = 1;
  localparam int T_WITHHELD = 2;
  localparam int T_LIMBO = 3;

  localparam int R_RUN = 0;
  localparam int R_GRACE = 1;
  localparam int R_HELD = 2;
  localparam int R_POST = 3;

  // register history quantities
  localparam int HQ_CHANNEL = 0;
  localparam int HQ_CKPT = 128;
  localparam int HQ_ACCEPT = 1152;
  localparam int HQ_OCC = 1153;
  localparam int HQ_DROPHDR = 1154;
  localparam int HQ_DROPINFO = 1158;
  localparam int HQ_TOKENS = 1159;
  localparam int HQ_COUNT = 1160;
  localparam int HDEPTH = 128;
  localparam int CDEPTH = 256;

  longint cycle;
  longint flow;
  bit failed;
  bit trace;
  int nch = 64;
  bit nch_learned;
  int rewind_max;
  int rewinds_seen;
  int commits_seen;
  int resumes_seen;
  int aborts_seen;
  int departures;

  // channel state
  bit ch_open [128];
  int ch_epoch [128];
  int ch_rem [128];
  int ch_armed [128];
  bit ch_wait [128];
  bit ch_cpend [128];
  int ch_cwrite [128];
  longint ch_arm_defer [128];
  longint ch_absorbed_left [128];
  bit ch_seen [128];
  longint ch_ep_time [128];
  int ch_ep_prev [128];
  longint ch_last_beat [128];
  longint ch_commit_time [128];
  int ch_commit_cmd [128];
  logic [31:0] ck_w [128][8];
  logic [31:0] ck_c [128][8];
  logic [31:0] ck_c_old [128][8];
  logic [31:0] ck_w_old [128][8];
  longint ch_open_at [128];
  int c_fuzzy [128];
  longint w_fuzzy_until [128];
  int refresh_ch [$];
  longint refresh_t [$];

  // open and epoch after each change, with the cycles the entry stage may lag it
  longint hc_t [128][HC];
  int hc_lag [128][HC];
  bit hc_open [128][HC];
  int hc_epoch [128][HC];
  int hc_n [128];

  // staging register
  bit stg_valid;
  int stg_ch;
  int stg_epoch;
  bit [7:0] stg_mask;
  logic [31:0] stg_val [8];

  // writes, indexed by id modulo RING
  int next_wid;
  logic [127:0] w_hdr [RING];
  logic [511:0] w_data [RING];
  logic [63:0] w_be [RING];
  int w_ch [RING];
  int w_epoch [RING];
  longint w_acc [RING];
  longint w_flow [RING];
  int w_tag [RING];
  int w_state [RING];
  logic [51:0] w_xpage [RING];
  bit w_commit [RING];
  bit w_absorbed [RING];
  int w_miss [RING];
  longint w_entry_last [RING];
  bit w_settled [RING];
  int entry_q [$];
  int buf_q [$];
  longint w_left [RING];
  bit tag_known;
  int last_tag;

  // misses
  int next_mid;
  int m_ch [RING];
  int m_epoch [RING];
  longint m_t [RING];
  logic [31:0] m_f0 [RING];
  logic [127:0] m_hdr [RING];
  int m_token [RING];
  bit m_notoken [RING];
  int m_free [RING];
  string m_free_note [RING];
  bit m_absorbed [RING];
  bit m_may_plain [RING];
  bit m_behind [RING];
  bit m_behind_maybe [RING];
  int m_commit_cmd [RING];
  bit m_sent [RING];
  int m_wid [RING];
  int rewind_q [$];
  int prq_q [$];
  bit prq_second;
  int prq_mid;
  bit prq_cut;
  int unbound;

  // tokens
  int tok_state [256];
  longint tok_free_time [256];
  bit tok_freed_in_reset [256];
  int tok_miss [256];
  int ch_last_miss [128];

  // expected commands other than REWIND
  int next_cid;
  int c_op [RING];
  int c_ch [RING];
  int c_cause [RING];
  int c_token [RING];
  int c_code [RING];
  logic [31:0] c_f0 [RING];
  int c_epoch [RING];
  longint c_t [RING];
  bit c_live [RING];
  int cmd_q [$];

  // abort causes 1 and 2, which merge while one is queued
  int ab_ch [$];
  int ab_cause [$];
  int ab_epoch [$];
  longint ab_t [$];
  int ab_cover [$];

  // dropped-header FIFO. A DROP_POP write takes effect somewhere between its
  // request and its acknowledge, so while one is in flight every order of the
  // pop and the misses around it is kept as a separate state of the FIFO.
  localparam int DROP_STATES = 16;
  int drop_n = 1;
  int drop_len [DROP_STATES];
  int drop_entry [DROP_STATES][4];
  bit drop_popped [DROP_STATES];
  bit pop_pending;
  bit pop_loose;
  bit pop_req_seen;

  // counters
  longint cnt_lo [8];
  longint cnt_hi [8];
  longint ch_t [8][CDEPTH];
  longint ch_lo [8][CDEPTH];
  longint ch_hi [8][CDEPTH];
  int ch_n [8];

  // register histories
  longint h_time [HQ_COUNT][HDEPTH];
  logic [31:0] h_value [HQ_COUNT][HDEPTH];
  logic [31:0] h_mask [HQ_COUNT][HDEPTH];
  bit h_alt [HQ_COUNT][HDEPTH];
  int h_n [HQ_COUNT];

  // resets
  int rst_state = R_HELD;
  bit powerup = 1;
  longint rst_fall;
  longint rst_start;
  longint rst_rise;
  longint rst_end = -1000;
  bit a3_active;
  bit a3_required;
  int a3_next;
  longint a3_last;
  longint ready_rise = -1000;
  bit held_discard;
  int window_taken;
  int withheld_answers;

  // handshake tracking
  bit tl_stall;
  logic [127:0] tl_hdr_prev;
  logic [511:0] tl_data_prev;
  logic [63:0] tl_be_prev;
  bit tcq_stall;
  logic [95:0] tcq_prev;
  bit prq_stall;
  logic [63:0] prq_prev;

  // drain handshake
  bit dr_prev;
  bit dr_active;
  bit dr_acked;
  int dr_target;
  longint dr_since;
  longint dr_fall = -1000;

  function automatic void fail(string msg);
    if (!failed) begin
      failed = 1;
      $display("cycle %0d: %s", cycle, msg);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // histories

  // an alternative joins the value recorded before it, so that either may be read
  function automatic void h_record(int q, logic [31:0] value, logic [31:0] mask, bit alternative = 0);
    int slot;
    if (h_n[q] > 0 && !alternative) begin
      slot = (h_n[q] - 1) % HDEPTH;
      if (!h_alt[q][slot] && h_value[q][slot] == value && h_mask[q][slot] == mask) return;
    end
    slot = h_n[q] % HDEPTH;
    h_time[q][slot] = cycle;
    h_value[q][slot] = value;
    h_mask[q][slot] = mask;
    h_alt[q][slot] = alternative;
    h_n[q]++;
  endfunction

  // true when the quantity held the value at some time in [a, b], where a range keeps its upper bound in the mask
  function automatic bit h_ok(int q, logic [31:0] value, longint a, longint b, bit range);
    int k;
    int slot;
    bit hit;
    for (k = h_n[q] - 1; k >= 0 && k >= h_n[q] - HDEPTH; k--) begin
      slot = k % HDEPTH;
      if (h_time[q][slot] > b) continue;
      if (range) hit = value >= h_value[q][slot] && value <= h_mask[q][slot];
      else hit = ((value ^ h_value[q][slot]) & h_mask[q][slot]) == 0;
      if (hit) return 1;
      if (h_time[q][slot] <= a && !h_alt[q][slot]) return 0;
    end
    return 1;
  endfunction

  function automatic void cnt_add(int i, int lo, int hi);
    int slot;
    cnt_lo[i] += lo;
    cnt_hi[i] += hi;
    slot = ch_n[i] % CDEPTH;
    ch_t[i][slot] = cycle;
    ch_lo[i][slot] = cnt_lo[i];
    ch_hi[i][slot] = cnt_hi[i];
    ch_n[i]++;
  endfunction

  function automatic bit cnt_ok(int i, logic [15:0] value, longint a, longint b);
    int k;
    int slot;
    longint lo;
    longint hi;
    lo = -1;
    hi = -1;
    for (k = ch_n[i] - 1; k >= 0 && k >= ch_n[i] - CDEPTH; k--) begin
      slot = k % CDEPTH;
      if (ch_t[i][slot] > b) continue;
      if (hi < 0) hi = ch_hi[i][slot];
      if (lo < 0 || ch_lo[i][slot] < lo) lo = ch_lo[i][slot];
      if (ch_hi[i][slot] > hi) hi = ch_hi[i][slot];
      if (ch_t[i][slot] <= a) break;
    end
    if (lo < 0) return 1;
    if (hi - lo >= 65535) return 1;
    return longint'(16'(value - lo[15:0])) <= hi - lo;
  endfunction

  function automatic logic [31:0] channel_word(int ch);
    return {8'h0, 16'(ch_rem[ch]), ch_cpend[ch], ch_armed[ch] != 0, ch_wait[ch], 4'(ch_epoch[ch]), ch_open[ch]};
  endfunction

  // the copy of W to C is queued, so C and the commit-pending bit are known
  // only once the COMMIT is presented
  function automatic void record_channel(int ch);
    logic [31:0] mask;
    mask = c_fuzzy[ch] > 0 || ch_arm_defer[ch] >= 0 ? 32'hFFFF_FF7F : 32'hFFFF_FFFF;
    if (cycle < w_fuzzy_until[ch]) mask &= 32'hFF00_00BF;
    if (ch_open[ch]) h_record(HQ_CHANNEL + ch, channel_word(ch), mask);
    else h_record(HQ_CHANNEL + ch, 32'h0, 32'hFF00_0001);
  endfunction

  function automatic void record_ckpt(int ch);
    if (ch >= 64) return;
    for (int f = 0; f < 8; f++) begin
      h_record(HQ_CKPT + ch * 8 + f, ck_c[ch][f], !ch_seen[ch] ? 32'h0 : c_fuzzy[ch] > 0 ? ~(ck_c[ch][f] ^ ck_c_old[ch][f]) : 32'hFFFF_FFFF);
      h_record(HQ_CKPT + 512 + ch * 8 + f, ck_w[ch][f], !ch_seen[ch] ? 32'h0 : cycle < w_fuzzy_until[ch] ? ~(ck_w[ch][f] ^ ck_w_old[ch][f]) : 32'hFFFF_FFFF);
    end
  endfunction

  function automatic void record_drop();
    int mid;
    bit alt;
    for (int v = 0; v < drop_n; v++) begin
      alt = v > 0;
      h_record(HQ_OCC, drop_len[v], 32'h7, alt);
      if (drop_len[v] == 0) begin
        for (int k = 0; k < 4; k++) h_record(HQ_DROPHDR + k, 0, 0, alt);
        h_record(HQ_DROPINFO, 0, 32'h100, alt);
      end else begin
        mid = drop_entry[v][0];
        for (int k = 0; k < 4; k++) h_record(HQ_DROPHDR + k, m_hdr[mid][k*32 +: 32], 32'hFFFF_FFFF, alt);
        if (m_notoken[mid]) h_record(HQ_DROPINFO, 32'h100, 32'h1FF, alt);
        else if (m_token[mid] < 0) h_record(HQ_DROPINFO, 32'h100, 32'h100, alt);
        else h_record(HQ_DROPINFO, 32'h100 | m_token[mid], 32'h1FF, alt);
      end
    end
  endfunction

  function automatic void drop_copy(int from, int to);
    drop_len[to] = drop_len[from];
    drop_popped[to] = drop_popped[from];
    for (int k = 0; k < 4; k++) drop_entry[to][k] = drop_entry[from][k];
  endfunction

  function automatic void drop_shift(int v);
    if (drop_len[v] == 0) return;
    for (int k = 0; k < 3; k++) drop_entry[v][k] = drop_entry[v][k + 1];
    drop_len[v]--;
  endfunction

  function automatic void drop_pop(int v);
    drop_shift(v);
    drop_popped[v] = 1;
  endfunction

  function automatic void drop_merge();
    int n;
    bit same;
    n = 0;
    for (int v = 0; v < drop_n; v++) begin
      same = 0;
      for (int u = 0; u < n && !same; u++) begin
        same = drop_len[u] == drop_len[v] && drop_popped[u] == drop_popped[v];
        for (int k = 0; k < drop_len[v]; k++) if (drop_entry[u][k] != drop_entry[v][k]) same = 0;
      end
      if (!same) drop_copy(v, n++);
    end
    drop_n = n;
  endfunction

  // a copy of the state takes the pop
  function automatic void drop_fork(int v);
    if (drop_n == DROP_STATES) begin
      fail("too many orders of a DROP_POP write and the misses around it to follow");
      return;
    end
    drop_copy(v, drop_n);
    drop_pop(drop_n++);
  endfunction

  // a pop still in flight may come before the miss or after it
  function automatic void drop_push(int mid);
    int n;
    n = drop_n;
    if (pop_pending) for (int v = 0; v < n; v++) if (!drop_popped[v]) drop_fork(v);
    for (int v = 0; v < drop_n; v++) begin
      if (drop_len[v] == 4) drop_shift(v);
      drop_entry[v][drop_len[v]++] = mid;
    end
    drop_merge();
    record_drop();
  endfunction

  function automatic void drop_pop_done(bit certain);
    int n;
    n = drop_n;
    for (int v = 0; v < n; v++) begin
      if (drop_popped[v]) continue;
      if (certain) drop_pop(v);
      else drop_fork(v);
    end
    for (int v = 0; v < drop_n; v++) drop_popped[v] = 0;
    pop_pending = 0;
    pop_loose = 0;
    drop_merge();
    record_drop();
  endfunction

  function automatic void record_tokens();
    int alloc;
    int held;
    alloc = unbound;
    held = 0;
    for (int t = 0; t < 256; t++) begin
      if (tok_state[t] == T_ALLOC) alloc++;
      if (tok_state[t] == T_WITHHELD || tok_state[t] == T_LIMBO) held++;
    end
    h_record(HQ_TOKENS, alloc, alloc + held);
  endfunction

  function automatic int free_tokens();
    int n;
    n = -unbound;
    for (int t = 0; t < 256; t++) if (tok_state[t] == T_FREE || tok_state[t] == T_LIMBO) n++;
    return n;
  endfunction

  // the free tokens, listed when few are left
  function automatic string free_note();
    string note;
    note = "";
    for (int t = 0; t < 256; t++) begin
      if (tok_state[t] != T_FREE && tok_state[t] != T_LIMBO) continue;
      if (note != "") note = {note, ", "};
      if (tok_state[t] == T_LIMBO) note = {note, $sformatf("token %0d (request discarded at a core reset)", t)};
      else if (tok_freed_in_reset[t]) note = {note, $sformatf("token %0d (freed at cycle %0d by a group response taken as the core reset arrived)", t, tok_free_time[t])};
      else if (tok_free_time[t] < 0) note = {note, $sformatf("token %0d (not yet allocated)", t)};
      else note = {note, $sformatf("token %0d (freed at cycle %0d)", t, tok_free_time[t])};
    end
    if (unbound > 0) return $sformatf(" after %0d earlier misses take theirs from %s", unbound, note);
    return $sformatf(": %s", note);
  endfunction

  function automatic void no_token_fail(int mid, string what);
    fail($sformatf("%s: the unit found no free token for the miss of channel %0d at cycle %0d, but the model had %0d free%s",
      what, m_ch[mid], m_t[mid], m_free[mid], m_free_note[mid]));
  endfunction

  function automatic void set_epoch(int ch, int epoch, bit tracked);
    ch_ep_prev[ch] = ch_epoch[ch];
    ch_ep_time[ch] = tracked ? cycle : -1000;
    ch_epoch[ch] = epoch % 16;
    if (tracked) state_change(ch, MISS_LAG);
  endfunction

  function automatic void state_change(int ch, int lag);
    int slot;
    slot = hc_n[ch] % HC;
    hc_t[ch][slot] = cycle;
    hc_lag[ch][slot] = lag;
    hc_open[ch][slot] = ch_open[ch];
    hc_epoch[ch][slot] = ch_epoch[ch];
    hc_n[ch]++;
  endfunction

  // commands

  function automatic int expect_cmd(int op, int ch, int cause, int token, int code, logic [31:0] f0);
    int id;
    id = next_cid % RING;
    next_cid++;
    c_op[id] = op;
    c_ch[id] = ch;
    c_cause[id] = cause;
    c_token[id] = token;
    c_code[id] = code;
    c_f0[id] = f0;
    c_epoch[id] = ch_epoch[ch];
    c_t[id] = cycle;
    c_live[id] = 1;
    cmd_q.push_back(id);
    return id;
  endfunction

  function automatic void abort_event(int ch, int cause, longint t, bit optional);
    ab_ch.push_back(ch);
    ab_cause.push_back(cause);
    ab_epoch.push_back(ch < 128 ? ch_epoch[ch] : 0);
    ab_t.push_back(t);
    ab_cover.push_back(optional);
  endfunction

  function automatic void commit(int ch, bit opening);
    if (c_fuzzy[ch] == 0) for (int f = 0; f < 8; f++) ck_c_old[ch][f] = opening ? ~ck_w[ch][f] : ck_c[ch][f];
    c_fuzzy[ch]++;
    for (int f = 0; f < 8; f++) ck_c[ch][f] = ck_w[ch][f];
    if (trace) $display("%0d commit ch %0d f0 %h", cycle, ch, ck_w[ch][0]);
    cnt_add(C_COMMITS, 0, 1);
    ch_commit_time[ch] = cycle;
    ch_commit_cmd[ch] = expect_cmd(OP_COMMIT, ch, 0, 0, 0, ck_c[ch][0]);
  endfunction

  // resets

  function automatic void model_reset(bit both);
    for (int ch = 0; ch < 128; ch++) begin
      ch_open[ch] = 0;
      ch_epoch[ch] = 0;
      ch_rem[ch] = 0;
      ch_armed[ch] = 0;
      ch_wait[ch] = 0;
      ch_cpend[ch] = 0;
      ch_arm_defer[ch] = -1;
      ch_absorbed_left[ch] = -1000;
      ch_seen[ch] = 0;
      ch_ep_time[ch] = -1000;
      ch_open_at[ch] = -1000;
      hc_n[ch] = 0;
      state_change(ch, 0);
      ch_last_beat[ch] = -1000;
      ch_commit_time[ch] = -1000;
      ch_commit_cmd[ch] = -1;
      c_fuzzy[ch] = 0;
      w_fuzzy_until[ch] = 0;
      record_channel(ch);
      record_ckpt(ch);
    end
    stg_valid = 0;
    entry_q.delete();
    buf_q.delete();
    rewind_q.delete();
    prq_q.delete();
    cmd_q.delete();
    ab_ch.delete();
    ab_cause.delete();
    ab_epoch.delete();
    ab_t.delete();
    ab_cover.delete();
    for (int v = 0; v < drop_n; v++) drop_len[v] = 0;
    drop_merge();
    unbound = 0;
    tag_known = 0;
    // a request whose first beat was taken is still completed after the reset
    if (both) begin
      prq_second = 0;
      prq_cut = 0;
    end else if (prq_second) begin
      prq_cut = 1;
    end
    for (int t = 0; t < 256; t++) begin
      if (both) tok_state[t] = T_FREE;
      else if (tok_state[t] == T_ALLOC) tok_state[t] = m_sent[tok_miss[t]] || prq_second && tok_miss[t] == prq_mid ? T_WITHHELD : T_LIMBO;
    end
    window_taken = 0;
    withheld_answers = 0;
    for (int i = 0; i < 8; i++) begin
      cnt_add(i, -int'(cnt_lo[i]), -int'(cnt_hi[i]));
    end
    tl_stall = 0;
    tcq_stall = 0;
    prq_stall = 0;
    dr_active = 0;
    dr_acked = 0;
    record_drop();
    record_tokens();
    h_record(HQ_ACCEPT, 0, 1);
  endfunction

  // channel commands

  function automatic void bind_token(int mid, int token, string where);
    if (m_token[mid] >= 0) begin
      if (m_token[mid] != token) fail($sformatf("%s carries token %0d, REWIND of channel %0d had %0d", where, token, m_ch[mid], m_token[mid]));
      return;
    end
    if (tok_state[token] == T_WITHHELD) fail($sformatf("%s of channel %0d takes token %0d, which is withheld: its page request was outstanding at a core reset, or had its first beat taken, and stays so until the host answers", where, m_ch[mid], token));
    else if (tok_state[token] != T_FREE && tok_state[token] != T_LIMBO) fail($sformatf("%s of channel %0d takes token %0d, which is not free (state %0d)", where, m_ch[mid], token, tok_state[token]));
    if (tok_free_time[token] > m_t[mid]) fail($sformatf("token %0d allocated at cycle %0d before its response was taken at cycle %0d", token, m_t[mid], tok_free_time[token]));
    m_token[mid] = token;
    tok_state[token] = T_ALLOC;
    tok_miss[token] = mid;
    unbound--;
    record_tokens();
    record_drop();
  endfunction

  function automatic void on_rewind(logic [63:0] c);
    int mid;
    int latency;
    int token;
    bit live;
    if (rewind_q.size() == 0) begin
      fail($sformatf("REWIND of channel %0d with no miss to answer", c[8:2]));
      return;
    end
    mid = rewind_q.pop_front();
    latency = int'(cycle - m_t[mid]);
    if (latency > rewind_max) rewind_max = latency;
    rewinds_seen++;
    if (c[8:2] != m_ch[mid]) fail($sformatf("REWIND for channel %0d, expected channel %0d (miss at cycle %0d)", c[8:2], m_ch[mid], m_t[mid]));
    if (c[12:9] != m_epoch[mid]) fail($sformatf("REWIND of channel %0d has epoch %0d, expected %0d", m_ch[mid], c[12:9], m_epoch[mid]));
    if (c[63:32] != m_f0[mid]) fail($sformatf("REWIND of channel %0d has field 0 %h, expected %h", m_ch[mid], c[63:32], m_f0[mid]));
    if (c[23:22] != 0 || c[31:24] != 0) fail($sformatf("REWIND of channel %0d has nonzero reserved bits %h", m_ch[mid], c[31:0]));
    token = c[20:13];
    if (m_notoken[mid]) begin
      if (token != 0) fail($sformatf("REWIND of channel %0d with no free token carries token %0d", m_ch[mid], token));
      void'(expect_cmd(OP_ABORT, m_ch[mid], 4, 0, 0, 0));
    end else if (token == 0 && tok_state[0] == T_WITHHELD && m_free[mid] > 0) begin
      bind_token(mid, token, "REWIND");
    end else if (token == 0 && tok_state[0] != T_FREE && tok_state[0] != T_LIMBO) begin
      no_token_fail(mid, "REWIND carries token 0, which is in use");
    end else begin
      bind_token(mid, token, "REWIND");
    end

    // bit 21 and the commit of the same channel
    if (m_absorbed[mid]) begin
      if (!c[21]) begin
        if (!m_may_plain[mid]) fail($sformatf("REWIND of channel %0d lacks bit 21 although its commit was pending", m_ch[mid]));
        else if (m_behind[mid] && !m_behind_maybe[mid]) fail($sformatf("REWIND of channel %0d lacks bit 21 while a write whose commit an earlier REWIND took has not left", m_ch[mid]));
        else begin
          c_epoch[expect_cmd(OP_COMMIT, m_ch[mid], 0, 0, 0, m_f0[mid])] = (m_epoch[mid] + 15) % 16;
          c_fuzzy[m_ch[mid]]++;
        end
      end
    end else if (c[21]) begin
      // Behind a write whose commit an earlier REWIND took, bit 21 alone
      // takes no commit, and a COMMIT caused well before the miss still comes.
      live = m_commit_cmd[mid] >= 0 && c_live[m_commit_cmd[mid]];
      if (!m_behind[mid] && !m_behind_maybe[mid] || live && c_t[m_commit_cmd[mid]] >= m_t[mid] - RACE) begin
        if (!live) fail($sformatf("REWIND of channel %0d has bit 21 with no commit pending", m_ch[mid]));
        else begin
          c_live[m_commit_cmd[mid]] = 0;
          c_fuzzy[m_ch[mid]]--;
          record_channel(m_ch[mid]);
          record_ckpt(m_ch[mid]);
        end
      end
    end else if (m_behind[mid] && !m_behind_maybe[mid]) begin
      fail($sformatf("REWIND of channel %0d lacks bit 21 while a write whose commit an earlier REWIND took has not left", m_ch[mid]));
    end
    if (latency > REWIND_LIMIT) fail($sformatf("REWIND of channel %0d presented %0d cycles after the miss result, limit %0d", m_ch[mid], latency, REWIND_LIMIT));
  endfunction

  // first is the earliest cause that no earlier ABORT has answered
  function automatic bit match_abort(logic [63:0] c, output longint first);
    int ch;
    int cause;
    bit found;
    ch = c[8:2];
    cause = c[23:21];
    found = 0;
    first = -1;
    for (int i = 0; i < ab_ch.size(); i++) begin
      if (ab_ch[i] != ch || ab_cause[i] != cause || ab_cover[i] >= 2 || ab_t[i] >= cycle) continue;
      if (cause == 2 && c[12:9] != ab_epoch[i] && c[12:9] != ch_epoch[ch]) fail($sformatf("ABORT cause 2 of channel %0d has epoch %0d, expected %0d", ch, c[12:9], ab_epoch[i]));
      found = 1;
      if (ab_cover[i] == 0 && (first < 0 || ab_t[i] < first)) first = ab_t[i];
      ab_cover[i] = (cycle - ab_t[i] > 8) ? 2 : ab_cover[i] + 1;
    end
    return found;
  endfunction

  function automatic void on_abort_merged(logic [63:0] c);
    int ch;
    int cause;
    bit found;
    longint first;
    ch = c[8:2];
    cause = c[23:21];
    if (c[20:13] != 0 || c[31:24] != 0 || c[63:32] != 0) fail($sformatf("ABORT cause %0d of channel %0d has nonzero fields %h", cause, ch, c));
    found = match_abort(c, first);

    // an abort for a write still ahead of the buffer shows that it has entered
    if (!found && cause == 1) begin
      foreach (entry_q[k]) begin
        if (w_ch[entry_q[k]] != ch || w_entry_last[entry_q[k]] >= 0) continue;
        w_entry_last[entry_q[k]] = cycle - 1;
        settle(entry_q[k], cycle - 1);
      end
      found = match_abort(c, first);
    end
    if (!found) fail($sformatf("ABORT cause %0d of channel %0d with no write to answer", cause, ch));

    // an older COMMIT of the channel goes first
    if (cause == 2 && first >= 0) foreach (cmd_q[k]) begin
      if (!c_live[cmd_q[k]] || c_ch[cmd_q[k]] != ch || c_op[cmd_q[k]] != OP_COMMIT || c_t[cmd_q[k]] >= first) continue;
      fail($sformatf("ABORT cause 2 of channel %0d, caused at cycle %0d, presented before the COMMIT of field 0 %h caused at cycle %0d; the commands of a channel keep the order of their causes, so the COMMIT comes first",
        ch, first, c_f0[cmd_q[k]], c_t[cmd_q[k]]));
      break;
    end
    aborts_seen++;
    for (int i = ab_ch.size() - 1; i >= 0; i--) begin
      if (ab_cover[i] >= 2) begin
        ab_ch.delete(i);
        ab_cause.delete(i);
        ab_epoch.delete(i);
        ab_t.delete(i);
        ab_cover.delete(i);
      end
    end
  endfunction

  function automatic void on_queued_cmd(logic [63:0] c);
    int ch;
    int id;
    int k;
    bit expected;
    ch = c[8:2];

    // with token 0 free in the model, a REWIND carrying it was taken as a grant,
    // so running out of tokens shows only here
    if (c[1:0] == OP_ABORT && c[23:21] == 4 && ch_last_miss[ch] >= 0) begin
      expected = 0;
      foreach (cmd_q[j]) if (c_live[cmd_q[j]] && c_ch[cmd_q[j]] == ch && c_op[cmd_q[j]] == OP_ABORT && c_cause[cmd_q[j]] == 4) expected = 1;
      if (!expected) begin
        no_token_fail(ch_last_miss[ch], "ABORT cause 4");
        return;
      end
    end
    id = -1;
    for (k = 0; k < cmd_q.size(); k++) begin
      if (c_live[cmd_q[k]] && c_ch[cmd_q[k]] == ch) begin
        id = cmd_q[k];
        break;
      end
    end
    if (id < 0 && c[1:0] == OP_COMMIT && ch_arm_defer[ch] >= 0) begin
      fail($sformatf("COMMIT of channel %0d with field 0 %h presented while an earlier write of the channel was still in the unit; the checkpoint armed with no current count at cycle %0d commits only after every earlier write of the channel has left",
        ch, c[63:32], ch_arm_defer[ch]));
      return;
    end
    if (id < 0) begin
      fail($sformatf("command %h (opcode %0d) for channel %0d, none expected", c, c[1:0], ch));
      return;
    end
    if (c[1:0] != c_op[id] || (c_op[id] == OP_ABORT && c[23:21] != c_cause[id])) begin
      fail($sformatf("channel %0d: command opcode %0d cause %0d, expected opcode %0d cause %0d (queued at cycle %0d)", ch, c[1:0], c[23:21], c_op[id], c_cause[id], c_t[id]));
      return;
    end
    if (c[20:13] != c_token[id]) fail($sformatf("channel %0d opcode %0d: token %0d, expected %0d", ch, c[1:0], c[20:13], c_token[id]));
    if (c[27:24] != c_code[id]) fail($sformatf("channel %0d opcode %0d: response code %0d, expected %0d", ch, c[1:0], c[27:24], c_code[id]));
    if (c[63:32] != c_f0[id]) fail($sformatf("channel %0d opcode %0d: field 0 %h, expected %h", ch, c[1:0], c[63:32], c_f0[id]));
    if (c[12:9] != c_epoch[id] && c[12:9] != ch_epoch[ch]) fail($sformatf("channel %0d opcode %0d: epoch %0d, expected %0d", ch, c[1:0], c[12:9], c_epoch[id]));
    if (c_op[id] != OP_ABORT && c[23:21] != 0) fail($sformatf("channel %0d opcode %0d: cause bits %0d", ch, c[1:0], c[23:21]));
    if (c[31:28] != 0) fail($sformatf("channel %0d: reserved command bits set, %h", ch, c));
    c_live[id] = 0;
    if (c_op[id] == OP_COMMIT) begin
      commits_seen++;
      cnt_add(C_COMMITS, 1, 0);
      if (c_fuzzy[ch] > 0) c_fuzzy[ch]--;
      record_channel(ch);
      record_ckpt(ch);
    end
    if (c_op[id] == OP_RESUME) resumes_seen++;
    if (c_op[id] == OP_ABORT) aborts_seen++;
    while (cmd_q.size() > 0 && !c_live[cmd_q[0]]) void'(cmd_q.pop_front());
  endfunction

  function automatic void on_reset_abort(logic [63:0] c);
    if (!a3_active) begin
      fail($sformatf("ABORT cause 3 for channel %0d outside the post-reset sequence", c[8:2]));
      return;
    end
    if (c[8:2] != a3_next) fail($sformatf("reset ABORT for channel %0d, expected channel %0d", c[8:2], a3_next));
    if (rst_state == R_RUN && cycle != ready_rise) fail($sformatf("reset ABORT for channel %0d after dma_wr_ready or ck_ready rose", c[8:2]));
    if (c[12:9] != 0 || c[20:13] != 0 || c[31:24] != 0 || c[63:32] != 0) fail($sformatf("reset ABORT of channel %0d has nonzero fields %h", c[8:2], c));
    if (a3_next > 0 && cycle != a3_last + 1) fail($sformatf("reset ABORT of channel %0d not in the cycle after the previous one", c[8:2]));
    a3_next++;
    a3_last = cycle;
    aborts_seen++;
  endfunction

  function automatic void on_command();
    logic [63:0] c;
    c = rw_cmd;
    if (trace) $display("%0d cmd op %0d ch %0d epoch %0d token %0d cause %0d code %0d f0 %h", cycle, c[1:0], c[8:2], c[12:9], c[20:13], c[23:21], c[27:24], c[63:32]);
    if (a3_active && !(c[1:0] == OP_ABORT && c[23:21] == 3)) fail($sformatf("command %h during the reset ABORT sequence", c));
    case (c[1:0])
      OP_REWIND: on_rewind(c);
      OP_ABORT: begin
        if (c[23:21] == 3) on_reset_abort(c);
        else if (c[23:21] == 1 || c[23:21] == 2) on_abort_merged(c);
        else on_queued_cmd(c);
      end
      default: on_queued_cmd(c);
    endcase
  endfunction

  function automatic void reset_sequence_step();
    if (!a3_active) return;
    if (rw_cmd_valid && rw_cmd[1:0] == OP_ABORT && rw_cmd[23:21] == 3) return;
    if (a3_next > 0) begin
      if (a3_next < 48 || a3_next > 64) fail($sformatf("reset ABORT sequence covers %0d channels, expected 48 to 64", a3_next));
      if (nch_learned && a3_next != nch) fail($sformatf("reset ABORT sequence covers %0d channels, earlier %0d", a3_next, nch));
      nch = a3_next;
      nch_learned = 1;
      a3_active = 0;
    end else if (cycle > rst_end + 64) begin
      if (a3_required) fail("no reset ABORT sequence after a core reset");
      a3_active = 0;
    end
  endfunction

  // write path

  function automatic void on_departure();
    int id;
    logic [127:0] expect_hdr;
    while (buf_q.size() > 0 && w_state[buf_q[0]] != W_HIT && w_state[buf_q[0]] != W_WAIT) leave_head();
    if (buf_q.size() == 0) begin
      fail($sformatf("write leaves at tl_wr with no write pending, header %h", tl_wr_hdr));
      return;
    end
    id = buf_q[0];
    if (trace) $display("%0d departure ch %0d tag %0d", cycle, w_ch[id], w_tag[id]);
    if (w_state[id] != W_HIT) begin
      fail($sformatf("write leaves before its lookup result was taken (oldest write of channel %0d, tag %0d)", w_ch[id], w_tag[id]));
      return;
    end
    expect_hdr = w_hdr[id];
    expect_hdr[63:12] = w_xpage[id];
    if (tl_wr_hdr != expect_hdr) fail($sformatf("tl_wr_hdr %h, expected %h (channel %0d, tag %0d)", tl_wr_hdr, expect_hdr, w_ch[id], w_tag[id]));
    if (tl_wr_data != w_data[id]) fail($sformatf("tl_wr_data differs from the accepted write (channel %0d, tag %0d)", w_ch[id], w_tag[id]));
    if (tl_wr_be != w_be[id]) fail($sformatf("tl_wr_be %h, expected %h (channel %0d)", tl_wr_be, w_be[id], w_ch[id]));
    if (w_commit[id]) begin
      if (!w_absorbed[id]) begin
        ch_cpend[w_ch[id]] = 0;
        ch_arm_defer[w_ch[id]] = -1;
        commit(w_ch[id], 0);
        record_channel(w_ch[id]);
        record_ckpt(w_ch[id]);
      end else begin
        if (cycle <= m_t[w_miss[id]] + RACE) m_may_plain[w_miss[id]] = 1;
        ch_absorbed_left[w_ch[id]] = cycle;
        if (ch_last_miss[w_ch[id]] >= 0 && cycle <= m_t[ch_last_miss[w_ch[id]]] + RACE) m_behind_maybe[ch_last_miss[w_ch[id]]] = 1;
      end
    end
    cnt_add(C_WRITES, 1, 1);
    departures++;
    w_left[id] = cycle;
    void'(buf_q.pop_front());
  endfunction

  // a dropped write leaves the buffer once every older write has left
  function automatic void leave_head();
    int id;
    id = buf_q.pop_front();
    if (w_state[id] == W_MISS) begin
      cnt_add(C_MISSES, 1, 0);
      drop_push(w_miss[id]);
    end
  endfunction

  function automatic void miss(int id);
    int ch;
    int mid;
    ch = w_ch[id];
    mid = next_mid % RING;
    next_mid++;
    set_epoch(ch, ch_epoch[ch] + 1, 1);
    ch_wait[ch] = 1;
    m_ch[mid] = ch;
    m_epoch[mid] = ch_epoch[ch];
    m_t[mid] = cycle;
    m_hdr[mid] = w_hdr[id];
    m_token[mid] = -1;
    m_sent[mid] = 0;
    m_wid[mid] = id;
    m_may_plain[mid] = 0;
    m_commit_cmd[mid] = -1;
    m_behind[mid] = 0;
    foreach (buf_q[k]) if (w_ch[buf_q[k]] == ch && w_absorbed[buf_q[k]] && w_state[buf_q[k]] == W_HIT) m_behind[mid] = 1;
    m_behind_maybe[mid] = cycle <= ch_absorbed_left[ch] + RACE;
    if (ch_cpend[ch]) begin
      m_absorbed[mid] = 1;
      w_absorbed[ch_cwrite[ch]] = 1;
      w_miss[ch_cwrite[ch]] = mid;
      ch_cpend[ch] = 0;
      ch_arm_defer[ch] = -1;
      for (int f = 0; f < 8; f++) ck_c[ch][f] = ck_w[ch][f];
      cnt_add(C_COMMITS, 0, 1);
    end else begin
      m_absorbed[mid] = 0;
      if (ch_commit_cmd[ch] >= 0 && c_live[ch_commit_cmd[ch]]) m_commit_cmd[mid] = ch_commit_cmd[ch];
    end
    for (int f = 0; f < 8; f++) ck_w_old[ch][f] = ck_w[ch][f];
    w_fuzzy_until[ch] = cycle + 64;
    refresh_ch.push_back(ch);
    refresh_t.push_back(cycle + 64);
    for (int f = 0; f < 8; f++) ck_w[ch][f] = ck_c[ch][f];
    ch_armed[ch] = 0;
    ch_rem[ch] = ck_c[ch][7][15:0];
    m_f0[mid] = ck_c[ch][0];
    if (cycle - ch_last_beat[ch] <= 4 || stg_valid && stg_ch == ch) cnt_add(C_STALE, 0, 2);
    ch_last_miss[ch] = mid;
    m_free[mid] = free_tokens();
    m_free_note[mid] = m_free[mid] + unbound <= 8 ? free_note() : "";
    if (m_free[mid] <= 0) begin
      m_notoken[mid] = 1;
    end else begin
      m_notoken[mid] = 0;
      unbound++;
      prq_q.push_back(mid);
    end
    rewind_q.push_back(mid);
    w_state[id] = W_MISS;
    w_miss[id] = mid;
    cnt_add(C_MISSES, 0, 1);
    record_channel(ch);
    record_ckpt(ch);
    record_tokens();
  endfunction

  function automatic void on_result();
    int id;
    int ch;
    int k;
    id = -1;
    for (k = 0; k < buf_q.size(); k++) begin
      if (w_state[buf_q[k]] == W_WAIT) begin
        id = buf_q[k];
        break;
      end
    end
    if (id < 0) begin
      fail($sformatf("lookup result %h taken with no lookup outstanding", tc_rsp[61:0]));
      return;
    end
    if (trace) $display("%0d result tag %0d hit %0d for ch %0d tag %0d", cycle, tc_rsp[8:0], tc_rsp[9], w_ch[id], w_tag[id]);
    if (tc_rsp[8:0] != w_tag[id]) begin
      cnt_add(C_TAG, 1, 1);
      return;
    end
    ch = w_ch[id];
    if (w_epoch[id] != ch_epoch[ch]) begin
      w_state[id] = W_DROP;
    end else if (ch_rem[ch] == 0) begin
      w_state[id] = W_DROP;
      abort_event(ch, 2, cycle, 0);
      cnt_add(C_PROTOCOL, 1, 1);
    end else if (tc_rsp[9]) begin
      w_state[id] = W_HIT;
      w_xpage[id] = tc_rsp[61:10];
      ch_rem[ch]--;
      if (ch_rem[ch] == 0) begin
        ch_rem[ch] = ch_armed[ch];
        if (ch_armed[ch] != 0) begin
          w_commit[id] = 1;
          ch_cpend[ch] = 1;
          ch_cwrite[ch] = id;
        end
        ch_armed[ch] = 0;
      end
      record_channel(ch);
    end else begin
      miss(id);
    end
  endfunction

  function automatic void on_page_response();
    int token;
    int mid;
    int ch;
    if (trace) $display("%0d group response %h", cycle, pr_rsp);
    if (pr_rsp[8]) begin
      cnt_add(C_RSP_DROPS, 1, 1);
      return;
    end
    token = pr_rsp[7:0];
    case (tok_state[token])
      T_ALLOC: begin
        mid = tok_miss[token];
        if (!m_sent[mid]) fail($sformatf("group response for token %0d before its page request was sent", token));
        ch = m_ch[mid];
        tok_state[token] = T_FREE;
        tok_free_time[token] = cycle;
        tok_freed_in_reset[token] = rst_state == R_GRACE;
        if (ch_open[ch] && ch_epoch[ch] == m_epoch[mid]) begin
          if (pr_rsp[12:9] == 0) void'(expect_cmd(OP_RESUME, ch, 0, token, 0, 0));
          else void'(expect_cmd(OP_ABORT, ch, 0, token, pr_rsp[12:9], 0));
          ch_wait[ch] = 0;
          record_channel(ch);
        end
      end
      T_WITHHELD: begin
        if (prq_cut && tok_miss[token] == prq_mid) fail($sformatf("group response for token %0d before the second beat of its page request", token));
        tok_state[token] = T_FREE;
        tok_free_time[token] = cycle;
        tok_freed_in_reset[token] = rst_state == R_GRACE;
        withheld_answers++;
      end
      default: cnt_add(C_RSP_DROPS, 1, 1);
    endcase
    record_tokens();
  endfunction

  function automatic void on_beat();
    int ch;
    int epoch;
    int field;
    int last;
    logic [31:0] value;
    bit near;
    if (trace) $display("%0d beat ch %0d epoch %0d field %0d value %h", cycle, ck_channel, ck_epoch, ck_field, ck_value);
    ch = ck_channel;
    epoch = ck_epoch;
    field = ck_field;
    value = ck_value;
    near = cycle - ch_ep_time[ch] <= 4;
    ch_last_beat[ch] = cycle;
    if (ch >= nch) begin
      cnt_add(C_PROTOCOL, 1, 1);
      return;
    end
    if (ch_open[ch] && epoch != ch_epoch[ch]) begin
      cnt_add(C_STALE, near ? 0 : 1, near ? 2 : 1);
      if (stg_valid && stg_ch == ch) stg_valid = 0;
      return;
    end
    if (stg_valid && (stg_ch != ch || stg_epoch != epoch)) begin
      cnt_add(C_STALE, 1, 1);
      stg_valid = 0;
    end
    if (!stg_valid) begin
      stg_valid = 1;
      stg_ch = ch;
      stg_epoch = epoch;
      stg_mask = 0;
    end
    if (field != 7) begin
      stg_val[field] = value;
      stg_mask[field] = 1;
      return;
    end

    // count field ends the burst
    stg_valid = 0;
    if (value[15:0] == 0) begin
      cnt_add(C_PROTOCOL, 1, 1);
      return;
    end
    if (!ch_open[ch]) begin
      for (int f = 0; f < 7; f++) ck_w[ch][f] = stg_mask[f] ? stg_val[f] : 32'h0;
      ck_w[ch][7] = value;
      ch_open[ch] = 1;
      ch_open_at[ch] = cycle;
      ch_seen[ch] = 1;
      set_epoch(ch, epoch, 0);
      state_change(ch, OPEN_LAG);
      ch_rem[ch] = value[15:0];
      ch_armed[ch] = 0;
      ch_wait[ch] = 0;
      ch_cpend[ch] = 0;
      commit(ch, 1);
    end else if (ch_rem[ch] == 0 && ch_armed[ch] == 0 && !ch_cpend[ch]) begin
      for (int f = 0; f < 7; f++) if (stg_mask[f]) ck_w[ch][f] = stg_val[f];
      ck_w[ch][7] = value;
      ch_rem[ch] = value[15:0];

      // the checkpoint commits once every earlier write of the channel has left
      last = -1;
      foreach (buf_q[k]) if (w_ch[buf_q[k]] == ch && w_state[buf_q[k]] == W_HIT) last = buf_q[k];
      if (last < 0) begin
        commit(ch, 0);
      end else begin
        w_commit[last] = 1;
        ch_cpend[ch] = 1;
        ch_cwrite[ch] = last;
        ch_arm_defer[ch] = cycle;
      end
    end else if (ch_rem[ch] != 0 && ch_armed[ch] == 0 && !ch_cpend[ch]) begin
      for (int f = 0; f < 7; f++) if (stg_mask[f]) ck_w[ch][f] = stg_val[f];
      ck_w[ch][7] = value;
      ch_armed[ch] = value[15:0];
    end else begin
      cnt_add(C_PROTOCOL, 1, 1);
    end
    record_channel(ch);
    record_ckpt(ch);
  endfunction

  function automatic void on_write();
    int ch;
    int id;
    ch = dma_wr_hdr[70:64];
    if (trace) $display("%0d write ch %0d epoch %0d page %h", cycle, ch, dma_wr_hdr[74:71], dma_wr_hdr[63:12]);
    if (ch < nch && ch_open[ch] && cycle - ch_open_at[ch] < OPEN_GAP)
      fail($sformatf("testbench wrote to channel %0d %0d cycles after its opening arm", ch, cycle - ch_open_at[ch]));
    id = next_wid % RING;
    next_wid++;
    w_hdr[id] = dma_wr_hdr;
    w_data[id] = dma_wr_data;
    w_be[id] = dma_wr_be;
    w_ch[id] = ch;
    w_epoch[id] = dma_wr_hdr[74:71];
    w_acc[id] = cycle;
    w_flow[id] = flow;
    w_state[id] = W_WAIT;
    w_commit[id] = 0;
    w_absorbed[id] = 0;
    w_miss[id] = -1;
    w_left[id] = -1;
    w_entry_last[id] = -1;
    w_settled[id] = 0;
    entry_q.push_back(id);
  endfunction

  // The write enters in the cycle after acceptance, or later while the buffer
  // is full, so the latest entry is the first cycle after acceptance in which
  // dma_wr_ready is high again. Each state the channel may have shown the entry
  // stage in that window gives one possible outcome.
  function automatic int entry_outcomes(int id, longint latest);
    int ch;
    int first;
    int base;
    int slot;
    int outcomes;
    longint earliest;
    ch = w_ch[id];
    if (ch >= nch) return E_CLOSED;
    earliest = w_acc[id] + 1;
    first = hc_n[ch] > HC ? hc_n[ch] - HC : 0;
    base = first;
    for (int k = hc_n[ch] - 1; k >= first; k--) begin
      slot = k % HC;
      if (hc_t[ch][slot] < earliest - hc_lag[ch][slot]) begin
        base = k;
        break;
      end
    end
    outcomes = 0;
    for (int k = base; k < hc_n[ch]; k++) begin
      slot = k % HC;
      if (k > base && hc_t[ch][slot] > latest) break;
      if (!hc_open[ch][slot]) outcomes |= E_CLOSED;
      else if (hc_epoch[ch][slot] != w_epoch[id]) outcomes |= E_SQUASH;
      else outcomes |= E_ENTER;
    end
    return outcomes;
  endfunction

  function automatic int entry_kind(int id);
    return entry_outcomes(id, w_entry_last[id] >= 0 ? w_entry_last[id] : cycle);
  endfunction

  // count a drop at a closed channel once the entry window is known
  function automatic void settle(int id, longint latest);
    int outcomes;
    if (w_settled[id]) return;
    w_settled[id] = 1;
    outcomes = entry_outcomes(id, latest);
    if (outcomes & E_CLOSED) begin
      cnt_add(C_CLOSED, outcomes == E_CLOSED, 1);
      abort_event(w_ch[id], 1, w_acc[id], outcomes != E_CLOSED);
    end
  endfunction

  function automatic void entry_step();
    int id;
    if (dma_wr_ready) foreach (entry_q[k]) begin
      id = entry_q[k];
      if (w_entry_last[id] >= 0 || w_acc[id] >= cycle) continue;
      w_entry_last[id] = cycle;
      if (trace && cycle > w_acc[id] + 1) $display("%0d write of ch %0d accepted at %0d held ahead of a full buffer", cycle, w_ch[id], w_acc[id]);
    end
    for (int k = entry_q.size() - 1; k >= 0; k--) begin
      id = entry_q[k];
      if (w_entry_last[id] < 0) continue;
      settle(id, w_entry_last[id]);
      if (!(entry_outcomes(id, w_entry_last[id]) & E_ENTER)) entry_q.delete(k);
    end
  endfunction

  function automatic void on_lookup();
    int id;
    int kind;
    logic [95:0] q;
    q = tc_req;
    if (trace) $display("%0d lookup ch %0d tag %0d page %h", cycle, q[88:82], q[81:73], q[51:0]);
    forever begin
      if (entry_q.size() == 0) begin
        fail($sformatf("lookup request %h with no write to look up", q));
        return;
      end
      id = entry_q[0];
      kind = entry_kind(id);
      if ((kind & E_ENTER) && q[51:0] == w_hdr[id][63:12] && q[71:52] == w_hdr[id][94:75] && q[72] == w_hdr[id][95] && q[88:82] == w_ch[id]) break;
      if (kind == E_ENTER) begin
        fail($sformatf("lookup request %h, expected page %h of channel %0d", q, w_hdr[id][63:12], w_ch[id]));
        return;
      end
      settle(id, cycle);
      void'(entry_q.pop_front());
    end
    void'(entry_q.pop_front());
    w_settled[id] = 1;
    if (q[95:89] != 0) fail($sformatf("lookup request bits 95:89 not zero, %h", q));
    if (tag_known && q[81:73] != (last_tag + 1) % 512) fail($sformatf("lookup tag %0d, expected log index %0d", q[81:73], (last_tag + 1) % 512));
    tag_known = 1;
    last_tag = q[81:73];
    w_tag[id] = q[81:73];
    buf_q.push_back(id);
  endfunction

  function automatic void on_page_request();
    logic [63:0] b;
    int mid;
    b = pr_req;
    if (trace) $display("%0d page request beat %h", cycle, b);
    if (prq_second) begin
      mid = prq_mid;
      if (prq_cut && !b[62]) begin
        fail($sformatf("page request beat %h taken while the request of channel %0d (group %0d) awaits its second beat; a request whose first beat was taken as a core reset arrived must be completed with its second beat",
          b, m_ch[mid], m_token[mid]));
        return;
      end
      prq_second = 0;
      prq_cut = 0;
      if (b[19:0] != m_hdr[mid][94:75] || b[20] != m_hdr[mid][95] || b[27:21] != m_ch[mid] || b[51:28] != 0)
        fail($sformatf("page request second beat %h, expected PASID %h valid %0d channel %0d", b, m_hdr[mid][94:75], m_hdr[mid][95], m_ch[mid]));
      if (b[60:52] != m_token[mid] || b[63:61] != 3'b011) fail($sformatf("page request second beat %h has group or flags wrong (token %0d)", b, m_token[mid]));
      m_sent[mid] = 1;
      return;
    end
    if (prq_q.size() == 0) begin
      fail($sformatf("page request beat %h with no miss outstanding", b));
      return;
    end
    mid = prq_q.pop_front();
    if (b[51:0] != m_hdr[mid][63:12]) fail($sformatf("page request page %h, expected %h (channel %0d)", b[51:0], m_hdr[mid][63:12], m_ch[mid]));
    if (b[60] != 0 || b[63:61] != 3'b001) fail($sformatf("page request first beat %h has group bit 8 or flags wrong", b));
    bind_token(mid, b[59:52], "page request");
    prq_second = 1;
    prq_mid = mid;
  endfunction

  // per-cycle checks

  function automatic void check_handshakes();
    if (tl_stall && (!tl_wr_valid || tl_wr_hdr != tl_hdr_prev || tl_wr_data != tl_data_prev || tl_wr_be != tl_be_prev)) fail("tl_wr payload or valid changed while not ready");
    if (tcq_stall && (!tc_req_valid || tc_req != tcq_prev)) fail("tc_req payload or valid changed while not ready");
    if (prq_stall && (!pr_req_valid || pr_req != prq_prev)) fail("pr_req payload or valid changed while not ready");
    tl_stall = tl_wr_valid && !tl_wr_ready;
    tl_hdr_prev = tl_wr_hdr;
    tl_data_prev = tl_wr_data;
    tl_be_prev = tl_wr_be;
    tcq_stall = tc_req_valid && !tc_req_ready;
    tcq_prev = tc_req;
    prq_stall = pr_req_valid && !pr_req_ready;
    prq_prev = pr_req;
  endfunction

  function automatic void check_drain();
    if (tc_drain_req && !dr_prev) begin
      if (dr_active) fail("drain request raised again before the previous handshake ended");
      dr_active = 1;
      dr_acked = 0;
      dr_target = -1;
      foreach (buf_q[k]) if (w_state[buf_q[k]] == W_HIT) dr_target = buf_q[k];
      dr_since = dr_target < 0 ? cycle : -1;
    end
    if (dr_active && !dr_acked && tc_drain_req) begin
      if (tc_drain_ack) begin
        if (!left_before(dr_target, cycle)) fail("tc_drain_ack rose before every write decided ahead of the request had left");
        dr_acked = 1;
      end else begin
        if (dr_since < 0 && left_before(dr_target, cycle + 1)) dr_since = cycle;
        if (dr_since >= 0 && cycle - dr_since > 12) fail("tc_drain_ack did not rise after the writes ahead of the request had left");
      end
    end
    if (dr_acked && tc_drain_req && !tc_drain_ack) fail("tc_drain_ack fell while tc_drain_req was high");
    if (!tc_drain_req && dr_prev) begin
      dr_fall = cycle;
      dr_active = 0;
      dr_acked = 0;
    end
    if (tc_drain_ack && !tc_drain_req && cycle - dr_fall > 3) fail("tc_drain_ack high without a drain request");
    dr_prev = tc_drain_req;
  endfunction

  function automatic bit left_before(int target, longint bound);
    return target < 0 || (w_left[target] >= 0 && w_left[target] < bound);
  endfunction

  function automatic void check_deadlines();
    int id;
    while (entry_q.size() > 0) begin
      id = entry_q[0];
      if (entry_kind(id) == E_ENTER || w_entry_last[id] < 0 || flow - w_flow[id] <= MAYBE_TIMEOUT) break;
      settle(id, w_entry_last[id]);
      void'(entry_q.pop_front());
    end
    if (entry_q.size() > 0 && flow - w_flow[entry_q[0]] > ENTRY_DEADLINE) fail($sformatf("write of channel %0d accepted at cycle %0d was never looked up", w_ch[entry_q[0]], w_acc[entry_q[0]]));
    if (prq_cut && rst_state == R_RUN && cycle - rst_end > CMD_DEADLINE)
      fail($sformatf("the page request of channel %0d (group %0d) whose first beat was taken as a core reset arrived was never completed with its second beat", m_ch[prq_mid], m_token[prq_mid]));
    if (rewind_q.size() > 0 && cycle - m_t[rewind_q[0]] > REWIND_LIMIT) fail($sformatf("no REWIND for the miss of channel %0d at cycle %0d", m_ch[rewind_q[0]], m_t[rewind_q[0]]));
    if (cmd_q.size() > 0 && cycle - c_t[cmd_q[0]] > CMD_DEADLINE) fail($sformatf("command opcode %0d of channel %0d queued at cycle %0d was never presented", c_op[cmd_q[0]], c_ch[cmd_q[0]], c_t[cmd_q[0]]));
    foreach (ab_t[i]) if (ab_cover[i] == 0 && cycle - ab_t[i] > CMD_DEADLINE) fail($sformatf("no ABORT cause %0d for channel %0d after cycle %0d", ab_cause[i], ab_ch[i], ab_t[i]));
    while (buf_q.size() > 0 && (w_state[buf_q[0]] == W_MISS || w_state[buf_q[0]] == W_DROP)) leave_head();
    while (refresh_t.size() > 0 && refresh_t[0] <= cycle) begin
      void'(refresh_t.pop_front());
      record_ckpt(refresh_ch[0]);
      record_channel(refresh_ch.pop_front());
    end
  endfunction

  // core clock

  always @(posedge core_clk) begin
    cycle++;

    // a DROP_POP write is in flight from the first cycle its request is seen
    if (reg_req && reg_we && reg_addr == 16'h0002 && reg_rst_n) begin
      if (!pop_req_seen) begin
        if (pop_loose) drop_pop_done(0);
        pop_req_seen = 1;
        pop_pending = 1;
      end
    end else begin
      pop_req_seen = 0;
    end

    case (rst_state)
      R_RUN, R_POST: begin
        if (!core_rst_n) begin
          rst_state = R_GRACE;
          rst_fall = cycle;
        end
      end
      default: ;
    endcase

    if (rst_state == R_GRACE && !tc_rsp_ready) begin
      model_reset(!reg_rst_n);
      rst_state = R_HELD;
      rst_start = cycle;
    end else if (rst_state == R_GRACE && cycle - rst_fall > 4) begin
      fail("tc_rsp_ready still high four cycles into a core reset");
    end

    if (rst_state == R_HELD) begin
      if (!reg_rst_n) begin
        for (int t = 0; t < 256; t++) tok_state[t] = T_FREE;
        prq_second = 0;
        prq_cut = 0;
      end
      if (tc_rsp_ready && core_rst_n) begin
        rst_state = R_POST;
        rst_end = cycle;
        a3_active = 1;
        a3_required = !powerup;
        a3_next = 0;
        if (!pr_rsp_ready) fail("pr_rsp_ready low in the first cycle after the core reset");
      end else if (cycle > 4 || !powerup) begin
        if (dma_wr_ready || ck_ready || tc_rsp_ready || pr_rsp_ready || tl_wr_valid || tc_req_valid || pr_req_valid || rw_cmd_valid)
          fail($sformatf("valid or ready output high during core reset: dma_wr_ready %0d ck_ready %0d tc_rsp_ready %0d pr_rsp_ready %0d tl_wr_valid %0d tc_req_valid %0d pr_req_valid %0d rw_cmd_valid %0d",
            dma_wr_ready, ck_ready, tc_rsp_ready, pr_rsp_ready, tl_wr_valid, tc_req_valid, pr_req_valid, rw_cmd_valid));
        if (!core_rst_n) rst_rise = cycle;
        else if (cycle - rst_rise > 6) fail("the unit stayed in reset more than six cycles after core_rst_n rose");
      end
    end

    // The transfers held at the ports are taken and discarded in the cycle of
    // the last reset ABORT. Until the first sequence has ended its length is
    // not known, so any reset ABORT from channel 47 on may be the last.
    held_discard = 0;
    if (rst_state == R_POST) begin
      if (!tc_rsp_ready) fail("tc_rsp_ready low after the core reset");
      if (dma_wr_ready || ck_ready) begin
        if (cycle < rst_end + DRAIN_WINDOW) fail($sformatf("dma_wr_ready or ck_ready high %0d cycles after the core reset, before the drain window ended", cycle - rst_end));
        held_discard = a3_active && rw_cmd_valid && rw_cmd[1:0] == OP_ABORT && rw_cmd[23:21] == 3 && rw_cmd[8:2] == a3_next
                    && a3_next >= 47 && (!nch_learned || a3_next == nch - 1);
        if (a3_active && (a3_next > 0 || !powerup) && !held_discard) fail("dma_wr_ready or ck_ready high before the reset ABORT sequence ended");
        if (!held_discard) a3_active = 0;
        ready_rise = cycle;
        rst_state = R_RUN;
        powerup = 0;
        h_record(HQ_ACCEPT, 1, 1);
      end else if (cycle > rst_end + DRAIN_WINDOW + 128 + 16) begin
        fail("the unit did not start accepting after the core reset");
      end
    end

    if (rst_state == R_RUN || rst_state == R_GRACE || rst_state == R_POST) begin
      if (rst_state == R_RUN && !tc_rsp_ready) fail("tc_rsp_ready low outside reset");
      if (rst_state == R_RUN) entry_step();
      if (rw_cmd_valid) on_command();
      reset_sequence_step();
      if (rst_state != R_POST) begin
        if (tl_wr_valid && tl_wr_ready) on_departure();
        check_drain();
      end
      if (tc_rsp_valid && tc_rsp_ready) begin
        if (rst_state == R_POST && cycle < rst_end + DRAIN_WINDOW) window_taken = int'(cycle - rst_end) + 1;
        else on_result();
      end
      if (pr_rsp_valid && pr_rsp_ready) on_page_response();
      if (ck_valid && ck_ready && !held_discard) on_beat();
      if (dma_wr_valid && dma_wr_ready && !held_discard) on_write();
      if (tc_req_valid && tc_req_ready) on_lookup();
      if (prq_second && !prq_cut && !pr_req_valid && rst_state != R_GRACE) fail("second page request beat not presented back to back");
      if (pr_req_valid && pr_req_ready) on_page_request();
      check_handshakes();
      if (tl_wr_ready && tc_req_ready) flow++;
      check_deadlines();
    end
  end

  // read-return bus

  logic [575:0] fab_stage1;
  logic [575:0] fab_stage2;
  int fab_edges;

  always @(posedge fab_clk) begin
    fab_edges++;
    if (fab_edges > 3) begin
      if (fab_rr_out[575] != fab_stage2[575]) fail($sformatf("fab_rr_out valid %0d, fab_rr_in two cycles earlier %0d", fab_rr_out[575], fab_stage2[575]));
      else if (fab_stage2[575] && fab_rr_out != fab_stage2) fail("fab_rr_out differs from fab_rr_in two fab_clk cycles earlier");
    end
    fab_stage2 = fab_stage1;
    fab_stage1 = fab_rr_in;
  end

  // register port

  bit rp_req_prev;
  bit rp_ack_prev;
  bit rp_busy;
  bit rp_acked;
  longint rp_t_req;
  logic [15:0] rp_addr;
  bit rp_we;
  logic [31:0] rp_wdata;
  logic [31:0] rp_rdata;
  int rp_reset_edges;
  int reg_reads;

  function automatic bit reg_value_ok(logic [15:0] addr, logic [31:0] value, longint a, longint b);
    int ch;
    int q;
    if (addr == 16'h0000) return value == 32'h5252_5501;
    if (addr == 16'h0001) begin
      if (value[7:1] != 0 || value[15:11] != 0 || value[31:25] != 0) return 0;
      return h_ok(HQ_ACCEPT, value[0], a, b, 0) && h_ok(HQ_OCC, value[10:8], a, b, 0) && h_ok(HQ_TOKENS, value[24:16], a, b, 1);
    end
    if (addr == 16'h0002) return 1;
    if (addr >= 16'h0008 && addr <= 16'h000F) return value[31:16] == 0 && cnt_ok(addr - 8, value[15:0], a, b);
    if (addr >= 16'h0010 && addr <= 16'h0013) return h_ok(HQ_DROPHDR + addr - 16'h10, value, a, b, 0);
    if (addr == 16'h0014) return value[31:9] == 0 && h_ok(HQ_DROPINFO, value, a, b, 0);
    if (addr >= 16'h0100 && addr <= 16'h017F) begin
      ch = addr - 16'h0100;
      if (ch >= nch) return value[0] == 0;
      return h_ok(HQ_CHANNEL + ch, value, a, b, 0);
    end
    if (addr >= 16'h1000 && addr <= 16'h13FF) begin
      q = addr - 16'h1000;
      ch = (q % 512) / 8;
      if (ch >= nch) return 1;
      return h_ok(HQ_CKPT + q, value, a, b, 0);
    end
    return value == 0;
  endfunction

  function automatic void reg_done();
    longint a;
    longint b;
    string note;
    a = rp_t_req - 6;
    b = cycle + 2;
    if (rst_start > rp_t_req && rst_start < cycle) begin
      if (rst_state == R_HELD) b = rst_start + 2;
      else if (cycle > rst_end + 20) a = rst_end - 2;
    end
    if (rp_we) begin
      if (rp_addr == 16'h0002 && pop_pending) drop_pop_done(1);
      return;
    end
    reg_reads++;
    if (!reg_value_ok(rp_addr, reg_rdata, a, b)) begin
      if (rp_addr >= 16'h0008 && rp_addr <= 16'h000F) $display("model counter %0d now %0d to %0d, %0d COMMITs presented", rp_addr - 8, cnt_lo[rp_addr - 8], cnt_hi[rp_addr - 8], commits_seen);
      note = "";
      if (rp_addr == 16'h0008 + C_TAG && window_taken > 0)
        note = $sformatf("; lookup results taken in the 26 cycles after a core reset are discarded, and the last one came in cycle %0d of that window", window_taken);
      if (rp_addr == 16'h0008 + C_RSP_DROPS && withheld_answers > 0)
        note = $sformatf("; the %0d responses to requests outstanding at the core reset are dropped silently", withheld_answers);
      fail($sformatf("register read of %h returned %h, not a value the register held between cycles %0d and %0d%s", rp_addr, reg_rdata, a, b, note));
    end
  endfunction

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      // a write cut by the reset may still take effect, so its window stays
      // open until the next request
      if (pop_pending) pop_loose = 1;
      rp_busy = 0;
      rp_acked = 0;
      rp_reset_edges++;
      if (rp_reset_edges > 3 && reg_ack) fail("reg_ack high during register-port reset");
      rp_req_prev = 0;
      rp_ack_prev = 0;
    end else begin
      if (trace && (reg_req != rp_req_prev || reg_ack != rp_ack_prev)) $display("%0d reg req %0d ack %0d addr %h we %0d rdata %h", cycle, reg_req, reg_ack, reg_addr, reg_we, reg_rdata);
      rp_reset_edges = 0;
      if (reg_req && !rp_req_prev) begin
        if (pop_loose && !pop_req_seen) drop_pop_done(0);
        if (reg_ack) fail("reg_ack already high when a new register request rose");
        rp_busy = 1;
        rp_acked = 0;
        rp_t_req = cycle;
        rp_addr = reg_addr;
        rp_we = reg_we;
        rp_wdata = reg_wdata;
      end
      if (reg_ack && !rp_ack_prev) begin
        if (!rp_busy || !reg_req) fail("reg_ack rose with no register request");
        else begin
          rp_acked = 1;
          rp_rdata = reg_rdata;
          reg_done();
        end
      end
      if (reg_ack && rp_acked && !rp_we && reg_rdata != rp_rdata) fail("reg_rdata changed while reg_ack was high");
      if (!reg_req && !reg_ack) rp_busy = 0;
      rp_req_prev = reg_req;
      rp_ack_prev = reg_ack;
    end
  end

  // queries for the testbench

  function automatic bit idle();
    check_deadlines();
    if (entry_q.size() != 0 || buf_q.size() != 0 || rewind_q.size() != 0 || prq_q.size() != 0 || prq_second) return 0;
    if (cmd_q.size() != 0 || unbound != 0) return 0;
    foreach (ab_cover[i]) if (ab_cover[i] == 0) return 0;
    for (int t = 0; t < 256; t++) if (tok_state[t] == T_ALLOC || tok_state[t] == T_WITHHELD) return 0;
    return rst_state == R_RUN;
  endfunction

  function automatic void final_check();
    if (!idle()) fail($sformatf("run ended with work outstanding: %0d writes awaiting lookup, %0d in the buffer, %0d REWINDs, %0d page requests and %0d awaiting a second beat, %0d commands",
      entry_q.size(), buf_q.size(), rewind_q.size(), prq_q.size(), prq_second, cmd_q.size()));
  endfunction

  function automatic longint counter_low(int i);
    return cnt_lo[i];
  endfunction

  initial begin
    trace = $test$plusargs("trace");
    for (int t = 0; t < 256; t++) begin
      tok_state[t] = T_FREE;
      tok_free_time[t] = -1000;
    end
    for (int ch = 0; ch < 128; ch++) ch_last_miss[ch] = -1;
    model_reset(1);
    rst_start = -1000;
  end

endmodule
