// Register port on reg_clk with the field descriptor handshake.
module csr
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        field_req,
  output logic [26:0] desc_back_base,
  output logic [26:0] desc_fwd_base,
  output logic [26:0] desc_cur_base,
  output logic [10:0] desc_stride,
  output logic [6:0]  desc_width,
  output logic [6:0]  desc_height,
  output logic        desc_parity,
  input  logic        field_ack,
  input  logic        status_busy,
  input  logic        status_unexpected_beat,
  input  logic        status_read_error,
  input  logic        status_side_skipped
);

  assign csr_ack = '0;
  assign csr_rdata = '0;
  assign field_req = '0;
  assign desc_back_base = '0;
  assign desc_fwd_base = '0;
  assign desc_cur_base = '0;
  assign desc_stride = '0;
  assign desc_width = '0;
  assign desc_height = '0;
  assign desc_parity = '0;

endmodule
