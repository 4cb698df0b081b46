// Tree priority encoder for the rotated first-free search of the tile tags.
module tile_first_set
(
  input  logic [127:0] candidates,
  output logic         found,
  output logic [5:0]   index
);

  // Each level pairs neighbouring groups and keeps the lower one when it has
  // a set bit, so the depth is seven two-input muxes. The top index bit is
  // dropped because both halves name the same 64 entries.
  logic [63:0] level1_found;
  logic        level1_index [64];
  logic [31:0] level2_found;
  logic [1:0]  level2_index [32];
  logic [15:0] level3_found;
  logic [2:0]  level3_index [16];
  logic [7:0]  level4_found;
  logic [3:0]  level4_index [8];
  logic [3:0]  level5_found;
  logic [4:0]  level5_index [4];
  logic [1:0]  level6_found;
  logic [5:0]  level6_index [2];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      level1_found[i] = candidates[2*i] | candidates[2*i+1];
      level1_index[i] = !candidates[2*i];
    end
    for (int i = 0; i < 32; i++) begin
      level2_found[i] = level1_found[2*i] | level1_found[2*i+1];
      level2_index[i] = level1_found[2*i] ? {1'b0, level1_index[2*i]} : {1'b1, level1_index[2*i+1]};
    end
    for (int i = 0; i < 16; i++) begin
      level3_found[i] = level2_found[2*i] | level2_found[2*i+1];
      level3_index[i] = level2_found[2*i] ? {1'b0, level2_index[2*i]} : {1'b1, level2_index[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      level4_found[i] = level3_found[2*i] | level3_found[2*i+1];
      level4_index[i] = level3_found[2*i] ? {1'b0, level3_index[2*i]} : {1'b1, level3_index[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      level5_found[i] = level4_found[2*i] | level4_found[2*i+1];
      level5_index[i] = level4_found[2*i] ? {1'b0, level4_index[2*i]} : {1'b1, level4_index[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      level6_found[i] = level5_found[2*i] | level5_found[2*i+1];
      level6_index[i] = level5_found[2*i] ? {1'b0, level5_index[2*i]} : {1'b1, level5_index[2*i+1]};
    end
  end

  assign found = level6_found[0] | level6_found[1];
  assign index = level6_found[0] ? level6_index[0] : level6_index[1];

endmodule
