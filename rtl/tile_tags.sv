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

  assign lookup_done = '0;
  assign lookup_hit = '0;
  assign lookup_slot = '0;
  assign filled = '0;

endmodule
