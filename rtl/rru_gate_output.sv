module rru_gate_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [127:0] push_hdr,
  input  logic [511:0] push_data,
  input  logic [63:0]  push_be,
  input  logic         push_commit,
  input  logic [6:0]   push_channel,
  output logic         room,
  output logic [1:0]   count,

  output logic         taken,
  output logic         taken_commit,
  output logic [6:0]   taken_channel,

  output logic         tl_wr_valid,
  input  logic         tl_wr_ready,
  output logic [127:0] tl_wr_hdr,
  output logic [511:0] tl_wr_data,
  output logic [63:0]  tl_wr_be
);

  // assertions start after the first synchronized reset, because the flops of
  // the reset synchronizer power up at random
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  logic         skid_valid;
  logic [127:0] skid_hdr;
  logic [511:0] skid_data;
  logic [63:0]  skid_be;
  logic         skid_commit;
  logic [6:0]   skid_channel;
  logic         out_commit;
  logic [6:0]   out_channel;
  logic         out_free;
  logic         out_load;
  logic         skid_load;
  logic         out_clk;
  logic         skid_clk;

  // tl_wr_ready reaches only these few gates at the port, and everything
  // behind the skid register works from registered state
  assign out_free = ~tl_wr_valid | tl_wr_ready;
  assign out_load = (skid_valid | push) & out_free;
  assign skid_load = push & tl_wr_valid;

  assign room = ~skid_valid;
  assign count = 2'(tl_wr_valid) + 2'(skid_valid);

  rru_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  rru_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_hdr <= push_hdr;
    skid_data <= push_data;
    skid_be <= push_be;
    skid_commit <= push_commit;
    skid_channel <= push_channel;
  end

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      tl_wr_hdr <= skid_hdr;
      tl_wr_data <= skid_data;
      tl_wr_be <= skid_be;
      out_commit <= skid_commit;
      out_channel <= skid_channel;
    end else begin
      tl_wr_hdr <= push_hdr;
      tl_wr_data <= push_data;
      tl_wr_be <= push_be;
      out_commit <= push_commit;
      out_channel <= push_channel;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tl_wr_valid <= 1'b0;
      skid_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      tl_wr_valid <= ~out_free | skid_valid | push;
      skid_valid <= ~out_free & (skid_valid | push);
      taken <= tl_wr_valid & tl_wr_ready;
      assert (!reset_seen || !(push && skid_valid));
    end
  end

  always_ff @(posedge clk) begin
    taken_commit <= out_commit;
    taken_channel <= out_channel;
  end

endmodule
