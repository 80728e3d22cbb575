module rru_control
  import rru_pkg::*;
#(
  parameter int NUM_CHANNELS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         both_rst_n,
  input  logic         scan_en,
  output logic         accepting,
  output logic         sweep_last,

  input  logic         g1_valid,
  input  logic [6:0]   g1_channel,
  input  logic [3:0]   g1_epoch,
  input  logic         g1_fire,
  output logic         g1_admit,

  input  logic         res_entry_valid,
  input  logic [6:0]   res_entry_channel,
  input  logic [3:0]   res_entry_epoch,
  input  logic [8:0]   res_entry_index,
  input  logic [51:0]  res_entry_page,
  input  logic [20:0]  res_entry_pasid,

  input  logic         tc_rsp_valid,
  output logic         tc_rsp_ready,
  input  logic [127:0] tc_rsp,

  output logic         dec_valid,
  output logic [1:0]   dec_kind,
  output logic [51:0]  dec_page,
  output logic         dec_commit,
  output logic [7:0]   dec_token,
  output logic         r0_pending,

  input  logic         dep_valid,
  input  logic         dep_commit,
  input  logic [6:0]   dep_channel,

  input  logic         ck_valid,
  output logic         ck_ready,
  input  logic [6:0]   ck_channel,
  input  logic [3:0]   ck_epoch,
  input  logic [2:0]   ck_field,
  input  logic [31:0]  ck_value,

  output logic         rw_cmd_valid,
  output logic [63:0]  rw_cmd,

  output logic         pr_req_valid,
  input  logic         pr_req_ready,
  output logic [63:0]  pr_req,
  input  logic         pr_rsp_valid,
  output logic         pr_rsp_ready,
  input  logic [31:0]  pr_rsp,

  input  logic [5:0]   chan_state_sel,
  output logic [31:0]  chan_state,
  input  logic         ckpt_rd_req,
  input  logic         ckpt_rd_sel,
  input  logic [5:0]   ckpt_rd_channel,
  input  logic [2:0]   ckpt_rd_field,
  output logic         ckpt_rd_ack,
  output logic [31:0]  ckpt_rd_data,
  output logic [8:0]   tokens_allocated,
  output logic [6:0]   events
);

  localparam int CH = NUM_CHANNELS;

  // channel state
  logic [CH-1:0]   channel_open;
  logic [CH*4-1:0] channel_epochs;
  logic [CH-1:0]   channel_count_zero;
  logic [CH-1:0]   channel_armed_zero;
  logic [CH-1:0]   channel_commit_pending;
  logic [CH-1:0]   channel_tail_pending;
  logic [CH-1:0]   restoring;
  logic [CH-1:0]   commit_request;
  logic [CH-1:0]   commit_owed;
  logic [CH-1:0]   ignore_departure;

  // arm, restore, commit
  logic        arm_apply;
  logic        arm_base;
  logic        arm_in_range;
  logic        arm_is_count;
  logic [5:0]  arm_channel;
  logic [3:0]  arm_epoch;
  logic [15:0] arm_count;
  logic        restore_done;
  logic [5:0]  restore_channel;
  logic [15:0] restore_count;
  logic        commit_clear;
  logic [5:0]  commit_clear_channel;
  logic [1:0]       slot_valid;
  logic [1:0][5:0]  slot_channel;
  logic [1:0][31:0] slot_field0;
  logic [1:0]       slot_taken;

  // miss
  logic        rewind_valid;
  logic [5:0]  rewind_channel;
  logic        rewind_from_working;
  logic        rewind_commit;
  logic [31:0] rewind_field0;
  logic        rewind_stage1;
  logic        rewind_stage2;
  logic [5:0]  rewind_channel1;
  logic        free_valid;
  logic [7:0]  free_token;
  logic        alloc;
  logic [51:0] alloc_page;
  logic [20:0] alloc_pasid;
  logic [6:0]  alloc_channel;
  logic [3:0]  alloc_epoch;

  // retire
  logic        retire_valid;
  logic        retire_resume;
  logic [6:0]  retire_channel;
  logic [7:0]  retire_token;
  logic [3:0]  retire_code;

  // events
  logic        closed_abort;
  logic        no_count_event;
  logic        tag_error_event;
  logic        commit_event;
  logic        rsp_drop;
  logic        beat_protocol_event;
  logic        stale_event;

  rru_rewind #(
    .NUM_CHANNELS(CH)
  ) u_rewind (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .accepting(accepting),
    .sweep_last(sweep_last),
    .g1_valid(g1_valid),
    .g1_channel(g1_channel),
    .g1_epoch(g1_epoch),
    .g1_fire(g1_fire),
    .g1_admit(g1_admit),
    .closed_abort(closed_abort),
    .res_entry_valid(res_entry_valid),
    .res_entry_channel(res_entry_channel),
    .res_entry_epoch(res_entry_epoch),
    .res_entry_index(res_entry_index),
    .res_entry_page(res_entry_page),
    .res_entry_pasid(res_entry_pasid),
    .tc_rsp_valid(tc_rsp_valid),
    .tc_rsp_ready(tc_rsp_ready),
    .tc_rsp(tc_rsp),
    .dec_valid(dec_valid),
    .dec_kind(dec_kind),
    .dec_page(dec_page),
    .dec_commit(dec_commit),
    .dec_token(dec_token),
    .r0_pending(r0_pending),
    .no_count_event(no_count_event),
    .tag_error_event(tag_error_event),
    .rewind_valid(rewind_valid),
    .rewind_channel(rewind_channel),
    .rewind_from_working(rewind_from_working),
    .rewind_commit(rewind_commit),
    .rewind_field0(rewind_field0),
    .rewind_stage1(rewind_stage1),
    .rewind_stage2(rewind_stage2),
    .rewind_channel1(rewind_channel1),
    .free_valid(free_valid),
    .free_token(free_token),
    .alloc(alloc),
    .alloc_page(alloc_page),
    .alloc_pasid(alloc_pasid),
    .alloc_channel(alloc_channel),
    .alloc_epoch(alloc_epoch),
    .retire_valid(retire_valid),
    .retire_resume(retire_resume),
    .retire_channel(retire_channel),
    .retire_token(retire_token),
    .retire_code(retire_code),
    .arm_apply(arm_apply),
    .arm_base(arm_base),
    .arm_in_range(arm_in_range),
    .arm_is_count(arm_is_count),
    .arm_channel(arm_channel),
    .arm_epoch(arm_epoch),
    .arm_count(arm_count),
    .restore_done(restore_done),
    .restore_channel(restore_channel),
    .restore_count(restore_count),
    .commit_clear(commit_clear),
    .commit_clear_channel(commit_clear_channel),
    .restoring(restoring),
    .commit_request(commit_request),
    .commit_owed(commit_owed),
    .ignore_departure(ignore_departure),
    .dep_valid(dep_valid),
    .dep_commit(dep_commit),
    .dep_channel(dep_channel),
    .channel_open(channel_open),
    .channel_epochs(channel_epochs),
    .channel_count_zero(channel_count_zero),
    .channel_armed_zero(channel_armed_zero),
    .channel_commit_pending(channel_commit_pending),
    .channel_tail_pending(channel_tail_pending),
    .slot_valid(slot_valid),
    .slot_channel(slot_channel),
    .slot_field0(slot_field0),
    .slot_taken(slot_taken),
    .commit_event(commit_event),
    .rw_cmd_valid(rw_cmd_valid),
    .rw_cmd(rw_cmd),
    .chan_state_sel(chan_state_sel),
    .chan_state(chan_state)
  );

  rru_ckpt #(
    .NUM_CHANNELS(CH)
  ) u_ckpt (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .accepting(accepting),
    .sweep_last(sweep_last),
    .ck_valid(ck_valid),
    .ck_ready(ck_ready),
    .ck_channel(ck_channel),
    .ck_epoch(ck_epoch),
    .ck_field(ck_field),
    .ck_value(ck_value),
    .channel_open(channel_open),
    .channel_epochs(channel_epochs),
    .channel_count_zero(channel_count_zero),
    .channel_armed_zero(channel_armed_zero),
    .channel_commit_pending(channel_commit_pending),
    .channel_tail_pending(channel_tail_pending),
    .arm_apply(arm_apply),
    .arm_base(arm_base),
    .arm_in_range(arm_in_range),
    .arm_is_count(arm_is_count),
    .arm_channel(arm_channel),
    .arm_epoch(arm_epoch),
    .arm_count(arm_count),
    .restore_done(restore_done),
    .restore_channel(restore_channel),
    .restore_count(restore_count),
    .commit_clear(commit_clear),
    .commit_clear_channel(commit_clear_channel),
    .restoring(restoring),
    .commit_request(commit_request),
    .commit_owed(commit_owed),
    .ignore_departure(ignore_departure),
    .rewind_valid(rewind_valid),
    .rewind_channel(rewind_channel),
    .rewind_from_working(rewind_from_working),
    .rewind_commit(rewind_commit),
    .rewind_field0(rewind_field0),
    .rewind_stage1(rewind_stage1),
    .rewind_stage2(rewind_stage2),
    .rewind_channel1(rewind_channel1),
    .dep_valid(dep_valid),
    .dep_commit(dep_commit),
    .dep_channel(dep_channel),
    .slot_valid(slot_valid),
    .slot_channel(slot_channel),
    .slot_field0(slot_field0),
    .slot_taken(slot_taken),
    .ckpt_rd_req(ckpt_rd_req),
    .ckpt_rd_sel(ckpt_rd_sel),
    .ckpt_rd_channel(ckpt_rd_channel),
    .ckpt_rd_field(ckpt_rd_field),
    .ckpt_rd_ack(ckpt_rd_ack),
    .ckpt_rd_data(ckpt_rd_data),
    .protocol_event(beat_protocol_event),
    .stale_event(stale_event)
  );

  rru_tokens #(
    .NUM_CHANNELS(CH)
  ) u_tokens (
    .clk(clk),
    .rst_n(rst_n),
    .both_rst_n(both_rst_n),
    .scan_en(scan_en),
    .free_valid(free_valid),
    .free_token(free_token),
    .alloc(alloc),
    .alloc_page(alloc_page),
    .alloc_pasid(alloc_pasid),
    .alloc_channel(alloc_channel),
    .alloc_epoch(alloc_epoch),
    .channel_epochs(channel_epochs),
    .retire_valid(retire_valid),
    .retire_resume(retire_resume),
    .retire_channel(retire_channel),
    .retire_token(retire_token),
    .retire_code(retire_code),
    .rsp_drop(rsp_drop),
    .tokens_allocated(tokens_allocated),
    .pr_req_valid(pr_req_valid),
    .pr_req_ready(pr_req_ready),
    .pr_req(pr_req),
    .pr_rsp_valid(pr_rsp_valid),
    .pr_rsp_ready(pr_rsp_ready),
    .pr_rsp(pr_rsp)
  );

  // event pulses
  // a beat and a result can find a protocol error in the same cycle, so the
  // second one is held back and sent in a later cycle
  logic [1:0] protocol_held;
  logic [2:0] protocol_total;

  assign protocol_total = {1'b0, protocol_held} + {2'd0, no_count_event} + {2'd0, beat_protocol_event};

  logic commit_pulse;
  logic closed_abort_pulse;
  logic protocol_pulse;
  logic rsp_drop_pulse;
  logic tag_error_pulse;
  logic stale_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pulse <= 1'b0;
      closed_abort_pulse <= 1'b0;
      protocol_pulse <= 1'b0;
      rsp_drop_pulse <= 1'b0;
      tag_error_pulse <= 1'b0;
      stale_pulse <= 1'b0;
      protocol_held <= '0;
    end else begin
      commit_pulse <= commit_event;
      closed_abort_pulse <= closed_abort;
      protocol_pulse <= protocol_total != 3'd0;
      rsp_drop_pulse <= rsp_drop;
      tag_error_pulse <= tag_error_event;
      stale_pulse <= stale_event;
      if (protocol_total > 3'd3) begin
        protocol_held <= 2'd3;
      end else if (protocol_total != 3'd0) begin
        protocol_held <= 2'(protocol_total - 3'd1);
      end
    end
  end

  // the miss pulse is the rewind pipeline's second stage, which a register
  // of miss_valid[0] here would only copy
  always_comb begin
    events = '0;
    events[CNT_MISSES] = rewind_stage2;
    events[CNT_COMMITS] = commit_pulse;
    events[CNT_CLOSED_ABORTS] = closed_abort_pulse;
    events[CNT_PROTOCOL_ERRORS] = protocol_pulse;
    events[CNT_RSP_DROPS] = rsp_drop_pulse;
    events[CNT_TAG_ERRORS] = tag_error_pulse;
    events[CNT_STALE_UPDATES] = stale_pulse;
  end

endmodule
