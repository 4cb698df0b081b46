// Window cache banks, tile map and the shared read port.
module window_cache
  import deint_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [6:0]   fld_width,
  input  logic [6:0]   fld_height,
  input  logic [63:0]  filled,
  input  logic         bank_write_valid,
  input  logic [5:0]   bank_write_slot,
  input  logic [1:0]   bank_write_line,
  input  logic         bank_write_half,
  input  logic [127:0] bank_write_data,
  input  logic         map_write_valid,
  input  logic [1:0]   map_write_ctx,
  input  logic [1:0]   map_write_kind,
  input  logic [1:0]   map_write_row,
  input  logic [1:0]   map_write_col,
  input  logic [5:0]   map_write_slot,
  input  logic [6:0]   map_write_base_col,
  input  logic [7:0]   map_write_base_row,
  input  logic         search_req_valid,
  output logic         search_req_ready,
  input  window_req_t  search_req,
  output logic         search_data_valid,
  input  logic         search_data_ready,
  output logic [127:0] search_data,
  output logic         search_data_last,
  input  logic         current_req_valid,
  output logic         current_req_ready,
  input  window_req_t  current_req,
  output logic         current_data_valid,
  input  logic         current_data_ready,
  output logic [127:0] current_data,
  output logic         current_data_last,
  input  logic         motion_req_valid,
  output logic         motion_req_ready,
  input  window_req_t  motion_req,
  output logic         motion_data_valid,
  input  logic         motion_data_ready,
  output logic [127:0] motion_data,
  output logic         motion_data_last
);

  assign search_req_ready = '0;
  assign search_data_valid = '0;
  assign search_data = '0;
  assign search_data_last = '0;
  assign current_req_ready = '0;
  assign current_data_valid = '0;
  assign current_data = '0;
  assign current_data_last = '0;
  assign motion_req_ready = '0;
  assign motion_data_valid = '0;
  assign motion_data = '0;
  assign motion_data_last = '0;

  // Placeholder macros until the unit is written.
  sram_512x32 u_wc0 (
    .clk      (clk),
    .p0_en    (1'b0),
    .p0_we    (1'b0),
    .p0_wmask (4'h0),
    .p0_addr  ('0),
    .p0_wdata ('0),
    .p0_rdata (),
    .p1_en    (1'b0),
    .p1_addr  ('0),
    .p1_rdata ()
  );
  sram_512x32 u_wc1 (
    .clk      (clk),
    .p0_en    (1'b0),
    .p0_we    (1'b0),
    .p0_wmask (4'h0),
    .p0_addr  ('0),
    .p0_wdata ('0),
    .p0_rdata (),
    .p1_en    (1'b0),
    .p1_addr  ('0),
    .p1_rdata ()
  );
  sram_512x32 u_wc2 (
    .clk      (clk),
    .p0_en    (1'b0),
    .p0_we    (1'b0),
    .p0_wmask (4'h0),
    .p0_addr  ('0),
    .p0_wdata ('0),
    .p0_rdata (),
    .p1_en    (1'b0),
    .p1_addr  ('0),
    .p1_rdata ()
  );
  sram_512x32 u_wc3 (
    .clk      (clk),
    .p0_en    (1'b0),
    .p0_we    (1'b0),
    .p0_wmask (4'h0),
    .p0_addr  ('0),
    .p0_wdata ('0),
    .p0_rdata (),
    .p1_en    (1'b0),
    .p1_addr  ('0),
    .p1_rdata ()
  );

endmodule
