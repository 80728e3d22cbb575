module rru_rewind
  import rru_pkg::*;
#(
  parameter int NUM_CHANNELS = 64
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  output logic                      accepting,
  output logic                      sweep_last,

  // entry decision at G1
  input  logic                      g1_valid,
  input  logic [6:0]                g1_channel,
  input  logic [3:0]                g1_epoch,
  input  logic                      g1_fire,
  output logic                      g1_admit,
  output logic                      closed_abort,

  // head of results and the result port
  input  logic                      res_entry_valid,
  input  logic [6:0]                res_entry_channel,
  input  logic [3:0]                res_entry_epoch,
  input  logic [8:0]                res_entry_index,
  input  logic [51:0]               res_entry_page,
  input  logic [20:0]               res_entry_pasid,
  input  logic                      tc_rsp_valid,
  output logic                      tc_rsp_ready,
  input  logic [127:0]              tc_rsp,

  // decision
  output logic                      dec_valid,
  output logic [1:0]                dec_kind,
  output logic [51:0]               dec_page,
  output logic                      dec_commit,
  output logic [7:0]                dec_token,
  output logic                      r0_pending,
  output logic                      no_count_event,
  output logic                      tag_error_event,

  // rewind read of the checkpoint store
  output logic                      rewind_valid,
  output logic [5:0]                rewind_channel,
  output logic                      rewind_from_working,
  output logic                      rewind_commit,
  input  logic [31:0]               rewind_field0,

  // first two stages of the miss pipeline
  output logic                      rewind_stage1,
  output logic                      rewind_stage2,
  output logic [5:0]                rewind_channel1,

  // tokens
  input  logic                      free_valid,
  input  logic [7:0]                free_token,
  output logic                      alloc,
  output logic [51:0]               alloc_page,
  output logic [20:0]               alloc_pasid,
  output logic [6:0]                alloc_channel,
  output logic [3:0]                alloc_epoch,
  input  logic                      retire_valid,
  input  logic                      retire_resume,
  input  logic [6:0]                retire_channel,
  input  logic [7:0]                retire_token,
  input  logic [3:0]                retire_code,

  // arm, restore and commit updates from the checkpoint store
  input  logic                      arm_apply,
  input  logic                      arm_base,
  input  logic                      arm_in_range,
  input  logic                      arm_is_count,
  input  logic [5:0]                arm_channel,
  input  logic [3:0]                arm_epoch,
  input  logic [15:0]               arm_count,
  input  logic                      restore_done,
  input  logic [5:0]                restore_channel,
  input  logic [15:0]               restore_count,
  input  logic                      commit_clear,
  input  logic [5:0]                commit_clear_channel,
  input  logic [NUM_CHANNELS-1:0]   restoring,
  input  logic [NUM_CHANNELS-1:0]   commit_request,
  input  logic [NUM_CHANNELS-1:0]   commit_owed,
  input  logic [NUM_CHANNELS-1:0]   ignore_departure,

  // departures
  input  logic                      dep_valid,
  input  logic                      dep_commit,
  input  logic [6:0]                dep_channel,

  // channel state seen by the checkpoint store and the tokens
  output logic [NUM_CHANNELS-1:0]   channel_open,
  output logic [NUM_CHANNELS*4-1:0] channel_epochs,
  output logic [NUM_CHANNELS-1:0]   channel_count_zero,
  output logic [NUM_CHANNELS-1:0]   channel_armed_zero,
  output logic [NUM_CHANNELS-1:0]   channel_commit_pending,
  output logic [NUM_CHANNELS-1:0]   channel_tail_pending,

  // COMMIT slots of the arm engine and the commit sequencer
  input  logic [1:0]                slot_valid,
  input  logic [1:0][5:0]           slot_channel,
  input  logic [1:0][31:0]          slot_field0,
  output logic [1:0]                slot_taken,
  output logic                      commit_event,

  // command port
  output logic                      rw_cmd_valid,
  output logic [63:0]               rw_cmd,

  // register readback
  input  logic [5:0]                chan_state_sel,
  output logic [31:0]               chan_state
);

  localparam int CH = NUM_CHANNELS;

  // assertions start after the first synchronized reset, because the flops of
  // the reset synchronizer power up at random
  logic reset_seen;
  logic checks_on;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign checks_on = reset_seen && rst_n;

  function automatic logic [8:0] first_set(input logic [255:0] bits);
    logic [15:0] group_any;
    logic [15:0][3:0] group_low;
    logic [3:0]  group;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[g*16 +: 16];
      group_low[g] = 4'd0;
      for (int i = 15; i >= 0; i--) begin
        if (bits[g*16 + i]) begin
          group_low[g] = 4'(i);
        end
      end
    end
    group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
    return {|group_any, group, group_low[group]};
  endfunction

  // channel table
  logic [CH-1:0]        open_q;
  logic [CH-1:0][3:0]   epoch_q;
  logic [CH-1:0][15:0]  remaining_q;
  logic [CH-1:0][15:0]  armed_q;
  logic [CH-1:0]        waiting_q;
  logic [CH-1:0]        commit_pending_q;
  logic [CH-1:0]        commit_copy_q;
  logic [CH-1:0]        tail_pending_q;

  // the flags for counts of 0 and 1 share the compare of the upper 15 bits
  logic [CH-1:0] count_upper_zero;
  logic [CH-1:0] channel_count_one;

  for (genvar c = 0; c < CH; c++) begin : g_export
    assign channel_open[c] = open_q[c];
    assign channel_epochs[c*4 +: 4] = epoch_q[c];
    assign count_upper_zero[c] = remaining_q[c][15:1] == 15'd0;
    assign channel_count_zero[c] = count_upper_zero[c] && !remaining_q[c][0];
    assign channel_count_one[c] = count_upper_zero[c] && remaining_q[c][0];
    assign channel_armed_zero[c] = armed_q[c] == 16'd0;
    assign channel_commit_pending[c] = commit_pending_q[c];
    assign channel_tail_pending[c] = tail_pending_q[c];
  end

  // reset drain window and ABORT sweep
  logic [4:0] drain_count;
  logic       drain_done;
  logic [5:0] sweep_channel;
  logic       sweep_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
      drain_done <= 1'b0;
      sweep_channel <= '0;
      sweep_active <= 1'b1;
      accepting <= 1'b0;
      tc_rsp_ready <= 1'b0;
    end else begin
      tc_rsp_ready <= 1'b1;
      // the window counts the cycles in which a result can be taken, so it
      // starts after the edge that raises tc_rsp_ready
      if (tc_rsp_ready && !drain_done) begin
        drain_count <= drain_count + 1'b1;
        drain_done <= drain_count == 5'(DRAIN_CYCLES - 1);
      end
      if (sweep_active) begin
        sweep_channel <= sweep_channel + 1'b1;
        sweep_active <= sweep_channel != 6'(CH - 1);
      end
      accepting <= drain_done && !sweep_active;
    end
  end

  // last reset ABORT loaded at the next edge
  assign sweep_last = sweep_active && sweep_channel == 6'(CH - 1);

  // entry decision at G1
  logic g1_in_range;
  logic g1_open;

  assign g1_in_range = g1_channel < 7'(CH);
  assign g1_open = g1_in_range && open_q[g1_channel[5:0]];
  assign g1_admit = g1_valid && g1_open && epoch_q[g1_channel[5:0]] == g1_epoch;
  assign closed_abort = rst_n && g1_valid && g1_fire && !g1_open;

  // R0
  logic        r0_valid;
  logic [8:0]  r0_tag;
  logic        r0_hit;
  logic [51:0] r0_page;
  logic        r0_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
    end else begin
      r0_valid <= tc_rsp_valid && tc_rsp_ready && drain_done;
    end
  end

  rru_clock_gate u_r0_gate (
    .clk(clk),
    .enable(tc_rsp_valid && tc_rsp_ready),
    .test_enable(scan_en),
    .gated_clk(r0_clk)
  );

  always_ff @(posedge r0_clk) begin
    r0_tag <= tc_rsp[8:0];
    r0_hit <= tc_rsp[TCR_HIT];
    r0_page <= tc_rsp[TCR_PAGE_LO +: PAGE_W];
  end

  // R1 decision
  logic [CH-1:0] entry_onehot;
  logic [5:0]    entry_channel;
  logic          r1_match;
  logic          sel_open;
  logic [3:0]    sel_epoch;
  logic [15:0]   sel_remaining;
  logic          sel_commit_pending;
  logic          sel_commit_copy;
  logic          stale;
  logic          epoch_current;
  logic [CH-1:0] entry_counted;
  logic          hit_now;
  logic          miss_now;
  logic          no_count;
  logic          count_one;
  logic          decide_hit;
  logic          decide_miss;
  logic          decide_drop;
  logic [CH-1:0] arm_here;
  logic [CH-1:0] armed_nonzero_eff;

  assign entry_channel = res_entry_channel[5:0];

  always_comb begin
    entry_onehot = '0;
    entry_onehot[entry_channel] = 1'b1;
  end

  // Each channel decides the arm of the head count beat from its own state,
  // as the checkpoint store decides it for the beat's channel from the
  // selected state (arm_apply), so that the beat's channel reaches a
  // channel's counts only through its own decode. The worst paths of run
  // route-6 (-35.3 ps at SS, 297 endpoints in the channel table) ran from
  // the beat's channel through the 48-to-1 selects of the store's decision
  // and its broadcast to all channels.
  logic [CH-1:0] arm_normal_here;
  logic [CH-1:0] arm_opening_here;
  logic [CH-1:0] arm_later_here;

  for (genvar c = 0; c < CH; c++) begin : g_arm_here
    logic beat_open_here;
    logic beat_stale_here;
    logic beat_held_here;
    logic count_ready_here;
    logic rewound_here;
    logic no_count_kind_here;

    assign beat_open_here = arm_in_range && open_q[c];
    assign beat_stale_here = beat_open_here && epoch_q[c] != arm_epoch;
    assign beat_held_here = arm_in_range && !beat_stale_here
                         && (restoring[c] || (arm_is_count && commit_request[c]));
    assign count_ready_here = arm_base && !beat_held_here && arm_in_range && !beat_stale_here
                           && arm_is_count && arm_count != 16'd0;
    assign rewound_here = decide_miss && entry_onehot[c] && arm_in_range && !beat_stale_here
                       && arm_is_count;
    assign arm_opening_here[c] = !beat_open_here;
    assign no_count_kind_here = beat_open_here && channel_count_zero[c] && channel_armed_zero[c]
                             && !commit_pending_q[c];
    assign arm_normal_here[c] = beat_open_here && !channel_count_zero[c] && channel_armed_zero[c]
                             && !commit_pending_q[c];
    assign arm_here[c] = arm_channel == 6'(c) && count_ready_here && !rewound_here
                      && (arm_opening_here[c] || no_count_kind_here || arm_normal_here[c]);
    assign arm_later_here[c] = arm_here[c] && no_count_kind_here && tail_pending_q[c];
    assign armed_nonzero_eff[c] = (arm_here[c] && arm_normal_here[c]) || armed_q[c] != 16'd0;
  end

  assign r1_match = r0_valid && res_entry_valid && r0_tag == res_entry_index;
  assign sel_open = open_q[entry_channel];
  assign sel_epoch = epoch_q[entry_channel];
  assign sel_remaining = remaining_q[entry_channel];
  assign sel_commit_pending = commit_pending_q[entry_channel];
  assign sel_commit_copy = commit_copy_q[entry_channel];

  assign epoch_current = sel_epoch == res_entry_epoch;
  assign stale = !sel_open || !epoch_current;
  assign no_count = sel_remaining == 16'd0;
  assign count_one = sel_remaining == 16'd1;

  // Hits and misses are decided from each channel's own count flags rather
  // than from the selected count, which keeps the 16-bit select and compare
  // off the paths into every channel's state (run route-1, -286 ps).
  for (genvar c = 0; c < CH; c++) begin : g_counted
    assign entry_counted[c] = entry_onehot[c] && open_q[c] && !channel_count_zero[c];
  end

  assign hit_now = r1_match && epoch_current && r0_hit;
  assign miss_now = r1_match && epoch_current && !r0_hit;
  assign decide_hit = hit_now && |entry_counted;
  assign decide_miss = miss_now && |entry_counted;
  assign decide_drop = r1_match && !stale && no_count;

  assign r0_pending = r1_match;

  assign rewind_valid = decide_miss;
  assign rewind_channel = entry_channel;
  assign rewind_from_working = sel_commit_copy;
  assign rewind_commit = sel_commit_pending;

  assign alloc = decide_miss && free_valid;
  assign alloc_page = res_entry_page;
  assign alloc_pasid = res_entry_pasid;
  assign alloc_channel = res_entry_channel;
  assign alloc_epoch = sel_epoch + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      no_count_event <= 1'b0;
      tag_error_event <= 1'b0;
    end else begin
      dec_valid <= r1_match;
      no_count_event <= decide_drop;
      tag_error_event <= r0_valid && !r1_match;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_hit) begin
      dec_kind <= 2'd0;
    end else if (decide_miss) begin
      dec_kind <= 2'd2;
    end else if (decide_drop) begin
      dec_kind <= 2'd3;
    end else begin
      dec_kind <= 2'd1;
    end
    dec_commit <= decide_hit && count_one;
    dec_token <= alloc ? free_token : 8'd0;
  end

  logic dec_page_clk;

  rru_clock_gate u_dec_page_gate (
    .clk(clk),
    .enable(r1_match),
    .test_enable(scan_en),
    .gated_clk(dec_page_clk)
  );

  always_ff @(posedge dec_page_clk) begin
    dec_page <= r0_page;
  end

  // channel table update
  // an arm of the channel in the same cycle as a hit is merged as if it came
  // first, so a hit that empties the count still swaps the new armed count in
  //
  // Each channel compares its own epoch and decrements its own count, which
  // for the channel that the entry names equal the selected epoch and count.
  // The worst path of run route-4 (-140.2 ps at SS) ran from the entry's
  // channel through the 64-to-1 select of the 16-bit count, the decrement and
  // its broadcast to all 64 counts; the loop now reaches a count only through
  // its own channel's decode of the entry's channel.
  for (genvar c = 0; c < CH; c++) begin : g_channel
    logic restore_here;
    logic commit_clear_here;
    logic retire_here;
    logic hit_here;
    logic miss_here;
    logic count_one_here;
    logic departure_here;
    logic commit_decided;
    logic tail_departure;
    logic [15:0] armed_eff;
    logic        epoch_here;
    logic [15:0] less_one_here;

    assign restore_here = restore_done && restore_channel == 6'(c);
    assign commit_clear_here = commit_clear && commit_clear_channel == 6'(c);
    assign retire_here = retire_valid && retire_channel == 7'(c);
    assign epoch_here = epoch_q[c] == res_entry_epoch;
    assign less_one_here = remaining_q[c] - 16'd1;
    assign hit_here = r1_match && r0_hit && epoch_here && entry_counted[c];
    assign miss_here = r1_match && !r0_hit && epoch_here && entry_counted[c];
    assign count_one_here = channel_count_one[c];
    assign departure_here = dep_valid && dep_commit && dep_channel == 7'(c);
    assign commit_decided = hit_here && count_one_here && armed_nonzero_eff[c];
    assign tail_departure = departure_here && !ignore_departure[c];
    assign armed_eff = (arm_here[c] && arm_normal_here[c]) ? arm_count : armed_q[c];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open_q[c] <= 1'b0;
        epoch_q[c] <= 4'd0;
        remaining_q[c] <= 16'd0;
        armed_q[c] <= 16'd0;
        waiting_q[c] <= 1'b0;
        commit_pending_q[c] <= 1'b0;
        commit_copy_q[c] <= 1'b0;
        tail_pending_q[c] <= 1'b0;
      end else begin
        if (arm_here[c] && arm_opening_here[c]) begin
          open_q[c] <= 1'b1;
          epoch_q[c] <= arm_epoch;
        end else if (miss_here) begin
          epoch_q[c] <= epoch_q[c] + 4'd1;
        end

        if (miss_here && free_valid) begin
          waiting_q[c] <= 1'b1;
        end else if (retire_here) begin
          waiting_q[c] <= 1'b0;
        end

        if (restore_here) begin
          remaining_q[c] <= restore_count;
          armed_q[c] <= 16'd0;
        end else if (hit_here) begin
          remaining_q[c] <= count_one_here ? armed_eff : less_one_here;
          armed_q[c] <= count_one_here ? 16'd0 : armed_eff;
        end else if (arm_here[c]) begin
          if (arm_normal_here[c]) begin
            armed_q[c] <= arm_count;
          end else begin
            remaining_q[c] <= arm_count;
          end
        end

        // the descriptor commits when its last write leaves, or with the
        // rewind of a miss that comes first. An arm that finds no count waits
        // in the same way for the last write of the channel.
        if (commit_decided || (arm_later_here[c] && !tail_departure)) begin
          commit_pending_q[c] <= 1'b1;
        end else if (tail_departure || miss_here) begin
          commit_pending_q[c] <= 1'b0;
        end

        // a write that emptied the count is still in the unit; only the
        // departure of such a write that no commit waits for clears the flag,
        // and that write is always the last of them
        if (hit_here && count_one_here) begin
          tail_pending_q[c] <= 1'b1;
        end else if (arm_later_here[c] || (tail_departure && !commit_pending_q[c])) begin
          tail_pending_q[c] <= 1'b0;
        end

        // W stays ahead of C until the copy is written
        if (restore_here || commit_clear_here) begin
          commit_copy_q[c] <= 1'b0;
        end else if (commit_decided || arm_later_here[c]) begin
          commit_copy_q[c] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    assert (!checks_on || !arm_apply || !restore_done || arm_channel != restore_channel);
    assert (!checks_on || arm_apply == |arm_here);
    assert (!checks_on || !restore_done || !decide_miss || restore_channel != entry_channel);
  end

  // miss pipeline towards the REWIND
  logic [2:0]      miss_valid;
  logic [2:0][5:0] miss_channel;
  logic [2:0][3:0] miss_epoch;
  logic [2:0]      miss_token_valid;
  logic [2:0][7:0] miss_token;
  logic [2:0]      miss_with_commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= '0;
    end else begin
      miss_valid[0] <= decide_miss;
      miss_valid[1] <= miss_valid[0];
      miss_valid[2] <= miss_valid[1];
    end
  end

  // bit 21 also marks a rewind behind a write whose commit an earlier rewind
  // took, while that write has not left, so a reset never restarts past it
  always_ff @(posedge clk) begin
    miss_channel[0] <= entry_channel;
    miss_epoch[0] <= alloc_epoch;
    miss_token_valid[0] <= free_valid;
    miss_token[0] <= free_valid ? free_token : 8'd0;
    miss_with_commit[0] <= sel_commit_pending || ignore_departure[entry_channel];
    for (int s = 1; s < 3; s++) begin
      miss_channel[s] <= miss_channel[s-1];
      miss_epoch[s] <= miss_epoch[s-1];
      miss_token_valid[s] <= miss_token_valid[s-1];
      miss_token[s] <= miss_token[s-1];
      miss_with_commit[s] <= miss_with_commit[s-1];
    end
  end

  assign rewind_stage1 = miss_valid[0];
  assign rewind_stage2 = miss_valid[1];
  assign rewind_channel1 = miss_channel[0];

  // queued commands
  logic [127:0] abort_closed;
  logic [CH-1:0] abort_no_count;
  logic [CH-1:0] no_count_waits;
  logic [CH-1:0] no_count_first;
  logic          drop_behind_commit;
  logic [CH-1:0] abort_failed;
  logic [CH-1:0] abort_no_token;
  logic [CH-1:0] resume;
  logic [CH-1:0][7:0] command_token;
  logic [CH-1:0][3:0] command_code;

  logic          grant_valid;
  logic [6:0]    grant_channel;
  logic [1:0]    grant_opcode;
  logic [2:0]    grant_cause;
  logic          grant_uses_token;
  logic [31:0]   grant_field0;
  logic          grant_free;
  logic          grant_move;
  logic          rewind_out;

  logic [127:0]  request;
  logic [127:0]  request_above;
  logic [8:0]    pick_above;
  logic [8:0]    pick_any;
  logic [6:0]    pick;
  logic          pick_valid;
  logic [6:0]    round_robin;
  logic [5:0]    pick_index;
  logic [1:0]    slot_ready;
  logic [1:0]    slot_pick;
  logic [CH-1:0] pick_onehot;

  assign rewind_out = miss_valid[2];
  assign grant_move = grant_valid && !rewind_out && !sweep_active;
  assign grant_free = !grant_valid || grant_move;

  // an ABORT cause 2 queued behind a COMMIT of its channel holds the
  // channel's later commands with it until that COMMIT is taken
  always_comb begin
    request = abort_closed;
    for (int c = 0; c < CH; c++) begin
      request[c] = abort_closed[c]
                || (!no_count_waits[c]
                    && (abort_no_count[c]
                        || ((resume[c] || abort_failed[c] || abort_no_token[c]) && !restoring[c])));
    end
  end

  always_comb begin
    for (int c = 0; c < 128; c++) begin
      request_above[c] = request[c] && 7'(c) >= round_robin;
    end
  end

  assign pick_above = first_set({128'd0, request_above});
  assign pick_any = first_set({128'd0, request});
  assign pick = pick_above[8] ? pick_above[6:0] : pick_any[6:0];
  assign pick_valid = pick_any[8];
  assign pick_index = pick[5:0];

  // a COMMIT waits behind an ABORT of its channel that was queued first
  assign no_count_first = abort_no_count & ~no_count_waits;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign slot_ready[s] = slot_valid[s]
                        && !abort_closed[{1'b0, slot_channel[s]}]
                        && !no_count_first[slot_channel[s]];
  end

  assign slot_pick[0] = grant_free && !sweep_active && slot_ready[0];
  assign slot_pick[1] = grant_free && !sweep_active && slot_ready[1] && !slot_ready[0];
  assign slot_taken = slot_pick;

  logic channel_pick;
  logic pick_closed;
  logic pick_no_count;
  logic pick_failed;
  logic pick_resume;
  logic pick_no_token;
  logic pick_in_range;

  assign channel_pick = grant_free && !sweep_active && !slot_ready[0] && !slot_ready[1] && pick_valid;
  assign pick_in_range = pick < 7'(CH);
  assign pick_closed = abort_closed[pick];
  assign pick_no_count = pick_in_range && !pick_closed && abort_no_count[pick_index];
  assign pick_failed = pick_in_range && !pick_closed && !pick_no_count
                    && !restoring[pick_index] && abort_failed[pick_index];
  assign pick_resume = pick_in_range && !pick_closed && !pick_no_count && !pick_failed
                    && !restoring[pick_index] && resume[pick_index];
  assign pick_no_token = pick_in_range && !pick_closed && !pick_no_count && !pick_failed
                      && !pick_resume && !restoring[pick_index] && abort_no_token[pick_index];

  always_comb begin
    pick_onehot = '0;
    pick_onehot[pick_index] = channel_pick && pick_in_range;
  end

  // a COMMIT of the drop's channel that is owed or waits in a slot was
  // caused first
  assign drop_behind_commit = commit_owed[entry_channel]
                           || (slot_valid[0] && slot_channel[0] == entry_channel)
                           || (slot_valid[1] && slot_channel[1] == entry_channel);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_closed <= '0;
      round_robin <= '0;
      grant_valid <= 1'b0;
    end else begin
      if (closed_abort) begin
        abort_closed[g1_channel] <= 1'b1;
      end
      if (channel_pick && pick_closed) begin
        abort_closed[pick] <= 1'b0;
      end
      if (channel_pick) begin
        round_robin <= pick + 7'd1;
      end
      if (slot_pick[0] || slot_pick[1] || channel_pick) begin
        grant_valid <= 1'b1;
      end else if (grant_move) begin
        grant_valid <= 1'b0;
      end
    end
  end

  for (genvar c = 0; c < CH; c++) begin : g_pending
    logic retire_here;
    logic picked;
    logic commit_sent_here;

    assign retire_here = retire_valid && retire_channel == 7'(c);
    assign picked = pick_onehot[c];
    assign commit_sent_here = grant_move && grant_opcode == OP_COMMIT && grant_channel == 7'(c);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        abort_no_count[c] <= 1'b0;
        no_count_waits[c] <= 1'b0;
        abort_failed[c] <= 1'b0;
        abort_no_token[c] <= 1'b0;
        resume[c] <= 1'b0;
      end else begin
        if (decide_drop && entry_onehot[c]) begin
          abort_no_count[c] <= 1'b1;
        end else if (picked && pick_no_count) begin
          abort_no_count[c] <= 1'b0;
        end

        if (decide_drop && entry_onehot[c] && (!abort_no_count[c] || (picked && pick_no_count))) begin
          no_count_waits[c] <= drop_behind_commit;
        end else if (commit_sent_here) begin
          no_count_waits[c] <= 1'b0;
        end

        if (retire_here && !retire_resume) begin
          abort_failed[c] <= 1'b1;
        end else if (picked && pick_failed) begin
          abort_failed[c] <= 1'b0;
        end

        if (retire_here && retire_resume) begin
          resume[c] <= 1'b1;
        end else if (picked && pick_resume) begin
          resume[c] <= 1'b0;
        end

        if (miss_valid[2] && !miss_token_valid[2] && miss_channel[2] == 6'(c)) begin
          abort_no_token[c] <= 1'b1;
        end else if (picked && pick_no_token) begin
          abort_no_token[c] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (retire_here) begin
        command_token[c] <= retire_token;
        command_code[c] <= retire_code;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_pick[0] || slot_pick[1]) begin
      grant_channel <= {1'b0, slot_pick[0] ? slot_channel[0] : slot_channel[1]};
      grant_opcode <= OP_COMMIT;
      grant_cause <= 3'd0;
      grant_uses_token <= 1'b0;
      grant_field0 <= slot_pick[0] ? slot_field0[0] : slot_field0[1];
    end else if (channel_pick) begin
      grant_channel <= pick;
      grant_field0 <= 32'd0;
      if (pick_closed) begin
        grant_opcode <= OP_ABORT;
        grant_cause <= CAUSE_CLOSED;
        grant_uses_token <= 1'b0;
      end else if (pick_no_count) begin
        grant_opcode <= OP_ABORT;
        grant_cause <= CAUSE_NO_COUNT;
        grant_uses_token <= 1'b0;
      end else if (pick_failed) begin
        grant_opcode <= OP_ABORT;
        grant_cause <= CAUSE_PR_FAILED;
        grant_uses_token <= 1'b1;
      end else if (pick_resume) begin
        grant_opcode <= OP_RESUME;
        grant_cause <= 3'd0;
        grant_uses_token <= 1'b1;
      end else begin
        grant_opcode <= OP_ABORT;
        grant_cause <= CAUSE_NO_TOKEN;
        grant_uses_token <= 1'b0;
      end
    end
  end

  // command output register
  logic [5:0]  grant_index;
  logic        grant_in_range;
  logic [3:0]  grant_epoch;
  logic [7:0]  grant_token;
  logic [3:0]  grant_code;
  logic [63:0] command_next;
  logic        command_load;
  logic        command_clk;

  assign grant_index = grant_channel[5:0];
  assign grant_in_range = grant_channel < 7'(CH);
  assign grant_epoch = grant_in_range ? epoch_q[grant_index] : 4'd0;
  assign grant_token = grant_uses_token ? command_token[grant_index] : 8'd0;
  assign grant_code = (grant_opcode == OP_ABORT && grant_cause == CAUSE_PR_FAILED)
                    ? command_code[grant_index] : 4'd0;

  always_comb begin
    command_next = '0;
    if (sweep_active) begin
      command_next[1:0] = OP_ABORT;
      command_next[CMD_CH_LO +: CH_W] = {1'b0, sweep_channel};
      command_next[CMD_CAUSE_LO +: 3] = CAUSE_RESET;
    end else if (rewind_out) begin
      command_next[1:0] = OP_REWIND;
      command_next[CMD_CH_LO +: CH_W] = {1'b0, miss_channel[2]};
      command_next[CMD_EPOCH_LO +: EPOCH_W] = miss_epoch[2];
      command_next[CMD_TOKEN_LO +: TOKEN_W] = miss_token[2];
      command_next[CMD_CAUSE_LO] = miss_with_commit[2];
      command_next[CMD_FIELD0_LO +: FIELD_W] = rewind_field0;
    end else begin
      command_next[1:0] = grant_opcode;
      command_next[CMD_CH_LO +: CH_W] = grant_channel;
      command_next[CMD_EPOCH_LO +: EPOCH_W] = grant_epoch;
      command_next[CMD_TOKEN_LO +: TOKEN_W] = grant_token;
      command_next[CMD_CAUSE_LO +: 3] = grant_cause;
      command_next[CMD_CODE_LO +: 4] = grant_code;
      command_next[CMD_FIELD0_LO +: FIELD_W] = grant_field0;
    end
  end

  assign command_load = sweep_active || rewind_out || grant_valid;

  rru_clock_gate u_command_gate (
    .clk(clk),
    .enable(command_load),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    rw_cmd <= command_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rw_cmd_valid <= 1'b0;
      commit_event <= 1'b0;
    end else begin
      rw_cmd_valid <= command_load;
      commit_event <= grant_move && grant_opcode == OP_COMMIT;
    end
  end

  always_ff @(posedge clk) begin
    assert (!checks_on || !sweep_active || !rewind_out);
  end

  // channel register
  always_comb begin
    chan_state = '0;
    if ({1'b0, chan_state_sel} < 7'(CH)) begin
      chan_state[0] = open_q[chan_state_sel];
      chan_state[4:1] = epoch_q[chan_state_sel];
      chan_state[5] = waiting_q[chan_state_sel];
      chan_state[6] = armed_q[chan_state_sel] != 16'd0;
      chan_state[7] = commit_pending_q[chan_state_sel];
      chan_state[23:8] = remaining_q[chan_state_sel];
    end
  end

endmodule
