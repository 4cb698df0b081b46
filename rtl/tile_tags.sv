// Tile tag store of two 64-entry halves, chosen by the low bit of the beat column.
module tile_tags
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        lookup_valid,
  output logic        lookup_ready,
  input  logic [1:0]  lookup_kind,
  input  logic [7:0]  lookup_col,           // beat column
  input  logic [7:0]  lookup_row,           // tile row
  input  logic [3:0]  lookup_lines,         // lines that the window needs
  input  logic [1:0]  lookup_ctx,
  input  logic [7:0]  lookup_info,          // returned with the answer
  output logic        answer_valid,
  output logic [1:0]  answer_kind,
  output logic [6:0]  answer_slot,
  output logic [3:0]  answer_missing,       // lines to fetch
  output logic [7:0]  answer_info,
  input  logic        release_search_valid,
  input  logic [1:0]  release_search_ctx,
  input  logic [2:0]  release_search_kinds,
  input  logic        release_interp_valid,
  input  logic [1:0]  release_interp_ctx,
  input  logic [2:0]  release_interp_kinds
);

  localparam int HALVES  = 2;
  localparam int ENTRIES = 64;
  localparam int QUEUE   = 4;

  // TAG STATE
  // An entry is valid while any of its requested bits is set.
  logic [1:0] kind      [HALVES][ENTRIES];
  logic [6:0] col       [HALVES][ENTRIES];  // beat column less its low bit
  logic [7:0] row       [HALVES][ENTRIES];
  logic [3:0] requested [HALVES][ENTRIES];
  logic [3:0] lock      [HALVES][ENTRIES];
  logic [5:0] pointer   [HALVES];           // replacement pointers

  // LOOKUP QUEUE
  // A lookup stays queued until it is answered, so a compare that has to
  // be repeated is reloaded from here.
  logic [31:0] queue [QUEUE];               // info, ctx, lines, row, col, kind
  logic [2:0]  write_pointer;
  logic [2:0]  retire_pointer;
  logic [2:0]  queued;

  assign queued = write_pointer - retire_pointer;
  assign lookup_ready = queued != 3'(QUEUE);

  always_ff @(posedge clk) begin
    if (lookup_valid && lookup_ready) begin
      queue[write_pointer[1:0]] <= {lookup_info, lookup_ctx, lookup_lines, lookup_row, lookup_col, lookup_kind};
    end
  end

  // COMPARE STAGE
  // The key has a copy for each half, so that each drives only its own 64
  // comparators.
  logic       key_valid;
  logic [2:0] key_index;
  logic [1:0] key_kind [HALVES];
  logic [6:0] key_col [HALVES];
  logic [7:0] key_row [HALVES];
  logic       key_half;
  logic [3:0] key_lines;
  logic [1:0] key_ctx;
  logic [7:0] key_info;

  logic [ENTRIES-1:0] hit_vector [HALVES];

  always_comb begin
    for (int h = 0; h < HALVES; h++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        hit_vector[h][i] = requested[h][i] != 4'd0 && kind[h][i] == key_kind[h] && col[h][i] == key_col[h]
                           && row[h][i] == key_row[h];
      end
    end
  end

  // The victim is the first unlocked entry at or after the pointer, with
  // wrap. It reads only state flops, so it runs beside the compare.
  logic [ENTRIES-1:0] unlocked [HALVES];
  logic [ENTRIES-1:0] upper [HALVES];
  logic [HALVES-1:0]  victim_any;
  logic [5:0]         victim_slot [HALVES];

  always_comb begin
    for (int h = 0; h < HALVES; h++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        unlocked[h][i] = lock[h][i] == 4'd0;
        upper[h][i] = unlocked[h][i] && 6'(i) >= pointer[h];
      end
    end
  end

  for (genvar h = 0; h < HALVES; h++) begin : g_victim
    tile_first_set u_first_free (
      .candidates ({unlocked[h], upper[h]}),
      .found      (victim_any[h]),
      .index      (victim_slot[h])
    );
  end

  // UPDATE STAGE
  // The compare's result is applied one cycle later. A compare in the same
  // half as the lookup being applied saw the entries before that update, so
  // it is repeated. A lookup that found no victim is repeated from the
  // queue, with the lookups behind it.
  logic               update_valid;
  logic [2:0]         update_index;
  logic               update_half;
  logic [ENTRIES-1:0] update_hits;
  logic               update_hit;
  logic [5:0]         update_hit_slot;
  logic [3:0]         update_hit_lines;
  logic               update_found;
  logic [5:0]         update_victim;
  logic [5:0]         update_slot;
  logic [3:0]         update_lines;
  logic [3:0]         update_missing;
  logic [1:0] update_kind;
  logic [6:0] update_col;
  logic [7:0] update_row;
  logic [1:0] update_ctx;
  logic [7:0] update_info;
  logic       update_done;
  logic       flush;
  logic       repeat_key;
  logic       compare_accept;
  logic [2:0] next_index;
  logic       next_loaded;
  logic [31:0] next_key;

  // At most one entry hits, so its slot and lines are ORs over the entries.
  always_comb begin
    update_hit = |update_hits;
    update_hit_slot = '0;
    update_hit_lines = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      update_hit_slot = update_hit_slot | (update_hits[i] ? 6'(i) : 6'd0);
      update_hit_lines = update_hit_lines | (update_hits[i] ? requested[update_half][i] : 4'd0);
    end
  end

  assign update_slot = update_hit ? update_hit_slot : update_victim;
  assign update_missing = update_hit ? update_lines & ~update_hit_lines : update_lines;
  assign update_done = update_valid && (update_hit || update_found);
  assign flush = update_valid && !update_done;
  assign repeat_key = update_done && update_half == key_half;
  assign compare_accept = key_valid && !flush && !repeat_key;

  always_comb begin
    if (flush) begin
      next_index = update_index;
    end else if (compare_accept) begin
      next_index = key_index + 3'd1;
    end else begin
      next_index = key_index;
    end
  end

  assign next_loaded = next_index != write_pointer;
  assign next_key = queue[next_index[1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      retire_pointer <= '0;
      key_valid      <= 1'b0;
      key_index      <= '0;
      update_valid   <= 1'b0;
    end else begin
      write_pointer  <= write_pointer + 3'(lookup_valid && lookup_ready);
      retire_pointer <= retire_pointer + 3'(update_done);
      key_valid      <= next_loaded;
      key_index      <= next_index;
      update_valid   <= compare_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (next_loaded) begin
      for (int h = 0; h < HALVES; h++) begin
        key_kind[h] <= next_key[1:0];
        key_col[h]  <= next_key[9:3];
        key_row[h]  <= next_key[17:10];
      end
      key_half  <= next_key[2];
      key_lines <= next_key[21:18];
      key_ctx   <= next_key[23:22];
      key_info  <= next_key[31:24];
    end
  end

  always_ff @(posedge clk) begin
    update_index   <= key_index;
    update_half    <= key_half;
    update_hits    <= hit_vector[key_half];
    update_found   <= victim_any[key_half];
    update_victim  <= victim_slot[key_half];
    update_lines   <= key_lines;
    update_kind    <= key_kind[0];
    update_col     <= key_col[0];
    update_row     <= key_row[0];
    update_ctx     <= key_ctx;
    update_info    <= key_info;
  end

  // ANSWER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= update_done;
    end
  end

  always_ff @(posedge clk) begin
    answer_kind    <= update_kind;
    answer_slot    <= {update_half, update_slot};
    answer_missing <= update_missing;
    answer_info    <= update_info;
  end

  // RELEASES
  logic [3:0] release_mask [4];             // by kind, kind 3 unused

  always_comb begin
    release_mask[3] = '0;
    for (int k = 0; k < 3; k++) begin
      release_mask[k] = '0;
      if (release_search_valid && release_search_kinds[k]) begin
        release_mask[k][release_search_ctx] = 1'b1;
      end
      if (release_interp_valid && release_interp_kinds[k]) begin
        release_mask[k][release_interp_ctx] = 1'b1;
      end
    end
  end

  // ENTRY UPDATE
  // A lookup and releases in one cycle both apply. The victim was chosen
  // from the locks before this cycle's releases.
  logic [3:0]         context_bit;
  logic [ENTRIES-1:0] take_select [HALVES];
  logic [ENTRIES-1:0] victim_select [HALVES];

  always_comb begin
    context_bit = '0;
    context_bit[update_ctx] = 1'b1;
    for (int h = 0; h < HALVES; h++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        take_select[h][i] = update_valid && update_half == 1'(h) && update_hits[i];
        victim_select[h][i] = update_valid && !update_hit && update_found && update_half == 1'(h)
                              && update_victim == 6'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < HALVES; h++) begin
        pointer[h] <= '0;
        for (int i = 0; i < ENTRIES; i++) begin
          requested[h][i] <= '0;
          lock[h][i]      <= '0;
        end
      end
    end else if (clear) begin
      for (int h = 0; h < HALVES; h++) begin
        pointer[h] <= '0;
        for (int i = 0; i < ENTRIES; i++) begin
          requested[h][i] <= '0;
          lock[h][i]      <= '0;
        end
      end
    end else begin
      for (int h = 0; h < HALVES; h++) begin
        for (int i = 0; i < ENTRIES; i++) begin
          if (victim_select[h][i]) begin
            requested[h][i] <= update_lines;
            lock[h][i]      <= context_bit;
          end else if (take_select[h][i]) begin
            requested[h][i] <= requested[h][i] | update_lines;
            lock[h][i]      <= (lock[h][i] & ~release_mask[kind[h][i]]) | context_bit;
          end else begin
            lock[h][i] <= lock[h][i] & ~release_mask[kind[h][i]];
          end
        end
        if (update_valid && !update_hit && update_found && update_half == 1'(h)) begin
          pointer[h] <= update_victim + 6'd1;
        end
      end
    end
  end

  // TAG LOADS
  // Each entry's tag is loaded through its own clock gate. Tags carry no
  // reset because the requested bits qualify them.
  for (genvar h = 0; h < HALVES; h++) begin : g_half
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      logic       entry_clk;
      logic [1:0] entry_kind;
      logic [6:0] entry_col;
      logic [7:0] entry_row;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (victim_select[h][i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_kind <= update_kind;
        entry_col  <= update_col;
        entry_row  <= update_row;
      end

      assign kind[h][i] = entry_kind;
      assign col[h][i] = entry_col;
      assign row[h][i] = entry_row;
    end
  end

endmodule
