// Motion-compensated and edge-directed interpolation of the missing lines.
module interpolator
  import deint_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           fld_parity,
  input  logic [6:0]     fld_width,
  input  logic [6:0]     fld_height,
  input  logic           result_valid,
  output logic           result_ready,
  input  search_result_t result,
  output logic           current_req_valid,
  input  logic           current_req_ready,
  output window_req_t    current_req,
  input  logic           current_data_valid,
  output logic           current_data_ready,
  input  logic [127:0]   current_data,
  input  logic           current_data_last,
  output logic           motion_req_valid,
  input  logic           motion_req_ready,
  output window_req_t    motion_req,
  input  logic           motion_data_valid,
  output logic           motion_data_ready,
  input  logic [127:0]   motion_data,
  input  logic           motion_data_last,
  output logic           ls_read_valid,
  input  logic           ls_read_ready,
  output logic [6:0]     ls_read_mb_x,
  input  logic           ls_line_valid,
  input  logic [319:0]   ls_line_words,
  output logic           ls_write_valid,
  input  logic           ls_write_ready,
  output logic [6:0]     ls_write_mb_x,
  output logic [255:0]   ls_write_words,
  output logic           beat_valid,
  input  logic           beat_ready,
  output logic [63:0]    beat_data,
  output logic           beat_last,
  output logic           beat_first,
  output logic           release_valid,
  output logic [1:0]     release_ctx,
  output logic [2:0]     release_kinds
);

  assign result_ready = '0;
  assign current_req_valid = '0;
  assign current_req = '0;
  assign current_data_ready = '0;
  assign motion_req_valid = '0;
  assign motion_req = '0;
  assign motion_data_ready = '0;
  assign ls_read_valid = '0;
  assign ls_read_mb_x = '0;
  assign ls_write_valid = '0;
  assign ls_write_mb_x = '0;
  assign ls_write_words = '0;
  assign beat_valid = '0;
  assign beat_data = '0;
  assign beat_last = '0;
  assign beat_first = '0;
  assign release_valid = '0;
  assign release_ctx = '0;
  assign release_kinds = '0;

endmodule
