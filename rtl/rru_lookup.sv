module rru_lookup
  import rru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // log write and request from G1
  input  logic         log_write,
  input  logic [127:0] log_header,
  input  logic [8:0]   log_index,
  output logic         req_room,
  output logic         req_room_two,

  // lookup request port
  output logic         tc_req_valid,
  input  logic         tc_req_ready,
  output logic [95:0]  tc_req,

  // logged headers, in entry order
  output logic         hdr_valid,
  output logic [63:0]  hdr_high,
  output logic [11:0]  hdr_offset,
  input  logic         hdr_pop,

  // dropped headers
  input  logic         drop_push,
  input  logic [7:0]   drop_token,
  input  logic         drop_pop,
  output logic [2:0]   drop_count,
  output logic [127:0] drop_head_header,
  output logic [7:0]   drop_head_token
);

  localparam int REQ_W = TCQ_CH_LO + CH_W;
  localparam int DROPS = 4;

  // assertions start after the first synchronized reset, because the flops of
  // the reset synchronizer power up at random
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // request word
  logic [REQ_W-1:0] new_request;

  always_comb begin
    new_request = '0;
    new_request[PAGE_W-1:0] = log_header[HDR_PAGE_LO +: PAGE_W];
    new_request[TCQ_PASID_LO +: PASID_W] = log_header[HDR_PASID_LO +: PASID_W];
    new_request[TCQ_PASID_VALID] = log_header[HDR_PASID_VALID];
    new_request[TCQ_TAG_LO +: TAG_W] = log_index;
    new_request[TCQ_CH_LO +: CH_W] = log_header[HDR_CH_LO +: CH_W];
  end

  // request register and its two-deep skid
  logic [REQ_W-1:0] request;
  logic [REQ_W-1:0] skid [2];
  logic [1:0]       skid_count;
  logic             skid_write;
  logic             skid_read;
  logic             skid_busy;
  logic             out_free;
  logic             out_load;
  logic             into_skid;
  logic             from_skid;
  logic             request_clk;

  // tc_req_ready reaches only the request register enable and the skid
  // pointers, and room for G1 is counted from registered state
  assign skid_busy = skid_count != 2'd0;
  assign out_free = ~tc_req_valid | tc_req_ready;
  assign out_load = (skid_busy | log_write) & out_free;
  assign into_skid = log_write & tc_req_valid & ~(tc_req_ready & ~skid_busy);
  assign from_skid = tc_req_valid & tc_req_ready & skid_busy;

  assign req_room = ~(tc_req_valid & (skid_count == 2'd2));
  assign req_room_two = ~tc_req_valid | (skid_count == 2'd0);

  rru_clock_gate u_request_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (skid_busy) begin
      request <= skid[skid_read];
    end else begin
      request <= new_request;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic skid_clk;

    rru_clock_gate u_skid_gate (
      .clk(clk),
      .enable(log_write & tc_req_valid & (skid_write == 1'(i))),
      .test_enable(scan_en),
      .gated_clk(skid_clk)
    );

    logic [REQ_W-1:0] word;

    always_ff @(posedge skid_clk) begin
      word <= new_request;
    end

    assign skid[i] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tc_req_valid <= 1'b0;
      skid_count <= '0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else begin
      tc_req_valid <= ~out_free | skid_busy | log_write;
      skid_count <= skid_count + 2'(into_skid) - 2'(from_skid);
      skid_write <= skid_write ^ into_skid;
      skid_read <= skid_read ^ from_skid;
      assert (!reset_seen || !(log_write && !req_room));
    end
  end

  assign tc_req = {(96 - REQ_W)'(0), request};

  // header log
  logic [127:0] hdr;

  rru_lookup_log u_log (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(log_write),
    .write_header(log_header),
    .write_index(log_index),
    .hdr_valid(hdr_valid),
    .hdr(hdr),
    .hdr_pop(hdr_pop)
  );

  assign hdr_high = hdr[127:64];
  assign hdr_offset = hdr[11:0];

  // dropped headers, a push into the full FIFO replacing its oldest entry
  logic [HDR_W-1:0] drop_header [DROPS];
  logic [7:0]   drop_entry_token [DROPS];
  logic [1:0]   drop_write;
  logic [1:0]   drop_read;
  logic         drop_full;
  logic         drop_advance;

  assign drop_full = drop_count == 3'(DROPS);
  assign drop_advance = (drop_pop & (drop_count != 3'd0)) | (drop_push & drop_full);

  for (genvar i = 0; i < DROPS; i++) begin : g_drop
    logic drop_clk;

    rru_clock_gate u_drop_gate (
      .clk(clk),
      .enable(drop_push & (drop_write == 2'(i))),
      .test_enable(scan_en),
      .gated_clk(drop_clk)
    );

    logic [HDR_W-1:0] header;
    logic [7:0]       token;

    always_ff @(posedge drop_clk) begin
      header <= hdr;
      token <= drop_token;
    end

    assign drop_header[i] = header;
    assign drop_entry_token[i] = token;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
      drop_write <= '0;
      drop_read <= '0;
    end else begin
      drop_count <= drop_count + 3'(drop_push) - 3'(drop_advance);
      drop_write <= drop_write + 2'(drop_push);
      drop_read <= drop_read + 2'(drop_advance);
    end
  end

  assign drop_head_header = drop_header[drop_read];
  assign drop_head_token = drop_entry_token[drop_read];

endmodule
