`timescale 1ns/1ps

module rru_tb;

  logic         core_clk = 0;
  logic         core_rst_n = 0;
  logic         fab_clk = 0;
  logic         reg_clk = 0;
  logic         reg_rst_n = 0;
  logic         dma_wr_valid = 0;
  logic         dma_wr_ready;
  logic [127:0] dma_wr_hdr = 0;
  logic [511:0] dma_wr_data = 0;
  logic [63:0]  dma_wr_be = 0;
  logic         ck_valid = 0;
  logic         ck_ready;
  logic [6:0]   ck_channel = 0;
  logic [3:0]   ck_epoch = 0;
  logic [2:0]   ck_field = 0;
  logic [31:0]  ck_value = 0;
  logic         rw_cmd_valid;
  logic [63:0]  rw_cmd;
  logic         tl_wr_valid;
  logic         tl_wr_ready = 0;
  logic [127:0] tl_wr_hdr;
  logic [511:0] tl_wr_data;
  logic [63:0]  tl_wr_be;
  logic         tc_req_valid;
  logic         tc_req_ready = 0;
  logic [95:0]  tc_req;
  logic         tc_rsp_valid = 0;
  logic         tc_rsp_ready;
  logic [127:0] tc_rsp = 0;
  logic         tc_drain_req = 0;
  logic         tc_drain_ack;
  logic         pr_req_valid;
  logic         pr_req_ready = 0;
  logic [63:0]  pr_req;
  logic         pr_rsp_valid = 0;
  logic         pr_rsp_ready;
  logic [31:0]  pr_rsp = 0;
  logic [575:0] fab_rr_in = 0;
  logic [575:0] fab_rr_out;
  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [15:0]  reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

  rru dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fab_clk      (fab_clk),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .dma_wr_valid (dma_wr_valid),
    .dma_wr_ready (dma_wr_ready),
    .dma_wr_hdr   (dma_wr_hdr),
    .dma_wr_data  (dma_wr_data),
    .dma_wr_be    (dma_wr_be),
    .ck_valid     (ck_valid),
    .ck_ready     (ck_ready),
    .ck_channel   (ck_channel),
    .ck_epoch     (ck_epoch),
    .ck_field     (ck_field),
    .ck_value     (ck_value),
    .rw_cmd_valid (rw_cmd_valid),
    .rw_cmd       (rw_cmd),
    .tl_wr_valid  (tl_wr_valid),
    .tl_wr_ready  (tl_wr_ready),
    .tl_wr_hdr    (tl_wr_hdr),
    .tl_wr_data   (tl_wr_data),
    .tl_wr_be     (tl_wr_be),
    .tc_req_valid (tc_req_valid),
    .tc_req_ready (tc_req_ready),
    .tc_req       (tc_req),
    .tc_rsp_valid (tc_rsp_valid),
    .tc_rsp_ready (tc_rsp_ready),
    .tc_rsp       (tc_rsp),
    .tc_drain_req (tc_drain_req),
    .tc_drain_ack (tc_drain_ack),
    .pr_req_valid (pr_req_valid),
    .pr_req_ready (pr_req_ready),
    .pr_req       (pr_req),
    .pr_rsp_valid (pr_rsp_valid),
    .pr_rsp_ready (pr_rsp_ready),
    .pr_rsp       (pr_rsp),
    .fab_rr_in    (fab_rr_in),
    .fab_rr_out   (fab_rr_out),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  rru_model model (.*);

  // clocks

  real core_period = 1.1765;
  string test = "workload";
  int seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #0.37;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.11;
    forever #0.5 fab_clk = ~fab_clk;
  end

  initial begin
    #2.9;
    forever #5.0 reg_clk = ~reg_clk;
  end

  longint cycle;
  always @(posedge core_clk) cycle++;

  // handshakes of the held beat and result are stamped with this count, which
  // never changes at a rising edge
  longint stamp;
  always @(negedge core_clk) stamp++;

  bit failed;

  function automatic void fatal(string msg);
    if (failed) return;
    failed = 1;
    $display("cycle %0d: %s", cycle, msg);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic logic [31:0] mix(int a, int b, int c);
    logic [31:0] x;
    x = 32'(a) * 32'h9E37_79B1 ^ 32'(b) * 32'h85EB_CA77 ^ 32'(c) * 32'hC2B2_AE3D ^ 32'h5bd1_e995;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  // stimulus settings

  bit traffic_on;
  bit arm_on = 1;
  bit open_on;
  bit random_pick;
  int size_mode;
  bit full_bursts;
  int pause_pct;
  int arm_delay_max;
  int open_gap = 3;
  int miss_per_10k;
  int force_miss_count;
  bit allow_miss = 1;
  int tl_stall_pct;
  bit tl_hold;
  int tc_stall_pct;
  int tc_lat_min = 2;
  int tc_lat_max = 10;
  int inject_tag_error;
  int pr_stall_pct;
  int host_delay_min = 30;
  int host_delay_max = 60;
  int host_fail_pct;
  bit host_hold;
  int host_fail_channel = -1;
  int host_fails [128];
  logic [31:0] host_inject [$];

  bit ch_active [128];
  int ch_limit [128];
  bit ch_hold [128];
  bit ch_manual_arm [128];
  bit ch_rearm_hold [128];
  int ch_stop_desc [128];

  // descriptor plan, fixed once chosen so that a reissue repeats it

  int size_tab [int];
  bit pause_tab [int];

  function automatic int desc_key(int ch, int k);
    return ch * 1048576 + k;
  endfunction

  function automatic int desc_size(int ch, int k);
    int key;
    int roll;
    key = desc_key(ch, k);
    if (!size_tab.exists(key)) begin
      roll = $urandom_range(0, 99);
      case (size_mode)
        1: size_tab[key] = 1;
        2: size_tab[key] = 8;
        3: size_tab[key] = roll < 40 ? 64 : roll < 55 ? 1 : roll < 75 ? 8 : $urandom_range(2, 40);
        4: size_tab[key] = 4;
        5: size_tab[key] = $urandom_range(1, 2);
        default: size_tab[key] = 64;
      endcase
    end
    return size_tab[key];
  endfunction

  function automatic bit desc_pause(int ch, int k);
    int key;
    key = desc_key(ch, k);
    if (!pause_tab.exists(key)) pause_tab[key] = $urandom_range(0, 99) < pause_pct;
    return pause_tab[key];
  endfunction

  function automatic logic [31:0] field_value(int ch, int k, int f);
    logic [31:0] x;
    if (f == 0) return {8'(ch), 24'(k)};
    x = mix(ch, k, f);
    if (f == 7) return {x[31:16], 16'(desc_size(ch, k))};

    // bit 12 is set in every opaque field so that a restore dropping a bit of
    // an undo entry shows in the next read of W
    return x | 32'h0000_1000;
  endfunction

  function automatic logic [51:0] page_of(int ch, int k, int i);
    logic [31:0] x;
    x = mix(ch, k, i + 1000);
    return {x[12:0], 7'(ch), 16'(k), 16'(i)};
  endfunction

  function automatic logic [19:0] pasid_of(int ch);
    logic [31:0] x;
    x = mix(ch, 7, 7);
    return x[19:0];
  endfunction

  function automatic logic [51:0] translate(logic [51:0] page);
    logic [31:0] x;
    logic [31:0] y;
    x = mix(int'(page[31:0]), int'(page[51:32]), 3);
    y = mix(int'(page[31:0]), 5, 11);
    return page ^ {x[19:0], y};
  endfunction

  bit unmapped [logic [51:0]];

  // DMA cluster

  typedef struct packed {
    logic [6:0]  channel;
    logic [3:0]  epoch;
    logic [2:0]  field;
    logic [31:0] value;
    logic [1:0]  kind;
    logic [15:0] gen;
    logic [19:0] desc;
  } beat_t;

  localparam logic [1:0] RAW = 0;
  localparam logic [1:0] NEXT_ARM = 1;
  localparam logic [1:0] OPENING = 2;
  localparam logic [1:0] IDLE_ARM = 3;

  bit ch_open [128];
  int ch_epoch [128];
  int ch_desc [128];
  int ch_index [128];
  bit ch_armed [128];
  bit ch_arm_queued [128];
  bit ch_can_arm [128];
  bit ch_waiting [128];
  bit ch_opening [128];
  longint ch_idle_since [128];
  longint ch_arm_after [128];
  longint ch_open_time [128];
  logic [15:0] ch_gen [128];
  int ch_rewinds [128];
  int ch_commits [128];
  int ch_resumes [128];
  int ch_aborts [128];
  int ch_failed [128];
  int ch_writes [128];
  logic [63:0] ch_last_rewind [128];
  int no_token_aborts;

  beat_t ck_q [$];
  bit ck_busy;
  bit ck_pause;
  bit ck_release;
  bit ck_held_out;
  longint ck_taken_at;
  logic [127:0] manual_q [$];
  bit dma_busy;
  bit accepting;
  int rr_next;
  longint dma_accepts;
  int miss_results;
  int miss_streak;
  int miss_streak_max;

  // a write and a beat held at their ports across a core reset
  bit port_write;
  bit port_beat;
  longint port_write_taken;
  longint port_beat_taken;

  function automatic bit needs_next(int ch, int k);
    return k + 1 < ch_limit[ch] && !desc_pause(ch, k);
  endfunction

  function automatic void queue_burst(int ch, int k, int epoch, logic [1:0] kind);
    beat_t b;
    int n;
    b.channel = ch;
    b.epoch = epoch;
    b.kind = kind;
    b.gen = ch_gen[ch];
    b.desc = k;
    b.field = 0;
    b.value = field_value(ch, k, 0);
    ck_q.push_back(b);

    // full bursts arm every field on even channels and only field 0 and the
    // count on odd ones, so that short arms queue behind long ones
    n = !full_bursts ? $urandom_range(0, 7) : ch % 2 == 0 ? 6 : 0;
    for (int j = 0; j < n; j++) begin
      b.field = full_bursts ? j + 1 : $urandom_range(1, 6);
      b.value = field_value(ch, k, b.field);
      ck_q.push_back(b);
    end
    b.field = 7;
    b.value = field_value(ch, k, 7);
    ck_q.push_back(b);
  endfunction

  function automatic void push_raw(int ch, int epoch, int field, logic [31:0] value);
    beat_t b;
    b.channel = ch;
    b.epoch = epoch;
    b.field = field;
    b.value = value;
    b.kind = RAW;
    b.gen = 0;
    b.desc = 0;
    ck_q.push_back(b);
  endfunction

  function automatic void cluster_reset();
    for (int ch = 0; ch < 128; ch++) begin
      ch_open[ch] = 0;
      ch_armed[ch] = 0;
      ch_arm_queued[ch] = 0;
      ch_can_arm[ch] = 0;
      ch_waiting[ch] = 0;
      ch_opening[ch] = 0;
      ch_gen[ch]++;
    end
    ck_q.delete();
    manual_q.delete();
    ck_busy = 0;
    dma_busy = 0;
    accepting = 0;
  endfunction

  function automatic void beat_taken(beat_t b);
    int ch;
    ch = b.channel;
    if (b.kind == RAW || b.field != 7 || b.gen != ch_gen[ch]) return;
    case (b.kind)
      NEXT_ARM: begin
        ch_armed[ch] = 1;
        ch_arm_queued[ch] = 0;
      end
      OPENING: begin
        ch_open[ch] = 1;
        ch_open_time[ch] = cycle;
        ch_opening[ch] = 0;
        ch_epoch[ch] = b.epoch;
        ch_desc[ch] = b.desc;
        ch_index[ch] = 0;
        ch_armed[ch] = 0;
        ch_can_arm[ch] = 0;
      end
      IDLE_ARM: begin
        ch_arm_queued[ch] = 0;
        ch_desc[ch] = b.desc;
        ch_index[ch] = 0;
        ch_armed[ch] = 0;
        ch_can_arm[ch] = 0;
      end
      default: ;
    endcase
  endfunction

  function automatic void command_seen(logic [63:0] c);
    int ch;
    ch = c[8:2];
    case (c[1:0])
      2'd0: begin
        ch_rewinds[ch]++;
        ch_last_rewind[ch] = c;
        ch_waiting[ch] = 1;
        ch_epoch[ch] = c[12:9];
        ch_desc[ch] = c[55:32];
        ch_index[ch] = 0;
        ch_armed[ch] = 0;
        ch_arm_queued[ch] = 0;
        ch_can_arm[ch] = 1;
        ch_gen[ch]++;
        // the beat held at the port stays queued until it is taken, since
        // valid cannot fall before the transfer; its old generation makes
        // beat_taken ignore it
        for (int j = ck_q.size() - 1; j >= 0; j--)
          if (ck_q[j].channel == ch && ck_q[j].kind != RAW && !(j == 0 && ck_busy && !port_beat)) ck_q.delete(j);
      end
      2'd1: begin
        ch_resumes[ch]++;
        ch_waiting[ch] = 0;
      end
      2'd2: begin
        ch_aborts[ch]++;
        if (c[23:21] == 4) no_token_aborts++;
        if (c[23:21] == 0) ch_failed[ch]++;
        if (c[23:21] == 0 || c[23:21] == 4) ch_waiting[ch] = 0;
        if (c[23:21] == 3) begin
          ch_open[ch] = 0;
          ch_waiting[ch] = 0;
        end
      end
      2'd3: begin
        ch_commits[ch]++;
        // a COMMIT between REWIND and its RESUME or ABORT was passed by the
        // REWIND, and the channel takes no action on it
        if (!ch_waiting[ch]) ch_can_arm[ch] = 1;
      end
    endcase
  endfunction

  function automatic bit eligible(int ch);
    int size;
    if (!ch_active[ch] || !ch_open[ch] || ch_waiting[ch] || ch_hold[ch]) return 0;
    if (cycle < ch_open_time[ch] + open_gap) return 0;
    if (ch_desc[ch] == ch_stop_desc[ch] && ch_index[ch] >= 1) return 0;
    size = desc_size(ch, ch_desc[ch]);
    if (ch_index[ch] >= size) return 0;
    if (ch_index[ch] == size - 1 && !ch_armed[ch] && needs_next(ch, ch_desc[ch])) return 0;
    return 1;
  endfunction

  function automatic logic [127:0] make_header(int ch, int k, int i, int epoch);
    logic [127:0] h;
    logic [31:0] x;
    x = mix(ch, k, i + 2000);
    h[11:0] = x[11:0];
    h[63:12] = page_of(ch, k, i);
    h[70:64] = ch;
    h[74:71] = epoch;
    h[94:75] = pasid_of(ch);
    h[95] = ch % 7 != 3;
    h[127:96] = $urandom;
    return h;
  endfunction

  function automatic void present_write(logic [127:0] h);
    logic [511:0] data;
    logic [63:0] be;
    for (int j = 0; j < 16; j++) data[j*32 +: 32] = $urandom;
    be = $urandom_range(0, 3) == 0 ? {$urandom, $urandom} : '1;
    dma_wr_valid <= 1;
    dma_wr_hdr <= h;
    dma_wr_data <= data;
    dma_wr_be <= be;
    dma_busy = 1;
  endfunction

  function automatic void issue(int ch, bit queued = 0);
    int k;
    int i;
    logic [51:0] page;
    k = ch_desc[ch];
    i = ch_index[ch];
    page = page_of(ch, k, i);
    if (force_miss_count > 0) begin
      unmapped[page] = 1;
      force_miss_count--;
    end else if ($urandom_range(0, 9999) < miss_per_10k) begin
      unmapped[page] = 1;
    end
    if (queued) manual_q.push_back(make_header(ch, k, i, ch_epoch[ch]));
    else present_write(make_header(ch, k, i, ch_epoch[ch]));
    ch_writes[ch]++;
    ch_index[ch]++;
    if (ch_index[ch] == desc_size(ch, k)) begin
      if (ch_armed[ch]) begin
        ch_desc[ch] = k + 1;
        ch_index[ch] = 0;
        ch_armed[ch] = 0;
      end else begin
        ch_idle_since[ch] = cycle;
      end
    end
  endfunction

  function automatic void plan_arms();
    int k;
    for (int ch = 0; ch < 128; ch++) begin
      if (!ch_active[ch]) continue;
      if (!ch_open[ch]) begin
        if (open_on && accepting && !ch_opening[ch]) begin
          ch_opening[ch] = 1;
          queue_burst(ch, ch_desc[ch], $urandom_range(0, 15), OPENING);
        end
        continue;
      end
      if (!arm_on || ch_manual_arm[ch] || ch_arm_queued[ch] || ch_armed[ch] || !ch_can_arm[ch]) continue;
      if (ch_waiting[ch] && ch_rearm_hold[ch]) continue;
      k = ch_desc[ch];
      if (ch_index[ch] < desc_size(ch, k)) begin
        if (!needs_next(ch, k)) continue;
        if (ch_arm_after[ch] == 0) ch_arm_after[ch] = cycle + $urandom_range(0, arm_delay_max);
        if (cycle < ch_arm_after[ch]) continue;
        ch_arm_after[ch] = 0;
        ch_arm_queued[ch] = 1;
        ch_can_arm[ch] = 0;
        queue_burst(ch, k + 1, ch_epoch[ch], NEXT_ARM);
      end else if (k + 1 < ch_limit[ch] && !ch_waiting[ch] && cycle - ch_idle_since[ch] > 60) begin
        ch_arm_queued[ch] = 1;
        ch_can_arm[ch] = 0;
        queue_burst(ch, k + 1, ch_epoch[ch], IDLE_ARM);
      end
    end
  endfunction

  always @(posedge core_clk) begin
    int pick;
    if (!core_rst_n) begin
      cluster_reset();
      dma_busy = port_write;
      ck_busy = port_beat;
      if (!port_write) dma_wr_valid <= 0;
      if (!port_beat) ck_valid <= 0;
    end else begin
      if (dma_wr_valid && dma_wr_ready) begin
        dma_busy = 0;
        dma_accepts++;
        if (port_write) port_write_taken = stamp;
        port_write = 0;
      end
      if (dma_wr_ready || ck_ready) accepting = 1;
      if (ck_valid && ck_ready) begin
        ck_busy = 0;
        if (ck_held_out) ck_taken_at = stamp;
        ck_held_out = 0;
        if (port_beat) port_beat_taken = stamp;
        else beat_taken(ck_q.pop_front());
        port_beat = 0;
      end
      if (rw_cmd_valid) command_seen(rw_cmd);
      plan_arms();

      if (!ck_busy && ck_q.size() > 0 && (!ck_pause || ck_release)) begin
        ck_held_out = ck_pause;
        ck_pause = 0;
        ck_busy = 1;
        ck_valid <= 1;
        ck_channel <= ck_q[0].channel;
        ck_epoch <= ck_q[0].epoch;
        ck_field <= ck_q[0].field;
        ck_value <= ck_q[0].value;
      end else if (!ck_busy) begin
        ck_valid <= 0;
      end

      if (!dma_busy) begin
        if (manual_q.size() > 0) begin
          present_write(manual_q.pop_front());
        end else if (traffic_on) begin
          pick = -1;
          if (random_pick) rr_next = $urandom_range(0, 127);
          for (int j = 0; j < 128; j++) begin
            if (eligible((rr_next + j) % 128)) begin
              pick = (rr_next + j) % 128;
              break;
            end
          end
          if (pick >= 0) begin
            issue(pick);
            rr_next = (pick + 1) % 128;
          end
        end
        if (!dma_busy) dma_wr_valid <= 0;
      end
    end
  end

  // translation cache

  logic [8:0] tcq_tag [$];
  logic [51:0] tcq_page [$];
  longint tcq_acc [$];
  longint tcq_due [$];
  bit tcq_inject [$];
  bit tc_busy;
  bit tc_bogus;
  longint tc_last_due;

  // the result for one page can be held back until a run releases it
  bit tc_holding;
  logic [51:0] tc_held_page;
  bit tc_held_seen;
  longint tc_asked_at;
  bit tc_release;
  bit tc_held_out;
  longint tc_taken_at;

  // or released so that it is taken in a given cycle after a core reset,
  // cycle 1 being the first with tc_rsp_ready high
  int tc_window_cycle;
  longint tc_window_start = -1;

  always @(posedge core_clk) begin
    logic [127:0] r;
    int lat;
    bit hit;
    bit release_now;
    if (!core_rst_n) tc_window_start = -1;
    else if (tc_rsp_ready && tc_window_start < 0) tc_window_start = stamp;
    release_now = tc_release || tc_window_cycle > 0 && tc_window_start >= 0 && stamp >= tc_window_start + tc_window_cycle - 2;
    if (tc_rsp_valid && tc_rsp_ready) begin
      tc_busy = 0;
      if (tc_held_out) tc_taken_at = stamp;
      tc_held_out = 0;
      if (!tc_bogus) begin
        if (tc_rsp[9]) miss_streak = 0;
        else begin
          miss_results++;
          miss_streak++;
          if (miss_streak > miss_streak_max) miss_streak_max = miss_streak;
        end
        void'(tcq_tag.pop_front());
        void'(tcq_page.pop_front());
        void'(tcq_acc.pop_front());
        void'(tcq_due.pop_front());
        void'(tcq_inject.pop_front());
      end else begin
        tcq_inject[0] = 0;
      end
      tc_bogus = 0;
    end else if (!tc_rsp_valid || !tc_busy) begin
      miss_streak = 0;
    end
    if (tc_req_valid && tc_req_ready) begin
      lat = $urandom_range(tc_lat_min, tc_lat_max);
      tcq_tag.push_back(tc_req[81:73]);
      tcq_page.push_back(tc_req[51:0]);
      tcq_acc.push_back(cycle);
      tc_last_due = (cycle + lat > tc_last_due + 1) ? cycle + lat : tc_last_due + 1;

      // a wrong-tag result takes the slot ahead of the real one
      if (inject_tag_error > 0 && tc_last_due + 1 <= cycle + 10) begin
        inject_tag_error--;
        tc_last_due++;
        tcq_inject.push_back(1);
      end else begin
        tcq_inject.push_back(0);
      end
      tcq_due.push_back(tc_last_due);
      if (tc_holding && tc_req[51:0] == tc_held_page) begin
        tc_held_seen = 1;
        tc_asked_at = stamp;
      end
    end
    if (!tc_busy && tcq_tag.size() > 0 && tcq_due[0] <= cycle + 1 + tcq_inject[0]
        && !(tc_holding && tcq_page[0] == tc_held_page && !tcq_inject[0] && !release_now)) begin
      if (tc_holding && tcq_page[0] == tc_held_page && !tcq_inject[0]) begin
        tc_holding = 0;
        tc_held_out = 1;
      end
      r[127:62] = {$urandom, $urandom, 2'(cycle)};
      if (tcq_inject[0]) begin
        tc_bogus = 1;
        r[61:0] = {translate(tcq_page[0]), 1'b1, tcq_tag[0] ^ 9'h0A5};
      end else begin
        hit = !(allow_miss && unmapped.exists(tcq_page[0]));
        r[61:10] = hit ? translate(tcq_page[0]) : 52'(mix(int'(cycle), 1, 2));
        r[9] = hit;
        r[8:0] = tcq_tag[0];
      end
      tc_busy = 1;
      tc_rsp_valid <= 1;
      tc_rsp <= r;
    end else if (!tc_busy) begin
      tc_rsp_valid <= 0;
    end
    tc_req_ready <= $urandom_range(0, 99) >= (inject_tag_error > 0 ? 50 : tc_stall_pct) && core_rst_n;
  end

  // transaction layer

  always @(posedge core_clk) begin
    tl_wr_ready <= !tl_hold && $urandom_range(0, 99) >= tl_stall_pct && core_rst_n;
  end

  // host: page requests and group responses

  logic [51:0] hp_page [$];
  logic [8:0] hp_group [$];
  logic [3:0] hp_code [$];
  longint hp_due [$];
  logic [51:0] pr_first_page;
  bit pr_second;
  bit host_busy;
  int host_pick;
  int host_requests;
  int host_last_token = -1;
  bit host_token_seen [256];

  // pr_req_ready set by a directed case, and the last beats taken
  int pr_ready_force = -1;
  longint pr_first_taken;
  longint pr_second_taken;
  logic [63:0] pr_second_beat;

  // one held response can be presented at a chosen edge
  bit host_release;
  int host_release_group;
  bit host_release_out;
  longint host_release_taken;

  always @(posedge core_clk) begin
    logic [31:0] r;
    int ch;
    if (pr_rsp_valid && pr_rsp_ready) begin
      host_busy = 0;
      if (host_release_out) host_release_taken = stamp;
      host_release_out = 0;
      if (host_pick >= 0) begin
        if (hp_code[host_pick] == 0) unmapped.delete(hp_page[host_pick]);
        hp_page.delete(host_pick);
        hp_group.delete(host_pick);
        hp_code.delete(host_pick);
        hp_due.delete(host_pick);
      end
    end
    if (pr_req_valid && pr_req_ready) begin
      if (!pr_req[62]) begin
        pr_first_page = pr_req[51:0];
        pr_first_taken = stamp;
        pr_second = 1;
      end else begin
        pr_second = 0;
        pr_second_taken = stamp;
        pr_second_beat = pr_req;
        host_requests++;
        host_last_token = pr_req[59:52];
        host_token_seen[pr_req[59:52]] = 1;
        hp_page.push_back(pr_first_page);
        hp_group.push_back(pr_req[60:52]);

        // the first two requests of the chosen channel fail at once, each with
        // another code
        ch = pr_req[27:21];
        if (ch == host_fail_channel && host_fails[ch] < 2) begin
          hp_code.push_back(4'(1 + (ch + host_fails[ch]) % 15));
          hp_due.push_back(cycle);
          host_fails[ch]++;
        end else begin
          hp_code.push_back($urandom_range(0, 99) < host_fail_pct ? 4'($urandom_range(1, 15)) : 4'd0);
          hp_due.push_back(cycle + $urandom_range(host_delay_min, host_delay_max));
        end
      end
    end

    if (!host_busy) begin
      host_pick = -1;
      if (host_inject.size() > 0) begin
        r = host_inject.pop_front();
        host_busy = 1;
      end else if (host_release) begin
        host_release = 0;
        for (int j = 0; j < hp_group.size(); j++) begin
          if (hp_group[j] == host_release_group) begin
            host_pick = j;
            break;
          end
        end
        if (host_pick >= 0) begin
          r = {$urandom_range(0, 524287), hp_code[host_pick], hp_group[host_pick]};
          host_busy = 1;
          host_release_out = 1;
        end
      end else if (!host_hold) begin
        for (int j = 0; j < hp_due.size(); j++) begin
          if (hp_due[j] <= cycle + 1) begin
            host_pick = j;
            break;
          end
        end
        if (host_pick >= 0) begin
          r = {$urandom_range(0, 524287), hp_code[host_pick], hp_group[host_pick]};
          host_busy = 1;

          // while a channel is chosen, a failure is followed by a response
          // with group bit 8 set and code 0, which is dropped
          if (host_fail_channel >= 0 && hp_code[host_pick] != 0)
            host_inject.push_back({19'($urandom_range(0, 524287)), 4'd0, 1'b1, hp_group[host_pick][7:0]});
        end
      end
      pr_rsp_valid <= host_busy;
      if (host_busy) pr_rsp <= r;
    end
    if (pr_ready_force >= 0) pr_req_ready <= pr_ready_force == 1;
    else pr_req_ready <= $urandom_range(0, 99) >= pr_stall_pct && core_rst_n;
  end

  // departures of each channel, and each channel's last command with the
  // departures seen up to it

  int ch_left [128];
  longint ch_left_at [128];
  logic [63:0] ch_last_cmd [128];
  longint ch_last_cmd_at [128];
  int ch_cmd_left [128];
  longint reset_abort_at;
  int watch_ch = -1;
  logic [63:0] watch_cmds [$];

  always @(posedge core_clk) begin
    int ch;
    if (tl_wr_valid && tl_wr_ready) begin
      ch_left[tl_wr_hdr[70:64]]++;
      ch_left_at[tl_wr_hdr[70:64]] = stamp;
    end
    if (rw_cmd_valid) begin
      ch = rw_cmd[8:2];
      ch_last_cmd[ch] = rw_cmd;
      ch_last_cmd_at[ch] = stamp;
      ch_cmd_left[ch] = ch_left[ch];
      if (rw_cmd[1:0] == 2 && rw_cmd[23:21] == 3) reset_abort_at = stamp;
      if (ch == watch_ch) watch_cmds.push_back(rw_cmd);
    end
  end

  // read-return bus

  int fab_edges;
  always @(posedge fab_clk) begin
    logic [575:0] beat;
    fab_edges++;
    for (int j = 0; j < 18; j++) beat[j*32 +: 32] = $urandom;
    if (fab_edges < 4) beat[575] = 0;
    fab_rr_in <= beat;
  end

  // register port

  // the tasks below wait on these samples, taken with the monitors, so that an
  // output behind a clock gate cannot be read after its update at the same edge
  logic reg_ack_sample;
  logic [31:0] reg_rdata_sample;
  logic drain_ack_sample;
  event reg_tick;
  event core_tick;

  always @(posedge reg_clk) begin
    reg_ack_sample = reg_ack;
    reg_rdata_sample = reg_rdata;
    ->reg_tick;
  end

  always @(posedge core_clk) begin
    drain_ack_sample = tc_drain_ack;
    ->core_tick;
  end

  bit reg_port_busy;

  task automatic reg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    while (reg_port_busy) @(reg_tick);
    reg_port_busy = 1;
    reg_handshake(we, addr, wdata, rdata);
    reg_port_busy = 0;
  endtask

  task automatic reg_handshake(input bit we, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int n;
    rdata = 0;
    @(reg_tick);
    if (!reg_rst_n) return;
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= wdata;
    reg_req <= 1;
    n = 0;
    do begin
      @(reg_tick);
      if (!reg_rst_n) begin
        reg_req <= 0;
        return;
      end
      if (++n > 600) fatal($sformatf("register access to %h was never acknowledged", addr));
    end while (!reg_ack_sample);
    rdata = reg_rdata_sample;
    reg_req <= 0;
    n = 0;
    do begin
      @(reg_tick);
      if (!reg_rst_n) return;
      if (++n > 600) fatal($sformatf("reg_ack for %h never fell", addr));
    end while (reg_ack_sample);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    reg_access(0, addr, 0, data);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, addr, data, unused);
  endtask

  task automatic read_counters();
    logic [31:0] v;
    for (int i = 0; i < 8; i++) reg_read(16'h0008 + 16'(i), v);
  endtask

  task automatic read_channel_state(int ch);
    logic [31:0] v;
    reg_read(16'h0100 + 16'(ch), v);
    for (int f = 0; f < 8; f++) reg_read(16'h1000 + 16'(ch * 8 + f), v);
    for (int f = 0; f < 8; f++) reg_read(16'h1200 + 16'(ch * 8 + f), v);
  endtask

  task automatic read_checkpoints(int first, int last);
    logic [31:0] v;
    for (int ch = first; ch <= last; ch++) begin
      for (int f = 0; f < 8; f++) reg_read(16'h1200 + 16'(ch * 8 + f), v);
      for (int f = 0; f < 8; f++) reg_read(16'h1000 + 16'(ch * 8 + f), v);
    end
  endtask

  task automatic read_random_register();
    logic [31:0] v;
    int roll;
    roll = $urandom_range(0, 9);
    case (roll)
      0: reg_read(16'h0001, v);
      1, 2: reg_read(16'h0008 + 16'($urandom_range(0, 7)), v);
      3: reg_read(16'h0010 + 16'($urandom_range(0, 4)), v);
      4, 5: reg_read(16'h0100 + 16'($urandom_range(0, 47)), v);
      6, 7: reg_read(16'h1000 + 16'($urandom_range(0, 1) * 512 + $urandom_range(0, 47) * 8 + $urandom_range(0, 7)), v);
      8: reg_read(16'h0000, v);
      default: reg_read(16'($urandom_range(16'h0015, 16'h00FF)), v);
    endcase
  endtask

  bit reader_on;
  initial begin
    forever begin
      @(reg_tick);
      while (reader_on && reg_rst_n) read_random_register();
    end
  end

  // helpers for the runs

  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_until_accepting();
    int n;
    n = 0;
    while (!accepting) begin
      @(posedge core_clk);
      if (++n > 2000) fatal("the unit never started accepting after reset");
    end
  endtask

  task automatic power_up();
    core_rst_n = 0;
    reg_rst_n = 0;
    #40.3;
    reg_rst_n = 1;
    #7.9;
    core_rst_n = 1;
    wait_until_accepting();
  endtask

  task automatic activate(int first, int last);
    for (int ch = first; ch <= last; ch++) ch_active[ch] = 1;
  endtask

  task automatic drain_handshake();
    int n;
    @(core_tick);
    tc_drain_req <= 1;
    n = 0;
    do begin
      @(core_tick);
      if (++n > 2000) fatal("tc_drain_ack never rose");
    end while (!drain_ack_sample);
    repeat ($urandom_range(0, 4)) @(core_tick);
    tc_drain_req <= 0;
    n = 0;
    do begin
      @(core_tick);
      if (++n > 10) fatal("tc_drain_ack did not fall after the request fell");
    end while (drain_ack_sample);
  endtask

  // the request falls again before the ack, which a held transaction layer keeps low
  task automatic drain_withdrawn(bit hold, int cycles);
    tl_hold = hold;
    wait_cycles(2);
    @(core_tick);
    tc_drain_req <= 1;
    repeat (cycles) @(core_tick);
    tc_drain_req <= 0;
    repeat (4) @(core_tick);
    tl_hold = 0;
    wait_cycles(4);
  endtask

  task automatic wait_rewind(int ch, int limit);
    int n;
    n = 0;
    while (!ch_waiting[ch]) begin
      @(posedge core_clk);
      if (++n > limit) fatal($sformatf("timed out waiting for the REWIND of channel %0d", ch));
    end
  endtask

  // directed cases

  task automatic issue_one(int ch);
    int n;
    int issued;
    issued = ch_writes[ch];
    ch_hold[ch] = 0;
    n = 0;
    while (ch_writes[ch] == issued) begin
      @(negedge core_clk);
      if (++n > 2000) fatal($sformatf("channel %0d issued no write", ch));
    end
    ch_hold[ch] = 1;
  endtask

  function automatic void push_arm_beat(int ch, int k, int field, logic [1:0] kind = NEXT_ARM);
    beat_t b;
    b.channel = ch;
    b.epoch = ch_epoch[ch];
    b.kind = kind;
    b.gen = ch_gen[ch];
    b.desc = k;
    b.field = field;
    b.value = field_value(ch, k, field);
    ck_q.push_back(b);
    ch_arm_queued[ch] = 1;
    ch_can_arm[ch] = 0;
  endfunction

  // the channel runs, has nothing armed and waits for the arm of its next
  // descriptor, which ch_manual_arm keeps back
  function automatic bit waits_for_arm(int ch);
    return ch_open[ch] && !ch_waiting[ch] && ch_can_arm[ch] && !ch_armed[ch] && !ch_arm_queued[ch]
        && needs_next(ch, ch_desc[ch]);
  endfunction

  task automatic hold_next_beat();
    int n;
    n = 0;
    while (ck_q.size() > 0 || ck_busy) begin
      @(negedge core_clk);
      if (++n > 500) fatal("the beats ahead of a held beat were not taken");
    end
    ck_pause = 1;
  endtask

  function automatic void hold_result(logic [51:0] page);
    unmapped[page] = 1;
    tc_held_page = page;
    tc_held_seen = 0;
    tc_holding = 1;
  endfunction

  // The held count beat and the held lookup result are presented so that the
  // result is taken lag cycles after the beat. The result still comes within
  // 10 cycles of its request for lags up to 5.
  task automatic line_up(int lag, string what);
    int n;
    n = 0;
    while (!tc_held_seen) begin
      @(negedge core_clk);
      if (++n > 1000) fatal($sformatf("%s: the held write was never looked up", what));
    end
    ck_taken_at = -1;
    tc_taken_at = -1;
    @(negedge core_clk);
    for (int step = 0; step <= lag; step++) begin
      ck_release = step == 0;
      tc_release = step == lag;
      @(negedge core_clk);
    end
    ck_release = 0;
    tc_release = 0;
    n = 0;
    while (ck_taken_at < 0 || tc_taken_at < 0) begin
      @(negedge core_clk);
      if (++n > 20) fatal($sformatf("%s: the held beat or result was not taken", what));
    end
    if (tc_taken_at - ck_taken_at != lag)
      fatal($sformatf("%s: result taken %0d cycles after the count beat, not %0d", what, tc_taken_at - ck_taken_at, lag));
    if (tc_taken_at - tc_asked_at > 10)
      fatal($sformatf("%s: held result taken %0d cycles after its request", what, tc_taken_at - tc_asked_at));
  endtask

  task automatic read_fields(int ch, bit working, output logic [31:0] value [8]);
    for (int f = 0; f < 8; f++) reg_read(16'h1000 + 16'(working) * 16'h0200 + 16'(ch * 8 + f), value[f]);
  endtask

  task automatic core_reset(int cycles);
    #0.29;
    core_rst_n = 0;
    wait_cycles(cycles);
    #0.41;
    core_rst_n = 1;
  endtask

  task automatic reg_reset(real ns);
    #1.3;
    reg_rst_n = 0;
    #(ns);
    reg_rst_n = 1;
  endtask

  task automatic quiesce();
    int quiet;
    int n;
    traffic_on = 0;
    reader_on = 0;
    tl_hold = 0;
    tl_stall_pct = 0;
    tc_stall_pct = 0;
    pr_stall_pct = 0;
    host_hold = 0;
    host_delay_min = 5;
    host_delay_max = 20;
    for (int ch = 0; ch < 128; ch++) begin
      ch_hold[ch] = 0;
      ch_rearm_hold[ch] = 0;
    end
    quiet = 0;
    n = 0;
    while (quiet < 50) begin
      @(posedge core_clk);
      quiet = (model.idle() && !dma_busy && ck_q.size() == 0 && !ck_busy && hp_due.size() == 0 && !host_busy) ? quiet + 1 : 0;
      if (++n > 20000) begin
        model.final_check();
        fatal("the unit did not go idle");
      end
    end
    arm_on = 0;
    wait_cycles(20);
    read_counters();
    model.final_check();
  endtask

  task automatic finish_run();
    logic [31:0] v;
    reg_read(16'h0001, v);
    wait_cycles(10);
    $display("%0d writes out, %0d REWINDs, %0d COMMITs, %0d RESUMEs, %0d ABORTs checked, %0d register reads",
      model.departures, model.rewinds_seen, model.commits_seen, model.resumes_seen, model.aborts_seen, model.reg_reads);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic print_rewind_figure();
    $display("%0d miss results, longest run of consecutive miss results %0d", miss_results, miss_streak_max);
    if (model.rewinds_seen == 0) fatal("no REWIND was seen");
    $display("FIGURE miss_to_rewind_cycles %0d", model.rewind_max);
    if (model.rewind_max > 8) fatal("miss to REWIND latency above 8 cycles");
  endtask

  // runs

  task automatic run_workload();
    longint start;
    longint accepted;
    real gbytes;
    activate(0, 47);
    power_up();
    open_on = 1;
    traffic_on = 1;
    wait_cycles(1500);
    reader_on = 1;
    start = dma_accepts;
    wait_cycles(5000);
    accepted = dma_accepts - start;
    gbytes = accepted * 64.0 / (5000.0 * core_period);
    $display("%0d writes accepted in 5000 cycles", accepted);
    $display("FIGURE write_gbytes_per_s %.2f", gbytes);
    if (gbytes < 54.0) fatal($sformatf("write rate %.2f GB/s is below 54.0", gbytes));
    quiesce();
    finish_run();
  endtask

  // The last write of a descriptor of channel ch hits and leaves amid the
  // REWINDs of 38 other channels, so its COMMIT waits for the command port.
  // Writes of the armed one-write descriptor and one beyond its count follow
  // gap cycles later, and the ABORT cause 2 of the second must come after the
  // COMMIT.
  task automatic abort_behind_commit(int ch, int lead, int gap);
    logic [31:0] field0;
    string what;
    int commit_at;
    int abort_at;
    int others;
    int k;
    int n;
    what = $sformatf("ABORT cause 2 of channel %0d behind its COMMIT, writes %0d and %0d cycles into the misses", ch, lead, lead + gap);
    for (int other = 0; other < 128; other++) ch_hold[other] = other != ch;
    ch_manual_arm[ch] = 1;
    n = 0;
    while (!(ch_open[ch] && !ch_waiting[ch] && !ch_armed[ch] && !ch_arm_queued[ch] && ch_can_arm[ch]
             && ch_index[ch] == desc_size(ch, ch_desc[ch]) - 1 && !dma_busy)) begin
      @(negedge core_clk);
      if (++n > 5000) fatal($sformatf("%s: the channel did not reach the last write of a descriptor", what));
    end
    ch_hold[ch] = 1;
    k = ch_desc[ch];
    field0 = field_value(ch, k + 1, 0);
    size_tab[desc_key(ch, k + 1)] = 1;
    pause_tab[desc_key(ch, k + 1)] = 1;
    push_arm_beat(ch, k + 1, 0);
    push_arm_beat(ch, k + 1, 7);
    n = 0;
    while (!ch_armed[ch]) begin
      @(negedge core_clk);
      if (++n > 200) fatal($sformatf("%s: the arm was not taken", what));
    end

    // the next write of each of 38 other channels misses
    others = 0;
    for (int other = 0; other < 48 && others < 38; other++) begin
      if (other == ch) continue;
      ch_hold[other] = 0;
      if (eligible(other)) begin
        unmapped[page_of(other, ch_desc[other], ch_index[other])] = 1;
        others++;
      end else begin
        ch_hold[other] = 1;
      end
    end
    if (others < 38) fatal($sformatf("%s: only %0d other channels ready to miss", what, others));
    watch_ch = ch;
    watch_cmds.delete();
    wait_cycles(lead);
    issue(ch, 1);
    wait_cycles(gap);
    issue(ch, 1);
    manual_q.push_back(make_header(ch, k + 1, 1, ch_epoch[ch]));
    wait_cycles(300);

    commit_at = -1;
    abort_at = -1;
    foreach (watch_cmds[i]) begin
      if (commit_at < 0 && watch_cmds[i][1:0] == 3 && watch_cmds[i][63:32] == field0) commit_at = i;
      if (abort_at < 0 && watch_cmds[i][1:0] == 2 && watch_cmds[i][23:21] == 2) abort_at = i;
    end
    watch_ch = -1;
    if (commit_at < 0) fatal($sformatf("%s: no COMMIT with field 0 %h", what, field0));
    if (abort_at < 0) fatal($sformatf("%s: no ABORT cause 2 for the write beyond the count", what));
    if (abort_at < commit_at) fatal($sformatf("%s: ABORT cause 2 presented before the older COMMIT; the COMMIT comes first", what));
    ch_manual_arm[ch] = 0;
    for (int other = 0; other < 128; other++) ch_hold[other] = 0;
  endtask

  // The last write of a descriptor of channel ch waits at tl_wr while the
  // write of the armed one-write descriptor and one beyond its count pass
  // their lookups. The result of the write beyond the count is held until lag
  // cycles after the waiting write leaves, so that its ABORT cause 2 is caused
  // while the COMMIT of that departure is still owed.
  task automatic abort_behind_owed_commit(int ch, int lag);
    logic [31:0] field0;
    string what;
    longint left_at;
    int commit_at;
    int abort_at;
    int left;
    int k;
    int n;
    what = $sformatf("ABORT cause 2 of channel %0d with its result taken %0d cycles after the departure that owes a COMMIT", ch, lag + 2);
    for (int other = 0; other < 128; other++) ch_hold[other] = other != ch;
    ch_manual_arm[ch] = 1;
    n = 0;
    while (!(ch_open[ch] && !ch_waiting[ch] && !ch_armed[ch] && !ch_arm_queued[ch] && ch_can_arm[ch]
             && ch_index[ch] == desc_size(ch, ch_desc[ch]) - 1 && !dma_busy)) begin
      @(negedge core_clk);
      if (++n > 5000) fatal($sformatf("%s: the channel did not reach the last write of a descriptor", what));
    end
    ch_hold[ch] = 1;
    k = ch_desc[ch];
    field0 = field_value(ch, k + 1, 0);
    size_tab[desc_key(ch, k + 1)] = 1;
    pause_tab[desc_key(ch, k + 1)] = 1;
    push_arm_beat(ch, k + 1, 0);
    push_arm_beat(ch, k + 1, 7);
    n = 0;
    while (!ch_armed[ch]) begin
      @(negedge core_clk);
      if (++n > 2000) fatal($sformatf("%s: the arm was not taken", what));
    end
    wait_cycles(40);

    tl_hold = 1;
    left = ch_left[ch];
    watch_ch = ch;
    watch_cmds.delete();
    hold_result(page_of(ch, k + 1, 1));
    issue(ch, 1);
    issue(ch, 1);
    manual_q.push_back(make_header(ch, k + 1, 1, ch_epoch[ch]));
    n = 0;
    while (!tc_held_seen) begin
      @(negedge core_clk);
      if (++n > 200) fatal($sformatf("%s: the write beyond the count was never looked up", what));
    end
    wait_cycles(12);

    // release the held write, then the held result
    tl_hold = 0;
    n = 0;
    while (ch_left[ch] == left) begin
      @(negedge core_clk);
      if (++n > 100) fatal($sformatf("%s: the last write of descriptor %0d did not leave", what, k));
    end
    left_at = ch_left_at[ch];
    repeat (lag) @(negedge core_clk);
    tc_taken_at = -1;
    tc_release = 1;
    @(negedge core_clk);
    tc_release = 0;
    wait_cycles(100);
    if (tc_taken_at < 0 || tc_taken_at - left_at != lag + 2)
      fatal($sformatf("%s: the held result was taken %0d cycles after the departure", what, tc_taken_at - left_at));

    commit_at = -1;
    abort_at = -1;
    foreach (watch_cmds[i]) begin
      if (commit_at < 0 && watch_cmds[i][1:0] == 3 && watch_cmds[i][63:32] == field0) commit_at = i;
      if (abort_at < 0 && watch_cmds[i][1:0] == 2 && watch_cmds[i][23:21] == 2) abort_at = i;
    end
    watch_ch = -1;
    if (commit_at < 0) fatal($sformatf("%s: no COMMIT with field 0 %h", what, field0));
    if (abort_at < 0) fatal($sformatf("%s: no ABORT cause 2 for the write beyond the count", what));
    if (abort_at < commit_at) fatal($sformatf("%s: ABORT cause 2 presented before the older COMMIT; the COMMIT comes first", what));
    ch_manual_arm[ch] = 0;
    for (int other = 0; other < 128; other++) ch_hold[other] = 0;
  endtask

  task automatic run_miss_burst();
    int n;
    activate(0, 47);
    tc_lat_min = 6;
    tc_lat_max = 6;
    host_delay_min = 30;
    host_delay_max = 90;
    power_up();
    open_on = 1;
    traffic_on = 1;
    wait_cycles(1200);
    for (int round = 0; round < 4; round++) begin
      force_miss_count = 40;
      wait_cycles(800);
    end
    if (miss_streak_max < 30) fatal($sformatf("longest run of consecutive miss results is only %0d", miss_streak_max));

    // misses while the transaction layer is held
    tc_lat_min = 2;
    tc_lat_max = 10;
    host_delay_max = 60;
    wait_cycles(400);
    for (int round = 0; round < 4; round++) begin
      force_miss_count = 1;
      tl_hold = 1;
      wait_cycles(round + 2);
      force_miss_count = 1;
      wait_cycles(48 - round);
      tl_hold = 0;
      wait_cycles(400);
    end

    // A page request of each channel in turn fails at once. Its miss comes
    // right after a burst of misses on the other channels, so that the ABORT
    // waits behind their restores while later responses arrive. The reissue
    // then runs alone to the same page and fails again with the next code.
    for (int ch = 0; ch < 48; ch++) begin
      n = 0;
      while (!eligible(ch)) begin
        @(posedge core_clk);
        if (++n > 2000) fatal($sformatf("channel %0d was not ready to write before its failed page request", ch));
      end
      ch_hold[ch] = 1;
      host_fail_channel = ch;
      force_miss_count = 16;
      n = 0;
      while (force_miss_count > 0) begin
        @(posedge core_clk);
        if (++n > 2000) fatal("the burst of misses ahead of a failed page request was not issued");
      end
      unmapped[page_of(ch, ch_desc[ch], ch_index[ch])] = 1;
      issue_one(ch);
      for (int expected = 1; expected <= 2; expected++) begin
        n = 0;
        while (ch_failed[ch] < expected) begin
          @(posedge core_clk);
          if (++n > 3000) fatal($sformatf("channel %0d had %0d ABORTs for failed page requests, expected %0d", ch, ch_failed[ch], expected));
        end
        for (int other = 0; other < 48; other++) ch_hold[other] = expected == 1 && other != ch;
      end
    end
    host_fail_channel = -1;
    print_rewind_figure();

    abort_behind_commit(44, 10, 15);
    for (int ch = 0; ch < 48; ch++) abort_behind_owed_commit(ch, ch % 4);
    quiesce();
    read_checkpoints(0, 47);
    finish_run();
  endtask

  // Two misses of channel ch each take the commit of a write held at tl_wr,
  // and a third miss follows while both writes are still held. Each REWIND
  // has bit 21, the third because writes whose commits earlier REWINDs took
  // have not left.
  task automatic misses_behind_held_commits(int ch);
    string what;
    int left;
    int k;
    int n;
    what = $sformatf("misses of channel %0d behind held writes whose commits REWINDs took", ch);
    for (int other = 0; other < 128; other++) ch_hold[other] = other != ch;
    ch_manual_arm[ch] = 1;
    n = 0;
    while (!(ch_open[ch] && !ch_waiting[ch] && !ch_armed[ch] && !ch_arm_queued[ch] && ch_can_arm[ch]
             && ch_index[ch] == desc_size(ch, ch_desc[ch]) - 1 && !dma_busy)) begin
      @(negedge core_clk);
      if (++n > 5000) fatal($sformatf("%s: the channel did not reach the last write of a descriptor", what));
    end
    ch_hold[ch] = 1;
    wait_cycles(40);
    k = ch_desc[ch];
    left = ch_left[ch];
    tl_hold = 1;
    for (int round = 1; round <= 3; round++) begin
      // the last write of a descriptor with the next one armed commits
      // when it leaves
      if (round < 3) begin
        size_tab[desc_key(ch, k + 1)] = 1;
        pause_tab[desc_key(ch, k + 1)] = 1;
        push_arm_beat(ch, k + 1, 0);
        push_arm_beat(ch, k + 1, 7);
        n = 0;
        while (!ch_armed[ch]) begin
          @(negedge core_clk);
          if (++n > 2000) fatal($sformatf("%s: the arm of descriptor %0d was not taken", what, k + 1));
        end
        issue_one(ch);
        k++;
      end
      unmapped[page_of(ch, k, 0)] = 1;
      issue_one(ch);
      wait_rewind(ch, 200);
      if (!ch_last_rewind[ch][21])
        fatal($sformatf("%s: REWIND %0d of the channel lacks bit 21 with the last write of descriptor %0d held at tl_wr", what, round, k - (round < 3)));
      n = 0;
      while (ch_waiting[ch]) begin
        @(negedge core_clk);
        if (++n > 2000) fatal($sformatf("%s: no RESUME after REWIND %0d", what, round));
      end
    end
    if (ch_left[ch] != left) fatal($sformatf("%s: a write left while tl_wr_ready was held low", what));
    tl_hold = 0;
    ch_manual_arm[ch] = 0;
    for (int other = 0; other < 128; other++) ch_hold[other] = 0;
  endtask

  task automatic run_rewind_mid();
    int k;
    int n;
    int a_epoch;
    logic [31:0] v;
    logic [31:0] w0;
    logic [31:0] w1;
    for (int ch = 3; ch <= 13; ch += 2) ch_active[ch] = 1;
    power_up();
    open_on = 1;
    traffic_on = 1;

    // miss mid-descriptor with the next descriptor armed
    n = 0;
    while (!(ch_open[3] && ch_desc[3] >= 1 && ch_armed[3] && ch_index[3] < 15)) begin
      @(posedge core_clk);
      if (++n > 20000) fatal("channel 3 never reached the middle of a descriptor with the next one armed");
    end
    k = ch_desc[3];
    unmapped[page_of(3, k, 20)] = 1;
    ch_rearm_hold[3] = 1;
    host_hold = 1;
    wait_rewind(3, 2000);
    wait_cycles(20);
    read_channel_state(3);
    reg_read(16'h1000 + 16'(3 * 8), v);
    if (v != field_value(3, k, 0)) fatal($sformatf("C field 0 of channel 3 is %h after the rewind, expected %h", v, field_value(3, k, 0)));
    reg_read(16'h1200 + 16'(3 * 8 + 7), v);
    if (v != field_value(3, k, 7)) fatal($sformatf("W field 7 of channel 3 is %h after the rewind, expected %h", v, field_value(3, k, 7)));
    ch_rearm_hold[3] = 0;
    host_hold = 0;

    // miss while the commit of the channel is pending
    n = 0;
    while (!(ch_open[5] && !ch_waiting[5] && ch_armed[5] && ch_index[5] < desc_size(5, ch_desc[5]) - 4)) begin
      @(posedge core_clk);
      if (++n > 20000) fatal("channel 5 never armed its next descriptor");
    end
    k = ch_desc[5];
    unmapped[page_of(5, k + 1, 0)] = 1;
    ch_stop_desc[5] = k + 1;
    n = 0;
    while (ch_index[5] != desc_size(5, k) - 1) begin
      @(posedge core_clk);
      if (++n > 20000) fatal("channel 5 never reached its last write");
      if (ch_index[5] >= desc_size(5, k) - 4) for (int ch = 3; ch <= 13; ch += 2) ch_hold[ch] = ch != 5;
    end
    tl_hold = 1;
    wait_rewind(5, 200);
    ch_stop_desc[5] = -1;
    for (int ch = 3; ch <= 13; ch += 2) ch_hold[ch] = 0;
    if (ch_desc[5] != k + 1) fatal($sformatf("REWIND of channel 5 rewound to descriptor %0d, expected %0d", ch_desc[5], k + 1));
    wait_cycles(40);
    tl_hold = 0;
    wait_cycles(300);

    // update burst cut off by a rewind; its fields must not reach another channel
    ch_manual_arm[7] = 1;
    ch_manual_arm[9] = 1;
    n = 0;
    while (!(ch_open[7] && !ch_waiting[7] && ch_index[7] > 4 && ch_index[7] < 40 && ch_open[9] && !ch_waiting[9] && ch_can_arm[9] && !ch_armed[9] && !ch_arm_queued[9] && ch_index[9] < 50)) begin
      @(posedge core_clk);
      if (++n > 20000) fatal("channels 7 and 9 never reached the cut-off burst case");
    end
    ch_hold[7] = 1;
    wait_cycles(2);
    k = ch_desc[7];
    a_epoch = ch_epoch[7];
    push_raw(7, a_epoch, 0, field_value(7, k + 1, 0));
    push_raw(7, a_epoch, 1, field_value(7, k + 1, 1));
    wait_cycles(10);
    unmapped[page_of(7, k, ch_index[7])] = 1;
    ch_hold[7] = 0;
    wait_rewind(7, 200);
    push_raw(7, a_epoch, 2, field_value(7, k + 1, 2));
    push_raw(7, a_epoch, 7, field_value(7, k + 1, 7));
    wait_cycles(10);
    begin
      beat_t b;
      b.channel = 9;
      b.epoch = ch_epoch[9];
      b.kind = NEXT_ARM;
      b.gen = ch_gen[9];
      b.desc = ch_desc[9] + 1;
      b.field = 2;
      b.value = field_value(9, ch_desc[9] + 1, 2);
      ck_q.push_back(b);
      b.field = 7;
      b.value = field_value(9, ch_desc[9] + 1, 7);
      ck_q.push_back(b);
      ch_arm_queued[9] = 1;
      ch_can_arm[9] = 0;
    end
    n = 0;
    while (!ch_armed[9]) begin
      @(posedge core_clk);
      if (++n > 200) fatal("the arm of channel 9 was never taken");
    end
    wait_cycles(10);
    reg_read(16'h1200 + 16'(9 * 8), w0);
    reg_read(16'h1200 + 16'(9 * 8 + 1), w1);
    if (w0 == field_value(7, k + 1, 0) || w1 == field_value(7, k + 1, 1)) fatal("channel 9 working checkpoint holds fields of the cut-off burst of channel 7");
    read_channel_state(9);
    read_channel_state(7);
    ch_manual_arm[7] = 0;
    ch_manual_arm[9] = 0;
    wait_cycles(300);

    // miss a few writes after a commit, so that the COMMIT and the REWIND meet
    for (int ch = 3; ch <= 13; ch += 2) ch_hold[ch] = ch != 11;
    for (int distance = 0; distance < 16; distance++) begin
      n = 0;
      while (!(ch_open[11] && !ch_waiting[11] && ch_armed[11] && ch_index[11] < desc_size(11, ch_desc[11]) - 2)) begin
        @(posedge core_clk);
        if (++n > 20000) fatal("channel 11 never armed its next descriptor");
      end
      unmapped[page_of(11, ch_desc[11] + 1, distance)] = 1;
      wait_rewind(11, 2000);
    end
    for (int ch = 3; ch <= 13; ch += 2) ch_hold[ch] = 0;
    wait_cycles(1000);

    activate(0, 47);
    for (int ch = 0; ch < 48; ch++) misses_behind_held_commits(ch);
    quiesce();
    finish_run();
  endtask

  // The channel ends a descriptor with nothing armed while its last writes are
  // held at tl_wr, and then arms the next one. Returns the writes held.
  task automatic arm_behind_held_writes(int ch, string what, int left, output int held);
    int k;
    int n;
    int issued;
    k = ch_desc[ch];
    issued = ch_writes[ch];
    pause_tab[desc_key(ch, k)] = 1;
    tl_hold = 1;
    ch_hold[ch] = 0;
    n = 0;
    while (ch_index[ch] < desc_size(ch, k) || dma_busy) begin
      @(negedge core_clk);
      if (++n > 2000) fatal($sformatf("%s: channel %0d did not issue the rest of descriptor %0d", what, ch, k));
    end
    ch_hold[ch] = 1;
    wait_cycles(20);
    held = ch_writes[ch] - issued;
    if (held == 0 || ch_left[ch] != left) fatal($sformatf("%s: no write of channel %0d is held at tl_wr", what, ch));
    queue_burst(ch, k + 1, ch_epoch[ch], IDLE_ARM);
    ch_arm_queued[ch] = 1;
    ch_can_arm[ch] = 0;
  endtask

  // a checkpoint armed with no current count becomes C, and its COMMIT is
  // presented, only after every earlier write of the channel has left
  task automatic commit_after_departures(int ch);
    logic [31:0] v;
    logic [31:0] field0;
    logic [63:0] c;
    string what;
    int commits;
    int issued;
    int held;
    int left;
    int k;
    int n;
    what = $sformatf("arm of channel %0d with no current count", ch);
    for (int other = 0; other < 128; other++) ch_hold[other] = other != ch;
    ch_manual_arm[ch] = 1;
    n = 0;
    while (!(ch_open[ch] && !ch_waiting[ch] && !ch_armed[ch] && !ch_arm_queued[ch] && ch_can_arm[ch]
             && ch_index[ch] < desc_size(ch, ch_desc[ch]))) begin
      @(negedge core_clk);
      if (++n > 5000) fatal($sformatf("%s: the channel never ran with nothing armed", what));
    end
    ch_hold[ch] = 1;

    // A count beat of a channel whose commit waits for a held write is itself
    // held, and would keep the arm below from the checkpoint port.
    arm_on = 0;
    n = 0;
    while (ck_q.size() > 0 || ck_busy) begin
      @(negedge core_clk);
      if (++n > 2000) fatal($sformatf("%s: the checkpoint port did not empty", what));
    end
    wait_cycles(40);

    // writes held while the arm is taken
    k = ch_desc[ch];
    field0 = field_value(ch, k + 1, 0);
    left = ch_left[ch];
    commits = ch_commits[ch];
    arm_behind_held_writes(ch, what, left, held);
    wait_cycles(60);
    if (ch_commits[ch] != commits)
      fatal($sformatf("%s: COMMIT with field 0 %h presented while %0d of its %0d earlier writes were still in the unit; the COMMIT must follow their departure",
        what, ch_last_cmd[ch][63:32], held - (ch_cmd_left[ch] - left), held));
    reg_read(16'h1000 + 16'(ch * 8), v);
    if (v != field_value(ch, k, 0))
      fatal($sformatf("%s: C field 0 reads %h while %0d earlier writes are still in the unit, expected %h of the last committed checkpoint", what, v, held, field_value(ch, k, 0)));
    tl_hold = 0;
    n = 0;
    while (ch_commits[ch] == commits) begin
      @(negedge core_clk);
      if (++n > 1000) fatal($sformatf("%s: no COMMIT after the earlier writes left", what));
    end
    c = ch_last_cmd[ch];
    if (c[63:32] != field0) fatal($sformatf("%s: COMMIT carries field 0 %h, expected %h", what, c[63:32], field0));
    if (ch_cmd_left[ch] - left < held)
      fatal($sformatf("%s: COMMIT presented after %0d of the %0d earlier writes had left", what, ch_cmd_left[ch] - left, held));

    // Twice the next descriptor ends with nothing armed and its writes leave,
    // which commits nothing, and an arm after that commits at once. The last
    // count beat at the checkpoint port is still the channel's own when the
    // writes leave. The second arm comes one cycle later after the departures
    // than the first, so the two arms fall on cycles of either parity.
    for (int round = 0; round < 2; round++) begin
      k = ch_desc[ch];
      field0 = field_value(ch, k + 1, 0);
      pause_tab[desc_key(ch, k)] = 1;
      left = ch_left[ch];
      issued = ch_writes[ch];
      commits = ch_commits[ch];
      ch_hold[ch] = 0;
      n = 0;
      while (ch_index[ch] < desc_size(ch, k) || dma_busy) begin
        @(negedge core_clk);
        if (++n > 2000) fatal($sformatf("%s: channel %0d did not issue the rest of descriptor %0d", what, ch, k));
      end
      ch_hold[ch] = 1;
      n = 0;
      while (ch_left[ch] - left < ch_writes[ch] - issued) begin
        @(negedge core_clk);
        if (++n > 500) fatal($sformatf("%s: the writes of descriptor %0d did not leave", what, k));
      end
      wait_cycles(30 + round);
      if (ch_commits[ch] != commits)
        fatal($sformatf("%s: COMMIT with field 0 %h after descriptor %0d ended with nothing armed; no checkpoint was armed", what, ch_last_cmd[ch][63:32], k));
      push_arm_beat(ch, k + 1, 0, IDLE_ARM);
      push_arm_beat(ch, k + 1, 7, IDLE_ARM);
      n = 0;
      while (ch_commits[ch] == commits) begin
        @(negedge core_clk);
        if (++n > 300) fatal($sformatf("%s: no COMMIT for the arm after every write of descriptor %0d had left", what, k));
      end
      if (ch_last_cmd[ch][63:32] != field0)
        fatal($sformatf("%s: COMMIT carries field 0 %h, expected %h", what, ch_last_cmd[ch][63:32], field0));
    end

    // a write of the new descriptor misses while the earlier writes are held,
    // so a REWIND without bit 21 must not name the new checkpoint
    k = ch_desc[ch];
    field0 = field_value(ch, k + 1, 0);
    pause_tab[desc_key(ch, k + 1)] = 1;
    left = ch_left[ch];
    arm_behind_held_writes(ch, what, left, held);
    n = 0;
    while (ch_arm_queued[ch] && n < 60) begin
      @(negedge core_clk);
      n++;
    end
    if (ch_arm_queued[ch]) tl_hold = 0;
    unmapped[page_of(ch, k + 1, 0)] = 1;
    issue_one(ch);
    wait_rewind(ch, 2000);
    c = ch_last_rewind[ch];
    if (!c[21] && c[63:32] == field0 && ch_cmd_left[ch] - left < held)
      fatal($sformatf("%s: REWIND without bit 21 names the new checkpoint (field 0 %h) while %0d of its %0d earlier writes were still in the unit",
        what, field0, held - (ch_cmd_left[ch] - left), held));
    tl_hold = 0;
    arm_on = 1;
    ch_manual_arm[ch] = 0;
    for (int other = 0; other < 128; other++) ch_hold[other] = 0;
  endtask

  task automatic run_short_desc();
    longint start;
    longint accepted;
    longint window;
    int n;
    int target;
    activate(0, 5);
    size_mode = 1;
    power_up();
    open_on = 1;
    traffic_on = 1;
    wait_cycles(1500);
    for (int ch = 0; ch <= 5; ch++) if (ch_commits[ch] < 5) fatal($sformatf("channel %0d committed only %0d one-write descriptors", ch, ch_commits[ch]));

    // descriptors of one or two writes with fast lookups, misses and a slow
    // transaction layer, so that a commit is often pending when its channel
    // misses while the arm of its next descriptor is still in flight
    size_mode = 5;
    full_bursts = 1;
    miss_per_10k = 2000;
    tc_lat_max = 3;
    tl_stall_pct = 50;
    host_delay_min = 5;
    host_delay_max = 20;
    wait_cycles(2500);
    full_bursts = 0;
    miss_per_10k = 0;
    tc_lat_max = 10;
    tl_stall_pct = 0;
    wait_cycles(200);
    read_checkpoints(0, 5);

    // 512-byte descriptors on every channel
    size_mode = 2;
    activate(6, 47);
    wait_cycles(1500);
    start = dma_accepts;
    window = 3000;
    wait_cycles(window);
    accepted = dma_accepts - start;
    $display("512-byte descriptors: %0d writes in %0d cycles, %.2f GB/s", accepted, window, accepted * 64.0 / (window * core_period));

    // last descriptor ends with nothing armed, then the channel arms again
    size_mode = 4;
    target = ch_desc[2] + 3;
    pause_tab[desc_key(2, target)] = 1;
    pause_tab[desc_key(2, target + 1)] = 0;
    pause_tab[desc_key(2, target + 2)] = 0;
    n = 0;
    while (ch_desc[2] <= target + 1) begin
      @(posedge core_clk);
      if (++n > 30000) fatal("channel 2 did not continue after its idle descriptor");
    end

    for (int ch = 0; ch < 48; ch++) commit_after_departures(ch);
    quiesce();
    finish_run();
  endtask

  task automatic run_protocol();
    logic [31:0] v;
    int e;
    int k;
    int n;
    int token;
    int k8;
    int k10;
    longint errors;
    logic [31:0] w8 [8];
    logic [31:0] w10 [8];
    activate(8, 15);
    ch_limit[12] = 1;
    ch_manual_arm[14] = 1;
    power_up();
    open_on = 1;
    traffic_on = 1;
    wait_cycles(600);

    // writes of closed channels and channels above the count
    manual_q.push_back(make_header(70, 0, 0, 0));
    manual_q.push_back(make_header(70, 0, 1, 0));
    manual_q.push_back(make_header(100, 0, 0, 3));
    manual_q.push_back(make_header(40, 0, 0, 1));
    manual_q.push_back(make_header(70, 0, 2, 0));
    manual_q.push_back(make_header(100, 0, 1, 3));
    manual_q.push_back(make_header(70, 0, 3, 0));
    manual_q.push_back(make_header(40, 0, 1, 1));
    manual_q.push_back(make_header(40, 0, 2, 1));
    wait_cycles(200);

    // closed-channel aborts of four channels every cycle must not hold back the
    // abort of the channel above them past the command deadline. The COMMIT of
    // an opening arm takes one command cycle, so that the stream keeps one
    // abort waiting when the other one arrives.
    for (int i = 0; i < 2400; i++) begin
      manual_q.push_back(make_header(120 + i % 4, 0, i, 0));
      if (i == 200) manual_q.push_back(make_header(124, 0, 0, 0));
    end
    wait_cycles(60);
    push_raw(30, 0, 0, 32'h1e00_0000);
    push_raw(30, 0, 7, 32'h0000_0040);
    n = 0;
    while (manual_q.size() > 0) begin
      @(posedge core_clk);
      if (++n > 5000) fatal("the closed-channel writes were not all accepted");
    end
    wait_cycles(100);

    // write with no current count
    n = 0;
    while (!(ch_open[12] && ch_index[12] >= desc_size(12, 0))) begin
      @(posedge core_clk);
      if (++n > 20000) fatal("channel 12 never finished its only descriptor");
    end
    wait_cycles(80);
    manual_q.push_back(make_header(12, 0, 77, ch_epoch[12]));
    wait_cycles(100);

    // arm while one is armed
    n = 0;
    while (!(ch_armed[13] && ch_index[13] < desc_size(13, ch_desc[13]) - 10)) begin
      @(posedge core_clk);
      if (++n > 20000) fatal("channel 13 never armed its next descriptor");
    end
    push_raw(13, ch_epoch[13], 4, 32'h1357_9bdf);
    push_raw(13, ch_epoch[13], 7, 32'h0000_0005);
    wait_cycles(60);
    read_channel_state(13);

    // arm of count 0
    push_raw(14, ch_epoch[14], 3, 32'hDEAD_0003);
    push_raw(14, ch_epoch[14], 7, 32'hABCD_0000);
    wait_cycles(20);
    ch_manual_arm[14] = 0;
    wait_cycles(100);

    // a count beat that arms nothing drops its burst, so the next burst stages
    // only its own fields and every field that it leaves out keeps W's value.
    // Channel 8 drops a field 5 with a count of 0 and then arms fields 2 and 7;
    // its count beat with a field 4 is then refused, since channel 8 is armed,
    // and channel 10 arms fields 2 and 7. The dropped fields 4 and 5 have bit
    // 12 clear, which every field 1 to 6 of the plan has set.
    ch_manual_arm[8] = 1;
    ch_manual_arm[10] = 1;
    n = 0;
    while (!(waits_for_arm(8) && waits_for_arm(10))) begin
      @(posedge core_clk);
      if (++n > 20000) fatal("channels 8 and 10 never waited for their next arms together");
    end
    for (int f = 0; f < 8; f++) begin
      reg_read(16'h1200 + 16'(8 * 8 + f), w8[f]);
      reg_read(16'h1200 + 16'(10 * 8 + f), w10[f]);
    end
    if (!(waits_for_arm(8) && waits_for_arm(10))) fatal("channels 8 and 10 stopped waiting for their arms while W was read");
    // the writes of both channels are held until W has been read again, so
    // that channel 8 stays armed for its refused count beat
    ch_hold[8] = 1;
    ch_hold[10] = 1;
    k8 = ch_desc[8];
    k10 = ch_desc[10];
    errors = model.cnt_lo[3];
    push_raw(8, ch_epoch[8], 5, 32'h0bad_0085);
    push_raw(8, ch_epoch[8], 7, 32'h0bad_0000);
    push_arm_beat(8, k8 + 1, 2);
    push_arm_beat(8, k8 + 1, 7);
    push_raw(8, ch_epoch[8], 4, 32'h0bad_0084);
    push_raw(8, ch_epoch[8], 7, 32'h0000_0005);
    push_arm_beat(10, k10 + 1, 2);
    push_arm_beat(10, k10 + 1, 7);
    n = 0;
    while (ch_arm_queued[8] || ch_arm_queued[10]) begin
      @(posedge core_clk);
      if (++n > 2000) fatal("the arms of channels 8 and 10 were not taken");
    end
    wait_cycles(10);
    if (model.cnt_lo[3] != errors + 2)
      fatal($sformatf("the count of 0 and the refused count of channel 8 made %0d protocol errors, expected 2", model.cnt_lo[3] - errors));
    for (int f = 0; f < 8; f++) begin
      reg_read(16'h1200 + 16'(8 * 8 + f), v);
      if (v !== (f == 2 || f == 7 ? field_value(8, k8 + 1, f) : w8[f]))
        fatal($sformatf("W field %0d of channel 8 is %h after an arm behind a count of 0, expected %h",
          f, v, f == 2 || f == 7 ? field_value(8, k8 + 1, f) : w8[f]));
      reg_read(16'h1200 + 16'(10 * 8 + f), v);
      if (v !== (f == 2 || f == 7 ? field_value(10, k10 + 1, f) : w10[f]))
        fatal($sformatf("W field %0d of channel 10 is %h after an arm behind a refused count, expected %h",
          f, v, f == 2 || f == 7 ? field_value(10, k10 + 1, f) : w10[f]));
    end
    ch_hold[8] = 0;
    ch_hold[10] = 0;
    ch_manual_arm[8] = 0;
    ch_manual_arm[10] = 0;
    wait_cycles(100);

    // stale epochs, a partial burst cut by another channel, a channel above the count
    e = ch_epoch[15];
    push_raw(15, e + 3, 1, 32'h0bad_0001);
    push_raw(15, e + 3, 7, 32'h0bad_0009);
    push_raw(10, ch_epoch[10], 2, 32'h0bad_0002);
    push_raw(11, ch_epoch[11], 2, 32'h0bad_0003);
    push_raw(11, ch_epoch[11] + 1, 4, 32'h0bad_0004);
    push_raw(90, 0, 1, 32'h0bad_0005);
    push_raw(90, 0, 7, 32'h0bad_0006);
    manual_q.push_back(make_header(15, ch_desc[15], 999, ch_epoch[15] + 5));
    manual_q.push_back(make_header(15, ch_desc[15], 998, ch_epoch[15] + 9));
    wait_cycles(100);

    // lookup results with the wrong tag
    inject_tag_error = 3;
    wait_cycles(200);
    if (inject_tag_error != 0) fatal("tag errors were not injected");

    // page responses that must be dropped
    unmapped[page_of(9, ch_desc[9], ch_index[9] + 2)] = 1;
    n = 0;
    while (host_requests == 0) begin
      @(posedge core_clk);
      if (++n > 5000) fatal("no page request was sent");
    end
    wait_cycles(200);
    token = (host_last_token + 128) % 256;
    host_inject.push_back({19'h5a5a5, 4'd0, 1'b0, 8'(token)});
    host_inject.push_back({19'h12345, 4'd0, 1'b1, 8'(token)});
    host_inject.push_back({19'h00001, 4'd3, 1'b1, 8'(host_last_token)});
    wait_cycles(100);

    // read-only and unmapped registers
    reg_write(16'h0000, 32'h1234_5678);
    reg_read(16'h0000, v);
    reg_write(16'h000A, 32'hFFFF_FFFF);
    reg_read(16'h000A, v);
    reg_write(16'h0005, 32'hFFFF_FFFF);
    reg_read(16'h0005, v);
    reg_read(16'h0003, v);
    reg_read(16'h00F0, v);
    reg_read(16'h0800, v);
    reg_read(16'h2000, v);
    reg_read(16'hFFFF, v);
    read_channel_state(14);
    read_channel_state(15);
    read_counters();
    quiesce();
    if (model.cnt_lo[2] < 9 || model.cnt_lo[3] < 4 || model.cnt_lo[4] < 3 || model.cnt_lo[5] < 3 || model.cnt_lo[6] < 4)
      fatal($sformatf("expected protocol cases did not all count: closed %0d protocol %0d drops %0d tags %0d stale %0d",
        model.cnt_lo[2], model.cnt_lo[3], model.cnt_lo[4], model.cnt_lo[5], model.cnt_lo[6]));
    finish_run();
  endtask

  // settle with every token free and no page request held by the host
  task automatic free_all_tokens();
    int quiet;
    int n;
    miss_per_10k = 0;
    force_miss_count = 0;
    unmapped.delete();
    host_hold = 0;
    quiet = 0;
    n = 0;
    while (quiet < 100) begin
      @(posedge core_clk);
      quiet = (hp_due.size() == 0 && !host_busy && model.free_tokens() == 256) ? quiet + 1 : 0;
      if (++n > 20000) fatal("page requests still outstanding before the directed core reset");
    end
  endtask

  // Rounds of misses on every channel with the host holding its responses,
  // each round after the first behind a core reset, until a miss finds no
  // token free. Every channel is running before its next write is made to
  // miss, so the misses of a round take tokens back to back.
  task automatic take_every_token(int token, string what);
    logic [31:0] status;
    int n;
    int seen;
    for (int t = 0; t < 256; t++) host_token_seen[t] = 0;
    no_token_aborts = 0;
    host_hold = 1;
    activate(0, model.nch - 1);
    for (int round = 0; round < 8 && no_token_aborts == 0; round++) begin
      if (round > 0) begin
        core_reset(20);
        unmapped.delete();
        wait_until_accepting();
      end
      n = 0;
      for (int ch = 0; ch < model.nch; ch++) begin
        while (!ch_open[ch]) begin
          @(posedge core_clk);
          if (++n > 3000) fatal($sformatf("channel %0d did not reopen after the core reset", ch));
        end
      end
      wait_cycles(20);
      for (int ch = 0; ch < model.nch; ch++) begin
        unmapped[page_of(ch, ch_desc[ch], 0)] = 1;
        unmapped[page_of(ch, ch_desc[ch], ch_index[ch])] = 1;
      end
      wait_cycles(700);
    end
    if (no_token_aborts == 0) fatal("no miss found every token taken");

    seen = 0;
    for (int t = 0; t < 256; t++) seen += host_token_seen[t];
    if (!host_token_seen[token])
      fatal($sformatf("%s: token %0d was not allocated again before a miss found no token free (%0d tokens allocated)", what, token, seen));
    if (seen != 256) fatal($sformatf("%s: %0d tokens allocated before a miss found none free, expected 256", what, seen));
    reg_read(16'h0001, status);
    host_hold = 0;
  endtask

  // The response to a held page request is presented so that it is taken at
  // the given rising edge of core_clk after core_rst_n falls, while
  // pr_rsp_ready is still high. It ends its request, so its token must be
  // allocated again.
  task automatic response_at_reset(int rise);
    int n;
    int requests;
    int group;
    longint fell_at;
    string what;

    free_all_tokens();
    host_hold = 1;
    requests = host_requests;
    force_miss_count = 1;
    n = 0;
    while (host_requests == requests) begin
      @(posedge core_clk);
      if (++n > 5000) fatal("no page request was sent");
    end
    group = host_last_token;
    what = $sformatf("group response for token %0d taken at rising edge %0d after core_rst_n fell", group, rise);
    wait_cycles(20);

    // the host presents the response at the edge before the one that takes it
    host_release_group = group;
    host_release_taken = -1;
    @(negedge core_clk);
    host_release = rise == 1;
    @(negedge core_clk);
    #0.1;
    core_rst_n = 0;
    fell_at = stamp;
    if (rise > 1) begin
      repeat (rise - 2) @(negedge core_clk);
      host_release = 1;
    end
    wait_cycles(20);
    if (host_release_taken < 0) fatal($sformatf("%s: the response was not taken", what));
    if (host_release_taken - fell_at + 1 != rise)
      fatal($sformatf("%s: the response was taken at edge %0d instead", what, host_release_taken - fell_at + 1));
    #0.41;
    core_rst_n = 1;
    $display("%s", what);
    wait_until_accepting();
    take_every_token(group, what);
  endtask

  // A count beat of one channel and a write of another are presented while
  // the core is in reset and held until taken. Each is taken in the cycle of
  // the last reset ABORT and has no effect: both channels stay closed, with no
  // command and no count, until the cluster opens them again.
  task automatic held_across_reset(int beat_ch, int write_ch);
    logic [31:0] v;
    logic [127:0] header;
    string wrong;
    bit active [128];
    int epoch;
    int k;
    int n;
    miss_per_10k = 0;
    host_hold = 0;
    active = ch_active;
    for (int ch = 0; ch < 128; ch++) ch_active[ch] = 0;
    epoch = ch_open[beat_ch] ? ch_epoch[beat_ch] : 12;
    header = make_header(write_ch, ch_desc[write_ch], ch_index[write_ch], ch_open[write_ch] ? ch_epoch[write_ch] : 5);
    wait_cycles(50);

    @(negedge core_clk);
    core_rst_n = 0;
    repeat (5) @(negedge core_clk);
    port_beat = 1;
    port_beat_taken = -1;
    ck_valid <= 1;
    ck_channel <= beat_ch;
    ck_epoch <= epoch;
    ck_field <= 7;
    ck_value <= {16'h5a17, 16'd3};
    port_write = 1;
    port_write_taken = -1;
    present_write(header);
    repeat (20) @(negedge core_clk);
    core_rst_n = 1;
    n = 0;
    while (port_beat || port_write) begin
      @(negedge core_clk);
      if (++n > 500) fatal("the beat and the write held across the core reset were never taken");
    end
    wait_cycles(60);

    wrong = "";
    if (port_beat_taken != reset_abort_at)
      wrong = {wrong, $sformatf(", count beat of channel %0d taken %0d cycles after the last reset ABORT", beat_ch, port_beat_taken - reset_abort_at)};
    if (ch_last_cmd_at[beat_ch] > reset_abort_at)
      wrong = {wrong, $sformatf(", command %h for channel %0d", ch_last_cmd[beat_ch], beat_ch)};
    if (port_write_taken != reset_abort_at)
      wrong = {wrong, $sformatf(", write of channel %0d taken %0d cycles after the last reset ABORT", write_ch, port_write_taken - reset_abort_at)};
    if (ch_last_cmd_at[write_ch] > reset_abort_at)
      wrong = {wrong, $sformatf(", command %h for channel %0d", ch_last_cmd[write_ch], write_ch)};
    if (wrong != "")
      fatal($sformatf("transfers held across the core reset%s; the transfer held at each port must be accepted and discarded in the cycle of the last reset ABORT, with no effect and no command",
        wrong));
    reg_read(16'h0100 + 16'(beat_ch), v);
    if (v[0]) fatal($sformatf("channel %0d reads open after its count beat held across the core reset was discarded", beat_ch));
    reg_read(16'h0100 + 16'(write_ch), v);
    if (v[0]) fatal($sformatf("channel %0d reads open after the core reset", write_ch));
    reg_read(16'h000A, v);
    if (v != 0) fatal($sformatf("CLOSED_ABORTS reads %0d after the write held across the core reset was discarded", v));
    reg_read(16'h000B, v);
    if (v != 0) fatal($sformatf("PROTOCOL_ERRORS reads %0d after the transfers held across the core reset were discarded", v));
    reg_read(16'h000E, v);
    if (v != 0) fatal($sformatf("STALE_UPDATES reads %0d after the transfers held across the core reset were discarded", v));

    // the beat's channel opens again with another epoch
    watch_ch = beat_ch;
    watch_cmds.delete();
    k = ch_desc[beat_ch];
    queue_burst(beat_ch, k, (epoch + 1) % 16, OPENING);
    ch_opening[beat_ch] = 1;
    ch_active[beat_ch] = 1;
    ch_active[write_ch] = 1;
    n = 0;
    while (!(watch_cmds.size() > 0 && ch_open[write_ch])) begin
      @(negedge core_clk);
      if (++n > 500) fatal($sformatf("channels %0d and %0d did not open after the core reset", beat_ch, write_ch));
    end
    if (watch_cmds[0][1:0] != 3 || watch_cmds[0][63:32] != field_value(beat_ch, k, 0))
      fatal($sformatf("channel %0d opened again with epoch %0d drew command %h, expected its COMMIT", beat_ch, (epoch + 1) % 16, watch_cmds[0]));
    watch_ch = -1;
    wait_cycles(300);
    for (int ch = 0; ch < 128; ch++) ch_active[ch] = active[ch];
  endtask

  // The page request of a miss of channel ch waits at pr_req until a core
  // reset. The host takes its first beat at the given edge after core_rst_n
  // falls, and its second beat at the next edge, or else only after the
  // reset. The request is outstanding from its second beat and its token is
  // withheld until the host answers, so a miss of channel other after the
  // reset takes another token, and the answer is dropped without a count.
  task automatic request_at_reset(int ch, int other, int first, bit second);
    logic [31:0] v;
    longint fell_at;
    string what;
    int token;
    int n;
    what = second ? $sformatf("page request of channel %0d with its beats taken at edges %0d and %0d after core_rst_n fell", ch, first, first + 1)
                  : $sformatf("page request of channel %0d with its first beat taken at edge %0d after core_rst_n fell", ch, first);
    free_all_tokens();
    host_hold = 1;
    pr_ready_force = 0;
    ch_hold[ch] = 1;
    ch_hold[other] = 1;
    n = 0;
    while (!(ch_open[ch] && !ch_waiting[ch])) begin
      @(negedge core_clk);
      if (++n > 2000) fatal($sformatf("%s: the channel is not running", what));
    end
    unmapped[page_of(ch, ch_desc[ch], ch_index[ch])] = 1;
    issue_one(ch);
    wait_rewind(ch, 200);
    token = ch_last_rewind[ch][20:13];
    n = 0;
    while (!pr_req_valid) begin
      @(negedge core_clk);
      if (++n > 100) fatal($sformatf("%s: the request was not presented", what));
    end

    // the ready before edge j is set at edge j - 1
    pr_first_taken = -1;
    pr_second_taken = -1;
    pr_ready_force = first == 1;
    @(negedge core_clk);
    #0.1;
    core_rst_n = 0;
    fell_at = stamp;
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      pr_ready_force = edge_number + 1 == first || second && edge_number == first;
      @(negedge core_clk);
    end
    pr_ready_force = -1;
    if (pr_first_taken - fell_at + 1 != first || second && pr_second_taken - fell_at + 1 != first + 1 || !second && pr_second_taken >= 0)
      fatal($sformatf("%s: the host took its beats at edges %0d and %0d instead", what, pr_first_taken - fell_at + 1, pr_second_taken < 0 ? -1 : pr_second_taken - fell_at + 1));
    wait_cycles(20);
    #0.41;
    core_rst_n = 1;
    wait_until_accepting();

    if (!second) begin
      n = 0;
      while (pr_second_taken < 0) begin
        @(negedge core_clk);
        if (++n > 1000) fatal($sformatf("%s: the request was never completed with its second beat; a request whose first beat has been taken must be completed after the reset", what));
      end
      if (pr_second_beat[27:21] != ch || pr_second_beat[60:52] != token)
        fatal($sformatf("%s: the beat taken after the reset is %h, expected the second beat of the request with group %0d", what, pr_second_beat, token));
    end

    // a miss after the reset takes another token
    n = 0;
    while (!(ch_open[other] && !ch_waiting[other])) begin
      @(negedge core_clk);
      if (++n > 2000) fatal($sformatf("%s: channel %0d did not open after the reset", what, other));
    end
    unmapped[page_of(other, ch_desc[other], ch_index[other])] = 1;
    issue_one(other);
    wait_rewind(other, 200);
    if (ch_last_rewind[other][20:13] == token)
      fatal($sformatf("%s: the REWIND of channel %0d carries token %0d while the host still holds that request; its token is withheld until the host answers", what, other, token));

    // the answer is dropped silently
    host_hold = 0;
    n = 0;
    while (hp_due.size() > 0 || host_busy) begin
      @(negedge core_clk);
      if (++n > 2000) fatal($sformatf("%s: the host did not answer", what));
    end
    wait_cycles(30);
    reg_read(16'h000C, v);
    if (v != 0) fatal($sformatf("%s: RSP_DROPS reads %0d after the answer to it; that answer is dropped silently", what, v));
    ch_hold[ch] = 0;
    ch_hold[other] = 0;
  endtask

  // A lookup result held across a core reset is taken in the last cycle of
  // the window after it, and must be discarded.
  task automatic result_in_window();
    logic [127:0] header;
    logic [51:0] page;
    logic [31:0] v;
    int ch;
    int n;
    for (int other = 0; other < 128; other++) ch_hold[other] = 1;
    wait_cycles(40);
    ch = 0;
    while (ch < 48 && !ch_open[ch]) ch++;
    if (ch == 48) fatal("no channel open for the lookup held across the core reset");
    page = page_of(ch, ch_desc[ch], 60000);
    header = make_header(ch, ch_desc[ch], 0, ch_epoch[ch]);
    header[63:12] = page;
    hold_result(page);
    manual_q.push_back(header);
    n = 0;
    while (!tc_held_seen) begin
      @(negedge core_clk);
      if (++n > 500) fatal("the write for the lookup held across the core reset was never looked up");
    end
    tc_taken_at = -1;
    #0.29;
    core_rst_n = 0;
    @(posedge core_clk);
    tc_window_cycle = 26;
    wait_cycles(20);
    #0.41;
    core_rst_n = 1;
    wait_until_accepting();
    tc_window_cycle = 0;
    if (tc_taken_at < 0 || tc_taken_at - tc_window_start + 1 != 26)
      fatal($sformatf("the lookup result held across the core reset was taken in cycle %0d after it, not in cycle 26", tc_taken_at - tc_window_start + 1));
    reg_read(16'h000D, v);
    if (v != 0) fatal($sformatf("TAG_ERRORS reads %0d after a lookup result taken in cycle 26 after the core reset; results are discarded for 26 cycles", v));
    for (int other = 0; other < 128; other++) ch_hold[other] = 0;
  endtask

  task automatic run_core_reset();
    logic [31:0] v;
    activate(0, 47);
    size_mode = 3;
    miss_per_10k = 60;
    host_delay_min = 150;
    host_delay_max = 300;
    tl_stall_pct = 10;
    tc_stall_pct = 5;
    power_up();
    open_on = 1;
    traffic_on = 1;
    wait_cycles(2300);
    force_miss_count = 3;
    wait_cycles(200);
    if (hp_due.size() == 0) fatal("no page request outstanding before the core reset");

    // reset in mid-traffic with a register read arriving during it
    fork
      core_reset(60);
      begin
        #3.1;
        reg_read(16'h0009, v);
      end
    join
    // the read can end after the ports have reopened, so the write goes to a
    // channel that the cluster never opens
    manual_q.push_back(make_header(100, 0, 0, 0));
    wait_until_accepting();
    wait_cycles(1500);
    reg_read(16'h0001, v);
    read_counters();

    for (int rise = 1; rise <= 3; rise++) response_at_reset(rise);
    host_hold = 0;
    held_across_reset(41, 37);
    quiesce();
    finish_run();
  endtask

  task automatic run_reg_reset();
    logic [31:0] v;
    int n;
    int requests;
    activate(0, 47);
    miss_per_10k = 50;
    host_delay_min = 40;
    host_delay_max = 100;
    tl_stall_pct = 10;
    power_up();
    open_on = 1;
    traffic_on = 1;
    wait_cycles(1500);

    // register-port reset alone with a read in flight
    fork
      reg_read(16'h0009, v);
      begin
        @(posedge reg_req);
        #12.2;
        reg_reset(35.0);
      end
    join
    reg_read(16'h0009, v);
    reg_read(16'h0000, v);
    if (v != 32'h5252_5501) fatal($sformatf("ID read %h after the register-port reset", v));
    reader_on = 1;
    wait_cycles(1500);
    reader_on = 0;

    // register-port reset, then core reset, with a page request outstanding
    miss_per_10k = 0;
    host_hold = 1;
    requests = host_requests;
    force_miss_count = 1;
    n = 0;
    while (host_requests == requests) begin
      @(posedge core_clk);
      if (++n > 5000) fatal("no page request was sent");
    end
    wait_cycles(20);
    reg_reset(45.0);
    #100;
    core_reset(50);
    wait_until_accepting();
    wait_cycles(500);
    host_hold = 0;
    wait_cycles(200);
    requests = host_requests;
    force_miss_count = 2;
    n = 0;
    while (host_requests < requests + 2) begin
      @(posedge core_clk);
      if (++n > 5000) fatal("no page request after the resets");
    end
    wait_cycles(500);

    request_at_reset(21, 30, 2, 1);
    quiesce();
    finish_run();
  endtask

  task automatic run_drop_regs();
    logic [31:0] v;
    activate(0, 47);
    host_delay_min = 20;
    host_delay_max = 40;
    power_up();
    open_on = 1;
    traffic_on = 1;
    wait_cycles(1200);
    for (int round = 0; round < 10; round++) begin
      force_miss_count = round == 4 ? 3 : 1;
      wait_cycles(100);
      reg_read(16'h0001, v);
      reg_read(16'h0014, v);
      for (int k = 0; k < 4; k++) reg_read(16'h0010 + 16'(k), v);
      reg_read(16'h0100 + 16'($urandom_range(0, 47)), v);
      reg_read(16'h1000 + 16'($urandom_range(0, 1023)), v);
      if (round % 3 == 2) begin
        reg_write(16'h0002, 0);
        reg_read(16'h0014, v);
      end
    end

    // misses while a DROP_POP write is in flight
    for (int round = 0; round < 6; round++) begin
      fork
        reg_write(16'h0002, 0);
        begin
          wait_cycles(round * 8);
          force_miss_count = 2;
        end
      join
      reg_read(16'h0001, v);
      reg_read(16'h0014, v);
      reg_read(16'h0010, v);
    end
    for (int k = 0; k < 5; k++) begin
      reg_write(16'h0002, 32'hFFFF_FFFF);
      reg_read(16'h0001, v);
      reg_read(16'h0014, v);
      reg_read(16'h0010, v);
    end
    quiesce();
    finish_run();
  endtask

  task automatic run_first_miss();
    int n;
    for (int ch = 0; ch < 8; ch++) unmapped[page_of(ch, 0, 0)] = 1;
    for (int ch = 8; ch < 12; ch++) unmapped[page_of(ch, 0, 3)] = 1;
    activate(0, 15);
    host_hold = 1;
    power_up();
    open_on = 1;
    traffic_on = 1;
    wait_rewind(0, 2000);
    wait_cycles(30);
    read_channel_state(0);
    read_channel_state(8);
    host_hold = 0;
    wait_cycles(2000);
    for (int ch = 0; ch < 12; ch++) if (ch_rewinds[ch] == 0) fatal($sformatf("channel %0d saw no REWIND", ch));

    // first writes exactly three cycles after the opening arm must enter
    for (int ch = 0; ch < 16; ch++) ch_hold[ch] = 1;
    open_gap = 2;
    activate(20, 27);
    wait_cycles(300);

    // the same, each opening burst right behind an arm of a channel that commits often
    size_mode = 1;
    for (int ch = 0; ch < 6; ch++) ch_hold[ch] = 0;
    wait_cycles(300);
    for (int ch = 30; ch < 42; ch++) begin
      n = 0;
      while (!(ck_q.size() > 0 && ck_q[ck_q.size() - 1].field == 7 && ck_q[ck_q.size() - 1].kind != OPENING)) begin
        @(posedge core_clk);
        if (++n > 2000) fatal("no arm to follow with an opening");
      end
      size_tab[desc_key(ch, ch_desc[ch])] = 64;
      quick_open(ch);
      for (int other = 0; other < 30; other++) ch_hold[other] = 1;
      wait_cycles(20);
      for (int other = 0; other < 6; other++) ch_hold[other] = 0;
      for (int other = 20; other < 28; other++) ch_hold[other] = 0;
      wait_cycles(10);
    end
    for (int ch = 0; ch < 16; ch++) ch_hold[ch] = 0;
    wait_cycles(700);

    for (int first = 1; first <= 3; first++) request_at_reset(5, 9, first, 0);
    quiesce();
    finish_run();
  endtask

  // opening burst of field 0 and the count field alone
  function automatic void quick_open(int ch);
    beat_t b;
    b.channel = ch;
    b.epoch = $urandom_range(0, 15);
    b.kind = OPENING;
    b.gen = ch_gen[ch];
    b.desc = ch_desc[ch];
    b.field = 0;
    b.value = field_value(ch, ch_desc[ch], 0);
    ck_q.push_back(b);
    b.field = 7;
    b.value = field_value(ch, ch_desc[ch], 7);
    ck_q.push_back(b);
    ch_opening[ch] = 1;
    ch_active[ch] = 1;
  endfunction

  task automatic run_drain();
    activate(0, 47);
    miss_per_10k = 30;
    tl_stall_pct = 30;
    host_delay_min = 30;
    host_delay_max = 80;
    power_up();
    open_on = 1;
    traffic_on = 1;
    wait_cycles(800);
    for (int round = 0; round < 16; round++) begin
      wait_cycles($urandom_range(50, 250));
      if (round % 5 == 3) begin
        drain_withdrawn(round != 8, round == 8 ? 1 : $urandom_range(2, 8));
      end else if (round % 3 == 1) begin
        tl_hold = 1;
        fork
          begin
            wait_cycles($urandom_range(5, 30));
            tl_hold = 0;
          end
          drain_handshake();
        join
      end else begin
        drain_handshake();
      end
    end

    result_in_window();
    quiesce();
    finish_run();
  endtask

  task automatic run_random();
    logic [31:0] v;
    for (int ch = 0; ch < 48; ch++) ch_active[ch] = $urandom_range(0, 3) != 0;
    size_mode = 3;
    pause_pct = 5;
    arm_delay_max = 40;
    random_pick = 1;
    miss_per_10k = 100;
    host_fail_pct = 10;
    host_delay_min = 30;
    host_delay_max = 200;
    tl_stall_pct = 20;
    tc_stall_pct = 10;
    pr_stall_pct = 20;
    power_up();
    open_on = 1;
    traffic_on = 1;
    reader_on = 1;
    wait_cycles(3000);
    for (int round = 0; round < 4; round++) begin
      wait_cycles($urandom_range(100, 400));
      drain_handshake();
    end
    reader_on = 0;
    fork
      core_reset($urandom_range(30, 80));
      begin
        #5.3;
        reg_read(16'h0001, v);
      end
    join
    wait_until_accepting();
    reader_on = 1;
    wait_cycles(3000);
    reader_on = 0;
    wait_cycles(5);
    fork
      reg_read(16'h0008, v);
      begin
        @(posedge reg_req);
        #21.7;
        reg_reset(40.0);
      end
    join
    reader_on = 1;
    tl_stall_pct = 50;
    wait_cycles(2500);
    quiesce();
    finish_run();
  endtask

  // count beat taken in the cycle that a miss of its channel is decided
  task automatic cut_burst(int ch);
    logic [31:0] stale_start;
    logic [31:0] stale_end;
    logic [31:0] state;
    logic [31:0] working [8];
    logic [31:0] committed [8];
    int k;
    int epoch;
    ch_manual_arm[ch] = 1;
    issue_one(ch);
    issue_one(ch);
    wait_cycles(30);
    reg_read(16'h000E, stale_start);
    k = ch_desc[ch];
    epoch = ch_epoch[ch];
    push_raw(ch, epoch, 0, 32'hC0DE_0000);
    push_raw(ch, epoch, 3, 32'hC0DE_0003);
    hold_next_beat();
    push_raw(ch, epoch, 7, 32'hC0DE_0005);
    hold_result(page_of(ch, k, ch_index[ch]));
    host_hold = 1;
    issue_one(ch);
    line_up(0, "cut-off burst");
    wait_rewind(ch, 200);
    wait_cycles(60);
    reg_read(16'h000E, stale_end);
    if (16'(stale_end - stale_start) != 1)
      fatal($sformatf("STALE_UPDATES rose by %0d across the cut-off count beat of channel %0d, expected 1", 16'(stale_end - stale_start), ch));
    read_fields(ch, 1, working);
    read_fields(ch, 0, committed);
    for (int f = 0; f < 8; f++) begin
      if (working[f][31:16] == 16'hC0DE) fatal($sformatf("W field %0d of channel %0d holds %h from the cut-off burst", f, ch, working[f]));
      if (working[f] != committed[f]) fatal($sformatf("W field %0d of channel %0d is %h after its rewind, C holds %h", f, ch, working[f], committed[f]));
    end
    reg_read(16'h0100 + 16'(ch), state);
    if (state[6] || state[23:8] != committed[7][15:0])
      fatal($sformatf("channel %0d state %h after its rewind, expected nothing armed and count %0d", ch, state, committed[7][15:0]));
    host_hold = 0;
    ch_manual_arm[ch] = 0;
  endtask

  // an arm of channel y reaching W while channel x rewinds from W, the result
  // of the miss taken lag cycles after the count beat
  task automatic arm_against_rewind(int x, int y, int lag);
    logic [31:0] x_working [8];
    logic [31:0] y_working [8];
    logic [31:0] value [8];
    string what;
    int k;
    int n;
    what = $sformatf("arm of channel %0d against the rewind of channel %0d", y, x);
    n = 0;
    while (!(ch_open[x] && ch_armed[x] && ch_desc[x] == 0 && ch_open[y] && ch_can_arm[y])) begin
      @(negedge core_clk);
      if (++n > 3000) fatal($sformatf("%s: the channels did not open and arm", what));
    end
    issue_one(y);
    issue_one(y);
    wait_cycles(20);
    read_fields(x, 1, x_working);
    read_fields(y, 1, y_working);

    // x commits its first descriptor, held at the transaction layer, and its
    // next write misses
    tl_hold = 1;
    host_hold = 1;
    ch_rearm_hold[x] = 1;
    k = ch_desc[y] + 1;
    push_arm_beat(y, k, 3);
    hold_next_beat();
    push_arm_beat(y, k, 7);
    hold_result(page_of(x, 1, 0));
    issue_one(x);
    issue_one(x);
    line_up(lag, what);
    wait_rewind(x, 200);
    if (!ch_last_rewind[x][21]) fatal($sformatf("%s: REWIND lacks bit 21 with the commit of channel %0d pending", what, x));
    wait_cycles(60);
    read_fields(x, 0, value);
    for (int f = 0; f < 8; f++) if (value[f] != x_working[f]) fatal($sformatf("%s: C field %0d of channel %0d is %h, expected %h", what, f, x, value[f], x_working[f]));
    read_fields(x, 1, value);
    for (int f = 0; f < 8; f++) if (value[f] != x_working[f]) fatal($sformatf("%s: W field %0d of channel %0d is %h, expected %h", what, f, x, value[f], x_working[f]));
    y_working[3] = field_value(y, k, 3);
    y_working[7] = field_value(y, k, 7);
    read_fields(y, 1, value);
    for (int f = 0; f < 8; f++) if (value[f] != y_working[f]) fatal($sformatf("%s: W field %0d of channel %0d is %h, expected %h", what, f, y, value[f], y_working[f]));
    tl_hold = 0;
    host_hold = 0;
    ch_rearm_hold[x] = 0;
    ch_manual_arm[y] = 0;
  endtask

  // The arm of channel z waits for the pushes of a full arm of channel p,
  // which a restore of channel q slows down, and the last write of the
  // current descriptor of z leaves before the arm is done. The miss result of
  // q is taken lag cycles after the count beat of p. A miss of z after its
  // commit then restores W from C. The short form checks field 7 alone.
  task automatic commit_during_arm(int z, int p, int q, int lag, bit full);
    logic [31:0] state;
    logic [31:0] expected [8];
    logic [31:0] value [8];
    logic [31:0] count_field;
    string what;
    int commits;
    int writes;
    int k;
    int n;
    what = $sformatf("commit of channel %0d during its arm", z);

    // z stops at the last write of its descriptor for want of an arm
    ch_manual_arm[z] = 1;
    ch_hold[z] = 0;
    n = 0;
    while (!(ch_open[z] && !ch_waiting[z] && ch_can_arm[z] && !ch_armed[z] && !ch_arm_queued[z]
             && ch_index[z] == desc_size(z, ch_desc[z]) - 1 && ch_can_arm[p] && ch_can_arm[q])) begin
      @(negedge core_clk);
      if (++n > 3000) fatal($sformatf("%s: the channels did not reach their starting points", what));
    end
    ch_hold[z] = 1;
    k = ch_desc[z];
    count_field = field_value(z, k + 1, 7);
    issue_one(p);
    issue_one(q);
    wait_cycles(20);
    if (full) begin
      read_fields(z, 1, expected);
      expected[0] = field_value(z, k + 1, 0);
      expected[7] = count_field;
    end

    // two undo entries for q to pop
    push_arm_beat(q, ch_desc[q] + 1, 2);
    push_arm_beat(q, ch_desc[q] + 1, 7);
    n = 0;
    while (!ch_armed[q]) begin
      @(negedge core_clk);
      if (++n > 200) fatal($sformatf("%s: the arm of channel %0d was not taken", what, q));
    end
    wait_cycles(20);

    for (int f = 0; f < 7; f++) push_arm_beat(p, ch_desc[p] + 1, f);
    hold_next_beat();
    push_arm_beat(p, ch_desc[p] + 1, 7);
    push_arm_beat(z, k + 1, 0);
    push_arm_beat(z, k + 1, 7);
    hold_result(page_of(q, ch_desc[q], ch_index[q]));
    host_hold = 1;
    ch_rearm_hold[q] = 1;
    ch_rearm_hold[z] = 1;
    commits = ch_commits[z];
    writes = ch_writes[z];
    ch_stop_desc[z] = k + 1;
    ch_hold[z] = 0;
    issue_one(q);
    line_up(lag, what);
    n = 0;
    while (ch_commits[z] == commits || ch_writes[z] < writes + 2) begin
      @(negedge core_clk);
      if (++n > 2000) fatal($sformatf("%s: no COMMIT of descriptor %0d", what, k));
    end
    ch_hold[z] = 1;
    ch_stop_desc[z] = -1;
    wait_cycles(30);
    unmapped[page_of(z, k + 1, 1)] = 1;
    issue_one(z);
    wait_rewind(z, 200);
    if (ch_last_rewind[z][21]) fatal($sformatf("%s: REWIND has bit 21 with no commit pending", what));
    wait_cycles(60);
    if (full) begin
      read_fields(z, 0, value);
      for (int f = 0; f < 8; f++) if (value[f] != expected[f]) fatal($sformatf("%s: C field %0d is %h, expected %h", what, f, value[f], expected[f]));
      read_fields(z, 1, value);
      for (int f = 0; f < 8; f++) if (value[f] != expected[f]) fatal($sformatf("%s: W field %0d is %h after the rewind, expected %h", what, f, value[f], expected[f]));
    end else begin
      reg_read(16'h1000 + 16'(z * 8 + 7), value[0]);
      reg_read(16'h1200 + 16'(z * 8 + 7), value[1]);
      if (value[0] != count_field) fatal($sformatf("%s: C field 7 is %h, expected %h", what, value[0], count_field));
      if (value[1] != count_field) fatal($sformatf("%s: W field 7 is %h after the rewind, expected %h", what, value[1], count_field));
    end
    reg_read(16'h0100 + 16'(z), state);
    if (state[6] || state[23:8] != desc_size(z, k + 1))
      fatal($sformatf("%s: channel state %h after the rewind, expected nothing armed and count %0d", what, state, desc_size(z, k + 1)));
    host_hold = 0;
    ch_rearm_hold[q] = 0;
    ch_rearm_hold[z] = 0;
  endtask

  // the channel runs to the end of its descriptor, whose commit frees the undo
  // entries of its arm, so that the log never fills and arms keep their pushes
  task automatic finish_descriptor(int ch);
    int commits;
    int n;
    commits = ch_commits[ch];
    ch_stop_desc[ch] = ch_desc[ch] + 1;
    ch_hold[ch] = 0;
    n = 0;
    while (ch_commits[ch] == commits) begin
      @(negedge core_clk);
      if (++n > 2000) fatal($sformatf("channel %0d did not commit its descriptor", ch));
    end
    ch_hold[ch] = 1;
    ch_stop_desc[ch] = -1;
  endtask

  task automatic run_collisions();
    int p;
    tc_lat_min = 2;
    tc_lat_max = 2;
    for (int ch = 0; ch < 48; ch++) begin
      ch_hold[ch] = 1;
      ch_manual_arm[ch] = ch < 20 || ch > 25;
      if (!(ch >= 14 && ch <= 17 || ch >= 26 && ch <= 35 || ch == 40)) begin
        size_tab[desc_key(ch, 0)] = 1;
        size_tab[desc_key(ch, 1)] = 4;
      end
    end
    activate(10, 17);
    activate(20, 35);
    activate(40, 40);
    power_up();
    open_on = 1;
    traffic_on = 1;
    wait_cycles(100);
    cut_burst(40);
    for (int lag = 0; lag <= 5; lag++) arm_against_rewind(20 + lag, 30 + lag, lag);
    for (int lag = 0; lag <= 3; lag++) commit_during_arm(10 + lag, 14 + lag, 26 + lag, lag, 1);

    // every other channel in turn, each lending itself as p to the next
    activate(0, 47);
    p = 13;
    for (int z = 0; z < 48; z++) begin
      if (z >= 10 && z <= 13 || z == 26) continue;
      commit_during_arm(z, p, 26, z % 4, 0);
      finish_descriptor(p);
      p = z;
    end
    commit_during_arm(26, p, 10, 2, 0);
    for (int ch = 0; ch < 48; ch++) ch_manual_arm[ch] = 0;
    quiesce();
    finish_run();
  endtask

  initial begin
    for (int ch = 0; ch < 128; ch++) begin
      ch_limit[ch] = 1 << 20;
      ch_stop_desc[ch] = -1;
    end
    case (test)
      "workload": run_workload();
      "miss_burst": run_miss_burst();
      "rewind_mid": run_rewind_mid();
      "short_desc": run_short_desc();
      "protocol": run_protocol();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "drop_regs": run_drop_regs();
      "first_miss": run_first_miss();
      "drain": run_drain();
      "random": run_random();
      "collisions": run_collisions();
      default: fatal($sformatf("unknown test %s", test));
    endcase
  end

  // watchdog
  initial begin
    #200000;
    fatal($sformatf("watchdog: run %s did not finish", test));
  end

endmodule
