// MC prediction, edge-directed intra estimate and blend of one word.
module interp_blend
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [95:0] above,          // words u-1 to u+1 of line a
  input  logic [95:0] below,          // words u-1 to u+1 of line b
  input  logic [23:0] luma_top,       // aligned MC luma 2u to 2u+2, row m
  input  logic [23:0] luma_bottom,    // same, row m+fy
  input  logic [31:0] chroma_top,     // aligned MC pairs u and u+1, row m
  input  logic [31:0] chroma_bottom,
  input  logic        luma_half,      // fx
  input  logic        chroma_half,    // fc
  input  logic [5:0]  energy_weight,  // 0 for frame MBs, else E >> 6
  output logic [31:0] word
);

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  function automatic logic [7:0] average4(input logic [7:0] a, input logic [7:0] b,
                                          input logic [7:0] c, input logic [7:0] d);
    logic [9:0] total;
    total = {2'b0, a} + {2'b0, b} + {2'b0, c} + {2'b0, d} + 10'd2;
    return total[9:2];
  endfunction

  function automatic logic [7:0] distance(input logic [7:0] a, input logic [7:0] b);
    return a > b ? a - b : b - a;
  endfunction

  // MC SAMPLE AND INTRA CANDIDATES
  logic [31:0] motion_b;
  logic [31:0] diff_b [3];
  logic [31:0] estimate_b [3];

  always_ff @(posedge stage_clk) begin
    motion_b[7:0] <= average4(luma_top[7:0], luma_half ? luma_top[15:8] : luma_top[7:0],
                              luma_bottom[7:0], luma_half ? luma_bottom[15:8] : luma_bottom[7:0]);
    motion_b[23:16] <= average4(luma_top[15:8], luma_half ? luma_top[23:16] : luma_top[15:8],
                                luma_bottom[15:8], luma_half ? luma_bottom[23:16] : luma_bottom[15:8]);
    for (int component = 0; component < 2; component++) begin
      motion_b[8 + 16*component +: 8] <= average4(
        chroma_top[8*component +: 8], chroma_half ? chroma_top[16 + 8*component +: 8] : chroma_top[8*component +: 8],
        chroma_bottom[8*component +: 8], chroma_half ? chroma_bottom[16 + 8*component +: 8] : chroma_bottom[8*component +: 8]);
    end
    for (int z = 0; z < 4; z++) begin
      for (int d = 0; d < 3; d++) begin
        logic [7:0] a;
        logic [7:0] b;
        logic [8:0] total;
        a = above[32*d + 8*z +: 8];
        b = below[32*(2 - d) + 8*z +: 8];
        total = {1'b0, a} + {1'b0, b} + 9'd1;
        diff_b[d][8*z +: 8] <= distance(a, b);
        estimate_b[d][8*z +: 8] <= total[8:1];
      end
    end
  end

  // DIRECTION
  logic [31:0] motion_c;
  logic [31:0] intra_c;

  always_ff @(posedge stage_clk) begin
    motion_c <= motion_b;
    for (int z = 0; z < 4; z++) begin
      logic [7:0] left;
      logic [7:0] centre;
      logic [7:0] right;
      left = diff_b[0][8*z +: 8];
      centre = diff_b[1][8*z +: 8];
      right = diff_b[2][8*z +: 8];
      if (centre <= left && centre <= right) intra_c[8*z +: 8] <= estimate_b[1][8*z +: 8];
      else if (left <= right) intra_c[8*z +: 8] <= estimate_b[0][8*z +: 8];
      else intra_c[8*z +: 8] <= estimate_b[2][8*z +: 8];
    end
  end

  // BLEND WEIGHT
  logic [31:0] motion_d;
  logic [31:0] intra_d;
  logic [4:0]  weight_d [4];

  always_ff @(posedge stage_clk) begin
    motion_d <= motion_c;
    intra_d <= intra_c;
    for (int z = 0; z < 4; z++) begin
      logic [7:0] spread;
      logic [6:0] weight;
      spread = distance(motion_c[8*z +: 8], intra_c[8*z +: 8]);
      weight = {1'b0, energy_weight} + {2'b0, spread[7:3]};
      weight_d[z] <= weight > 7'd16 ? 5'd16 : weight[4:0];
    end
  end

  // BLEND
  logic [31:0]        motion_e;
  logic signed [13:0] product_e [4];

  always_ff @(posedge stage_clk) begin
    motion_e <= motion_d;
    for (int z = 0; z < 4; z++) begin
      product_e[z] <= (14'($signed({1'b0, intra_d[8*z +: 8]})) - 14'($signed({1'b0, motion_d[8*z +: 8]})))
                    * 14'($signed({1'b0, weight_d[z]}));
    end
  end

  always_ff @(posedge stage_clk) begin
    for (int z = 0; z < 4; z++) begin
      logic signed [13:0] total;
      total = $signed({2'b0, motion_e[8*z +: 8], 4'd0}) + product_e[z] + 14'sd8;
      word[8*z +: 8] <= total[11:4];
    end
  end

endmodule
