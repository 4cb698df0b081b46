// Bursts for the missed lines of each tile row, one run of neighbouring beats each.
module fetch_address
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        field_start,
  input  logic [10:0] fld_stride,
  input  logic        row_valid,
  output logic        row_pop,
  input  logic [1:0]  row_ctx,
  input  logic [1:0]  row_kind,
  input  logic        row_window_end,       // last tile row of its window
  input  logic [26:0] row_window_addr,      // top line of the window's first tile row, 32-byte units
  input  logic [1:0]  row_offset,           // tile row inside the window
  input  logic [7:0]  row_first_col,
  input  logic [1:0]  row_last_offset,      // columns in the row less one
  input  logic [6:0]  row_slots [4],
  input  logic [3:0]  row_missing [4],
  output logic        burst_valid,
  input  logic        burst_ready,
  output logic        burst_empty,          // no beats, only the window mark
  output logic [27:0] burst_addr,           // 16-byte units
  output logic [1:0]  burst_length,         // beats less one
  output logic [24:0] burst_slots,          // first beat's slot, then the entries of beats 1 to 3
  output logic [1:0]  burst_line,
  output logic        burst_mark,           // the window's last burst
  output logic [1:0]  burst_ctx,
  output logic [1:0]  burst_kind,
  output logic        idle
);

  // FIELD COPY
  logic [10:0] line_stride;
  logic [12:0] stride_times3;

  always_ff @(posedge clk) begin
    if (field_start) begin
      line_stride   <= fld_stride;
      stride_times3 <= {2'b00, fld_stride} + {1'b0, fld_stride, 1'b0};
    end
  end

  function automatic logic [12:0] stride_multiple(input logic [1:0] factor, input logic [10:0] stride,
                                                  input logic [12:0] times3);
    case (factor)
      2'd0:    stride_multiple = '0;
      2'd1:    stride_multiple = {2'b00, stride};
      2'd2:    stride_multiple = {1'b0, stride, 1'b0};
      default: stride_multiple = times3;
    endcase
  endfunction

  // PIPELINE
  // A line passes four stages to the run stage, which gives one burst a
  // cycle. Every stage moves together, once the run stage has issued the
  // last run of its line. No add is wider than 14 bits.
  logic advance;
  logic run_valid;
  logic run_done;

  assign advance = !run_valid || run_done;

  // LINE PICK
  // The head row gives one line a cycle, lowest first. A row that misses
  // no line passes only its window's mark, or nothing.
  logic [3:0] columns;
  logic [3:0] row_lines;
  logic [3:0] lines_done;
  logic [3:0] lines_left;
  logic [1:0] pick;
  logic [3:0] pick_bit;
  logic       pick_last;
  logic       pick_load;
  logic [3:0] line_columns;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      columns[j] = 2'(j) <= row_last_offset;
    end
    for (int y = 0; y < 4; y++) begin
      row_lines[y] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        row_lines[y] = row_lines[y] | (columns[j] && row_missing[j][y]);
      end
    end
    lines_left = row_lines & ~lines_done;
    pick = 2'd3;
    for (int y = 3; y >= 0; y--) begin
      if (lines_left[y]) begin
        pick = 2'(y);
      end
    end
    pick_bit = 4'b0001 << pick;
    pick_last = (lines_left & ~pick_bit) == 4'd0;
    for (int j = 0; j < 4; j++) begin
      line_columns[j] = columns[j] && row_missing[j][pick];
    end
  end

  assign row_pop = advance && row_valid && pick_last;
  assign pick_load = advance && row_valid && (lines_left != 4'd0 || row_window_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_done <= '0;
    end else if (row_pop) begin
      lines_done <= '0;
    end else if (advance && row_valid) begin
      lines_done <= lines_done | pick_bit;
    end
  end

  // LINE STAGES
  // 1: the line; 2: its offset from the window's top line, (4 row + y)
  // stride; 3 and 4: the line address in two halves, and the low byte of
  // its first column's beat address, which locates the page starts.
  logic        line_valid [1:4];
  logic [6:0]  line_slots [1:4][4];
  logic [3:0]  line_left [1:4];
  logic [1:0]  line_y [1:4];
  logic        line_mark [1:4];
  logic [1:0]  line_ctx [1:4];
  logic [1:0]  line_kind [1:4];
  logic [7:0]  line_col [1:3];
  logic [26:0] line_window [1:3];
  logic [1:0]  line_offset;
  logic [14:0] line_multiple;
  logic [13:0] line_low;
  logic        line_carry;
  logic [12:0] line_high;
  logic        line_top;
  logic [19:0] start_high;                  // beat address of the first column: bits 27:8
  logic [7:0]  start_low;
  logic        start_carry;
  logic [12:0] multiple_y;

  assign multiple_y = stride_multiple(line_y[1], line_stride, stride_times3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 4; s++) begin
        line_valid[s] <= 1'b0;
      end
    end else if (advance) begin
      line_valid[1] <= pick_load;
      for (int s = 2; s <= 4; s++) begin
        line_valid[s] <= line_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      line_slots[1]  <= row_slots;
      line_left[1]   <= line_columns;
      line_y[1]      <= pick;
      line_mark[1]   <= row_window_end && pick_last;
      line_ctx[1]    <= row_ctx;
      line_kind[1]   <= row_kind;
      line_col[1]    <= row_first_col;
      line_window[1] <= row_window_addr;
      line_offset    <= row_offset;
      for (int s = 2; s <= 4; s++) begin
        line_slots[s] <= line_slots[s-1];
        line_left[s]  <= line_left[s-1];
        line_y[s]     <= line_y[s-1];
        line_mark[s]  <= line_mark[s-1];
        line_ctx[s]   <= line_ctx[s-1];
        line_kind[s]  <= line_kind[s-1];
      end
      for (int s = 2; s <= 3; s++) begin
        line_col[s]    <= line_col[s-1];
        line_window[s] <= line_window[s-1];
      end

      line_multiple <= {13'(multiple_y[12:2] + stride_multiple(line_offset, line_stride, stride_times3)),
                        multiple_y[1:0]};

      {line_carry, line_low} <= {1'b0, line_window[2][13:0]} + {1'b0, line_multiple[13:0]};
      line_high <= line_window[2][26:14];
      line_top  <= line_multiple[14];

      {start_carry, start_low} <= {1'b0, line_low[6:0], 1'b0} + {1'b0, line_col[3]};
      start_high <= {line_high + {12'd0, line_top} + {12'd0, line_carry}, line_low[13:7]};
    end
  end

  // RUNS
  // A run is cut where a beat starts a 4 KB page, at most one place in a
  // row of four beats.
  logic [19:0] run_high;
  logic [7:0]  run_low;
  logic        run_carry;
  logic [3:0]  run_left;
  logic [6:0]  run_slots [4];
  logic [1:0]  run_y;
  logic        run_mark;
  logic [1:0]  run_ctx;
  logic [1:0]  run_kind;
  logic [3:1]  page_start;
  logic [1:0]  first;
  logic [3:0]  run;
  logic [1:0]  run_last;
  logic [3:0]  left_after;
  logic [8:0]  first_low;
  logic        emit;

  always_comb begin
    for (int j = 1; j < 4; j++) begin
      page_start[j] = run_low + 8'(j) == 8'd0;
    end
    first = 2'd3;
    for (int j = 3; j >= 0; j--) begin
      if (run_left[j]) begin
        first = 2'(j);
      end
    end
    run = 4'b0001 << first;
    run_last = first;
    for (int j = 1; j < 4; j++) begin
      if (2'(j) > first && run[j-1] && run_left[j] && !page_start[j]) begin
        run[j] = 1'b1;
        run_last = 2'(j);
      end
    end
    left_after = run_left & ~run;
    first_low = {1'b0, run_low} + {7'd0, first};
  end

  assign emit = run_valid && (!burst_valid || burst_ready);
  assign run_done = emit && left_after == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      run_left  <= '0;
    end else if (advance) begin
      run_valid <= line_valid[4];
      run_left  <= line_left[4];
    end else if (emit) begin
      run_left <= left_after;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      run_high  <= start_high;
      run_low   <= start_low;
      run_carry <= start_carry;
      run_slots <= line_slots[4];
      run_y     <= line_y[4];
      run_mark  <= line_mark[4];
      run_ctx   <= line_ctx[4];
      run_kind  <= line_kind[4];
    end
  end

  // BURST OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_valid <= 1'b0;
    end else if (emit) begin
      burst_valid <= 1'b1;
    end else if (burst_ready) begin
      burst_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      burst_empty  <= run_left == 4'd0;
      burst_addr   <= {run_high + {19'd0, run_carry} + {19'd0, first_low[8]}, first_low[7:0]};
      burst_length <= run_last - first;
      burst_slots  <= {run_slots[first], run_slots[first + 2'd1][5:0], run_slots[first + 2'd2][5:0],
                       run_slots[first + 2'd3][5:0]};
      burst_line   <= run_y;
      burst_mark   <= run_mark && left_after == 4'd0;
      burst_ctx    <= run_ctx;
      burst_kind   <= run_kind;
    end
  end

  assign idle = !line_valid[1] && !line_valid[2] && !line_valid[3] && !line_valid[4] && !run_valid && !burst_valid;

endmodule
