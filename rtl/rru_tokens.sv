module rru_tokens #(
  parameter int NUM_CHANNELS = 64
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      both_rst_n,
  input  logic                      scan_en,

  // allocation by a miss in R1
  output logic                      free_valid,
  output logic [7:0]                free_token,
  input  logic                      alloc,
  input  logic [51:0]               alloc_page,
  input  logic [20:0]               alloc_pasid,
  input  logic [6:0]                alloc_channel,
  input  logic [3:0]                alloc_epoch,

  // retire
  input  logic [NUM_CHANNELS*4-1:0] channel_epochs,
  output logic                      retire_valid,
  output logic                      retire_resume,
  output logic [6:0]                retire_channel,
  output logic [7:0]                retire_token,
  output logic [3:0]                retire_code,
  output logic                      rsp_drop,
  output logic [8:0]                tokens_allocated,

  // page request ports
  output logic                      pr_req_valid,
  input  logic                      pr_req_ready,
  output logic [63:0]               pr_req,
  input  logic                      pr_rsp_valid,
  output logic                      pr_rsp_ready,
  input  logic [31:0]               pr_rsp
);

  localparam int QUEUE_DEPTH = NUM_CHANNELS;
  localparam int QUEUE_PTR_W = $clog2(QUEUE_DEPTH);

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

  // token maps
  logic [255:0] live;
  logic [255:0] outstanding;
  logic [255:0] live_next;
  logic [255:0] outstanding_next;
  logic [255:0] free_base;
  logic [255:0] first_onehot;
  logic [8:0]   first_if_idle;
  logic [8:0]   first_if_alloc;
  logic         first_valid;
  logic [7:0]   first_token;

  logic         free_now;
  logic [7:0]   free_now_token;
  logic         clear_outstanding;
  logic [7:0]   clear_token;
  logic         sent_valid;
  logic [7:0]   sent_token;
  logic         out_take;
  logic         out_cut;
  logic         cut_hold;
  logic [7:0]   out_token;

  logic         alloc_q;
  logic [7:0]   alloc_token_q;
  logic [51:0]  alloc_page_q;
  logic [6:0]   alloc_channel_q;
  logic [3:0]   alloc_epoch_q;

  logic [QUEUE_PTR_W:0] queue_count;

  always_comb begin
    first_onehot = '0;
    first_onehot[first_token] = 1'b1;
  end

  always_comb begin
    live_next = live;
    if (free_now) begin
      live_next[free_now_token] = 1'b0;
    end
    if (out_take && out_cut) begin
      live_next[out_token] = 1'b0;
    end
    outstanding_next = outstanding;
    if (clear_outstanding) begin
      outstanding_next[clear_token] = 1'b0;
    end
    if (sent_valid) begin
      outstanding_next[sent_token] = 1'b1;
    end
    if (!rst_n) begin
      live_next = '0;
      if (!both_rst_n) begin
        outstanding_next = '0;
      end else if (cut_hold) begin
        live_next[out_token] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    live <= live_next;
    if (alloc && rst_n) begin
      live[first_token] <= 1'b1;
    end
    outstanding <= outstanding_next;
  end

  // one request a channel can wait, so a full queue means no token
  assign free_valid = first_valid
                    && (queue_count + {{QUEUE_PTR_W{1'b0}}, alloc_q} < (QUEUE_PTR_W+1)'(QUEUE_DEPTH));
  assign free_token = first_token;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens_allocated <= '0;
    end else begin
      tokens_allocated <= tokens_allocated + {8'd0, alloc} - {8'd0, free_now};
    end
  end

  always_ff @(posedge clk) begin
    assert (!checks_on || !alloc || free_valid);
  end

  // miss record registers
  logic alloc_clk;

  rru_clock_gate u_alloc_gate (
    .clk(clk),
    .enable(alloc),
    .test_enable(scan_en),
    .gated_clk(alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    alloc_token_q <= first_token;
    alloc_page_q <= alloc_page;
    alloc_channel_q <= alloc_channel;
    alloc_epoch_q <= alloc_epoch;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_q <= 1'b0;
    end else begin
      alloc_q <= alloc;
    end
  end

  // page request queue
  logic [QUEUE_DEPTH-1:0][28:0] queue_entry;
  logic [QUEUE_PTR_W-1:0] queue_write;
  logic [QUEUE_PTR_W-1:0] queue_read;
  logic                 queue_push;
  logic                 queue_pop;
  logic [20:0]          alloc_pasid_q;

  always_ff @(posedge alloc_clk) begin
    alloc_pasid_q <= alloc_pasid;
  end

  assign queue_push = alloc_q;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic        entry_clk;
    logic [28:0] entry_value;

    rru_clock_gate u_entry_gate (
      .clk(clk),
      .enable(queue_push && queue_write == QUEUE_PTR_W'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= {alloc_pasid_q, alloc_token_q};
    end

    assign queue_entry[e] = entry_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= (queue_write == QUEUE_PTR_W'(QUEUE_DEPTH - 1)) ? '0 : queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == QUEUE_PTR_W'(QUEUE_DEPTH - 1)) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count + {{QUEUE_PTR_W{1'b0}}, queue_push} - {{QUEUE_PTR_W{1'b0}}, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    assert (!checks_on || !queue_push || queue_count < (QUEUE_PTR_W+1)'(QUEUE_DEPTH) || queue_pop);
  end

  // token record port
  // record: page 51:0, channel 58:52, epoch 62:59, response code 66:63, valid 67
  logic        rec_ce;
  logic        rec_we;
  logic [7:0]  rec_addr;
  logic [67:0] rec_wdata;
  logic [67:0] rec_rdata;
  logic        request_read;
  logic        retire_read;
  logic        request_grant;
  logic        retire_grant;
  logic [7:0]  retire_hold_token;
  logic [1:0]  request_read_stage;
  logic        wdata_clk;

  assign request_grant = request_read && !alloc_q;
  assign retire_grant = retire_read && !alloc_q && !request_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_ce <= 1'b0;
      rec_we <= 1'b0;
    end else begin
      rec_ce <= alloc_q || request_read || retire_read;
      rec_we <= alloc_q;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_q) begin
      rec_addr <= alloc_token_q;
    end else if (request_read) begin
      rec_addr <= queue_entry[queue_read][7:0];
    end else if (retire_read) begin
      rec_addr <= retire_hold_token;
    end
  end

  rru_clock_gate u_wdata_gate (
    .clk(clk),
    .enable(alloc_q),
    .test_enable(scan_en),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    rec_wdata <= {1'b1, 4'd0, alloc_epoch_q, alloc_channel_q, alloc_page_q};
  end

  rru_sram_256x34 u_record_low (
    .clk(clk),
    .ce(rec_ce),
    .we(rec_we),
    .addr(rec_addr),
    .wdata(rec_wdata[33:0]),
    .rdata(rec_rdata[33:0])
  );

  rru_sram_256x34 u_record_high (
    .clk(clk),
    .ce(rec_ce),
    .we(rec_we),
    .addr(rec_addr),
    .wdata({1'b1, 4'd0, rec_wdata[62:34]}),
    .rdata(rec_rdata[67:34])
  );

  // page request builder
  logic [1:0]  out_valid;
  logic [63:0] out_head;
  logic [63:0] out_next;
  logic        out_load;
  logic        request_busy;
  logic [7:0]  head_token;
  logic [20:0] head_pasid;
  logic [63:0] first_beat;
  logic [63:0] last_beat;
  logic [1:0]  out_clk;

  assign head_token = queue_entry[queue_read][7:0];
  assign head_pasid = queue_entry[queue_read][28:8];

  assign request_read = (queue_count != '0) && !request_busy && !out_valid[0] && !out_valid[1] && !out_cut;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_read_stage <= '0;
    end else begin
      request_read_stage <= {request_read_stage[0], request_grant};
    end
  end

  assign request_busy = |request_read_stage;
  assign out_load = request_read_stage[1];
  assign queue_pop = out_load;

  assign first_beat = {3'b001, 1'b0, head_token, rec_rdata[51:0]};
  assign last_beat = {3'b011, 1'b0, head_token, 24'd0, rec_rdata[58:52], head_pasid};

  assign out_take = out_valid[0] && pr_req_ready;

  rru_clock_gate u_out_gate_0 (
    .clk(clk),
    .enable(out_load || out_take),
    .test_enable(scan_en),
    .gated_clk(out_clk[0])
  );

  rru_clock_gate u_out_gate_1 (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk[1])
  );

  always_ff @(posedge out_clk[0]) begin
    out_head <= out_load ? first_beat : {4'b0110, out_next[59:0]};
  end

  always_ff @(posedge out_clk[1]) begin
    out_next <= last_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid[0] <= 1'b0;
      out_valid[1] <= 1'b0;
    end else if (out_load) begin
      out_valid[0] <= 1'b1;
      out_valid[1] <= 1'b1;
    end else if (out_take) begin
      out_valid[0] <= out_valid[1];
      out_valid[1] <= 1'b0;
    end else if (out_cut) begin
      out_valid[0] <= 1'b1;
    end
  end

  // requests cut by a core reset
  // The host can still take a beat in the first cycle of the reset. Once the
  // first beat has gone, the second is presented when the reset ends and the
  // token stays live until it is taken, so the group index is not reused. The
  // response then finds the token outstanding but not live and is dropped.
  assign out_token = out_head[59:52];
  assign cut_hold = out_valid[0] ? out_take != out_head[62] : out_cut;

  always_ff @(posedge clk) begin
    if (!both_rst_n) begin
      out_cut <= 1'b0;
    end else if (!rst_n) begin
      out_cut <= cut_hold;
    end else if (out_take) begin
      out_cut <= 1'b0;
    end
  end

  // a second beat taken in the first reset cycle is still recorded
  always_ff @(posedge clk) begin
    if (!both_rst_n) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= out_take && out_head[62];
    end
  end

  always_ff @(posedge clk) begin
    sent_token <= out_token;
  end

  assign pr_req_valid = out_valid[0];
  // The fixed flags of both beats are driven as constants rather than taken
  // from registers, which synthesis would replace by constants anyway and
  // which would then have no partner in the netlist for the RTL comparison.
  assign pr_req = {1'b0, out_head[62], 1'b1, 1'b0, out_head[59:0]};

  // response input buffer
  logic [1:0][12:0] rsp_entry;
  logic [1:0]  rsp_count;
  logic [1:0]  rsp_count_next;
  logic        rsp_push;
  logic        rsp_pop;

  assign rsp_push = pr_rsp_valid && pr_rsp_ready;
  assign rsp_count_next = rsp_count + {1'b0, rsp_push} - {1'b0, rsp_pop};

  // Responses taken in the cycles before the synchronized core reset arrives
  // stay in the buffer and are drained during the reset, each clearing its
  // token's outstanding bit, since the host has already freed those tokens.
  always_ff @(posedge clk) begin
    if (!both_rst_n) begin
      rsp_count <= '0;
    end else begin
      rsp_count <= rsp_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pr_rsp_ready <= 1'b0;
    end else begin
      pr_rsp_ready <= rsp_count_next < 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_pop) begin
      if (rsp_count == 2'd2) begin
        rsp_entry[0] <= rsp_entry[1];
      end else if (rsp_push) begin
        rsp_entry[0] <= pr_rsp[12:0];
      end
      if (rsp_count == 2'd2 && rsp_push) begin
        rsp_entry[1] <= pr_rsp[12:0];
      end
    end else if (rsp_push) begin
      if (rsp_count == 2'd0) begin
        rsp_entry[0] <= pr_rsp[12:0];
      end else begin
        rsp_entry[1] <= pr_rsp[12:0];
      end
    end
  end

  // retire
  typedef enum logic [2:0] {
    RETIRE_CHECK,
    RETIRE_READ,
    RETIRE_WAIT,
    RETIRE_CAPTURE,
    RETIRE_DECIDE
  } retire_state_t;

  retire_state_t retire_state;
  logic [7:0]    head_rsp_token;
  logic          head_rsp_bad;
  logic [3:0]    retire_hold_code;
  logic [6:0]    record_channel;
  logic [3:0]    record_epoch;
  logic [3:0]    current_epoch;
  logic          record_channel_valid;

  assign head_rsp_token = rsp_entry[0][7:0];
  assign head_rsp_bad = rsp_entry[0][8] || !outstanding[head_rsp_token];
  assign retire_read = retire_state == RETIRE_READ;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_state <= RETIRE_CHECK;
    end else begin
      case (retire_state)
        RETIRE_CHECK: begin
          if (rsp_count != '0 && !head_rsp_bad && live[head_rsp_token]) begin
            retire_state <= RETIRE_READ;
          end
        end
        RETIRE_READ: begin
          if (retire_grant) begin
            retire_state <= RETIRE_WAIT;
          end
        end
        RETIRE_WAIT: retire_state <= RETIRE_CAPTURE;
        RETIRE_CAPTURE: retire_state <= RETIRE_DECIDE;
        default: retire_state <= RETIRE_CHECK;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (retire_state == RETIRE_CHECK) begin
      retire_hold_token <= head_rsp_token;
      retire_hold_code <= rsp_entry[0][12:9];
    end
    if (retire_state == RETIRE_CAPTURE) begin
      record_channel <= rec_rdata[58:52];
      record_epoch <= rec_rdata[62:59];
    end
  end

  assign clear_outstanding = (!rst_n || retire_state == RETIRE_CHECK) && rsp_count != '0 && !head_rsp_bad;
  assign clear_token = head_rsp_token;
  assign rsp_drop = rst_n && retire_state == RETIRE_CHECK && rsp_count != '0 && head_rsp_bad;
  assign rsp_pop = !rst_n && rsp_count != '0
                 || rst_n && retire_state == RETIRE_CHECK && rsp_count != '0
                    && (head_rsp_bad || !live[head_rsp_token])
                 || rst_n && retire_state == RETIRE_DECIDE;

  assign free_now = rst_n && retire_state == RETIRE_DECIDE;
  assign free_now_token = retire_hold_token;

  // the allocation is the late output of R1, so both candidates for the next
  // free token are found from early signals and the allocation only selects
  //
  // The core reset selects last, between the search over the maps as they
  // run and the search over the maps as a reset cycle leaves them: the reset
  // register's fanout reached the token search first and ended the worst
  // paths of route-6 at sign-off (-36.7 ps) and of grt-15 (+0.7 ps).
  logic [255:0] live_run;
  logic [255:0] outstanding_run;
  logic [255:0] outstanding_reset;
  logic [8:0]   first_if_reset;

  always_comb begin
    live_run = live;
    if (retire_state == RETIRE_DECIDE) begin
      live_run[free_now_token] = 1'b0;
    end
    outstanding_run = outstanding;
    outstanding_reset = outstanding;
    if (retire_state == RETIRE_CHECK && rsp_count != '0 && !head_rsp_bad) begin
      outstanding_run[clear_token] = 1'b0;
    end
    if (rsp_count != '0 && !head_rsp_bad) begin
      outstanding_reset[clear_token] = 1'b0;
    end
    if (sent_valid) begin
      outstanding_run[sent_token] = 1'b1;
      outstanding_reset[sent_token] = 1'b1;
    end
    // the port's token is kept out whether or not its beat is taken, to keep
    // pr_req_ready off this search
    if (out_valid[0] || out_cut) begin
      outstanding_reset[out_token] = 1'b1;
    end
  end

  assign free_base = ~(live_run | outstanding_run);
  assign first_if_idle = first_set(free_base);
  assign first_if_alloc = first_set(free_base & ~first_onehot);
  assign first_if_reset = both_rst_n ? first_set(~outstanding_reset) : {1'b1, 8'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= first_if_reset[8];
      first_token <= first_if_reset[7:0];
    end else if (alloc) begin
      first_valid <= first_if_alloc[8];
      first_token <= first_if_alloc[7:0];
    end else begin
      first_valid <= first_if_idle[8];
      first_token <= first_if_idle[7:0];
    end
  end

  assign record_channel_valid = record_channel < 7'(NUM_CHANNELS);
  assign current_epoch = channel_epochs[record_channel[5:0]*4 +: 4];

  assign retire_valid = free_now && record_channel_valid && record_epoch == current_epoch;
  assign retire_resume = retire_hold_code == 4'd0;
  assign retire_channel = record_channel;
  assign retire_token = retire_hold_token;
  assign retire_code = retire_hold_code;

endmodule
