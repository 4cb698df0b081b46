// Vector cache: two 256x32 macros used as one 256x64 memory.
module vector_cache (
  input  logic        clk,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [63:0] read_data
);

  logic [31:0] unused_low;
  logic [31:0] unused_high;

  sram_256x32 u_vc0 (
    .clk      (clk),
    .p0_en    (write_en),
    .p0_we    (1'b1),
    .p0_wmask (4'hF),
    .p0_addr  (write_addr),
    .p0_wdata (write_data[31:0]),
    .p0_rdata (unused_low),
    .p1_en    (read_en),
    .p1_addr  (read_addr),
    .p1_rdata (read_data[31:0])
  );

  sram_256x32 u_vc1 (
    .clk      (clk),
    .p0_en    (write_en),
    .p0_we    (1'b1),
    .p0_wmask (4'hF),
    .p0_addr  (write_addr),
    .p0_wdata (write_data[63:32]),
    .p0_rdata (unused_high),
    .p1_en    (read_en),
    .p1_addr  (read_addr),
    .p1_rdata (read_data[63:32])
  );

endmodule
