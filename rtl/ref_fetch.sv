// Tile lookups, AXI read bursts and bank writes for each MB.
module ref_fetch
  import deint_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fld_parity,
  input  logic [6:0]   fld_width,
  input  logic [6:0]   fld_height,
  input  logic [26:0]  fld_back_base,
  input  logic [26:0]  fld_fwd_base,
  input  logic [26:0]  fld_cur_base,
  input  logic [10:0]  fld_stride,
  input  logic         token_valid,
  output logic         token_ready,
  input  mb_token_t    token,
  output logic         out_token_valid,
  input  logic         out_token_ready,
  output mb_token_t    out_token,
  output logic         lookup_valid,
  output logic [1:0]   lookup_kind,
  output logic [6:0]   lookup_col,
  output logic [7:0]   lookup_row,
  output logic [1:0]   lookup_ctx,
  input  logic         lookup_done,
  input  logic         lookup_hit,
  input  logic [5:0]   lookup_slot,
  output logic         fill_valid,
  output logic [5:0]   fill_slot,
  output logic         bank_write_valid,
  output logic [5:0]   bank_write_slot,
  output logic [1:0]   bank_write_line,
  output logic         bank_write_half,
  output logic [127:0] bank_write_data,
  output logic         map_write_valid,
  output logic [1:0]   map_write_ctx,
  output logic [1:0]   map_write_kind,
  output logic [1:0]   map_write_row,
  output logic [1:0]   map_write_col,
  output logic [5:0]   map_write_slot,
  output logic [6:0]   map_write_base_col,
  output logic [7:0]   map_write_base_row,
  output logic         fetch_idle,
  output logic         err_unexpected_beat,
  output logic         err_read,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast
);

  assign token_ready = '0;
  assign out_token_valid = '0;
  assign out_token = '0;
  assign lookup_valid = '0;
  assign lookup_kind = '0;
  assign lookup_col = '0;
  assign lookup_row = '0;
  assign lookup_ctx = '0;
  assign fill_valid = '0;
  assign fill_slot = '0;
  assign bank_write_valid = '0;
  assign bank_write_slot = '0;
  assign bank_write_line = '0;
  assign bank_write_half = '0;
  assign bank_write_data = '0;
  assign map_write_valid = '0;
  assign map_write_ctx = '0;
  assign map_write_kind = '0;
  assign map_write_row = '0;
  assign map_write_col = '0;
  assign map_write_slot = '0;
  assign map_write_base_col = '0;
  assign map_write_base_row = '0;
  assign fetch_idle = '0;
  assign err_unexpected_beat = '0;
  assign err_read = '0;
  assign m_axi_arvalid = '0;
  assign m_axi_araddr = '0;
  assign m_axi_arlen = '0;
  assign m_axi_rready = '0;

endmodule
