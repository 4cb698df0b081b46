// Field control and MB tokens in raster order.
module mb_sequencer
  import deint_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        field_req,
  input  logic [26:0] desc_back_base,
  input  logic [26:0] desc_fwd_base,
  input  logic [26:0] desc_cur_base,
  input  logic [10:0] desc_stride,
  input  logic [6:0]  desc_width,
  input  logic [6:0]  desc_height,
  input  logic        desc_parity,
  output logic        field_ack,
  output logic        status_busy,
  output logic        status_unexpected_beat,
  output logic        status_read_error,
  output logic        status_side_skipped,
  output logic        fld_parity,
  output logic [6:0]  fld_width,
  output logic [6:0]  fld_height,
  output logic [26:0] fld_back_base,
  output logic [26:0] fld_fwd_base,
  output logic [26:0] fld_cur_base,
  output logic [10:0] fld_stride,
  input  logic [7:0]  ring_level,
  output logic        ring_pop,
  output logic        vc_read_en,
  output logic [7:0]  vc_read_addr,
  input  logic [63:0] vc_read_data,
  output logic        token_valid,
  input  logic        token_ready,
  output mb_token_t   token,
  output logic        tags_clear,
  input  logic        fetch_idle,
  input  logic        err_unexpected_beat,
  input  logic        err_read,
  input  logic        ctx_free_valid,
  input  logic [1:0]  ctx_free_id,
  input  logic        mb_sent
);

  assign field_ack = '0;
  assign status_busy = '0;
  assign status_unexpected_beat = '0;
  assign status_read_error = '0;
  assign status_side_skipped = '0;
  assign fld_parity = '0;
  assign fld_width = '0;
  assign fld_height = '0;
  assign fld_back_base = '0;
  assign fld_fwd_base = '0;
  assign fld_cur_base = '0;
  assign fld_stride = '0;
  assign ring_pop = '0;
  assign vc_read_en = '0;
  assign vc_read_addr = '0;
  assign token_valid = '0;
  assign token = '0;
  assign tags_clear = '0;

endmodule
