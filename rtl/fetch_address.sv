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
  input  logic [26:0] row_addr,             // top line of the tile row, 32-byte units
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
  logic       line_free;
  logic       line_load;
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

  assign row_pop = row_valid && line_free && pick_last;
  assign line_load = row_valid && line_free && (lines_left != 4'd0 || row_window_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_done <= '0;
    end else if (row_pop) begin
      lines_done <= '0;
    end else if (row_valid && line_free) begin
      lines_done <= lines_done | pick_bit;
    end
  end

  // LINE STAGE
  // One line of the row: its first beat's address and the columns that
  // miss it.
  logic        line_valid;
  logic [27:0] line_addr;
  logic [3:0]  line_left;
  logic [6:0]  line_slots [4];
  logic [1:0]  line_y;
  logic        line_mark;
  logic [1:0]  line_ctx;
  logic [1:0]  line_kind;

  always_ff @(posedge clk) begin
    if (line_load) begin
      line_addr  <= {row_addr + {14'd0, stride_multiple(pick, line_stride, stride_times3)}, 1'b0}
                    + {20'd0, row_first_col};
      line_slots <= row_slots;
      line_y     <= pick;
      line_mark  <= row_window_end && pick_last;
      line_ctx   <= row_ctx;
      line_kind  <= row_kind;
    end
  end

  // RUNS
  // A run is cut where a beat starts a 4 KB page, at most one place in a
  // row of four beats.
  logic [3:1] page_start;
  logic [1:0] first;
  logic [3:0] run;
  logic [1:0] run_last;
  logic [3:0] left_after;
  logic       emit;
  logic       line_done;

  always_comb begin
    for (int j = 1; j < 4; j++) begin
      page_start[j] = line_addr[7:0] + 8'(j) == 8'd0;
    end
    first = 2'd3;
    for (int j = 3; j >= 0; j--) begin
      if (line_left[j]) begin
        first = 2'(j);
      end
    end
    run = 4'b0001 << first;
    run_last = first;
    for (int j = 1; j < 4; j++) begin
      if (2'(j) > first && run[j-1] && line_left[j] && !page_start[j]) begin
        run[j] = 1'b1;
        run_last = 2'(j);
      end
    end
    left_after = line_left & ~run;
  end

  assign emit = line_valid && (!burst_valid || burst_ready);
  assign line_done = emit && left_after == 4'd0;
  assign line_free = !line_valid || line_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_left  <= '0;
    end else if (line_free) begin
      line_valid <= line_load;
      line_left  <= line_columns;
    end else if (emit) begin
      line_left <= left_after;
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
      burst_empty  <= line_left == 4'd0;
      burst_addr   <= line_addr + {26'd0, first};
      burst_length <= run_last - first;
      burst_slots  <= {line_slots[first], line_slots[first + 2'd1][5:0], line_slots[first + 2'd2][5:0],
                       line_slots[first + 2'd3][5:0]};
      burst_line   <= line_y;
      burst_mark   <= line_mark && left_after == 4'd0;
      burst_ctx    <= line_ctx;
      burst_kind   <= line_kind;
    end
  end

  assign idle = !line_valid && !burst_valid;

endmodule
