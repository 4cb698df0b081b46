// Line store for the field line above the MB row.
module line_store
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [6:0]   fld_width,
  input  logic         read_valid,
  output logic         read_ready,
  input  logic [6:0]   read_mb_x,
  output logic         line_valid,
  output logic [319:0] line_words,
  input  logic         write_valid,
  output logic         write_ready,
  input  logic [6:0]   write_mb_x,
  input  logic [255:0] write_words
);

  // SEQUENCER
  // A write holds write_valid and write_words while its four pairs go out and
  // is acknowledged with the last pair, so no copy of the words is kept.
  logic       reading;
  logic       writing;
  logic [2:0] pair;
  logic [6:0] mb_x;
  logic       left_edge;
  logic       right_edge;
  logic       last_pair;
  logic       read_start;
  logic [2:0] arrive_pair [3];
  logic [2:0] arrive_valid;
  logic       arrive_last;

  assign read_ready = !reading && !writing && !write_valid && arrive_valid == '0;
  assign read_start = read_valid && read_ready;
  assign last_pair = reading ? (pair == 3'd4 || (pair == 3'd3 && right_edge)) : pair == 3'd3;
  assign write_ready = writing && pair == 3'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      writing <= 1'b0;
      pair <= '0;
      mb_x <= '0;
      left_edge <= 1'b0;
      right_edge <= 1'b0;
    end else if (reading || writing) begin
      pair <= pair + 3'd1;
      if (last_pair) begin
        reading <= 1'b0;
        writing <= 1'b0;
        pair <= '0;
      end
    end else if (write_valid) begin
      writing <= 1'b1;
      mb_x <= write_mb_x;
    end else if (read_valid) begin
      reading <= 1'b1;
      mb_x <= read_mb_x;
      left_edge <= read_mb_x == '0;
      right_edge <= read_mb_x == fld_width - 7'd1;
    end
  end

  // MACRO PINS
  logic        ram_en;
  logic        ram_odd_en;
  logic        ram_we;
  logic [8:0]  ram_addr;
  logic [31:0] ram_even_wdata;
  logic [31:0] ram_odd_wdata;
  logic [31:0] even_rdata;
  logic [31:0] odd_rdata;
  logic [63:0] write_pair;

  always_comb begin
    write_pair = write_words[63:0];
    case (pair[1:0])
      2'd1: write_pair = write_words[127:64];
      2'd2: write_pair = write_words[191:128];
      2'd3: write_pair = write_words[255:192];
      default: write_pair = write_words[63:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_en <= 1'b0;
      ram_odd_en <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_en <= reading || writing;
      ram_odd_en <= writing || (reading && pair != 3'd4);
      ram_we <= writing;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= {mb_x, 2'b00} + {6'd0, pair};
    {ram_odd_wdata, ram_even_wdata} <= write_pair;
  end

  sram_512x32 u_ls0 (
    .clk      (clk),
    .p0_en    (ram_en),
    .p0_we    (ram_we),
    .p0_wmask (4'hf),
    .p0_addr  (ram_addr),
    .p0_wdata (ram_even_wdata),
    .p0_rdata (even_rdata),
    .p1_en    (1'b0),
    .p1_addr  ('0),
    .p1_rdata ()
  );

  sram_512x32 u_ls1 (
    .clk      (clk),
    .p0_en    (ram_odd_en),
    .p0_we    (ram_we),
    .p0_wmask (4'hf),
    .p0_addr  (ram_addr),
    .p0_wdata (ram_odd_wdata),
    .p0_rdata (odd_rdata),
    .p1_en    (1'b0),
    .p1_addr  ('0),
    .p1_rdata ()
  );

  // READ DATA
  // Pair k reaches the wrapper outputs three cycles after the sequencer
  // stood on it.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_valid <= '0;
      arrive_last <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      arrive_valid <= {arrive_valid[1:0], reading};
      arrive_last <= arrive_valid[1] && arrive_pair[1] == 3'd4 - {2'd0, right_edge};
      line_valid <= arrive_valid[2] && arrive_last;
    end
  end

  always_ff @(posedge clk) begin
    arrive_pair[0] <= pair;
    arrive_pair[1] <= arrive_pair[0];
    arrive_pair[2] <= arrive_pair[1];
  end

  // LINE REGISTER
  // Pairs 0 to 3 shift in from the top, word 8m+8 (or 8m+7 at the right
  // edge) and the boundary word have their own registers.
  logic [255:0] middle_words;
  logic [31:0]  first_word;
  logic [31:0]  end_word;
  logic [31:0]  boundary_word;
  logic         take_middle;
  logic         take_end;
  logic         take_first;
  logic         take_boundary;

  assign take_middle = arrive_valid[2] && arrive_pair[2] != 3'd4;
  assign take_end = arrive_valid[2] && (arrive_pair[2] == 3'd4 || (arrive_pair[2] == 3'd3 && right_edge));
  assign take_first = read_start || (arrive_valid[2] && arrive_pair[2] == 3'd0 && left_edge);
  assign take_boundary = arrive_valid[2] && arrive_pair[2] == 3'd3;

  // The unit has no scan enable, so these registers use plain enables.
  always_ff @(posedge clk) begin
    if (take_middle) middle_words <= {odd_rdata, even_rdata, middle_words[255:64]};
    if (take_end) end_word <= arrive_pair[2] == 3'd4 ? even_rdata : odd_rdata;
    if (take_first) first_word <= read_start ? boundary_word : even_rdata;
    if (take_boundary) boundary_word <= odd_rdata;
  end

  assign line_words = {end_word, middle_words, first_word};

endmodule
