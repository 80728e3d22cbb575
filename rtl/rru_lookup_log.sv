module rru_lookup_log (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write,
  input  logic [127:0] write_header,
  input  logic [8:0]   write_index,

  output logic         hdr_valid,
  output logic [127:0] hdr,
  input  logic         hdr_pop
);

  localparam int SLOTS = 4;

  // assertions start after the first synchronized reset, because the flops of
  // the reset synchronizer power up at random
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // bank input registers
  logic         bank_ce [2];
  logic         bank_we [2];
  logic [7:0]   bank_addr [2];
  logic [127:0] bank_wdata [2];
  logic [127:0] bank_rdata [2];

  // read sequencing
  logic       issue;
  logic [8:0] read_index;
  logic [4:0] readable;
  logic [1:0] landed;
  logic [1:0] landed_1;
  logic [1:0] landed_2;
  logic       pending_1;
  logic       pending_2;
  logic       pending_bank_1;
  logic       pending_bank_2;

  // held write
  logic       held_valid;
  logic       held_bank;
  logic [7:0] held_addr;

  // header slots
  logic [127:0] slot [SLOTS];
  logic [2:0]   slot_count;
  logic [1:0]   slot_write;
  logic [1:0]   slot_read;

  // a header is read only once its write has been in the macro for three
  // cycles, so every read lands at least four cycles after its write
  assign landed = 2'(bank_ce[0] & bank_we[0]) + 2'(bank_ce[1] & bank_we[1]);
  assign issue = (readable != 5'd0) & ((slot_count + 3'(pending_1) + 3'(pending_2)) < 3'(SLOTS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      readable <= '0;
      landed_1 <= '0;
      landed_2 <= '0;
      pending_1 <= 1'b0;
      pending_2 <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      read_index <= read_index + 9'(issue);
      readable <= readable + 5'(landed_2) - 5'(issue);
      landed_1 <= landed;
      landed_2 <= landed_1;
      pending_1 <= issue;
      pending_2 <= pending_1;
      held_valid <= write & issue & (write_index[0] == read_index[0]);
    end
  end

  always_ff @(posedge clk) begin
    pending_bank_1 <= read_index[0];
    pending_bank_2 <= pending_bank_1;
    if (write) begin
      held_bank <= write_index[0];
      held_addr <= write_index[8:1];
    end
  end

  // bank arbitration: read first, then the held write, then a new write
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic read_here;
    logic held_here;
    logic write_here;
    logic wdata_clk;

    assign read_here = issue & (read_index[0] == 1'(b));
    assign held_here = held_valid & (held_bank == 1'(b));
    assign write_here = write & (write_index[0] == 1'(b));

    rru_clock_gate u_wdata_gate (
      .clk(clk),
      .enable(write_here),
      .test_enable(scan_en),
      .gated_clk(wdata_clk)
    );

    logic [127:0] wdata;

    always_ff @(posedge wdata_clk) begin
      wdata <= write_header;
    end

    assign bank_wdata[b] = wdata;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ce[b] <= 1'b0;
      end else begin
        bank_ce[b] <= read_here | held_here | write_here;
        assert (!reset_seen || !(read_here && held_here));
        assert (!reset_seen || !(held_here && write_here));
      end
    end

    always_ff @(posedge clk) begin
      bank_we[b] <= ~read_here;
      if (read_here) begin
        bank_addr[b] <= read_index[8:1];
      end else if (held_here) begin
        bank_addr[b] <= held_addr;
      end else begin
        bank_addr[b] <= write_index[8:1];
      end
    end
  end

  // macros
  rru_sram_256x64 u_log0_low (
    .clk(clk),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_addr[0]),
    .wdata(bank_wdata[0][63:0]),
    .rdata(bank_rdata[0][63:0])
  );

  rru_sram_256x64 u_log0_high (
    .clk(clk),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_addr[0]),
    .wdata(bank_wdata[0][127:64]),
    .rdata(bank_rdata[0][127:64])
  );

  rru_sram_256x64 u_log1_low (
    .clk(clk),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_addr[1]),
    .wdata(bank_wdata[1][63:0]),
    .rdata(bank_rdata[1][63:0])
  );

  rru_sram_256x64 u_log1_high (
    .clk(clk),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_addr[1]),
    .wdata(bank_wdata[1][127:64]),
    .rdata(bank_rdata[1][127:64])
  );

  // header slots
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_clk;

    rru_clock_gate u_slot_gate (
      .clk(clk),
      .enable(pending_2 & (slot_write == 2'(i))),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    logic [127:0] header;

    always_ff @(posedge slot_clk) begin
      header <= bank_rdata[pending_bank_2];
    end

    assign slot[i] = header;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
      slot_write <= '0;
      slot_read <= '0;
    end else begin
      slot_count <= slot_count + 3'(pending_2) - 3'(hdr_pop);
      slot_write <= slot_write + 2'(pending_2);
      slot_read <= slot_read + 2'(hdr_pop);
      assert (!reset_seen || !(hdr_pop && slot_count == 3'd0));
    end
  end

  assign hdr_valid = slot_count != 3'd0;
  assign hdr = slot[slot_read];

  // read-after-write distance
  logic       written [2][3];
  logic [7:0] written_addr [2][3];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      written[b][0] <= bank_ce[b] & bank_we[b];
      written_addr[b][0] <= bank_addr[b];
      for (int age = 1; age < 3; age++) begin
        written[b][age] <= written[b][age-1];
        written_addr[b][age] <= written_addr[b][age-1];
      end
      if (reset_seen && rst_n && bank_ce[b] && !bank_we[b]) begin
        for (int age = 0; age < 3; age++) begin
          assert (!(written[b][age] && written_addr[b][age] == bank_addr[b]));
        end
      end
    end
  end

endmodule
