// Motion-compensated and edge-directed interpolation of the missing lines.
module interpolator
  import deint_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           field_start,
  input  logic           fld_parity,
  input  logic           result_valid,
  output logic           result_ready,
  input  search_result_t result,
  output logic           current_req_valid,
  input  logic           current_req_ready,
  output window_req_t    current_req,
  output logic           current_credit,
  output logic           motion_req_valid,
  input  logic           motion_req_ready,
  output window_req_t    motion_req,
  output logic           motion_credit,
  input  logic           return_valid,
  input  logic [1:0]     return_client,
  input  logic [127:0]   return_data,
  input  logic           return_last,
  output logic           ls_read_valid,
  output logic [6:0]     ls_read_mb_x,
  input  logic           ls_pair_valid,
  input  logic [63:0]    ls_pair,
  output logic           ls_write_valid,
  output logic [6:0]     ls_write_mb_x,
  output logic [1:0]     ls_write_index,
  output logic [63:0]    ls_write_pair,
  output logic           beat_valid,
  input  logic           beat_ready_next,
  output logic [63:0]    beat_data,
  output logic           beat_last,
  output logic           beat_first,
  output logic           release_valid,
  output logic [1:0]     release_ctx,
  output logic [2:0]     release_kinds
);

  // FIELD COPY
  logic bottom;
  logic bottom_next;

  assign bottom_next = field_start ? fld_parity : bottom;

  always_ff @(posedge clk) begin
    if (field_start) bottom <= fld_parity;
  end

  // LOADING MB
  // An MB stays here from its result until every row of it has entered the
  // row slots, so the assemblers only ever hold rows of this MB.
  search_result_t load_mb;
  logic           load_valid;
  logic           load_started;
  logic           load_clk;
  logic           result_take;
  logic           load_free;
  logic           load_valid_next;
  logic [3:0]     current_pushes;
  logic [3:0]     motion_pushes;

  assign result_ready = !load_valid;
  assign result_take = result_valid && result_ready;
  assign load_free = load_valid && load_started && current_pushes == 4'd9 && motion_pushes == 4'd9;
  assign load_valid_next = result_take || (load_valid && !load_free);

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (result_take),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  // The line above comes from the line store in a bottom field, or as a
  // copy of line 0 in MB row 0.
  logic load_above;
  logic load_line0;
  logic load_above_next;

  assign load_above_next = result_take ? bottom && result.token.mb_y != '0 : load_above;

  always_ff @(posedge load_clk) begin
    load_mb <= result;
    load_above <= bottom && result.token.mb_y != '0;
    load_line0 <= bottom && result.token.mb_y == '0;
  end

  // REQUESTS
  logic signed [9:0]  coded_x;
  logic signed [11:0] block_word0;
  logic signed [11:0] block_line0;
  logic               current_sent;
  logic               motion_sent;
  logic               current_open;   // data still due
  logic               motion_open;
  logic               released;
  logic               current_write;
  logic               motion_write;

  assign current_write = return_valid && return_client == CLIENT_CURRENT;
  assign motion_write = return_valid && return_client == CLIENT_MOTION;

  assign coded_x = load_mb.chosen ? load_mb.token.fwd_x : load_mb.token.back_x;

  // A missing line lies one frame line, one half-line unit of the field,
  // below the matched current line in a top field and above it in a bottom field.
  logic signed [10:0] motion_y;

  assign motion_y = {load_mb.final_y[9], load_mb.final_y} + (bottom ? -11'sd1 : 11'sd1);
  assign block_word0 = {2'b00, load_mb.token.mb_x, 3'b000};
  assign block_line0 = {2'b00, load_mb.token.mb_y, 3'b000};

  assign current_req_valid = load_valid && !current_sent;
  assign current_req.ctx = load_mb.token.ctx;
  assign current_req.kind = KIND_CURRENT;
  assign current_req.word0 = block_word0 - 12'sd1;
  assign current_req.line0 = block_line0;
  assign current_req.wide = 1'b1;
  assign current_req.rows = bottom ? 4'd8 : 4'd9;

  assign motion_req_valid = load_valid && !motion_sent;
  assign motion_req.ctx = load_mb.token.ctx;
  assign motion_req.kind = load_mb.chosen ? KIND_FORWARD : KIND_BACK;
  assign motion_req.word0 = block_word0 + 12'(coded_x >>> 2) - 12'sd1;
  assign motion_req.line0 = block_line0 + 12'(motion_y >>> 1);
  assign motion_req.wide = 1'b1;
  assign motion_req.rows = 4'd9;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      current_sent <= 1'b0;
      motion_sent <= 1'b0;
      current_open <= 1'b0;
      motion_open <= 1'b0;
      released <= 1'b0;
      release_valid <= 1'b0;
      release_ctx <= '0;
      release_kinds <= '0;
    end else begin
      load_valid <= load_valid_next;
      if (result_take) begin
        current_sent <= 1'b0;
        motion_sent <= 1'b0;
        released <= 1'b0;
      end
      if (current_req_valid && current_req_ready) begin
        current_sent <= 1'b1;
        current_open <= 1'b1;
      end else if (current_write && return_last) begin
        current_open <= 1'b0;
      end
      if (motion_req_valid && motion_req_ready) begin
        motion_sent <= 1'b1;
        motion_open <= 1'b1;
      end else if (motion_write && return_last) begin
        motion_open <= 1'b0;
      end
      release_valid <= 1'b0;
      if (load_valid && current_sent && motion_sent && !current_open && !motion_open && !released) begin
        released <= 1'b1;
        release_valid <= 1'b1;
        release_ctx <= load_mb.token.ctx;
        release_kinds <= {1'b1, load_mb.chosen, !load_mb.chosen};
      end
    end
  end

  // ASSEMBLERS
  logic         current_pending;
  logic         current_start;
  logic [383:0] current_words;
  logic         current_emit;
  logic         current_keep;
  logic         motion_pending;
  logic         motion_start;
  logic [383:0] motion_words;
  logic         motion_emit;

  interp_assembler u_current_assembler (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (current_write),
    .beat        (return_data),
    .beat_last   (return_last),
    .credit      (current_credit),
    .emit        (current_emit),
    .keep        (current_keep),
    .row_pending (current_pending),
    .row_start   (current_start),
    .words       (current_words)
  );

  interp_assembler u_motion_assembler (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (motion_write),
    .beat        (return_data),
    .beat_last   (return_last),
    .credit      (motion_credit),
    .emit        (motion_emit),
    .keep        (1'b0),
    .row_pending (motion_pending),
    .row_start   (motion_start),
    .words       (motion_words)
  );

  // CURRENT ROWS
  // The line above is the first push of its MB. Its slot is taken when the
  // line-store read starts, and the pairs fill it lane by lane as they
  // arrive, following the slot down if it moves on a pop.
  logic [319:0] current_slot [2];
  logic [1:0]   current_count;
  logic [1:0]   current_pop;
  logic [1:0]   current_fill;
  logic         current_push;
  logic         push_above;
  logic         write_owed;
  logic [319:0] current_row;
  logic         above_due;      // pairs of the line above still to come
  logic         above_slot;
  logic [2:0]   above_lane;
  logic         above_target;
  logic [4:0]   lane_write [2];
  logic [1:0]   current_load;   // slot loads once a row is pending
  logic         current_shift;
  logic [4:0]   lane_select [2];
  logic         above_due_next;
  logic         above_slot_next;
  logic [2:0]   above_lane_next;

  assign push_above = load_above && current_pushes == '0;
  assign current_keep = load_line0 && current_pushes == '0;
  assign current_fill = current_count - current_pop;
  assign current_push = load_valid && current_pushes != 4'd9 && current_fill != 2'd2
                        && (push_above ? !write_owed : current_pending);
  assign current_emit = current_push && !push_above;
  assign current_row = current_start ? current_words[383:64] : current_words[319:0];
  assign above_target = above_slot && current_pop == 2'd0;

  assign lane_write[0] = ls_pair_valid ? lane_select[0] : '0;
  assign lane_write[1] = ls_pair_valid ? lane_select[1] : '0;

  for (genvar slot = 0; slot < 2; slot++) begin : g_current_slot
    logic slot_load;
    logic slot_shift;

    assign slot_load = current_load[slot] && current_pending;
    assign slot_shift = slot == 0 && current_shift;

    for (genvar lane = 0; lane < 5; lane++) begin : g_lane
      logic        lane_clk;
      logic [63:0] contents;

      clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (slot_load || slot_shift || lane_write[slot][lane]),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        if (lane_write[slot][lane]) contents <= ls_pair;
        else if (slot_load) contents <= current_row[64*lane +: 64];
        else contents <= current_slot[1][64*lane +: 64];
      end

      assign current_slot[slot][64*lane +: 64] = contents;
    end
  end

  always_comb begin
    above_due_next = above_due;
    above_slot_next = above_target;
    above_lane_next = above_lane;
    if (current_push && push_above) begin
      above_due_next = 1'b1;
      above_slot_next = current_fill[0];
      above_lane_next = '0;
    end else begin
      if (ls_pair_valid) above_lane_next = above_lane + 3'd1;
      if (ls_pair_valid && above_lane == 3'd4) above_due_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_due <= 1'b0;
      above_slot <= 1'b0;
      above_lane <= '0;
      ls_read_valid <= 1'b0;
    end else begin
      ls_read_valid <= current_push && push_above;
      above_due <= above_due_next;
      above_slot <= above_slot_next;
      above_lane <= above_lane_next;
    end
  end

  assign ls_read_mb_x = load_mb.token.mb_x;

  // MC ROWS
  // Rows are stored from luma pixel e = 2 + (t >> 1) and chroma pair
  // 1 + (t >> 2) of the window, t = hx - 4 (vx >> 2), so that output word u
  // reads luma 2u to 2u+2 and pairs u and u+1 at fixed places.
  logic [279:0] motion_slot [2];
  logic [1:0]   motion_count;
  logic [1:0]   motion_pop;
  logic [1:0]   motion_fill;
  logic         motion_push;
  logic [3:0]   shift_t;
  logic [2:0]   luma_offset;
  logic [2:0]   chroma_offset;
  logic [199:0] window_luma;
  logic [207:0] window_chroma;
  logic [135:0] aligned_luma;
  logic [143:0] aligned_chroma;
  logic [1:0]   motion_load;    // slot loads once a row is pending
  logic         motion_shift;
  logic [1:0]   current_count_next;
  logic [1:0]   motion_count_next;
  logic [3:0]   current_pushes_next;
  logic [3:0]   motion_pushes_next;

  assign shift_t = load_mb.final_x[3:0] - {coded_x[3:2], 2'b00};
  assign luma_offset = 3'(signed'(shift_t) >>> 1) + 3'd2 + (motion_start ? 3'd4 : 3'd0) - 3'd1;
  assign chroma_offset = 3'(signed'(shift_t) >>> 2) + 3'd1 + (motion_start ? 3'd2 : 3'd0);
  assign motion_fill = motion_count - motion_pop;
  assign motion_push = load_valid && motion_pushes != 4'd9 && motion_fill != 2'd2 && motion_pending;
  assign motion_emit = motion_push;

  // Pixel 1 of the assembler is the first that any row can start on.
  for (genvar word = 0; word < 12; word++) begin : g_split
    if (word > 0) begin : g_low
      assign window_luma[16*word - 8 +: 8] = motion_words[32*word +: 8];
    end
    assign window_luma[16*word +: 8] = motion_words[32*word + 16 +: 8];
    assign window_chroma[16*word +: 16] = {motion_words[32*word + 24 +: 8], motion_words[32*word + 8 +: 8]};
  end
  assign window_luma[199:184] = '0;
  assign window_chroma[207:192] = '0;

  always_comb begin
    aligned_luma = window_luma[135:0];
    for (int offset = 1; offset < 8; offset++) begin
      if (luma_offset == 3'(offset)) aligned_luma = window_luma[8*offset +: 136];
    end
    aligned_chroma = window_chroma[143:0];
    for (int offset = 1; offset < 5; offset++) begin
      if (chroma_offset == 3'(offset)) aligned_chroma = window_chroma[16*offset +: 144];
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_motion_slot
    logic         slot_clk;
    logic         slot_load;
    logic [279:0] contents;

    assign slot_load = motion_load[slot] && motion_pending;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load || (slot == 0 && motion_shift)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (slot_load) contents <= {aligned_chroma, aligned_luma};
      else contents <= motion_slot[1];
    end

    assign motion_slot[slot] = contents;
  end

  assign current_count_next = current_fill + (current_push ? 2'd1 : 2'd0);
  assign motion_count_next = motion_fill + (motion_push ? 2'd1 : 2'd0);
  assign current_pushes_next = result_take ? '0 : current_pushes + (current_push ? 4'd1 : 4'd0);
  assign motion_pushes_next = result_take ? '0 : motion_pushes + (motion_push ? 4'd1 : 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_count <= '0;
      motion_count <= '0;
      current_pushes <= '0;
      motion_pushes <= '0;
    end else begin
      current_count <= current_count_next;
      motion_count <= motion_count_next;
      current_pushes <= current_pushes_next;
      motion_pushes <= motion_pushes_next;
    end
  end

  // PERIODS
  // Each missing line m has a period of twelve steps. Steps 0 to 7 issue
  // words 0 to 7, steps 2 to 5 send the four beats of an original line and
  // the four missing beats leave at steps 7, 9, 11 and 13. In a bottom
  // field the original line m goes out in period m+1, and period 8 is
  // six steps long.
  logic       running;
  logic [3:0] period;
  logic [3:0] step;
  logic       pipe_enable;
  logic       blend_advance;     // copy of pipe_enable for the blend
  logic       advance;
  logic       mb_end;
  logic       orig_beat;
  logic       issue_word;
  logic [6:0] active_mb_x;
  logic       active_first;
  logic       active_half_x;     // fx
  logic       active_half_y;     // fy
  logic       active_half_c;     // fc
  logic [5:0] active_weight;
  logic       active_clk;
  logic       active_load;
  logic       start_mb;
  logic       running_next;
  logic [3:0] period_next;
  logic [3:0] step_next;
  logic       load_started_next;

  assign start_mb = !running && load_valid && !load_started;
  assign mb_end = bottom ? period == 4'd8 && step == 4'd5 : period == 4'd7 && step == 4'd11;
  assign ls_write_mb_x = active_mb_x;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_load),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_mb_x <= load_mb.token.mb_x;
    active_first <= load_mb.token.first;
    active_half_x <= load_mb.final_x[0];
    active_half_y <= motion_y[0];
    active_half_c <= shift_t[1];
    active_weight <= load_mb.token.frame ? 6'd0 : load_mb.token.energy[11:6];
  end

  // Step and period
  always_comb begin
    running_next = running;
    period_next = period;
    step_next = step;
    if (advance) begin
      if (start_mb) running_next = 1'b1;
      if (mb_end) begin
        running_next = 1'b0;
        period_next = '0;
        step_next = '0;
      end else if (step == 4'd11) begin
        period_next = period + 4'd1;
        step_next = '0;
      end else begin
        step_next = step + 4'd1;
      end
    end
  end

  assign load_started_next = !result_take && (load_started || (advance && start_mb));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      period <= '0;
      step <= '0;
      load_started <= 1'b0;
      write_owed <= 1'b0;
    end else begin
      running <= running_next;
      period <= period_next;
      step <= step_next;
      load_started <= load_started_next;
      if (advance && start_mb) write_owed <= bottom;
      else if (ls_write_valid && ls_write_index == 2'd3) write_owed <= 1'b0;
    end
  end

  // LINE STORE WRITE
  // The MB's last line is sent from slot 1 a pair a cycle early in period 7.
  // Period 7 takes at least seven cycles to reach its pop at step 7, so
  // the slot holds the line until the fourth pair has left. The next MB
  // reads the line above only after that, because with one or two MBs a
  // row it reads the words just written.
  logic       write_start;

  assign write_start = running && bottom && period == 4'd7 && write_owed && !ls_write_valid;
  assign ls_write_pair = current_slot[1][32 + 64*ls_write_index +: 64];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ls_write_valid <= 1'b0;
      ls_write_index <= '0;
    end else begin
      if (write_start) ls_write_valid <= 1'b1;
      else if (ls_write_index == 2'd3) ls_write_valid <= 1'b0;
      if (ls_write_valid) ls_write_index <= ls_write_index + 2'd1;
    end
  end

  // WORD SELECT
  logic [95:0] above_s;
  logic [95:0] below_s;
  logic [23:0] luma_top_s;
  logic [23:0] luma_bottom_s;
  logic [31:0] chroma_top_s;
  logic [31:0] chroma_bottom_s;
  logic        select_clk;
  logic [2:0]  word_index;
  logic [279:0] motion_lower;

  assign word_index = step[2:0];
  // The first word of an MB is chosen in the cycle that loads its fy.
  assign motion_lower = (start_mb ? motion_y[0] : active_half_y) ? motion_slot[1] : motion_slot[0];

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (issue_word),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    above_s <= current_slot[0][32*word_index +: 96];
    below_s <= current_slot[1][32*word_index +: 96];
    luma_top_s <= motion_slot[0][16*word_index +: 24];
    luma_bottom_s <= motion_lower[16*word_index +: 24];
    chroma_top_s <= motion_slot[0][136 + 16*word_index +: 32];
    chroma_bottom_s <= motion_lower[136 + 16*word_index +: 32];
  end

  logic [31:0] blended;

  interp_blend u_blend (
    .clk           (clk),
    .scan_en       (scan_en),
    .advance       (blend_advance),
    .above         (above_s),
    .below         (below_s),
    .luma_top      (luma_top_s),
    .luma_bottom   (luma_bottom_s),
    .chroma_top    (chroma_top_s),
    .chroma_bottom (chroma_bottom_s),
    .luma_half     (active_half_x),
    .chroma_half   (active_half_c),
    .energy_weight (active_weight),
    .word          (blended)
  );

  // Word tags travel beside the blend stages: valid, odd word, first, last.
  logic [5:0] tag_valid;
  logic [5:0] tag_odd;
  logic [5:0] tag_first;
  logic [5:0] tag_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_odd <= '0;
      tag_first <= '0;
      tag_last <= '0;
    end else if (pipe_enable) begin
      tag_valid <= {tag_valid[4:0], issue_word};
      tag_odd <= {tag_odd[4:0], step[0]};
      tag_first <= {tag_first[4:0], bottom && active_first && period == '0 && step == 4'd1};
      tag_last <= {tag_last[4:0], !bottom && period == 4'd7 && step == 4'd7};
    end
  end

  // BEATS
  logic [31:0] low_word;
  logic        low_clk;
  logic        low_enable;
  logic        beat_clk;
  logic        beat_enable;
  logic        pair_beat;
  logic [1:0]  orig_index;
  logic [63:0] orig_words;
  logic        beat_valid_next;

  assign pair_beat = tag_valid[5] && tag_odd[5];
  assign orig_index = 2'(step - 4'd2);
  assign orig_words = current_slot[0][32 + 64*orig_index +: 64];
  assign beat_valid_next = pipe_enable ? orig_beat || pair_beat : beat_valid;

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_enable),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_word <= blended;
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= orig_beat ? orig_words : {blended, low_word};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_first <= 1'b0;
    end else if (pipe_enable) begin
      beat_valid <= orig_beat || pair_beat;
      beat_last <= orig_beat ? bottom && period == 4'd8 && step == 4'd5 : pair_beat && tag_last[5];
      beat_first <= orig_beat ? !bottom && active_first && period == '0 && step == 4'd2 : pair_beat && tag_first[5];
    end
  end

  // GATE ENABLES
  // Every clock-gate enable of the pipeline is a register loaded with the
  // value that its old expression takes in the next cycle, computed from the
  // next state. The gates' clock pins arrive well ahead of the registers
  // behind them, so an enable that went through the stall logic missed setup.
  logic       pipe_enable_next;
  logic       start_mb_next;
  logic       issue_period_next;
  logic       period_ready_next;
  logic       advance_next;
  logic [1:0] current_pop_next;
  logic [1:0] motion_pop_next;
  logic [1:0] current_fill_next;
  logic [1:0] motion_fill_next;
  logic       push_above_next;
  logic       above_target_next;
  logic       tag_valid_next;
  logic       tag_odd_next;
  logic       orig_beat_next;

  assign pipe_enable_next = !beat_valid_next || beat_ready_next;
  assign start_mb_next = !running_next && load_valid_next && !load_started_next;
  assign issue_period_next = period_next != 4'd8;
  assign period_ready_next = issue_period_next ? current_count_next == 2'd2 && motion_count_next == 2'd2 && !above_due_next
                                               : current_count_next != 2'd0;
  assign advance_next = pipe_enable_next && (running_next || start_mb_next) && (step_next != '0 || period_ready_next);
  assign orig_beat_next = advance_next && step_next >= 4'd2 && step_next <= 4'd5 && (bottom_next ? period_next != '0 : 1'b1);
  assign current_pop_next = !(advance_next && ((issue_period_next && step_next == 4'd7) || (!issue_period_next && step_next == 4'd5))) ? 2'd0
                          : !bottom_next && period_next == 4'd7 ? 2'd2 : 2'd1;
  assign motion_pop_next = !(advance_next && issue_period_next && step_next == 4'd7) ? 2'd0 : period_next == 4'd7 ? 2'd2 : 2'd1;
  assign current_fill_next = current_count_next - current_pop_next;
  assign motion_fill_next = motion_count_next - motion_pop_next;
  assign push_above_next = load_above_next && current_pushes_next == '0;
  assign above_target_next = above_slot_next && current_pop_next == 2'd0;
  assign tag_valid_next = pipe_enable ? tag_valid[4] : tag_valid[5];
  assign tag_odd_next = pipe_enable ? tag_odd[4] : tag_odd[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
      active_load <= 1'b0;
      issue_word <= 1'b0;
      orig_beat <= 1'b0;
      current_pop <= '0;
      motion_pop <= '0;
      current_shift <= 1'b0;
      motion_shift <= 1'b0;
      current_load <= '0;
      motion_load <= '0;
      lane_select[0] <= 5'b00001;
      lane_select[1] <= '0;
      low_enable <= 1'b0;
      beat_enable <= 1'b0;
    end else begin
      advance <= advance_next;
      active_load <= advance_next && start_mb_next;
      issue_word <= advance_next && issue_period_next && step_next <= 4'd7;
      orig_beat <= orig_beat_next;
      current_pop <= current_pop_next;
      motion_pop <= motion_pop_next;
      current_shift <= current_pop_next != 2'd0;
      motion_shift <= motion_pop_next != 2'd0;
      for (int slot = 0; slot < 2; slot++) begin
        current_load[slot] <= load_valid_next && current_pushes_next != 4'd9 && !push_above_next
                              && current_fill_next == 2'(slot);
        motion_load[slot] <= load_valid_next && motion_pushes_next != 4'd9 && motion_fill_next == 2'(slot);
        for (int lane = 0; lane < 5; lane++) begin
          lane_select[slot][lane] <= above_lane_next == 3'(lane) && above_target_next == 1'(slot);
        end
      end
      low_enable <= pipe_enable_next && tag_valid_next && !tag_odd_next;
      beat_enable <= pipe_enable_next && (orig_beat_next || (tag_valid_next && tag_odd_next));
    end
  end

  // Copies of pipe_enable
  // Each copy stays beside its own consumers. Synthesis would merge equal
  // flops, so each block is marked keep.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pipe_enable <= 1'b1;
    else pipe_enable <= pipe_enable_next;
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) blend_advance <= 1'b1;
    else blend_advance <= pipe_enable_next;
  end

endmodule
