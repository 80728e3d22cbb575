module rru #(
  parameter int NUM_CHANNELS = 48
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         dma_wr_valid,
  output logic         dma_wr_ready,
  input  logic [127:0] dma_wr_hdr,
  input  logic [511:0] dma_wr_data,
  input  logic [63:0]  dma_wr_be,

  input  logic         ck_valid,
  output logic         ck_ready,
  input  logic [6:0]   ck_channel,
  input  logic [3:0]   ck_epoch,
  input  logic [2:0]   ck_field,
  input  logic [31:0]  ck_value,

  output logic         rw_cmd_valid,
  output logic [63:0]  rw_cmd,

  output logic         tl_wr_valid,
  input  logic         tl_wr_ready,
  output logic [127:0] tl_wr_hdr,
  output logic [511:0] tl_wr_data,
  output logic [63:0]  tl_wr_be,

  output logic         tc_req_valid,
  input  logic         tc_req_ready,
  output logic [95:0]  tc_req,
  input  logic         tc_rsp_valid,
  output logic         tc_rsp_ready,
  input  logic [127:0] tc_rsp,
  input  logic         tc_drain_req,
  output logic         tc_drain_ack,

  output logic         pr_req_valid,
  input  logic         pr_req_ready,
  output logic [63:0]  pr_req,
  input  logic         pr_rsp_valid,
  output logic         pr_rsp_ready,
  input  logic [31:0]  pr_rsp,

  input  logic [575:0] fab_rr_in,
  output logic [575:0] fab_rr_out,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // scan chains are stitched after placement, and no register of the map
  // stores write data, so scan_in and reg_wdata are unread here
  assign scan_out = '0;

  // resets
  logic core_rst_sync;
  logic reg_rst_sync;
  logic reg_rst_core;
  logic both_rst_n;

  rru_reset_sync u_core_reset (
    .clk(core_clk),
    .async_rst_n(core_rst_n),
    .rst_n(core_rst_sync)
  );

  rru_reset_sync u_reg_reset (
    .clk(reg_clk),
    .async_rst_n(reg_rst_n),
    .rst_n(reg_rst_sync)
  );

  rru_reset_sync u_reg_reset_core (
    .clk(core_clk),
    .async_rst_n(reg_rst_n),
    .rst_n(reg_rst_core)
  );

  assign both_rst_n = core_rst_sync | reg_rst_core;

  // write path
  logic         accepting;
  logic         sweep_last;
  logic         g1_valid;
  logic [6:0]   g1_channel;
  logic [3:0]   g1_epoch;
  logic         g1_fire;
  logic         g1_admit;
  logic         log_write;
  logic [127:0] log_header;
  logic [8:0]   log_index;
  logic         req_room;
  logic         req_room_two;
  logic         hdr_valid;
  logic [63:0]  hdr_high;
  logic [11:0]  hdr_offset;
  logic         hdr_pop;
  logic         drop_push;
  logic [7:0]   drop_token;
  logic         drop_pop;
  logic [2:0]   drop_count;
  logic [127:0] drop_head_header;
  logic [7:0]   drop_head_token;
  logic         res_entry_valid;
  logic [6:0]   res_entry_channel;
  logic [3:0]   res_entry_epoch;
  logic [8:0]   res_entry_index;
  logic [51:0]  res_entry_page;
  logic [20:0]  res_entry_pasid;
  logic         r0_pending;
  logic         dec_valid;
  logic [1:0]   dec_kind;
  logic [51:0]  dec_page;
  logic         dec_commit;
  logic [7:0]   dec_token;
  logic         dep_valid;
  logic         dep_commit;
  logic [6:0]   dep_channel;
  logic         writes_out;

  // register access
  logic [5:0]   chan_state_sel;
  logic [31:0]  chan_state;
  logic         ckpt_rd_req;
  logic         ckpt_rd_sel;
  logic [5:0]   ckpt_rd_channel;
  logic [2:0]   ckpt_rd_field;
  logic         ckpt_rd_ack;
  logic [31:0]  ckpt_rd_data;
  logic [8:0]   tokens_allocated;
  logic [6:0]   events;

  rru_gate u_gate (
    .clk(core_clk),
    .rst_n(core_rst_sync),
    .scan_en(scan_en),
    .accepting(accepting),
    .sweep_last(sweep_last),
    .dma_wr_valid(dma_wr_valid),
    .dma_wr_ready(dma_wr_ready),
    .dma_wr_hdr(dma_wr_hdr),
    .dma_wr_data(dma_wr_data),
    .dma_wr_be(dma_wr_be),
    .g1_valid(g1_valid),
    .g1_channel(g1_channel),
    .g1_epoch(g1_epoch),
    .g1_fire(g1_fire),
    .g1_admit(g1_admit),
    .log_write(log_write),
    .log_header(log_header),
    .log_index(log_index),
    .req_room(req_room),
    .req_room_two(req_room_two),
    .hdr_valid(hdr_valid),
    .hdr_high(hdr_high),
    .hdr_offset(hdr_offset),
    .hdr_pop(hdr_pop),
    .drop_push(drop_push),
    .drop_token(drop_token),
    .res_entry_valid(res_entry_valid),
    .res_entry_channel(res_entry_channel),
    .res_entry_epoch(res_entry_epoch),
    .res_entry_index(res_entry_index),
    .res_entry_page(res_entry_page),
    .res_entry_pasid(res_entry_pasid),
    .r0_pending(r0_pending),
    .dec_valid(dec_valid),
    .dec_kind(dec_kind),
    .dec_page(dec_page),
    .dec_commit(dec_commit),
    .dec_token(dec_token),
    .dep_valid(dep_valid),
    .dep_commit(dep_commit),
    .dep_channel(dep_channel),
    .tl_wr_valid(tl_wr_valid),
    .tl_wr_ready(tl_wr_ready),
    .tl_wr_hdr(tl_wr_hdr),
    .tl_wr_data(tl_wr_data),
    .tl_wr_be(tl_wr_be),
    .tc_drain_req(tc_drain_req),
    .tc_drain_ack(tc_drain_ack),
    .writes_out(writes_out)
  );

  rru_lookup u_lookup (
    .clk(core_clk),
    .rst_n(core_rst_sync),
    .scan_en(scan_en),
    .log_write(log_write),
    .log_header(log_header),
    .log_index(log_index),
    .req_room(req_room),
    .req_room_two(req_room_two),
    .tc_req_valid(tc_req_valid),
    .tc_req_ready(tc_req_ready),
    .tc_req(tc_req),
    .hdr_valid(hdr_valid),
    .hdr_high(hdr_high),
    .hdr_offset(hdr_offset),
    .hdr_pop(hdr_pop),
    .drop_push(drop_push),
    .drop_token(drop_token),
    .drop_pop(drop_pop),
    .drop_count(drop_count),
    .drop_head_header(drop_head_header),
    .drop_head_token(drop_head_token)
  );

  rru_control #(
    .NUM_CHANNELS(NUM_CHANNELS)
  ) u_control (
    .clk(core_clk),
    .rst_n(core_rst_sync),
    .both_rst_n(both_rst_n),
    .scan_en(scan_en),
    .accepting(accepting),
    .sweep_last(sweep_last),
    .g1_valid(g1_valid),
    .g1_channel(g1_channel),
    .g1_epoch(g1_epoch),
    .g1_fire(g1_fire),
    .g1_admit(g1_admit),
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
    .dep_valid(dep_valid),
    .dep_commit(dep_commit),
    .dep_channel(dep_channel),
    .ck_valid(ck_valid),
    .ck_ready(ck_ready),
    .ck_channel(ck_channel),
    .ck_epoch(ck_epoch),
    .ck_field(ck_field),
    .ck_value(ck_value),
    .rw_cmd_valid(rw_cmd_valid),
    .rw_cmd(rw_cmd),
    .pr_req_valid(pr_req_valid),
    .pr_req_ready(pr_req_ready),
    .pr_req(pr_req),
    .pr_rsp_valid(pr_rsp_valid),
    .pr_rsp_ready(pr_rsp_ready),
    .pr_rsp(pr_rsp),
    .chan_state_sel(chan_state_sel),
    .chan_state(chan_state),
    .ckpt_rd_req(ckpt_rd_req),
    .ckpt_rd_sel(ckpt_rd_sel),
    .ckpt_rd_channel(ckpt_rd_channel),
    .ckpt_rd_field(ckpt_rd_field),
    .ckpt_rd_ack(ckpt_rd_ack),
    .ckpt_rd_data(ckpt_rd_data),
    .tokens_allocated(tokens_allocated),
    .events(events)
  );

  rru_regs #(
    .NUM_CHANNELS(NUM_CHANNELS)
  ) u_regs (
    .clk(core_clk),
    .rst_n(core_rst_sync),
    .scan_en(scan_en),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_sync),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .accepting(accepting),
    .tokens_allocated(tokens_allocated),
    .events(events),
    .writes_out(writes_out),
    .drop_count(drop_count),
    .drop_head_header(drop_head_header),
    .drop_head_token(drop_head_token),
    .drop_pop(drop_pop),
    .chan_state_sel(chan_state_sel),
    .chan_state(chan_state),
    .ckpt_rd_req(ckpt_rd_req),
    .ckpt_rd_sel(ckpt_rd_sel),
    .ckpt_rd_channel(ckpt_rd_channel),
    .ckpt_rd_field(ckpt_rd_field),
    .ckpt_rd_ack(ckpt_rd_ack),
    .ckpt_rd_data(ckpt_rd_data)
  );

  rru_fabric u_fabric (
    .clk(fab_clk),
    .scan_en(scan_en),
    .fab_rr_in(fab_rr_in),
    .fab_rr_out(fab_rr_out)
  );

endmodule
