// Eight SAD lanes of the refinement search, five stages deep.
module search_group
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [431:0] rows,           // window rows j to j+2, 18 pixels each
  input  logic [127:0] cur_row,        // current block row j
  input  logic         issue_valid,
  input  logic         issue_half,
  input  logic [1:0]   issue_dy,       // 0 to 2 for dy = -1 to 1
  input  logic [1:0]   issue_dx,
  input  logic         issue_first,
  input  logic         vertical_odd,   // coded vy is odd
  input  logic         horizontal_odd, // coded vx is odd
  output logic         sum_valid,
  output logic [3:0]   sum_candidate,
  output logic         sum_first,
  output logic [10:0]  sum
);

  // VERTICAL SUMS
  logic [2:0]  phase;
  logic [1:0]  top_row;
  logic [1:0]  bottom_row;
  logic [79:0] top_pixels;
  logic [79:0] bottom_pixels;
  logic [63:0] cur_pixels;
  logic        left_step;
  logic [1:0]  right_step;

  assign phase = {1'b0, issue_dy} + {2'b0, vertical_odd} + 3'd1;
  assign top_row = phase[2:1];
  assign bottom_row = 2'((phase + 3'd1) >> 1);

  always_comb begin
    case (top_row)
      2'd0: top_pixels = issue_half ? rows[143:64] : rows[79:0];
      2'd1: top_pixels = issue_half ? rows[287:208] : rows[223:144];
      default: top_pixels = issue_half ? rows[431:352] : rows[367:288];
    endcase
    if (bottom_row == 2'd1) bottom_pixels = issue_half ? rows[287:208] : rows[223:144];
    else bottom_pixels = issue_half ? rows[431:352] : rows[367:288];
    cur_pixels = issue_half ? cur_row[127:64] : cur_row[63:0];
  end

  // An odd coded vx leaves the three dx on whole, half and whole pixels,
  // an even one on half, whole and half.
  always_comb begin
    case ({horizontal_odd, issue_dx})
      3'b000: {left_step, right_step} = {1'b0, 2'd1};
      3'b001: {left_step, right_step} = {1'b1, 2'd1};
      3'b010: {left_step, right_step} = {1'b1, 2'd2};
      3'b100: {left_step, right_step} = {1'b0, 2'd0};
      3'b101: {left_step, right_step} = {1'b0, 2'd1};
      default: {left_step, right_step} = {1'b1, 2'd1};
    endcase
  end

  logic [8:0]  column_sum [10];
  logic [63:0] cur_a;
  logic        left_a;
  logic [1:0]  right_a;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 10; q++) begin
      column_sum[q] <= {1'b0, top_pixels[8*q +: 8]} + {1'b0, bottom_pixels[8*q +: 8]};
    end
    cur_a <= cur_pixels;
    left_a <= left_step;
    right_a <= right_step;
  end

  // HALF-PEL PREDICTION
  logic [63:0] prediction_b;
  logic [63:0] cur_b;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      logic [8:0] left_sum;
      logic [8:0] right_sum;
      logic [9:0] total;
      left_sum = left_a ? column_sum[l + 1] : column_sum[l];
      case (right_a)
        2'd0: right_sum = column_sum[l];
        2'd1: right_sum = column_sum[l + 1];
        default: right_sum = column_sum[l + 2];
      endcase
      total = {1'b0, left_sum} + {1'b0, right_sum} + 10'd2;
      prediction_b[8*l +: 8] <= total[9:2];
    end
    cur_b <= cur_a;
  end

  // ABSOLUTE DIFFERENCES
  logic [63:0] difference_c;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      logic [8:0] forward;
      logic [7:0] backward;
      forward = {1'b0, prediction_b[8*l +: 8]} - {1'b0, cur_b[8*l +: 8]};
      backward = cur_b[8*l +: 8] - prediction_b[8*l +: 8];
      difference_c[8*l +: 8] <= forward[8] ? backward : forward[7:0];
    end
  end

  // LANE SUM
  logic [9:0] quad_d [2];

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      quad_d[half] <= {2'b0, difference_c[32*half +: 8]} + {2'b0, difference_c[32*half + 8 +: 8]}
                    + {2'b0, difference_c[32*half + 16 +: 8]} + {2'b0, difference_c[32*half + 24 +: 8]};
    end
    sum <= {1'b0, quad_d[0]} + {1'b0, quad_d[1]};
  end

  // CONTROL PIPE
  logic [4:0] valid_pipe;
  logic [3:0] candidate_pipe [4];
  logic [3:0] first_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) valid_pipe <= '0;
    else valid_pipe <= {valid_pipe[3:0], issue_valid};
  end

  always_ff @(posedge clk) begin
    candidate_pipe[0] <= {issue_dy, 2'b00} - {2'b00, issue_dy} + {2'b00, issue_dx};
    first_pipe[0] <= issue_first;
    for (int stage = 1; stage < 4; stage++) begin
      candidate_pipe[stage] <= candidate_pipe[stage - 1];
      first_pipe[stage] <= first_pipe[stage - 1];
    end
    sum_candidate <= candidate_pipe[3];
    sum_first <= first_pipe[3];
  end

  assign sum_valid = valid_pipe[4];

endmodule
