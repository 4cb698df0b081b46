// Fully associative tile tag store with one-cycle compare and victim choice.
module tile_tags
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        lookup_valid,
  input  logic [1:0]  lookup_kind,
  input  logic [6:0]  lookup_col,
  input  logic [7:0]  lookup_row,
  input  logic [1:0]  lookup_ctx,
  output logic        lookup_done,
  output logic        lookup_hit,
  output logic [5:0]  lookup_slot,
  input  logic        fill_valid,
  input  logic [5:0]  fill_slot,
  input  logic        release_search_valid,
  input  logic [1:0]  release_search_ctx,
  input  logic [2:0]  release_search_kinds,
  input  logic        release_interp_valid,
  input  logic [1:0]  release_interp_ctx,
  input  logic [2:0]  release_interp_kinds,
  output logic [63:0] filled
);

  localparam int ENTRIES = 64;

  // TAG STATE
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] filling;
  logic [1:0]         kind  [ENTRIES];
  logic [6:0]         col   [ENTRIES];
  logic [7:0]         row   [ENTRIES];
  logic [3:0]         lock  [ENTRIES];
  logic [5:0]         pointer;            // replacement pointer

  // COMPARE
  logic [ENTRIES-1:0] hit_vector;
  logic               hit_any;
  logic [5:0]         hit_slot;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      hit_vector[i] = valid[i] && kind[i] == lookup_kind && col[i] == lookup_col && row[i] == lookup_row;
    end
  end

  assign hit_any = |hit_vector;

  // At most one entry hits, so the slot number is an OR of the hitting indices.
  always_comb begin
    hit_slot = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      hit_slot = hit_slot | (hit_vector[i] ? 6'(i) : 6'd0);
    end
  end

  // VICTIM CHOICE
  // The candidates form a 128-bit vector: entries at or after the pointer in
  // the upper half, all entries in the lower half, so the first set bit of the
  // whole vector is the first free entry after the pointer with wrap. The
  // search uses only state flops, so it runs beside the compare.
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] upper;
  logic               victim_any;
  logic [5:0]         victim_slot;
  logic [ENTRIES-1:0] victim_select;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      free[i] = lock[i] == 4'd0 && !filling[i];
      upper[i] = free[i] && 6'(i) >= pointer;
    end
  end

  tile_first_set u_first_free (
    .candidates ({free, upper}),
    .found      (victim_any),
    .index      (victim_slot)
  );

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      victim_select[i] = victim_slot == 6'(i);
    end
  end

  // ANSWER
  logic lookup_take;
  logic allocate;

  assign lookup_done = lookup_valid && (hit_any || victim_any);
  assign lookup_hit = hit_any;
  assign lookup_slot = hit_any ? hit_slot : victim_slot;
  assign lookup_take = lookup_valid && (hit_any || victim_any);
  assign allocate = lookup_valid && !hit_any && victim_any;

  // RELEASES
  logic [3:0] release_mask [4];          // by kind, kind 3 unused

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
  logic [3:0] context_bit;

  always_comb begin
    context_bit = '0;
    context_bit[lookup_ctx] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid   <= '0;
      filling <= '0;
      filled  <= '0;
      pointer <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        lock[i] <= '0;
      end
    end else if (clear) begin
      valid   <= '0;
      filling <= '0;
      filled  <= '0;
      pointer <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        lock[i] <= '0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate && victim_select[i]) begin
          valid[i]   <= 1'b1;
          filling[i] <= 1'b1;
          filled[i]  <= 1'b0;
          lock[i]    <= context_bit;
        end else begin
          if (fill_valid && fill_slot == 6'(i)) begin
            filling[i] <= 1'b0;
            filled[i]  <= 1'b1;
          end
          lock[i] <= (lock[i] & ~release_mask[kind[i]]) | (lookup_take && hit_vector[i] ? context_bit : 4'd0);
        end
      end
      if (allocate) begin
        pointer <= victim_slot + 6'd1;
      end
    end
  end

  // Tags carry no reset because valid qualifies them.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate && victim_select[i]) begin
        kind[i] <= lookup_kind;
        col[i]  <= lookup_col;
        row[i]  <= lookup_row;
      end
    end
  end

endmodule
