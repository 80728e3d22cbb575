module rru_ckpt
  import rru_pkg::*;
#(
  parameter int NUM_CHANNELS = 64
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      accepting,
  input  logic                      sweep_last,

  // checkpoint update port
  input  logic                      ck_valid,
  output logic                      ck_ready,
  input  logic [6:0]                ck_channel,
  input  logic [3:0]                ck_epoch,
  input  logic [2:0]                ck_field,
  input  logic [31:0]               ck_value,

  // channel state
  input  logic [NUM_CHANNELS-1:0]   channel_open,
  input  logic [NUM_CHANNELS*4-1:0] channel_epochs,
  input  logic [NUM_CHANNELS-1:0]   channel_count_zero,
  input  logic [NUM_CHANNELS-1:0]   channel_armed_zero,
  input  logic [NUM_CHANNELS-1:0]   channel_commit_pending,
  input  logic [NUM_CHANNELS-1:0]   channel_tail_pending,

  // arm, restore and commit updates
  output logic                      arm_apply,
  output logic                      arm_base,
  output logic                      arm_in_range,
  output logic                      arm_is_count,
  output logic [5:0]                arm_channel,
  output logic [3:0]                arm_epoch,
  output logic [15:0]               arm_count,
  output logic                      restore_done,
  output logic [5:0]                restore_channel,
  output logic [15:0]               restore_count,
  output logic                      commit_clear,
  output logic [5:0]                commit_clear_channel,
  output logic [NUM_CHANNELS-1:0]   restoring,
  output logic [NUM_CHANNELS-1:0]   commit_request,
  output logic [NUM_CHANNELS-1:0]   commit_owed,
  output logic [NUM_CHANNELS-1:0]   ignore_departure,

  // rewind read, with the first two stages of the miss pipeline
  input  logic                      rewind_valid,
  input  logic [5:0]                rewind_channel,
  input  logic                      rewind_from_working,
  input  logic                      rewind_commit,
  output logic [31:0]               rewind_field0,
  input  logic                      rewind_stage1,
  input  logic                      rewind_stage2,
  input  logic [5:0]                rewind_channel1,

  // departures
  input  logic                      dep_valid,
  input  logic                      dep_commit,
  input  logic [6:0]                dep_channel,

  // COMMIT slots: 0 arm engine, 1 commit sequencer
  output logic [1:0]                slot_valid,
  output logic [1:0][5:0]           slot_channel,
  output logic [1:0][31:0]          slot_field0,
  input  logic [1:0]                slot_taken,

  // register readback
  input  logic                      ckpt_rd_req,
  input  logic                      ckpt_rd_sel,
  input  logic [5:0]                ckpt_rd_channel,
  input  logic [2:0]                ckpt_rd_field,
  output logic                      ckpt_rd_ack,
  output logic [31:0]               ckpt_rd_data,

  output logic                      protocol_event,
  output logic                      stale_event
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

  function automatic logic [8:0] next_set(input logic [255:0] bits, input logic [7:0] from);
    logic [255:0] upper;
    logic [8:0]   upper_pick;
    for (int i = 0; i < 256; i++) begin
      upper[i] = bits[i] && 8'(i) >= from;
    end
    upper_pick = first_set(upper);
    return upper_pick[8] ? upper_pick : first_set(bits);
  endfunction

  function automatic logic [3:0] ones(input logic [7:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 8; i++) begin
      total = total + {3'd0, bits[i]};
    end
    return total;
  endfunction

  // beat input buffer
  logic [1:0][45:0] beat_entry;
  logic [1:0]  beat_count;
  logic [1:0]  beat_count_next;
  logic        beat_push;
  logic        beat_pop;
  logic        drop_held;

  assign beat_push = ck_valid && ck_ready && !drop_held;
  assign beat_count_next = beat_count + {1'b0, beat_push} - {1'b0, beat_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else begin
      beat_count <= beat_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pop) begin
      if (beat_count == 2'd2) begin
        beat_entry[0] <= beat_entry[1];
      end else if (beat_push) begin
        beat_entry[0] <= {ck_channel, ck_epoch, ck_field, ck_value};
      end
      if (beat_count == 2'd2 && beat_push) begin
        beat_entry[1] <= {ck_channel, ck_epoch, ck_field, ck_value};
      end
    end else if (beat_push) begin
      if (beat_count == 2'd0) begin
        beat_entry[0] <= {ck_channel, ck_epoch, ck_field, ck_value};
      end else begin
        beat_entry[1] <= {ck_channel, ck_epoch, ck_field, ck_value};
      end
    end
  end

  // per-channel store state
  logic [CH-1:0] flagged;
  logic [CH-1:0] restore_commit;
  logic [CH-1:0] head_valid;
  logic [CH-1:0][7:0] head;

  // staging register
  logic         staging_valid;
  logic         staging_locked;
  logic [6:0]   staging_channel;
  logic [3:0]   staging_epoch;
  logic [7:0]   staging_mask;
  logic [7:0][31:0] staging_field;

  // beat decode
  logic [6:0]  beat_channel;
  logic [3:0]  beat_epoch;
  logic [2:0]  beat_field;
  logic [31:0] beat_value;
  logic [5:0]  beat_index;
  logic        beat_in_range;
  logic        beat_open;
  logic        beat_stale;
  logic        beat_held;
  logic        beat_ready;
  logic        beat_rewound;
  logic        beat_take;
  logic        beat_is_count;
  logic        discard_partial;
  logic [7:0]  base_mask;
  logic        state_no_count;
  logic        state_armed_zero;
  logic        state_commit_pending;
  logic        arm_open_kind;
  logic        arm_no_count_kind;
  logic        arm_normal_kind;
  logic        arm_ready;
  logic        arm_now;
  logic        arm_refused;
  logic [7:0]  arm_mask;
  logic [3:0]  capture_need;
  logic        capture_room;

  logic        arm_busy;
  logic        push_active;
  logic [5:0]  push_channel;

  assign {beat_channel, beat_epoch, beat_field, beat_value} = beat_entry[0];
  assign beat_index = beat_channel[5:0];
  assign beat_in_range = beat_channel < 7'(CH);
  assign beat_open = beat_in_range && channel_open[beat_index];
  assign beat_stale = beat_open && channel_epochs[beat_index*4 +: 4] != beat_epoch;

  assign beat_held = staging_locked
                  || (beat_in_range && !beat_stale
                      && (restoring[beat_index] || (beat_is_count && commit_request[beat_index])));
  assign beat_ready = rst_n && beat_count != 2'd0 && !beat_held;

  // the epoch of a channel whose miss is decided in this cycle advances only
  // at the next edge, so a count beat of that channel waits one cycle and is
  // then dropped as stale instead of arming the cut-off burst
  assign beat_rewound = rewind_valid && rewind_channel == beat_index
                     && beat_in_range && !beat_stale && beat_is_count;
  assign beat_take = beat_ready && !beat_rewound;
  assign beat_pop = beat_take;
  assign beat_is_count = beat_field == 3'(COUNT_FIELD);

  assign discard_partial = staging_valid
                        && (staging_channel != beat_channel || staging_epoch != beat_epoch);
  assign base_mask = discard_partial ? 8'd0 : staging_mask;

  assign state_no_count = channel_count_zero[beat_index];
  assign state_armed_zero = channel_armed_zero[beat_index];
  assign state_commit_pending = channel_commit_pending[beat_index];

  assign arm_open_kind = !beat_open;
  assign arm_no_count_kind = beat_open && state_no_count && state_armed_zero && !state_commit_pending;
  assign arm_normal_kind = beat_open && !state_no_count && state_armed_zero && !state_commit_pending;

  logic count_beat_ready;
  logic count_beat_valid;

  assign count_beat_ready = beat_ready && beat_in_range && !beat_stale && beat_is_count
                         && beat_value[COUNT_W-1:0] != '0;
  assign count_beat_valid = count_beat_ready && !beat_rewound;
  assign arm_ready = count_beat_ready && (arm_open_kind || arm_no_count_kind || arm_normal_kind);
  assign arm_now = arm_ready && !beat_rewound;
  assign arm_refused = count_beat_valid && !arm_now;
  assign arm_mask = base_mask | 8'h80;
  assign capture_need = ones(arm_mask);

  assign arm_apply = arm_now;
  assign arm_base = rst_n && beat_count != 2'd0 && !staging_locked;
  assign arm_in_range = beat_in_range;
  assign arm_is_count = beat_is_count;
  assign arm_channel = beat_index;
  assign arm_epoch = beat_epoch;
  assign arm_count = beat_value[COUNT_W-1:0];

  assign protocol_event = beat_take && (!beat_in_range
                       || (!beat_stale && beat_is_count && beat_value[COUNT_W-1:0] == '0)
                       || arm_refused);
  assign stale_event = beat_take && beat_in_range && (beat_stale || discard_partial);

  // staging update
  logic [7:0] field_load;
  logic       arm_unlock;

  always_comb begin
    field_load = '0;
    if (beat_take && beat_in_range && !beat_stale) begin
      if (!beat_is_count || arm_now) begin
        field_load[beat_field] = 1'b1;
      end
    end
  end

  for (genvar f = 0; f < 8; f++) begin : g_staging
    logic        field_clk;
    logic [31:0] field_value;

    rru_clock_gate u_field_gate (
      .clk(clk),
      .enable(field_load[f]),
      .test_enable(scan_en),
      .gated_clk(field_clk)
    );

    always_ff @(posedge field_clk) begin
      field_value <= beat_value;
    end

    assign staging_field[f] = field_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_valid <= 1'b0;
      staging_locked <= 1'b0;
      staging_mask <= '0;
    end else if (arm_unlock) begin
      staging_valid <= 1'b0;
      staging_locked <= 1'b0;
      staging_mask <= '0;
    end else if (beat_take && beat_in_range) begin
      if (beat_stale) begin
        if (staging_valid && staging_channel == beat_channel) begin
          staging_valid <= 1'b0;
          staging_mask <= '0;
        end
      end else if (!beat_is_count) begin
        staging_valid <= 1'b1;
        staging_mask <= base_mask | (8'd1 << beat_field);
      end else if (arm_now) begin
        staging_valid <= 1'b1;
        staging_locked <= 1'b1;
        staging_mask <= arm_mask;
      end else begin
        staging_valid <= 1'b0;
        staging_mask <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take && beat_in_range && !beat_stale) begin
      staging_channel <= beat_channel;
      staging_epoch <= beat_epoch;
    end
  end

  // port ready
  // ck_ready is raised only when a beat accepted in the next cycle is taken on
  // arrival, so that an arm takes effect two cycles after its count beat. It
  // therefore stays low from a count beat until its arm releases the staging
  // register, and after a beat that will wait for its channel.
  // A count beat that waits out a rewind is counted as taken here, which
  // keeps the miss decision off this path. No beat is accepted in its cycle,
  // and it leaves in the next one, dropped as stale.
  logic [1:0] ready_count_next;
  logic       lock_next;
  logic       port_count;
  logic       port_waits;
  logic [5:0] port_index;

  assign ready_count_next = beat_count + {1'b0, beat_push} - {1'b0, beat_ready};
  assign lock_next = arm_ready || (staging_locked && !arm_unlock);
  assign port_index = ck_channel[5:0];
  assign port_count = beat_push && ck_field == 3'(COUNT_FIELD);
  assign port_waits = beat_push && ck_channel < 7'(CH)
                   && (restoring[port_index] || (ck_field == 3'(COUNT_FIELD) && commit_request[port_index]));

  // the port opens while the last reset ABORT is presented, a cycle ahead of
  // accepting, and drops the beat taken in that cycle, which was held across
  // the core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ck_ready <= 1'b0;
      drop_held <= 1'b0;
    end else begin
      ck_ready <= (accepting || sweep_last || drop_held)
               && ready_count_next == {1'b0, beat_push}
               && !lock_next && !port_count && !port_waits;
      drop_held <= sweep_last;
    end
  end

  // undo log free entries
  logic [255:0] undo_free;
  logic [255:0] undo_free_next;
  logic [8:0]   undo_first_next;
  logic         undo_first_valid;
  logic [7:0]   undo_first;
  logic [8:0]   undo_room;
  logic         undo_alloc;
  logic         undo_release;
  logic [7:0]   undo_release_entry;
  logic         reserve;

  always_comb begin
    undo_free_next = undo_free;
    if (undo_alloc) begin
      undo_free_next[undo_first] = 1'b0;
    end
    if (undo_release) begin
      undo_free_next[undo_release_entry] = 1'b1;
    end
    if (!rst_n) begin
      undo_free_next = '1;
    end
  end

  assign undo_first_next = first_set(undo_free_next);

  always_ff @(posedge clk) begin
    undo_free <= undo_free_next;
    undo_first_valid <= undo_first_next[8];
    undo_first <= undo_first_next[7:0];
  end

  // an arm reserves its undo entries when it is applied, so its pushes never
  // find the log full
  assign capture_room = undo_room >= {5'd0, capture_need};
  assign reserve = arm_now && arm_normal_kind && capture_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      undo_room <= 9'd256;
    end else begin
      undo_room <= undo_room - (reserve ? {5'd0, capture_need} : 9'd0) + {8'd0, undo_release};
    end
  end

  always_ff @(posedge clk) begin
    assert (!checks_on || !undo_alloc || undo_first_valid);
  end

  // macro ports
  logic         w_ce;
  logic         w_we;
  logic [5:0]   w_addr;
  logic [255:0] w_wdata;
  logic [255:0] w_rdata;
  logic         c_ce;
  logic         c_we;
  logic [5:0]   c_addr;
  logic [255:0] c_wdata;
  logic [255:0] c_rdata;
  logic [1:0]   u_ce;
  logic         u_we;
  logic [6:0]   u_addr;
  logic [63:0]  u_wdata;
  logic [1:0][63:0] u_rdata;

  rru_sram_64x256 u_working (
    .clk(clk),
    .ce(w_ce),
    .we(w_we),
    .addr(w_addr),
    .wdata(w_wdata),
    .rdata(w_rdata)
  );

  rru_sram_64x256 u_committed (
    .clk(clk),
    .ce(c_ce),
    .we(c_we),
    .addr(c_addr),
    .wdata(c_wdata),
    .rdata(c_rdata)
  );

  rru_sram_128x64 u_undo_low (
    .clk(clk),
    .ce(u_ce[0]),
    .we(u_we),
    .addr(u_addr),
    .wdata(u_wdata),
    .rdata(u_rdata[0])
  );

  rru_sram_128x64 u_undo_high (
    .clk(clk),
    .ce(u_ce[1]),
    .we(u_we),
    .addr(u_addr),
    .wdata(u_wdata),
    .rdata(u_rdata[1])
  );

  // arm engine
  typedef enum logic [2:0] {
    ARM_IDLE,
    ARM_READ,
    ARM_WAIT,
    ARM_CAPTURE,
    ARM_WRITE,
    ARM_SLOT
  } arm_state_t;

  arm_state_t   arm_state;
  logic [5:0]   arm_engine_channel;
  logic         arm_engine_normal;
  logic         arm_engine_opening;
  logic         arm_writes_committed;
  logic [7:0]   arm_capture;
  logic         arm_w_done;
  logic         arm_c_done;
  logic [255:0] arm_old;
  logic [255:0] arm_merged;
  logic         arm_w_read;
  logic         arm_w_write;
  logic         arm_c_write;
  logic         arm_w_grant;
  logic         arm_c_grant;
  logic         arm_old_clk;
  logic         arm_writes_finish;
  logic         arm_slot_load;

  assign arm_busy = arm_state != ARM_IDLE;

  for (genvar f = 0; f < 8; f++) begin : g_merge
    assign arm_merged[f*32 +: 32] = staging_mask[f] ? staging_field[f]
                                  : arm_engine_opening ? 32'd0 : arm_old[f*32 +: 32];
  end

  assign arm_w_read = arm_state == ARM_READ && !push_active;
  assign arm_w_write = arm_state == ARM_WRITE && !arm_w_done;
  assign arm_c_write = arm_state == ARM_WRITE && arm_writes_committed && !arm_c_done;

  assign arm_writes_finish = arm_state == ARM_WRITE
                          && (arm_w_done || arm_w_grant)
                          && (!arm_writes_committed || arm_c_done || arm_c_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_state <= ARM_IDLE;
      arm_w_done <= 1'b0;
      arm_c_done <= 1'b0;
    end else begin
      case (arm_state)
        ARM_IDLE: begin
          arm_w_done <= 1'b0;
          arm_c_done <= 1'b0;
          if (arm_now) begin
            arm_state <= arm_open_kind ? ARM_WRITE : ARM_READ;
          end
        end
        ARM_READ: begin
          if (arm_w_grant) begin
            arm_state <= ARM_WAIT;
          end
        end
        ARM_WAIT: arm_state <= ARM_CAPTURE;
        ARM_CAPTURE: arm_state <= ARM_WRITE;
        ARM_WRITE: begin
          if (arm_w_grant) begin
            arm_w_done <= 1'b1;
          end
          if (arm_c_grant) begin
            arm_c_done <= 1'b1;
          end
          if (arm_writes_finish) begin
            arm_state <= arm_writes_committed ? ARM_SLOT : ARM_IDLE;
          end
        end
        ARM_SLOT: begin
          if (!slot_valid[0]) begin
            arm_state <= ARM_IDLE;
          end
        end
        default: arm_state <= ARM_IDLE;
      endcase
    end
  end

  assign arm_unlock = (arm_writes_finish && !arm_writes_committed) || arm_slot_load;

  always_ff @(posedge clk) begin
    if (arm_now) begin
      arm_engine_channel <= beat_index;
      arm_engine_normal <= arm_normal_kind;
      arm_engine_opening <= arm_open_kind;
      arm_writes_committed <= !arm_normal_kind;
      arm_capture <= (arm_normal_kind && capture_room) ? arm_mask : 8'd0;
    end else if (arm_state == ARM_READ
                 && (channel_commit_pending[arm_engine_channel] || commit_request[arm_engine_channel])) begin
      // the channel table holds back an arm that finds no count while the
      // last write of its channel is still in the unit, and shows it as a
      // pending commit from the next cycle, so C is left to the commit copy
      arm_writes_committed <= 1'b0;
    end
  end

  rru_clock_gate u_arm_old_gate (
    .clk(clk),
    .enable(arm_state == ARM_CAPTURE),
    .test_enable(scan_en),
    .gated_clk(arm_old_clk)
  );

  always_ff @(posedge arm_old_clk) begin
    arm_old <= w_rdata;
  end

  // the COMMIT of an arm that commits at once waits here for the slot
  assign arm_slot_load = arm_state == ARM_SLOT && !slot_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid[0] <= 1'b0;
    end else if (arm_slot_load) begin
      slot_valid[0] <= 1'b1;
    end else if (slot_taken[0]) begin
      slot_valid[0] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (arm_slot_load) begin
      slot_channel[0] <= arm_engine_channel;
      slot_field0[0] <= arm_merged[31:0];
    end
  end

  // undo pushes
  logic [7:0] push_mask;
  logic [7:0] push_link;
  logic       push_link_valid;
  logic [2:0] push_field;
  logic       push_grant;

  always_comb begin
    push_field = 3'd0;
    for (int f = 7; f >= 0; f--) begin
      if (push_mask[f]) begin
        push_field = 3'(f);
      end
    end
  end

  assign undo_alloc = push_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_active <= 1'b0;
    end else if (arm_writes_finish && arm_engine_normal && arm_capture != '0) begin
      push_active <= 1'b1;
    end else if (push_grant && (push_mask & ~(8'd1 << push_field)) == '0) begin
      push_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (arm_writes_finish && arm_engine_normal) begin
      push_mask <= arm_capture;
      push_channel <= arm_engine_channel;
      push_link <= head[arm_engine_channel];
      push_link_valid <= head_valid[arm_engine_channel];
    end else if (push_grant) begin
      push_mask[push_field] <= 1'b0;
      push_link <= undo_first;
      push_link_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    assert (!checks_on || !(arm_writes_finish && arm_engine_normal && arm_capture != '0) || !push_active);
  end

  // commit and restore sequencer
  typedef enum logic [3:0] {
    SEQ_IDLE,
    SEQ_READ,
    SEQ_WAIT,
    SEQ_CAPTURE,
    SEQ_WALK_READ,
    SEQ_WALK_WAIT,
    SEQ_WALK_DATA,
    SEQ_WRITE,
    SEQ_DONE
  } seq_state_t;

  typedef enum logic [1:0] {
    MODE_COMMIT,
    MODE_RESTORE_FLAGGED,
    MODE_RESTORE_POP
  } seq_mode_t;

  seq_state_t   seq_state;
  seq_mode_t    seq_mode;
  seq_mode_t    start_mode;
  logic         seq_restore;
  logic         seq_commit;
  logic [5:0]   seq_channel;
  logic [7:0]   walk_entry;
  logic         walk_valid;
  logic [255:0] seq_data;
  logic         seq_w_req;
  logic         seq_c_req;
  logic         seq_w_grant;
  logic         seq_c_grant;
  logic         seq_from_committed;
  logic         seq_free;
  logic [CH-1:0] channel_in_arm;
  logic [CH-1:0] channel_done;
  logic [CH-1:0] restore_ready;
  logic [CH-1:0] commit_ready;
  logic [5:0]   restore_last;
  logic [5:0]   commit_last;
  logic         last_was_restore;
  logic [8:0]   restore_pick;
  logic [8:0]   commit_pick;
  logic [5:0]   start_channel;
  logic         start_restore;
  logic         start_commit;
  logic         start_handoff;
  logic         walk_grant;
  logic [63:0]  undo_data;
  logic [6:0]   discard_count;

  for (genvar c = 0; c < CH; c++) begin : g_ready
    assign channel_in_arm[c] = (arm_busy && arm_engine_channel == 6'(c))
                            || (push_active && push_channel == 6'(c));
    assign channel_done[c] = seq_state == SEQ_DONE && seq_channel == 6'(c);
    assign restore_ready[c] = restoring[c] && !channel_in_arm[c] && !channel_done[c];
    assign commit_ready[c] = commit_request[c] && !channel_in_arm[c] && !channel_done[c]
                          && !(slot_valid[0] && slot_channel[0] == 6'(c));
  end

  // restores and commits take turns, each round-robin over channels
  assign restore_pick = next_set({{(256-CH){1'b0}}, restore_ready}, {2'd0, restore_last} + 8'd1);
  assign commit_pick = next_set({{(256-CH){1'b0}}, commit_ready}, {2'd0, commit_last} + 8'd1);
  assign seq_free = seq_state == SEQ_IDLE || seq_state == SEQ_DONE;
  assign start_restore = seq_free && restore_pick[8] && !(commit_pick[8] && last_was_restore);
  assign start_commit = seq_free && commit_pick[8] && !start_restore;
  assign start_channel = start_restore ? restore_pick[5:0] : commit_pick[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_last <= '1;
      commit_last <= '1;
      last_was_restore <= 1'b0;
    end else if (start_restore) begin
      restore_last <= start_channel;
      last_was_restore <= 1'b1;
    end else if (start_commit) begin
      commit_last <= start_channel;
      last_was_restore <= 1'b0;
    end
  end

  // a restore of a channel whose commit is pending or not yet copied completes
  // the commit first, which is the same copy as the commit itself
  always_comb begin
    if (start_commit || restore_commit[start_channel] || commit_request[start_channel]) begin
      start_mode = MODE_COMMIT;
    end else if (flagged[start_channel]) begin
      start_mode = MODE_RESTORE_FLAGGED;
    end else begin
      start_mode = MODE_RESTORE_POP;
    end
  end

  // a list that finds the discard queue full is freed by the sequencer on
  // the way, as a pop without data
  assign start_handoff = (start_restore || start_commit) && start_mode != MODE_RESTORE_POP
                      && head_valid[start_channel] && discard_count != 7'd64;

  // the COMMIT slot is checked before the C write so that the W read of the
  // next commit can overlap the COMMIT of the previous one
  assign seq_from_committed = seq_mode == MODE_RESTORE_FLAGGED;
  assign seq_w_req = (seq_state == SEQ_READ && !seq_from_committed)
                  || (seq_state == SEQ_WRITE && seq_mode != MODE_COMMIT);
  assign seq_c_req = (seq_state == SEQ_READ && seq_from_committed)
                  || (seq_state == SEQ_WRITE && seq_mode == MODE_COMMIT
                      && (!seq_commit || !slot_valid[1]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_state <= SEQ_IDLE;
    end else begin
      case (seq_state)
        SEQ_IDLE, SEQ_DONE: begin
          seq_state <= (start_restore || start_commit) ? SEQ_READ : SEQ_IDLE;
        end
        SEQ_READ: begin
          if (seq_w_grant || seq_c_grant) begin
            seq_state <= SEQ_WAIT;
          end
        end
        SEQ_WAIT: seq_state <= SEQ_CAPTURE;
        SEQ_CAPTURE: seq_state <= walk_valid ? SEQ_WALK_READ : SEQ_WRITE;
        SEQ_WALK_READ: begin
          if (walk_grant) begin
            seq_state <= SEQ_WALK_WAIT;
          end
        end
        SEQ_WALK_WAIT: seq_state <= SEQ_WALK_DATA;
        SEQ_WALK_DATA: seq_state <= undo_data[43] ? SEQ_WALK_READ : SEQ_WRITE;
        SEQ_WRITE: begin
          if (seq_w_grant || seq_c_grant) begin
            seq_state <= SEQ_DONE;
          end
        end
        default: seq_state <= SEQ_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_restore || start_commit) begin
      seq_channel <= start_channel;
      seq_restore <= start_restore;
      seq_commit <= commit_request[start_channel];
      seq_mode <= start_mode;
      walk_entry <= head[start_channel];
      walk_valid <= head_valid[start_channel] && !start_handoff;
    end else if (seq_state == SEQ_WALK_DATA) begin
      walk_entry <= undo_data[42:35];
      walk_valid <= undo_data[43];
    end
  end

  logic seq_data_clk;
  logic seq_data_load;

  assign seq_data_load = seq_state == SEQ_CAPTURE
                      || (seq_state == SEQ_WALK_DATA && seq_mode == MODE_RESTORE_POP);

  rru_clock_gate u_seq_data_gate (
    .clk(clk),
    .enable(seq_data_load),
    .test_enable(scan_en),
    .gated_clk(seq_data_clk)
  );

  always_ff @(posedge seq_data_clk) begin
    if (seq_state == SEQ_CAPTURE) begin
      seq_data <= seq_from_committed ? c_rdata : w_rdata;
    end else begin
      // constant selects: Yosys writes the variable one as a wide select with
      // a negative base, which Verilator reads as zero above field 0
      for (int f = 0; f < 8; f++) begin
        if (undo_data[34:32] == 3'(f)) begin
          seq_data[f*32 +: 32] <= undo_data[31:0];
        end
      end
    end
  end

  assign restore_done = rst_n && seq_state == SEQ_DONE && seq_restore;
  assign restore_channel = seq_channel;
  assign restore_count = seq_data[COUNT_FIELD*32 +: COUNT_W];
  assign commit_clear = rst_n && seq_state == SEQ_DONE && !seq_restore;
  assign commit_clear_channel = seq_channel;

  // a commit whose write has left is presented as COMMIT even when a restore
  // of the channel completes it
  logic seq_slot_load;

  assign seq_slot_load = rst_n && seq_state == SEQ_DONE && seq_commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid[1] <= 1'b0;
    end else if (seq_slot_load) begin
      slot_valid[1] <= 1'b1;
    end else if (slot_taken[1]) begin
      slot_valid[1] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_slot_load) begin
      slot_channel[1] <= seq_channel;
      slot_field0[1] <= seq_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    assert (!checks_on || !seq_slot_load || !slot_valid[1] || slot_taken[1]);
  end

  // undo list discard
  typedef enum logic [1:0] {
    DISCARD_IDLE,
    DISCARD_READ,
    DISCARD_WAIT,
    DISCARD_DATA
  } discard_state_t;

  discard_state_t discard_state;
  logic [63:0][7:0] discard_queue;
  logic [5:0]   discard_write;
  logic [5:0]   discard_read;
  logic [7:0]   discard_entry;
  logic [7:0]   discard_read_entry;
  logic         discard_start;
  logic         discard_grant;

  assign discard_start = discard_state == DISCARD_IDLE && discard_count != 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_write <= '0;
      discard_read <= '0;
      discard_count <= '0;
    end else begin
      discard_write <= discard_write + 6'(start_handoff);
      discard_read <= discard_read + 6'(discard_start);
      discard_count <= discard_count + 7'(start_handoff) - 7'(discard_start);
    end
  end

  // the queue is written a cycle after the sequencer's start, which keeps the
  // channel pick off the enables of its 64 entries. A read of the entry still
  // in flight takes it from the handoff register.
  logic       handoff_valid;
  logic [5:0] handoff_index;
  logic [7:0] handoff_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handoff_valid <= 1'b0;
    end else begin
      handoff_valid <= start_handoff;
    end
  end

  always_ff @(posedge clk) begin
    if (start_handoff) begin
      handoff_index <= discard_write;
      handoff_entry <= head[start_channel];
    end
  end

  always_ff @(posedge clk) begin
    if (handoff_valid) begin
      discard_queue[handoff_index] <= handoff_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_state <= DISCARD_IDLE;
    end else begin
      case (discard_state)
        DISCARD_IDLE: begin
          if (discard_start) begin
            discard_state <= DISCARD_READ;
          end
        end
        DISCARD_READ: begin
          if (discard_grant) begin
            discard_state <= DISCARD_WAIT;
          end
        end
        DISCARD_WAIT: discard_state <= DISCARD_DATA;
        default: begin
          if (!undo_data[43]) begin
            discard_state <= DISCARD_IDLE;
          end else if (discard_grant) begin
            discard_state <= DISCARD_WAIT;
          end else begin
            discard_state <= DISCARD_READ;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (discard_start) begin
      discard_entry <= (handoff_valid && handoff_index == discard_read) ? handoff_entry
                                                                        : discard_queue[discard_read];
    end else if (discard_state == DISCARD_DATA) begin
      discard_entry <= undo_data[42:35];
    end
  end

  // per-channel flags
  logic [CH-1:0] commit_departure;

  for (genvar c = 0; c < CH; c++) begin : g_flags
    logic done_here;
    logic start_here;
    logic departure_here;
    logic rewind_here;
    logic arm_here;
    logic absorb_here;
    logic [4:0] ignore_count;

    assign done_here = channel_done[c];
    assign start_here = (start_restore || start_commit) && start_channel == 6'(c);
    assign departure_here = dep_valid && dep_commit && dep_channel == 7'(c);
    assign arm_here = arm_now && beat_index == 6'(c);

    assign rewind_here = rewind_valid && rewind_channel == 6'(c);
    assign absorb_here = rewind_here && rewind_commit;
    assign ignore_departure[c] = ignore_count != 5'd0;

    // every last write of a descriptor is marked, and its departure commits
    // only when a commit waits for it
    assign commit_departure[c] = departure_here && !ignore_departure[c] && !absorb_here
                              && (channel_commit_pending[c]
                                  || (arm_here && arm_no_count_kind && channel_tail_pending[c]));

    assign commit_owed[c] = commit_request[c]
                         || (arm_busy && arm_writes_committed && arm_engine_channel == 6'(c));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        restoring[c] <= 1'b0;
        restore_commit[c] <= 1'b0;
        flagged[c] <= 1'b0;
        commit_request[c] <= 1'b0;
        ignore_count <= '0;
        head_valid[c] <= 1'b0;
      end else begin
        if (rewind_here) begin
          restoring[c] <= 1'b1;
          restore_commit[c] <= rewind_commit;
        end else if (done_here && seq_restore) begin
          restoring[c] <= 1'b0;
          restore_commit[c] <= 1'b0;
        end

        if (done_here) begin
          flagged[c] <= 1'b0;
        end else if (arm_here && arm_normal_kind && !capture_room) begin
          flagged[c] <= 1'b1;
        end

        // a miss that finds the commit pending takes it into its restore, so
        // the later departure of the commit's write is dropped. Several such
        // writes can wait behind a stalled transaction layer.
        if (absorb_here && !departure_here) begin
          ignore_count <= ignore_count + 5'd1;
        end else if (departure_here && ignore_departure[c] && !absorb_here) begin
          ignore_count <= ignore_count - 5'd1;
        end

        if (commit_departure[c]) begin
          commit_request[c] <= 1'b1;
        end else if (done_here) begin
          commit_request[c] <= 1'b0;
        end

        if (start_here) begin
          head_valid[c] <= 1'b0;
        end else if (push_grant && push_channel == 6'(c)) begin
          head_valid[c] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push_grant && push_channel == 6'(c)) begin
        head[c] <= undo_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    assert (!checks_on || !arm_now || !restoring[beat_index]);
    assert (!checks_on || seq_state != SEQ_DONE || !channel_in_arm[seq_channel]);
    assert (!checks_on || (commit_departure & channel_done) == '0);
  end

  // readback
  typedef enum logic [2:0] {
    READ_IDLE,
    READ_REQUEST,
    READ_WAIT,
    READ_DATA,
    READ_RELEASE
  } read_state_t;

  read_state_t read_state;
  logic        read_sel;
  logic [5:0]  read_channel;
  logic [2:0]  read_field;
  logic        read_w_grant;
  logic        read_c_grant;
  logic [255:0] read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      ckpt_rd_ack <= 1'b0;
    end else begin
      ckpt_rd_ack <= 1'b0;
      case (read_state)
        READ_IDLE: begin
          if (ckpt_rd_req) begin
            read_state <= READ_REQUEST;
          end
        end
        READ_REQUEST: begin
          if (read_w_grant || read_c_grant) begin
            read_state <= READ_WAIT;
          end
        end
        READ_WAIT: read_state <= READ_DATA;
        READ_DATA: begin
          ckpt_rd_ack <= 1'b1;
          read_state <= READ_RELEASE;
        end
        default: begin
          if (!ckpt_rd_req && !ckpt_rd_ack) begin
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_state == READ_IDLE) begin
      read_sel <= ckpt_rd_sel;
      read_channel <= ckpt_rd_channel;
      read_field <= ckpt_rd_field;
    end
  end

  assign read_word = read_sel ? w_rdata : c_rdata;

  always_ff @(posedge clk) begin
    if (read_state == READ_DATA) begin
      ckpt_rd_data <= ({1'b0, read_channel} < 7'(CH)) ? read_word[read_field*32 +: 32] : 32'd0;
    end
  end

  // W and C port arbitration: rewind read, then commit, then arm, then
  // restore, then readback
  logic rewind_w;
  logic rewind_c;
  logic seq_high;
  logic read_w_req;
  logic read_c_req;

  assign rewind_w = rewind_valid && rewind_from_working;
  assign rewind_c = rewind_valid && !rewind_from_working;
  assign seq_high = !seq_restore;
  assign read_w_req = read_state == READ_REQUEST && read_sel;
  assign read_c_req = read_state == READ_REQUEST && !read_sel;

  assign seq_w_grant = seq_w_req && !rewind_w && (seq_high || !(arm_w_read || arm_w_write));
  assign arm_w_grant = (arm_w_read || arm_w_write) && !rewind_w && !(seq_w_req && seq_high);
  assign read_w_grant = read_w_req && !rewind_w && !seq_w_req && !(arm_w_read || arm_w_write);

  assign seq_c_grant = seq_c_req && !rewind_c && (seq_high || !arm_c_write);
  assign arm_c_grant = arm_c_write && !rewind_c && !(seq_c_req && seq_high);
  assign read_c_grant = read_c_req && !rewind_c && !seq_c_req && !arm_c_write;

  logic w_data_clk;
  logic c_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_ce <= 1'b0;
      w_we <= 1'b0;
      c_ce <= 1'b0;
      c_we <= 1'b0;
    end else begin
      w_ce <= rewind_w || seq_w_grant || arm_w_grant || read_w_grant;
      w_we <= (seq_w_grant && seq_state == SEQ_WRITE) || (arm_w_grant && arm_w_write);
      c_ce <= rewind_c || seq_c_grant || arm_c_grant || read_c_grant;
      c_we <= (seq_c_grant && seq_state == SEQ_WRITE) || arm_c_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (rewind_w) begin
      w_addr <= rewind_channel;
    end else if (seq_w_grant) begin
      w_addr <= seq_channel;
    end else if (arm_w_grant) begin
      w_addr <= arm_engine_channel;
    end else if (read_w_grant) begin
      w_addr <= read_channel;
    end

    if (rewind_c) begin
      c_addr <= rewind_channel;
    end else if (seq_c_grant) begin
      c_addr <= seq_channel;
    end else if (arm_c_grant) begin
      c_addr <= arm_engine_channel;
    end else if (read_c_grant) begin
      c_addr <= read_channel;
    end
  end

  rru_clock_gate u_w_data_gate (
    .clk(clk),
    .enable((seq_w_grant && seq_state == SEQ_WRITE) || (arm_w_grant && arm_w_write)),
    .test_enable(scan_en),
    .gated_clk(w_data_clk)
  );

  rru_clock_gate u_c_data_gate (
    .clk(clk),
    .enable((seq_c_grant && seq_state == SEQ_WRITE) || arm_c_grant),
    .test_enable(scan_en),
    .gated_clk(c_data_clk)
  );

  always_ff @(posedge w_data_clk) begin
    w_wdata <= seq_w_grant ? seq_data : arm_merged;
  end

  always_ff @(posedge c_data_clk) begin
    c_wdata <= seq_c_grant ? seq_data : arm_merged;
  end

  always_ff @(posedge clk) begin
    assert (!checks_on || ones({4'd0, rewind_w, seq_w_grant, arm_w_grant, read_w_grant}) <= 4'd1);
    assert (!checks_on || ones({4'd0, rewind_c, seq_c_grant, arm_c_grant, read_c_grant}) <= 4'd1);
  end

  // undo port: pops, then pushes, then discards
  logic [1:0] undo_bank_stage;

  assign walk_grant = seq_state == SEQ_WALK_READ && (seq_mode == MODE_RESTORE_POP || !push_active);
  assign push_grant = push_active && !walk_grant;

  // the next entry of a list is read in the cycle its link arrives, which
  // puts the undo macro output on a path to the macro inputs
  assign discard_read_entry = discard_state == DISCARD_DATA ? undo_data[42:35] : discard_entry;
  assign discard_grant = (discard_state == DISCARD_READ || (discard_state == DISCARD_DATA && undo_data[43]))
                      && !walk_grant && !push_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_ce <= '0;
      u_we <= 1'b0;
    end else begin
      u_ce[0] <= (walk_grant && !walk_entry[7]) || (push_grant && !undo_first[7])
              || (discard_grant && !discard_read_entry[7]);
      u_ce[1] <= (walk_grant && walk_entry[7]) || (push_grant && undo_first[7])
              || (discard_grant && discard_read_entry[7]);
      u_we <= push_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_grant) begin
      u_addr <= walk_entry[6:0];
    end else if (push_grant) begin
      u_addr <= undo_first[6:0];
    end else if (discard_grant) begin
      u_addr <= discard_read_entry[6:0];
    end
    undo_bank_stage <= {undo_bank_stage[0], walk_grant ? walk_entry[7] : discard_read_entry[7]};
  end

  logic u_data_clk;

  rru_clock_gate u_u_data_gate (
    .clk(clk),
    .enable(push_grant),
    .test_enable(scan_en),
    .gated_clk(u_data_clk)
  );

  always_ff @(posedge u_data_clk) begin
    u_wdata <= {20'd0, push_link_valid, push_link, push_field, arm_old[push_field*32 +: 32]};
  end

  assign undo_data = undo_bank_stage[1] ? u_rdata[1] : u_rdata[0];

  // a pop and a discard read are never granted in the same cycle, so their
  // data cycles never meet and one release a cycle is enough
  assign undo_release = seq_state == SEQ_WALK_DATA || discard_state == DISCARD_DATA;
  assign undo_release_entry = seq_state == SEQ_WALK_DATA ? walk_entry : discard_entry;

  always_ff @(posedge clk) begin
    assert (!checks_on || seq_state != SEQ_WALK_DATA || discard_state != DISCARD_DATA);
  end

  // rewind read data, with a bypass from an arm whose write has not reached
  // the macro yet
  logic       rewind_working1;
  logic       rewind_working2;
  logic       bypass;
  logic       bypass_field;
  logic       bypass_zero;
  logic [31:0] bypass_value;
  logic       bypass_check;
  logic       field0_clk;

  always_ff @(posedge clk) begin
    rewind_working1 <= rewind_from_working;
    rewind_working2 <= rewind_working1;
  end

  assign bypass_check = arm_busy && arm_state != ARM_SLOT && arm_engine_channel == rewind_channel1
                     && (rewind_working1 ? !arm_w_done : (arm_writes_committed && !arm_c_done));

  always_ff @(posedge clk) begin
    if (rewind_stage1) begin
      bypass <= bypass_check;
      bypass_field <= staging_mask[0];
      bypass_zero <= arm_engine_opening;
      bypass_value <= staging_field[0];
    end
  end

  rru_clock_gate u_field0_gate (
    .clk(clk),
    .enable(rewind_stage2),
    .test_enable(scan_en),
    .gated_clk(field0_clk)
  );

  always_ff @(posedge field0_clk) begin
    if (bypass && bypass_field) begin
      rewind_field0 <= bypass_value;
    end else if (bypass && bypass_zero) begin
      rewind_field0 <= 32'd0;
    end else begin
      rewind_field0 <= rewind_working2 ? w_rdata[31:0] : c_rdata[31:0];
    end
  end

endmodule
