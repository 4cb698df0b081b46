// Row assembler that packs four-word beats into ten-word window rows.
module interp_assembler
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat,
  input  logic         beat_last,
  input  logic         emit,         // the pending row leaves
  input  logic         keep,         // with emit: the row is copied and stays
  output logic         row_pending,
  output logic         row_start,    // 0: row in words 0 to 9, 1: words 2 to 11
  output logic [383:0] words
);

  logic [3:0] level;
  logic       take;
  logic       consume;
  logic       words_clk;
  logic       tail;

  assign row_pending = level >= 4'd10;
  assign row_start = level == 4'd10;
  assign consume = emit && !keep;
  assign beat_ready = !row_pending || consume;
  assign take = beat_valid && beat_ready;

  clock_gate u_words_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (words_clk)
  );

  always_ff @(posedge words_clk) begin
    words <= {beat, words[383:128]};
  end

  // A window of nine rows ends in a beat with two words, so its last row
  // leaves with the two unused words behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
      tail <= 1'b0;
    end else begin
      level <= level + (take ? 4'd4 : 4'd0) - (!consume ? 4'd0 : tail ? 4'd12 : 4'd10);
      if (take && beat_last && level == 4'd8) tail <= 1'b1;
      else if (consume) tail <= 1'b0;
    end
  end

endmodule
