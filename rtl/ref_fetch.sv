// Tile lookups, AXI read bursts, window marks and bank writes for each MB.
module ref_fetch
  import deint_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         field_start,
  input  logic         fld_parity,
  input  logic [6:0]   fld_width,
  input  logic [6:0]   fld_height,
  input  logic [26:0]  fld_back_base,
  input  logic [26:0]  fld_fwd_base,
  input  logic [26:0]  fld_cur_base,
  input  logic [10:0]  fld_stride,
  input  logic         token_valid,
  output logic         token_ready,
  input  mb_token_t    token,
  output logic         out_token_valid,
  input  logic         out_token_ready,
  output mb_token_t    out_token,
  output logic         lookup_valid,
  input  logic         lookup_ready,
  output logic [1:0]   lookup_kind,
  output logic [7:0]   lookup_col,
  output logic [7:0]   lookup_row,
  output logic [3:0]   lookup_lines,
  output logic [1:0]   lookup_ctx,
  output logic [7:0]   lookup_info,
  input  logic         answer_valid,
  input  logic [1:0]   answer_kind,
  input  logic [6:0]   answer_slot,
  input  logic [3:0]   answer_missing,
  input  logic [7:0]   answer_info,
  output logic         bank_write_valid,
  output logic [6:0]   bank_write_slot,
  output logic [1:0]   bank_write_line,
  output logic         bank_write_last,      // last beat of its burst
  output logic [127:0] bank_write_data,
  input  logic [6:0]   completed_count,      // bursts written into the banks
  output logic [11:0]  window_ready,         // bit 3 ctx + kind
  output logic         map_write_valid,
  output logic [1:0]   map_write_ctx,
  output logic [1:0]   map_write_kind,
  output logic [1:0]   map_write_row,
  output logic [1:0]   map_write_col,
  output logic [6:0]   map_write_slot,
  output logic [1:0]   map_write_base_col,
  output logic [1:0]   map_write_base_row,
  output logic         fetch_idle,
  output logic         err_unexpected_beat,
  output logic         err_read,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast
);

  // FIELD COPY
  logic        bottom;
  logic [6:0]  width_last;
  logic [6:0]  height_last;
  logic [7:0]  col_last;                    // last beat column
  logic [9:0]  line_last;
  logic [26:0] base [3];                    // by walk order: current, backward, forward
  logic [10:0] line_stride;
  logic [12:0] stride_times3;

  always_ff @(posedge clk) begin
    if (field_start) begin
      bottom        <= fld_parity;
      width_last    <= fld_width - 7'd1;
      height_last   <= fld_height - 7'd1;
      col_last      <= {fld_width, 1'b0} - 8'd1;
      line_last     <= {fld_height - 7'd1, 3'b111};
      base[0]       <= fld_cur_base;
      base[1]       <= fld_back_base;
      base[2]       <= fld_fwd_base;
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

  // TOKEN
  logic       held;
  mb_token_t  held_token;
  logic [3:0] settle;                       // cycles since the token was taken
  logic       token_take;
  logic       walk_started;
  logic       walk_finished;
  logic       hand_over;

  assign token_ready = !held;
  assign token_take = token_valid && !held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held   <= 1'b0;
      settle <= '0;
    end else if (token_take) begin
      held   <= 1'b1;
      settle <= '0;
    end else if (hand_over) begin
      held <= 1'b0;
    end else if (settle != 4'd9) begin
      settle <= settle + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (token_take) begin
      held_token <= token;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_token_valid <= 1'b0;
    end else if (hand_over) begin
      out_token_valid <= 1'b1;
    end else if (out_token_ready) begin
      out_token_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hand_over) begin
      out_token <= held_token;
    end
  end

  // WINDOW BOUNDS
  // Three stages behind the held token: the window origin, its unclamped
  // bounds and the clamp to the picture. Index 0 of the reference arrays is
  // the backward window and 1 the forward one.
  logic signed [11:0] origin_word [2];
  logic signed [11:0] origin_line [2];
  logic signed [9:0]  col_first [2];
  logic signed [9:0]  col_end [2];
  logic signed [11:0] line_first [2];
  logic signed [11:0] line_end [2];
  logic [7:0]         first_col [3];        // by walk order
  logic [7:0]         last_col [3];
  logic [9:0]         first_line [3];
  logic [9:0]         last_line [3];
  logic [7:0]         first_row [3];
  logic [7:0]         last_row [3];
  logic signed [9:0]  vector_x [2];
  logic signed [8:0]  vector_y [2];

  assign vector_x[0] = held_token.back_x;
  assign vector_x[1] = held_token.fwd_x;
  assign vector_y[0] = held_token.back_y;
  assign vector_y[1] = held_token.fwd_y;

  function automatic logic [7:0] clamp_col(input logic signed [9:0] value, input logic [7:0] limit);
    if (value < 0) begin
      clamp_col = '0;
    end else if (value > $signed({2'b00, limit})) begin
      clamp_col = limit;
    end else begin
      clamp_col = value[7:0];
    end
  endfunction

  function automatic logic [9:0] clamp_line(input logic signed [11:0] value, input logic [9:0] limit);
    if (value < 0) begin
      clamp_line = '0;
    end else if (value > $signed({2'b00, limit})) begin
      clamp_line = limit;
    end else begin
      clamp_line = value[9:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      origin_word[r] <= $signed({2'b00, held_token.mb_x, 3'b000}) + 12'(vector_x[r] >>> 2) - 12'sd1;
      origin_line[r] <= $signed({2'b00, held_token.mb_y, 3'b000}) + 12'(vector_y[r] >>> 1) - 12'sd1;

      col_first[r]  <= 10'(origin_word[r] >>> 2);
      col_end[r]    <= 10'((origin_word[r] + 12'sd9) >>> 2);
      line_first[r] <= origin_line[r];
      // A top field's MC lines reach one line past the search window.
      line_end[r]   <= origin_line[r] + (bottom ? 12'sd9 : 12'sd10);

      first_col[r+1]  <= clamp_col(col_first[r], col_last);
      last_col[r+1]   <= clamp_col(col_end[r], col_last);
      first_line[r+1] <= clamp_line(line_first[r], line_last);
      last_line[r+1]  <= clamp_line(line_end[r], line_last);
    end

    // Current window: words 8 mx - 1 to 8 mx + 8, lines 8 my to 8 my + 8 or + 7.
    first_col[0]  <= held_token.mb_x == 7'd0 ? 8'd0 : {held_token.mb_x, 1'b0} - 8'd1;
    last_col[0]   <= held_token.mb_x == width_last ? {held_token.mb_x, 1'b1} : {held_token.mb_x, 1'b0} + 8'd2;
    first_line[0] <= {held_token.mb_y, 3'b000};
    last_line[0]  <= bottom || held_token.mb_y == height_last ? {held_token.mb_y, 3'b111}
                                                              : {held_token.mb_y, 3'b000} + 10'd8;
  end

  always_comb begin
    for (int w = 0; w < 3; w++) begin
      first_row[w] = first_line[w][9:2];
      last_row[w] = last_line[w][9:2];
    end
  end

  // WINDOW ADDRESSES
  // The top line of each window's first tile row, base + 4 row x stride in
  // 32-byte units. The product takes four radix-4 steps, lowest digit
  // first, and the base is added in two halves, so no add is wider than
  // 14 bits.
  logic [1:0]  digit [3];
  logic [12:0] partial [3];
  logic [10:0] product_high [3];
  logic [7:0]  product_low [3];
  logic [13:0] address_low [3];             // carry and low 13 bits
  logic [26:0] window_addr [3];

  always_comb begin
    for (int w = 0; w < 3; w++) begin
      case (settle)
        4'd3:    digit[w] = first_row[w][1:0];
        4'd4:    digit[w] = first_row[w][3:2];
        4'd5:    digit[w] = first_row[w][5:4];
        default: digit[w] = first_row[w][7:6];
      endcase
      partial[w] = {2'b00, product_high[w]} + stride_multiple(digit[w], line_stride, stride_times3);
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 3; w++) begin
      if (token_take) begin
        product_high[w] <= '0;
      end else if (settle >= 4'd3 && settle <= 4'd6) begin
        product_high[w] <= partial[w][12:2];
        product_low[w]  <= {partial[w][1:0], product_low[w][7:2]};
      end
      if (settle == 4'd7) begin
        address_low[w] <= {1'b0, base[w][12:0]} + {1'b0, product_high[w][2:0], product_low[w], 2'b00};
      end
      if (settle == 4'd8) begin
        window_addr[w] <= {base[w][26:13] + {6'd0, product_high[w][10:3]} + {13'd0, address_low[w][13]},
                           address_low[w][12:0]};
      end
    end
  end

  // LOOKUP WALK
  // Current window first, then backward and forward, row by row and each
  // row from left to right. The walk only queues lookups; their answers
  // come back in order from the tag store. A row's first lookup claims a
  // row queue entry, so every answer finds its entry free.
  localparam int ROWS = 4;                  // row queue entries

  logic [1:0]  walk_window;
  logic [7:0]  walk_col;
  logic [7:0]  walk_row;
  logic [1:0]  walk_col_offset;
  logic [1:0]  walk_row_offset;
  logic        walk_start;
  logic        walk_active;
  logic        walk_push;
  logic        last_in_row;
  logic        last_in_window;
  logic        last_window;
  logic [5:0]  lookups_open;                // queued and not yet answered
  logic [2:0]  rows_claimed;
  logic        row_push;
  logic        row_pop;
  logic [2:0]  row_count;

  function automatic logic [3:0] line_mask(input logic [1:0] low, input logic [1:0] high);
    for (int y = 0; y < 4; y++) begin
      line_mask[y] = 2'(y) >= low && 2'(y) <= high;
    end
  endfunction

  function automatic logic [1:0] top_line(input logic [7:0] row, input logic [7:0] last, input logic [1:0] line);
    top_line = row == last ? line : 2'd3;
  endfunction

  assign walk_start = held && settle == 4'd9 && !walk_started;
  assign walk_active = walk_started && !walk_finished;
  assign lookup_valid = walk_active && (walk_col_offset != 2'd0 || rows_claimed != 3'(ROWS));
  assign walk_push = lookup_valid && lookup_ready;
  assign last_in_row = walk_col == last_col[walk_window];
  assign last_in_window = last_in_row && walk_row == last_row[walk_window];
  assign last_window = walk_window == 2'd2;
  assign hand_over = held && walk_finished && lookups_open == 6'd0 && !out_token_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_started  <= 1'b0;
      walk_finished <= 1'b0;
      lookups_open  <= '0;
      rows_claimed  <= '0;
    end else begin
      if (hand_over) begin
        walk_started  <= 1'b0;
        walk_finished <= 1'b0;
      end else if (walk_start) begin
        walk_started <= 1'b1;
      end else if (walk_push && last_in_window && last_window) begin
        walk_finished <= 1'b1;
      end
      lookups_open <= lookups_open + 6'(walk_push) - 6'(answer_valid);
      rows_claimed <= rows_claimed + 3'(walk_push && walk_col_offset == 2'd0) - 3'(row_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_window     <= '0;
      lookup_kind     <= KIND_CURRENT;
      walk_col        <= first_col[0];
      walk_row        <= first_row[0];
      walk_col_offset <= '0;
      walk_row_offset <= '0;
      lookup_lines    <= line_mask(first_line[0][1:0], top_line(first_row[0], last_row[0], last_line[0][1:0]));
    end else if (walk_push) begin
      if (!last_in_row) begin
        walk_col        <= walk_col + 8'd1;
        walk_col_offset <= walk_col_offset + 2'd1;
      end else if (!last_in_window) begin
        walk_col        <= first_col[walk_window];
        walk_row        <= walk_row + 8'd1;
        walk_col_offset <= '0;
        walk_row_offset <= walk_row_offset + 2'd1;
        lookup_lines    <= line_mask(2'd0, top_line(walk_row + 8'd1, last_row[walk_window], last_line[walk_window][1:0]));
      end else if (!last_window) begin
        walk_window     <= walk_window + 2'd1;
        lookup_kind     <= walk_window == 2'd0 ? KIND_BACK : KIND_FORWARD;
        walk_col        <= first_col[walk_window + 2'd1];
        walk_row        <= first_row[walk_window + 2'd1];
        walk_col_offset <= '0;
        walk_row_offset <= '0;
        lookup_lines    <= line_mask(first_line[walk_window + 2'd1][1:0],
                                     top_line(first_row[walk_window + 2'd1], last_row[walk_window + 2'd1],
                                              last_line[walk_window + 2'd1][1:0]));
      end
    end
  end

  assign lookup_col = walk_col;
  assign lookup_row = walk_row;
  assign lookup_ctx = held_token.ctx;
  assign lookup_info = {walk_window, last_in_row, last_in_window, walk_row_offset, walk_col_offset};

  // ANSWERS
  logic [1:0] answer_window;
  logic       answer_row_end;
  logic       answer_window_end;
  logic [1:0] answer_row_offset;
  logic [1:0] answer_col_offset;

  assign {answer_window, answer_row_end, answer_window_end, answer_row_offset, answer_col_offset} = answer_info;

  // TILE MAP WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_write_valid <= 1'b0;
    end else begin
      map_write_valid <= answer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_valid) begin
      map_write_ctx      <= held_token.ctx;
      map_write_kind     <= answer_kind;
      map_write_row      <= answer_row_offset;
      map_write_col      <= answer_col_offset;
      map_write_slot     <= answer_slot;
      map_write_base_col <= first_col[answer_window][1:0];
      map_write_base_row <= first_row[answer_window][1:0];
    end
  end

  // ROW QUEUE
  // Each answer writes its slot and missing lines into the entry at the
  // write pointer, and the row's last answer pushes the entry.
  logic [1:0]  row_ctx [ROWS];
  logic [1:0]  row_kind [ROWS];
  logic        row_window_end [ROWS];
  logic [26:0] row_window_addr [ROWS];
  logic [1:0]  row_offset [ROWS];
  logic [7:0]  row_first_col [ROWS];
  logic [1:0]  row_last_offset [ROWS];
  logic [6:0]  row_slots [ROWS][4];
  logic [3:0]  row_missing [ROWS][4];
  logic [1:0]  row_write_pointer;
  logic [1:0]  row_read_pointer;

  assign row_push = answer_valid && answer_row_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_write_pointer <= '0;
      row_read_pointer  <= '0;
      row_count         <= '0;
    end else begin
      row_write_pointer <= row_write_pointer + 2'(row_push);
      row_read_pointer  <= row_read_pointer + 2'(row_pop);
      row_count         <= row_count + 3'(row_push) - 3'(row_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (answer_valid) begin
      row_slots[row_write_pointer][answer_col_offset]   <= answer_slot;
      row_missing[row_write_pointer][answer_col_offset] <= answer_missing;
    end
    if (row_push) begin
      row_ctx[row_write_pointer]         <= held_token.ctx;
      row_kind[row_write_pointer]        <= answer_kind;
      row_window_end[row_write_pointer]  <= answer_window_end;
      row_window_addr[row_write_pointer] <= window_addr[answer_window];
      row_offset[row_write_pointer]      <= answer_row_offset;
      row_first_col[row_write_pointer]   <= first_col[answer_window];
      row_last_offset[row_write_pointer] <= answer_col_offset;
    end
  end

  // BURSTS
  logic        burst_valid;
  logic        burst_ready;
  logic        burst_empty;                 // carries only a window mark
  logic [27:0] burst_addr;
  logic [1:0]  burst_length;                // beats less one
  logic [24:0] burst_slots;
  logic [1:0]  burst_line;
  logic        burst_mark;
  logic [1:0]  burst_ctx;
  logic [1:0]  burst_kind;
  logic        address_idle;
  logic        tracker_full;
  logic        tracker_empty;
  logic        burst_take;
  logic        burst_enter;
  logic        skid_valid;

  fetch_address u_address (
    .clk             (clk),
    .rst_n           (rst_n),
    .field_start     (field_start),
    .fld_stride      (fld_stride),
    .row_valid       (row_count != 3'd0),
    .row_pop         (row_pop),
    .row_ctx         (row_ctx[row_read_pointer]),
    .row_kind        (row_kind[row_read_pointer]),
    .row_window_end  (row_window_end[row_read_pointer]),
    .row_window_addr (row_window_addr[row_read_pointer]),
    .row_offset      (row_offset[row_read_pointer]),
    .row_first_col   (row_first_col[row_read_pointer]),
    .row_last_offset (row_last_offset[row_read_pointer]),
    .row_slots       (row_slots[row_read_pointer]),
    .row_missing     (row_missing[row_read_pointer]),
    .burst_valid     (burst_valid),
    .burst_ready     (burst_ready),
    .burst_empty     (burst_empty),
    .burst_addr      (burst_addr),
    .burst_length    (burst_length),
    .burst_slots     (burst_slots),
    .burst_line      (burst_line),
    .burst_mark      (burst_mark),
    .burst_ctx       (burst_ctx),
    .burst_kind      (burst_kind),
    .idle            (address_idle)
  );

  assign burst_ready = burst_empty || (!skid_valid && !tracker_full);
  assign burst_take = burst_valid && burst_ready;
  assign burst_enter = burst_take && !burst_empty;

  // AR SKID BUFFER
  // m_axi_arready reaches only these registers and the issue counter.
  logic [27:0] skid_addr;
  logic [1:0]  skid_length;
  logic [27:0] request_addr;
  logic [1:0]  request_length;
  logic        request_take;

  assign request_take = m_axi_arvalid && m_axi_arready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (!m_axi_arvalid || m_axi_arready) begin
      m_axi_arvalid <= skid_valid || burst_enter;
      skid_valid    <= 1'b0;
    end else if (burst_enter) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!m_axi_arvalid || m_axi_arready) begin
      request_addr   <= skid_valid ? skid_addr : burst_addr;
      request_length <= skid_valid ? skid_length : burst_length;
    end
    if (burst_enter) begin
      skid_addr   <= burst_addr;
      skid_length <= burst_length;
    end
  end

  assign m_axi_araddr = {request_addr, 4'b0000};
  assign m_axi_arlen = {6'd0, request_length};

  // BURST TRACKER
  // Bursts enter the tracker when they leave the address unit, in issue
  // order, while the issue counter tells which of them are on the bus. An
  // entry keeps the slot of every beat: beats alternate between the halves,
  // so only the first beat's half is kept.
  logic [28:0] tracker_head;
  logic        beat_pop;
  logic [6:0]  issued;

  fetch_tracker #(
    .DEPTH (TRACKER_DEPTH),
    .WIDTH (29)
  ) u_tracker (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (burst_enter),
    .push_data ({burst_slots, burst_line, burst_length}),
    .pop       (beat_pop),
    .head      (tracker_head),
    .full      (tracker_full),
    .empty     (tracker_empty)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
    end else begin
      issued <= issued + 7'(request_take) - 7'(beat_pop);
    end
  end

  // WINDOW MARKS
  // A window's mark is the count of bursts entered once its last row has
  // left the address unit. Rows leave in lookup order, so the mark also
  // covers every older burst still queued when its lookups hit.
  logic [6:0] entered;
  logic [6:0] mark [CONTEXTS][3];
  logic       mark_pending [CONTEXTS][3];
  logic       mark_write;

  assign mark_write = burst_take && burst_mark;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entered <= '0;
    end else begin
      entered <= entered + 7'(burst_enter);
    end
  end

  always_ff @(posedge clk) begin
    if (mark_write) begin
      mark[burst_ctx][burst_kind] <= entered + 7'(burst_enter);
    end
  end

  // A pending mark is at most the tracker's depth and the write pipeline
  // ahead of the completed count, so 7-bit counts cannot alias.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int k = 0; k < 3; k++) begin
          mark_pending[c][k]  <= 1'b0;
          window_ready[3*c+k] <= 1'b0;
        end
      end
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int k = 0; k < 3; k++) begin
          if (mark_write && burst_ctx == 2'(c) && burst_kind == 2'(k)) begin
            mark_pending[c][k] <= 1'b1;
          end else if (mark_pending[c][k] && mark[c][k] == completed_count) begin
            mark_pending[c][k] <= 1'b0;
          end
          if (token_take && token.ctx == 2'(c)) begin
            window_ready[3*c+k] <= 1'b0;
          end else if (mark_pending[c][k] && mark[c][k] == completed_count) begin
            window_ready[3*c+k] <= 1'b1;
          end
        end
      end
    end
  end

  // READ DATA
  logic         beat_valid;
  logic         beat_outstanding;          // a burst was outstanding when the beat was taken
  logic [127:0] beat_data;
  logic [1:0]   beat_resp;
  logic         beat_last;
  logic         beat_expected;
  logic [1:0]   beat_index;                 // beat within the head burst
  logic         beat_final;
  logic [5:0]   beat_entry;

  // A beat belongs to a burst whose AR handshake came before the edge that
  // took the beat (AXI4 A3.3.1), so the AR taken at that edge is not counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_rready     <= 1'b0;
      beat_valid       <= 1'b0;
      beat_outstanding <= 1'b0;
    end else begin
      m_axi_rready     <= 1'b1;
      beat_valid       <= m_axi_rvalid && m_axi_rready;
      beat_outstanding <= issued != 7'(beat_pop);
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= m_axi_rdata;
    beat_resp <= m_axi_rresp;
    beat_last <= m_axi_rlast;
  end

  assign beat_expected = beat_valid && beat_outstanding;
  assign beat_final = beat_index == tracker_head[1:0];
  assign beat_pop = beat_expected && beat_final;

  always_comb begin
    case (beat_index)
      2'd0:    beat_entry = tracker_head[27:22];
      2'd1:    beat_entry = tracker_head[21:16];
      2'd2:    beat_entry = tracker_head[15:10];
      default: beat_entry = tracker_head[9:4];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index          <= '0;
      bank_write_valid    <= 1'b0;
      err_unexpected_beat <= 1'b0;
      err_read            <= 1'b0;
    end else begin
      if (beat_expected) begin
        beat_index <= beat_final ? 2'd0 : beat_index + 2'd1;
      end
      bank_write_valid    <= beat_expected;
      err_unexpected_beat <= beat_valid && !beat_outstanding;
      err_read            <= beat_expected && (beat_resp != 2'b00 || beat_last != beat_final);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_expected) begin
      bank_write_slot <= {tracker_head[28] ^ beat_index[0], beat_entry};
      bank_write_line <= tracker_head[3:2];
      bank_write_last <= beat_final;
    end
  end

  // The data needs no enable, since bank_write_valid qualifies it.
  always_ff @(posedge clk) begin
    bank_write_data <= beat_data;
  end

  // IDLE
  assign fetch_idle = !held && !out_token_valid && row_count == 3'd0 && address_idle && !m_axi_arvalid
                      && !skid_valid && tracker_empty && !bank_write_valid;

endmodule
