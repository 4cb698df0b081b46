// Row assembler that packs four-word beats into ten-word window rows.
module interp_assembler
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write,        // a beat for this assembler on the return bus
  input  logic [127:0] beat,
  input  logic         beat_last,
  output logic         credit,       // four more words have left
  input  logic         emit,         // the pending row leaves
  input  logic         keep,         // with emit: the row is copied and stays
  output logic         row_pending,
  output logic         row_start,    // 0: row in words 0 to 9, 1: words 2 to 11
  output logic [383:0] words
);

  // The assembler holds four beats: three in the row shifter and one in a
  // landing register, which takes a beat that arrives while a full row waits.
  // The arbiter grants only against free words, so the landing register is
  // always empty or draining when a beat arrives.
  logic [3:0]   level;
  logic [3:0]   level_next;
  logic         take;
  logic         consume;
  logic         words_clk;
  logic         tail;
  logic         accept;
  logic         landing_valid;
  logic [127:0] landing_beat;
  logic         landing_last;
  logic         landing_clk;
  logic [127:0] take_beat;
  logic         take_last;

  assign row_start = level == 4'd10;
  assign consume = emit && !keep;
  assign accept = !row_pending || consume;
  assign take = accept && (landing_valid || write);
  assign take_beat = landing_valid ? landing_beat : beat;
  assign take_last = landing_valid ? landing_last : beat_last;

  // LANDING REGISTER
  clock_gate u_landing_gate (
    .clk         (clk),
    .enable      (write && (landing_valid || !accept)),
    .test_enable (scan_en),
    .gated_clk   (landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    landing_beat <= beat;
    landing_last <= beat_last;
  end

  // ROW SHIFTER
  clock_gate u_words_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (words_clk)
  );

  always_ff @(posedge words_clk) begin
    words <= {take_beat, words[383:128]};
  end

  // A window of nine rows ends in a beat with two words, so its last row
  // leaves with the two unused words behind it. The row pending flag is kept
  // as a register of level >= 10, because it enables the interpolator's
  // slot clock gates.
  assign level_next = level + (take ? 4'd4 : 4'd0) - (!consume ? 4'd0 : tail ? 4'd12 : 4'd10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
      row_pending <= 1'b0;
      tail <= 1'b0;
      landing_valid <= 1'b0;
    end else begin
      level <= level_next;
      row_pending <= level_next >= 4'd10;
      if (take && take_last && level == 4'd8) tail <= 1'b1;
      else if (consume) tail <= 1'b0;
      landing_valid <= write ? landing_valid || !accept : landing_valid && !take;
    end
  end

  // CREDITS
  // Words that have left are returned a beat at a time.
  logic [4:0] owed;
  logic       owed_beat;

  assign owed_beat = owed >= 5'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= '0;
      credit <= 1'b0;
    end else begin
      owed <= owed + (!consume ? 5'd0 : tail ? 5'd12 : 5'd10) - (owed_beat ? 5'd4 : 5'd0);
      credit <= owed_beat;
    end
  end

endmodule
