module proof_gate (
  input clk
);

  (* anyseq *) wire rst_n;

  always @(*) begin
    if ($initstate) assume (!rst_n);
  end

  // a trace to read rather than a proof, with no second reset
`ifdef SINGLE_RESET
  always @(*) begin
    if (!$initstate) assume (rst_n);
  end
`endif

  miter dut (
    .in_clk(clk),
    .in_rst_n(rst_n),
    .in_scan_en(1'b0)
  );

endmodule

module proof_tokens (
  input clk
);

  (* anyseq *) wire rst_n;
  (* anyseq *) wire both_rst_n;

  always @(*) begin
    if ($initstate) assume (!rst_n && !both_rst_n);
  end

  miter dut (
    .in_clk(clk),
    .in_rst_n(rst_n),
    .in_both_rst_n(both_rst_n),
    .in_scan_en(1'b0)
  );

endmodule

module proof_token_path (
  input clk
);

  (* anyseq *) wire rst_n;
  (* anyseq *) wire both_rst_n;

  always @(*) begin
    if ($initstate) assume (!rst_n && !both_rst_n);
  end

  rru_tokens dut (
    .clk(clk),
    .rst_n(rst_n),
    .both_rst_n(both_rst_n),
    .scan_en(1'b0)
  );

endmodule
