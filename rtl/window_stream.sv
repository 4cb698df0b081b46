// Beat addresses of one client's window reads, from request to bank descriptor.
module window_stream
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  word_last,            // NW - 1
  input  logic [9:0]  line_last,            // NL - 1
  output logic        accept_ready,
  input  logic        accept,
  input  logic signed [11:0] req_word0,
  input  logic signed [11:0] req_line0,
  input  logic        req_wide,
  input  logic [3:0]  req_rows,
  input  logic        map_load,             // the cycle after the accept
  input  logic [111:0] map_slots,           // 4 x 4 slots of the request's window, row by row
  input  logic [1:0]  map_base_col,         // low bits of the window's first tile
  input  logic [1:0]  map_base_row,
  output logic        beat_valid,
  input  logic        beat_take,
  output logic [8:0]  first_addr [4],       // by bank
  output logic [3:0]  first_enable,
  output logic [8:0]  second_addr [4],
  output logic [3:0]  second_enable,
  output logic        two_pass,
  output logic [1:0]  word_bank [4],        // by packed word
  output logic [3:0]  word_first,           // word is read in the first pass
  output logic        beat_last
);

  logic advance;
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic held_valid;

  // Every stage moves together, so the only stall is the descriptor waiting
  // for the read port.
  assign advance = !held_valid || beat_take;
  assign beat_valid = held_valid;

  // REQUEST
  logic [6:0]         slots [4][4];
  logic [1:0]         base_col;
  logic [1:0]         base_row;
  logic               active;
  logic               wide;
  logic [4:0]         beats_left;
  logic [3:0]         col;
  logic signed [11:0] line_now;
  logic signed [11:0] word_now;
  logic signed [11:0] word_start;
  logic [4:0]         beats_total;
  logic [3:0]         width;
  logic [4:0]         col_step;
  logic               wrap;

  assign accept_ready = !active && !stage1_valid && !stage2_valid && !stage3_valid;
  assign width = wide ? 4'd10 : 4'd8;
  assign beats_total = req_wide ? 5'(({3'b000, req_rows} * 7'd5 + 7'd1) >> 1) : {req_rows, 1'b0};
  assign col_step = {1'b0, col} + 5'd4;
  assign wrap = col_step >= {1'b0, width};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (accept) begin
      active <= 1'b1;
    end else if (advance && active && beats_left == 5'd1) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (map_load) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          slots[r][c] <= map_slots[7*(4*r+c) +: 7];
        end
      end
      base_col <= map_base_col;
      base_row <= map_base_row;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      wide       <= req_wide;
      beats_left <= beats_total;
      col        <= '0;
      line_now   <= req_line0;
      word_now   <= req_word0;
      word_start <= req_word0;
    end else if (advance && active) begin
      beats_left <= beats_left - 5'd1;
      if (wrap) begin
        col        <= 4'(col_step - {1'b0, width});
        line_now   <= line_now + 12'sd1;
        word_now   <= word_start + 12'(col_step - {1'b0, width});
      end else begin
        col      <= col_step[3:0];
        word_now <= word_now + 12'sd4;
      end
    end
  end

  // STAGE 1: WORD AND LINE OF EACH PACKED WORD
  // A beat of a 10-word window crosses a row end only from column 8, so its
  // words 2 and 3 are the first two words of the next row. In the last beat
  // those words lie below the window, where the tile map may name a slot that
  // never fills, so they repeat word 0 instead.
  logic signed [11:0] stage1_word [4];
  logic signed [11:0] stage1_line_top;
  logic signed [11:0] stage1_line_bottom;
  logic [3:0]         stage1_next_row;
  logic               stage1_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      held_valid   <= 1'b0;
    end else if (advance) begin
      stage1_valid <= active;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      held_valid   <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int j = 0; j < 4; j++) begin
        if ({1'b0, col} + 5'(j) >= {1'b0, width} && beats_left == 5'd1) begin
          stage1_word[j]     <= word_now;
          stage1_next_row[j] <= 1'b0;
        end else if ({1'b0, col} + 5'(j) >= {1'b0, width}) begin
          stage1_word[j]     <= word_start + 12'(j - 2);
          stage1_next_row[j] <= 1'b1;
        end else begin
          stage1_word[j]     <= word_now + 12'(j);
          stage1_next_row[j] <= 1'b0;
        end
      end
      stage1_line_top    <= line_now;
      stage1_line_bottom <= line_now + 12'sd1;
      stage1_last        <= beats_left == 5'd1;
    end
  end

  // STAGE 2: CLAMP, BANK AND TILE
  function automatic logic [9:0] clamp(input logic signed [11:0] value, input logic [9:0] limit);
    if (value < 0) begin
      clamp = '0;
    end else if (value > $signed({2'b00, limit})) begin
      clamp = limit;
    end else begin
      clamp = value[9:0];
    end
  endfunction

  logic [9:0] clamped_word [4];
  logic [9:0] clamped_top;
  logic [9:0] clamped_bottom;
  logic [9:0] clamped_line [4];
  logic [1:0] stage2_bank [4];
  logic [1:0] stage2_tile_col [4];
  logic [1:0] stage2_tile_row [4];
  logic [1:0] stage2_offset [4];       // line inside the slot
  logic       stage2_last;

  always_comb begin
    clamped_top = clamp(stage1_line_top, line_last);
    clamped_bottom = clamp(stage1_line_bottom, line_last);
    for (int j = 0; j < 4; j++) begin
      clamped_word[j] = clamp(stage1_word[j], word_last);
      clamped_line[j] = stage1_next_row[j] ? clamped_bottom : clamped_top;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int j = 0; j < 4; j++) begin
        stage2_bank[j]     <= clamped_word[j][1:0] + {clamped_line[j][0], 1'b0};
        stage2_tile_col[j] <= clamped_word[j][3:2] - base_col;
        stage2_tile_row[j] <= clamped_line[j][3:2] - base_row;
        stage2_offset[j]   <= clamped_line[j][1:0];
      end
      stage2_last <= stage1_last;
    end
  end

  // STAGE 3: SLOT FROM THE TILE MAP
  logic [8:0] stage3_addr [4];
  logic [1:0] stage3_bank [4];
  logic       stage3_last;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int j = 0; j < 4; j++) begin
        stage3_addr[j] <= {slots[stage2_tile_row[j]][stage2_tile_col[j]], stage2_offset[j]};
        stage3_bank[j] <= stage2_bank[j];
      end
      stage3_last <= stage2_last;
    end
  end

  // STAGE 4: BANK DESCRIPTOR
  // Words of one row never meet in a bank at different addresses. Words 2
  // and 3 of a beat that crosses a row end can, when the two rows clamp to
  // the same line, and then they are read in a second pass.
  logic [3:0] conflict;
  logic [8:0] pass1_addr [4];
  logic [3:0] pass1_enable;
  logic [8:0] pass2_addr [4];
  logic [3:0] pass2_enable;

  always_comb begin
    conflict = '0;
    for (int j = 2; j < 4; j++) begin
      for (int i = 0; i < 2; i++) begin
        if (stage3_bank[j] == stage3_bank[i] && stage3_addr[j] != stage3_addr[i]) begin
          conflict[j] = 1'b1;
        end
      end
    end
    for (int b = 0; b < 4; b++) begin
      pass1_enable[b] = 1'b0;
      pass1_addr[b] = '0;
      pass2_enable[b] = 1'b0;
      pass2_addr[b] = '0;
      for (int j = 3; j >= 0; j--) begin
        if (stage3_bank[j] == 2'(b)) begin
          pass1_enable[b] = 1'b1;
          pass1_addr[b] = stage3_addr[j];
        end
      end
      for (int j = 3; j >= 2; j--) begin
        if (stage3_bank[j] == 2'(b) && conflict[j]) begin
          pass2_enable[b] = 1'b1;
          pass2_addr[b] = stage3_addr[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      first_addr    <= pass1_addr;
      first_enable  <= pass1_enable;
      second_addr   <= pass2_addr;
      second_enable <= pass2_enable;
      two_pass      <= |conflict;
      word_bank     <= stage3_bank;
      word_first    <= ~conflict;
      beat_last     <= stage3_last;
    end
  end

endmodule
