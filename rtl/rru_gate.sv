module rru_gate
  import rru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accepting,
  input  logic         sweep_last,

  // dma write port
  input  logic         dma_wr_valid,
  output logic         dma_wr_ready,
  input  logic [127:0] dma_wr_hdr,
  input  logic [511:0] dma_wr_data,
  input  logic [63:0]  dma_wr_be,

  // entry decision
  output logic         g1_valid,
  output logic [6:0]   g1_channel,
  output logic [3:0]   g1_epoch,
  output logic         g1_fire,
  input  logic         g1_admit,

  // log write and lookup request
  output logic         log_write,
  output logic [127:0] log_header,
  output logic [8:0]   log_index,
  input  logic         req_room,
  input  logic         req_room_two,

  // logged headers, in entry order
  input  logic         hdr_valid,
  input  logic [63:0]  hdr_high,
  input  logic [11:0]  hdr_offset,
  output logic         hdr_pop,
  output logic         drop_push,
  output logic [7:0]   drop_token,

  // results
  output logic         res_entry_valid,
  output logic [6:0]   res_entry_channel,
  output logic [3:0]   res_entry_epoch,
  output logic [8:0]   res_entry_index,
  output logic [51:0]  res_entry_page,
  output logic [20:0]  res_entry_pasid,
  input  logic         r0_pending,
  input  logic         dec_valid,
  input  logic [1:0]   dec_kind,
  input  logic [51:0]  dec_page,
  input  logic         dec_commit,
  input  logic [7:0]   dec_token,

  // departures
  output logic         dep_valid,
  output logic         dep_commit,
  output logic [6:0]   dep_channel,

  // transaction layer port
  output logic         tl_wr_valid,
  input  logic         tl_wr_ready,
  output logic [127:0] tl_wr_hdr,
  output logic [511:0] tl_wr_data,
  output logic [63:0]  tl_wr_be,

  // invalidation drain
  input  logic         tc_drain_req,
  output logic         tc_drain_ack,

  output logic         writes_out
);

  localparam int ENTRIES = 16;
  localparam logic [1:0] KIND_HIT = 2'd0;
  localparam logic [1:0] KIND_MISS = 2'd2;

  // assertions start after the first synchronized reset, because the flops of
  // the reset synchronizer power up at random
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // input register
  logic              g0_valid;
  logic [HDR_W-1:0]  g0_hdr;
  logic [DATA_W-1:0] g0_data;
  logic [BE_W-1:0]   g0_be;
  logic              accept;
  logic              drop_held;
  logic              g0_clk;

  assign accept = dma_wr_valid & dma_wr_ready & ~drop_held;

  rru_clock_gate u_g0_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(g0_clk)
  );

  always_ff @(posedge g0_clk) begin
    g0_hdr <= dma_wr_hdr;
    g0_data <= dma_wr_data;
    g0_be <= dma_wr_be;
  end

  // buffer pointers, one-hot
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_decided;
  logic [ENTRIES-1:0] tail;
  logic [ENTRIES-1:0] head;
  logic [ENTRIES-1:0] res_head;
  logic [ENTRIES-1:0] tail_next;
  logic [ENTRIES-1:0] head_next;
  logic [ENTRIES-1:0] res_head_next;
  logic [ENTRIES-1:0] decide_target;
  logic [ENTRIES-1:0] res_pick;

  assign tail_next = {tail[ENTRIES-2:0], tail[ENTRIES-1]};
  assign head_next = {head[ENTRIES-2:0], head[ENTRIES-1]};
  assign res_head_next = {res_head[ENTRIES-2:0], res_head[ENTRIES-1]};
  assign decide_target = {res_head[0], res_head[ENTRIES-1:1]};
  assign res_pick = res_entry_valid ? res_head_next : res_head;

  // entry stage
  logic tail_busy;
  logic next_busy;
  logic admitted;
  logic ready_next;

  assign tail_busy = |(entry_valid & tail);
  assign next_busy = |(entry_valid & tail_next);

  assign g1_valid = g0_valid;
  assign g1_channel = g0_hdr[HDR_CH_LO +: CH_W];
  assign g1_epoch = g0_hdr[HDR_EPOCH_LO +: EPOCH_W];
  assign g1_fire = g0_valid & ~tail_busy & req_room;
  assign admitted = g1_fire & g1_admit;

  // a write accepted now sits in G0 next cycle and must leave it then, so room
  // is reserved for the write already in G0 as well as for the next one
  //
  // the port opens while the last reset ABORT is presented, a cycle ahead of
  // accepting, and drops the write taken in that cycle, which was held across
  // the core reset
  assign ready_next = (accepting | sweep_last | drop_held) & ~tail_busy & req_room
                    & (~g0_valid | (~next_busy & req_room_two));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g0_valid <= 1'b0;
      dma_wr_ready <= 1'b0;
      drop_held <= 1'b0;
      log_index <= '0;
      tail <= ENTRIES'(1);
    end else begin
      g0_valid <= accept | (g0_valid & ~g1_fire);
      dma_wr_ready <= ready_next;
      drop_held <= sweep_last;
      if (admitted) begin
        log_index <= log_index + 9'd1;
        tail <= tail_next;
      end
      assert (!reset_seen || !(accept && g0_valid && !g1_fire));
    end
  end

  assign log_write = admitted;
  assign log_header = g0_hdr;

  // buffer entries
  logic [511:0] entry_data [ENTRIES];
  logic [63:0]  entry_be [ENTRIES];
  logic [8:0]   entry_index [ENTRIES];
  logic [6:0]   entry_channel [ENTRIES];
  logic [3:0]   entry_epoch [ENTRIES];
  logic [20:0]  entry_pasid [ENTRIES];
  logic [51:0]  entry_page [ENTRIES];
  logic [1:0]   entry_kind [ENTRIES];
  logic         entry_commit [ENTRIES];
  logic [7:0]   entry_token [ENTRIES];
  logic [ENTRIES-1:0] fill;
  logic [ENTRIES-1:0] decide;
  logic [ENTRIES-1:0] leave;
  logic depart;

  assign fill = tail & {ENTRIES{admitted}};
  assign decide = decide_target & {ENTRIES{dec_valid}};
  assign leave = head & {ENTRIES{depart}};

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic              fill_clk;
    logic              page_clk;
    logic              decide_clk;
    logic [DATA_W-1:0] data;
    logic [BE_W-1:0]   be;
    logic [TAG_W-1:0]  index;
    logic [6:0]        channel;
    logic [3:0]        epoch;
    logic [20:0]       pasid;
    logic [51:0]       page;
    logic [1:0]        kind;
    logic              commit;
    logic [7:0]        token;

    rru_clock_gate u_fill_gate (
      .clk(clk),
      .enable(fill[i]),
      .test_enable(scan_en),
      .gated_clk(fill_clk)
    );

    rru_clock_gate u_page_gate (
      .clk(clk),
      .enable(fill[i] | (decide[i] & (dec_kind == KIND_HIT))),
      .test_enable(scan_en),
      .gated_clk(page_clk)
    );

    rru_clock_gate u_decide_gate (
      .clk(clk),
      .enable(decide[i]),
      .test_enable(scan_en),
      .gated_clk(decide_clk)
    );

    always_ff @(posedge fill_clk) begin
      data <= g0_data;
      be <= g0_be;
      index <= log_index;
      channel <= g0_hdr[HDR_CH_LO +: CH_W];
      epoch <= g0_hdr[HDR_EPOCH_LO +: EPOCH_W];
      pasid <= g0_hdr[HDR_PASID_VALID:HDR_PASID_LO];
    end

    // the untranslated page is replaced by the translated one on a hit
    always_ff @(posedge page_clk) begin
      if (decide[i]) begin
        page <= dec_page;
      end else begin
        page <= g0_hdr[HDR_PAGE_LO +: PAGE_W];
      end
    end

    always_ff @(posedge decide_clk) begin
      kind <= dec_kind;
      commit <= dec_commit;
      token <= dec_token;
    end

    assign entry_data[i] = data;
    assign entry_be[i] = be;
    assign entry_index[i] = index;
    assign entry_channel[i] = channel;
    assign entry_epoch[i] = epoch;
    assign entry_pasid[i] = pasid;
    assign entry_page[i] = page;
    assign entry_kind[i] = kind;
    assign entry_commit[i] = commit;
    assign entry_token[i] = token;
  end

  always_ff @(posedge clk) begin
    entry_decided <= (entry_decided | decide) & ~fill;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~leave) | fill;
      assert (!reset_seen || !(dec_valid && !(|(entry_valid & decide_target & ~entry_decided))));
    end
  end

  // next undecided entry for the result stage
  logic         res_load;
  logic         res_clk;
  logic [6:0]   pick_channel;
  logic [3:0]   pick_epoch;
  logic [8:0]   pick_index;
  logic [51:0]  pick_page;
  logic [20:0]  pick_pasid;

  always_comb begin
    pick_channel = '0;
    pick_epoch = '0;
    pick_index = '0;
    pick_page = '0;
    pick_pasid = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      pick_channel |= entry_channel[i] & {7{res_pick[i]}};
      pick_epoch |= entry_epoch[i] & {4{res_pick[i]}};
      pick_index |= entry_index[i] & {9{res_pick[i]}};
      pick_page |= entry_page[i] & {52{res_pick[i]}};
      pick_pasid |= entry_pasid[i] & {21{res_pick[i]}};
    end
  end

  // r0_pending marks the cycle in which R1 takes res_entry, so the register
  // moves on at that edge and a result in the next cycle sees the next entry
  assign res_load = r0_pending | ~res_entry_valid;

  rru_clock_gate u_res_gate (
    .clk(clk),
    .enable(res_load),
    .test_enable(scan_en),
    .gated_clk(res_clk)
  );

  always_ff @(posedge res_clk) begin
    res_entry_channel <= pick_channel;
    res_entry_epoch <= pick_epoch;
    res_entry_index <= pick_index;
    res_entry_page <= pick_page;
    res_entry_pasid <= pick_pasid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_entry_valid <= 1'b0;
      res_head <= ENTRIES'(1);
    end else begin
      if (res_load) begin
        res_entry_valid <= |(res_pick & entry_valid & ~entry_decided);
      end
      if (r0_pending) begin
        res_head <= res_head_next;
      end
      assert (!reset_seen || !(r0_pending && !res_entry_valid));
    end
  end

  // head entry
  logic         head_valid;
  logic         head_settled;
  logic         head_decided;
  logic [1:0]   head_kind;
  logic         head_commit;
  logic [7:0]   head_token;
  logic [51:0]  head_page;
  logic [6:0]   head_channel;
  logic [511:0] head_data;
  logic [63:0]  head_be;
  logic [1:0]   stored_kind;
  logic         stored_commit;
  logic [7:0]   stored_token;
  logic [51:0]  stored_page;
  logic         head_hit;
  logic         out_room;

  always_comb begin
    stored_kind = '0;
    stored_commit = 1'b0;
    stored_token = '0;
    stored_page = '0;
    head_channel = '0;
    head_data = '0;
    head_be = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      stored_kind |= entry_kind[i] & {2{head[i]}};
      stored_commit |= entry_commit[i] & head[i];
      stored_token |= entry_token[i] & {8{head[i]}};
      stored_page |= entry_page[i] & {52{head[i]}};
      head_channel |= entry_channel[i] & {7{head[i]}};
      head_data |= entry_data[i] & {512{head[i]}};
      head_be |= entry_be[i] & {64{head[i]}};
    end
  end

  // an undecided head is always the entry that dec_* names, and its decision
  // is used in the cycle it arrives
  assign head_valid = |(entry_valid & head);
  assign head_settled = |(entry_decided & head);
  assign head_decided = head_settled | dec_valid;
  assign head_kind = head_settled ? stored_kind : dec_kind;
  assign head_commit = head_settled ? stored_commit : dec_commit;
  assign head_token = head_settled ? stored_token : dec_token;
  assign head_page = head_settled ? stored_page : dec_page;
  assign head_hit = head_kind == KIND_HIT;

  assign depart = head_valid & head_decided & hdr_valid & (~head_hit | out_room);
  assign hdr_pop = depart;
  assign drop_push = depart & (head_kind == KIND_MISS);
  assign drop_token = head_token;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= ENTRIES'(1);
    end else begin
      if (depart) begin
        head <= head_next;
      end
      assert (!reset_seen || !(head_valid && !head_settled && dec_valid && !(|(head & decide_target))));
    end
  end

  // output stage
  logic       taken;
  logic       taken_commit;
  logic [6:0] taken_channel;
  logic [1:0] out_count;

  rru_gate_output u_output (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(depart & head_hit),
    .push_hdr({hdr_high, head_page, hdr_offset}),
    .push_data(head_data),
    .push_be(head_be),
    .push_commit(head_commit),
    .push_channel(head_channel),
    .room(out_room),
    .count(out_count),
    .taken(taken),
    .taken_commit(taken_commit),
    .taken_channel(taken_channel),
    .tl_wr_valid(tl_wr_valid),
    .tl_wr_ready(tl_wr_ready),
    .tl_wr_hdr(tl_wr_hdr),
    .tl_wr_data(tl_wr_data),
    .tl_wr_be(tl_wr_be)
  );

  assign writes_out = taken;

  // departure reports
  // a take and a silent departure can fall in one cycle, and the silent one
  // then waits behind the take, at most two deep
  logic       silent;
  logic [1:0] wait_count;
  logic [6:0] wait_channel [2];
  logic       wait_push;
  logic       wait_pop;

  assign silent = depart & ~head_hit;
  assign wait_push = silent & (taken | (wait_count != 2'd0));
  assign wait_pop = ~taken & (wait_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dep_valid <= 1'b0;
      wait_count <= '0;
    end else begin
      dep_valid <= taken | (wait_count != 2'd0) | silent;
      wait_count <= wait_count + 2'(wait_push) - 2'(wait_pop);
      assert (!reset_seen || !(wait_push && !wait_pop && wait_count == 2'd2));
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      dep_commit <= taken_commit;
      dep_channel <= taken_channel;
    end else if (wait_count != 2'd0) begin
      dep_commit <= 1'b0;
      dep_channel <= wait_channel[0];
    end else begin
      dep_commit <= 1'b0;
      dep_channel <= head_channel;
    end
  end

  always_ff @(posedge clk) begin
    if (wait_pop) begin
      wait_channel[0] <= wait_channel[1];
    end
    if (wait_push) begin
      if (wait_count == 2'(wait_pop)) begin
        wait_channel[0] <= head_channel;
      end else begin
        wait_channel[1] <= head_channel;
      end
    end
  end

  // invalidation drain
  logic [4:0] decided_waiting;
  logic [4:0] decided_waiting_next;

  assign decided_waiting_next = decided_waiting + 5'(dec_valid) - 5'(depart);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided_waiting <= '0;
    end else begin
      decided_waiting <= decided_waiting_next;
    end
  end

  rru_gate_drain u_drain (
    .clk(clk),
    .rst_n(rst_n),
    .tc_drain_req(tc_drain_req),
    .tc_drain_ack(tc_drain_ack),
    .decided_waiting(decided_waiting_next),
    .depart(depart),
    .out_count(out_count),
    .taken(taken)
  );

endmodule
