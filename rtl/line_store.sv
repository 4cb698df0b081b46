// Line store for the field line above the MB row.
module line_store
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [6:0]   fld_width,
  input  logic         read_valid,
  output logic         read_ready,
  input  logic [6:0]   read_mb_x,
  output logic         line_valid,
  output logic [319:0] line_words,
  input  logic         write_valid,
  output logic         write_ready,
  input  logic [6:0]   write_mb_x,
  input  logic [255:0] write_words
);

  assign read_ready = '0;
  assign line_valid = '0;
  assign line_words = '0;
  assign write_ready = '0;

  // Placeholder macros until the unit is written.
  sram_512x32 u_ls0 (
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
  sram_512x32 u_ls1 (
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
