// Tile tag store of two 64-entry halves, chosen by the low bit of the beat column.
module tile_tags
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        lookup_valid,
  input  logic [1:0]  lookup_kind,
  input  logic [7:0]  lookup_col,           // beat column
  input  logic [7:0]  lookup_row,           // tile row
  input  logic [3:0]  lookup_lines,         // lines that the window needs
  input  logic [1:0]  lookup_ctx,
  output logic        lookup_done,
  output logic [6:0]  lookup_slot,
  output logic [3:0]  lookup_missing,       // lines to fetch
  input  logic        release_search_valid,
  input  logic [1:0]  release_search_ctx,
  input  logic [2:0]  release_search_kinds,
  input  logic        release_interp_valid,
  input  logic [1:0]  release_interp_ctx,
  input  logic [2:0]  release_interp_kinds
);

  localparam int HALVES  = 2;
  localparam int ENTRIES = 64;

  // TAG STATE
  // An entry is valid while any of its requested bits is set.
  logic [1:0] kind      [HALVES][ENTRIES];
  logic [6:0] col       [HALVES][ENTRIES];  // beat column less its low bit
  logic [7:0] row       [HALVES][ENTRIES];
  logic [3:0] requested [HALVES][ENTRIES];
  logic [3:0] lock      [HALVES][ENTRIES];
  logic [5:0] pointer   [HALVES];           // replacement pointers

  // COMPARE
  logic [ENTRIES-1:0] hit_vector [HALVES];
  logic [HALVES-1:0]  hit_any;
  logic [5:0]         hit_slot [HALVES];
  logic [3:0]         hit_lines [HALVES];

  always_comb begin
    for (int h = 0; h < HALVES; h++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        hit_vector[h][i] = lookup_col[0] == 1'(h) && requested[h][i] != 4'd0 && kind[h][i] == lookup_kind
                           && col[h][i] == lookup_col[7:1] && row[h][i] == lookup_row;
      end
    end
  end

  // At most one entry hits, so its slot and lines are ORs over the entries.
  always_comb begin
    for (int h = 0; h < HALVES; h++) begin
      hit_any[h] = |hit_vector[h];
      hit_slot[h] = '0;
      hit_lines[h] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        hit_slot[h] = hit_slot[h] | (hit_vector[h][i] ? 6'(i) : 6'd0);
        hit_lines[h] = hit_lines[h] | (hit_vector[h][i] ? requested[h][i] : 4'd0);
      end
    end
  end

  // VICTIM CHOICE
  // The first unlocked entry at or after the pointer, with wrap. It reads
  // only state flops, so it runs beside the compare.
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

  // ANSWER
  logic             half;
  logic [HALVES-1:0] allocate;
  logic [HALVES-1:0] take_hit;

  assign half = lookup_col[0];
  assign lookup_done = lookup_valid && (hit_any[half] || victim_any[half]);
  assign lookup_slot = {half, hit_any[half] ? hit_slot[half] : victim_slot[half]};
  assign lookup_missing = hit_any[half] ? lookup_lines & ~hit_lines[half] : lookup_lines;

  always_comb begin
    for (int h = 0; h < HALVES; h++) begin
      take_hit[h] = lookup_valid && half == 1'(h) && hit_any[h];
      allocate[h] = lookup_valid && half == 1'(h) && !hit_any[h] && victim_any[h];
    end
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
  // A lookup and releases in one cycle both apply.
  logic [3:0]         context_bit;
  logic [ENTRIES-1:0] victim_select [HALVES];

  always_comb begin
    context_bit = '0;
    context_bit[lookup_ctx] = 1'b1;
    for (int h = 0; h < HALVES; h++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        victim_select[h][i] = allocate[h] && victim_slot[h] == 6'(i);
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
            requested[h][i] <= lookup_lines;
            lock[h][i]      <= context_bit;
          end else if (take_hit[h] && hit_vector[h][i]) begin
            requested[h][i] <= requested[h][i] | lookup_lines;
            lock[h][i]      <= (lock[h][i] & ~release_mask[kind[h][i]]) | context_bit;
          end else begin
            lock[h][i] <= lock[h][i] & ~release_mask[kind[h][i]];
          end
        end
        if (allocate[h]) begin
          pointer[h] <= victim_slot[h] + 6'd1;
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
        entry_kind <= lookup_kind;
        entry_col  <= lookup_col[7:1];
        entry_row  <= lookup_row;
      end

      assign kind[h][i] = entry_kind;
      assign col[h][i] = entry_col;
      assign row[h][i] = entry_row;
    end
  end

endmodule
