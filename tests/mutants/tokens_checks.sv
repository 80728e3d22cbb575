// inputs as rru drives them, and the response buffer under retire
module token_rules (
  input logic             rst_n,
  input logic             both_rst_n,
  input logic             alloc,
  input logic             free_valid,
  input logic [1:0]       rsp_count,
  input logic             pr_rsp_ready,
  input logic [1:0][12:0] rsp_entry,
  input logic [2:0]       retire_state,
  input logic [7:0]       retire_hold_token,
  input logic [3:0]       retire_hold_code
);

  localparam logic [2:0] CHECK = 3'd0;
  localparam logic [2:0] DECIDE = 3'd4;

  // rru drives both_rst_n as core_rst_sync | reg_rst_core and rst_n as
  // core_rst_sync, and rru_rewind drives alloc as decide_miss && free_valid
  always_comb begin
    assume (both_rst_n || !rst_n);
    assume (!rst_n || !alloc || free_valid);
  end

  always_comb begin
    assert (retire_state <= DECIDE);
    assert (rsp_count <= 2'd2);
    assert (!pr_rsp_ready || rsp_count < 2'd2);
    assert (retire_state == CHECK || (rsp_count != 2'd0
                                      && retire_hold_token == rsp_entry[0][7:0]
                                      && retire_hold_code == rsp_entry[0][12:9]
                                      && !rsp_entry[0][8]));
  end

endmodule

// the request path, and one token chosen by the solver: it is offered only
// while free, sits at most once in the path, is live and not outstanding there,
// and is out of the path while it retires
module token_path #(
  parameter int DEPTH = 48,
  parameter int PTR_W = 6
) (
  input logic                   first_valid,
  input logic [7:0]             first_token,
  input logic [255:0]           live,
  input logic [255:0]           outstanding,
  input logic                   alloc_q,
  input logic [7:0]             alloc_token_q,
  input logic [DEPTH-1:0][28:0] queue_entry,
  input logic [PTR_W-1:0]       queue_write,
  input logic [PTR_W-1:0]       queue_read,
  input logic [PTR_W:0]         queue_count,
  input logic [1:0]             request_read_stage,
  input logic [1:0]             out_valid,
  input logic [63:0]            out_head,
  input logic [63:0]            out_next,
  input logic                   sent_valid,
  input logic [7:0]             sent_token,
  input logic [2:0]             retire_state,
  input logic [7:0]             retire_hold_token
);

  localparam int SLOTS = DEPTH + 3;
  localparam int COUNT_W = PTR_W + 1;
  localparam logic [2:0] CHECK = 3'd0;

  // left undriven here and made a free constant by the proof script
  (* keep *) logic [7:0] watched_token;

  // queue and builder
  logic [COUNT_W-1:0] queue_end;

  assign queue_end = COUNT_W'(queue_read) + queue_count;

  always_comb begin
    assert (queue_count <= COUNT_W'(DEPTH));
    assert (queue_count + alloc_q <= COUNT_W'(DEPTH));
    assert (COUNT_W'(queue_read) < COUNT_W'(DEPTH) && COUNT_W'(queue_write) < COUNT_W'(DEPTH));
    assert (queue_write == PTR_W'(queue_end >= COUNT_W'(DEPTH) ? queue_end - COUNT_W'(DEPTH) : queue_end));
    assert (request_read_stage != 2'b11);
    assert (request_read_stage == 2'b00 || (out_valid == 2'b00 && queue_count != '0));
    assert (!out_valid[1] || (out_valid[0] && !out_head[62] && out_next[59:52] == out_head[59:52]));
    assert (out_valid != 2'b01 || out_head[62]);
  end

  // places of the watched token
  logic [SLOTS-1:0] holds;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      logic [COUNT_W-1:0] offset;
      offset = PTR_W'(e) >= queue_read ? COUNT_W'(PTR_W'(e) - queue_read)
                                       : COUNT_W'(e + DEPTH) - COUNT_W'(queue_read);
      holds[e] = offset < queue_count && queue_entry[e][7:0] == watched_token;
    end
    holds[DEPTH] = alloc_q && alloc_token_q == watched_token;
    holds[DEPTH+1] = out_valid[0] && out_head[59:52] == watched_token;
    holds[DEPTH+2] = sent_valid && sent_token == watched_token;
  end

  logic in_path;
  logic retiring;

  assign in_path = |holds;
  assign retiring = retire_state != CHECK && retire_hold_token == watched_token;

  always_comb begin
    assert ((holds & (holds - 1'b1)) == '0);
    assert (!in_path || (live[watched_token] && !outstanding[watched_token]));
    assert (!retiring || (!in_path && live[watched_token] && !outstanding[watched_token]));
    assert (!first_valid || first_token != watched_token
            || (!live[watched_token] && !outstanding[watched_token]));
  end

endmodule

// the last property of token_path for the token under retire, proved on its
// own and assumed in the miter
module token_lemma (
  input logic [255:0] live,
  input logic [255:0] outstanding,
  input logic [2:0]   retire_state,
  input logic [7:0]   retire_hold_token
);

  localparam logic [2:0] CHECK = 3'd0;

  always_comb begin
    assume (retire_state == CHECK
            || (live[retire_hold_token] && !outstanding[retire_hold_token]));
  end

endmodule

bind rru_tokens token_rules u_rules (.*, .retire_state(retire_state));

`ifdef TOKEN_PATH
bind rru_tokens token_path #(.DEPTH(QUEUE_DEPTH), .PTR_W(QUEUE_PTR_W)) u_path (.*, .retire_state(retire_state));
`endif

`ifdef TOKEN_LEMMA
bind rru_tokens token_lemma u_lemma (.*, .retire_state(retire_state));
`endif
