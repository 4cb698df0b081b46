// Half-pel refinement of both coded vectors by SAD.
module refine_search
  import deint_pkg::*;
#(
  parameter int SAD_LANES = 32
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic [6:0]     fld_width,
  input  logic [6:0]     fld_height,
  input  logic           token_valid,
  output logic           token_ready,
  input  mb_token_t      token,
  output logic           req_valid,
  input  logic           req_ready,
  output window_req_t    req,
  input  logic           data_valid,
  output logic           data_ready,
  input  logic [127:0]   data,
  input  logic           data_last,
  output logic           result_valid,
  input  logic           result_ready,
  output search_result_t result,
  output logic           release_valid,
  output logic [1:0]     release_ctx,
  output logic [2:0]     release_kinds
);

  assign token_ready = '0;
  assign req_valid = '0;
  assign req = '0;
  assign data_ready = '0;
  assign result_valid = '0;
  assign result = '0;
  assign release_valid = '0;
  assign release_ctx = '0;
  assign release_kinds = '0;

endmodule
