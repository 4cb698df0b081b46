// 512x32 two-port SRAM with its read data captured beside the macro pins.
module sram_512x32 (
  input  logic        clk,
  input  logic        p0_en,      // port 0: read or write
  input  logic        p0_we,
  input  logic [3:0]  p0_wmask,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,      // port 1: read only
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic [31:0] dout0;
  logic [31:0] dout1;

  // The macro drives dout after the falling edge and loses it soon after the
  // next rising edge, so the capture registers take it at that rising edge.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~p0_en),
    .web0   (~p0_we),
    .wmask0 (p0_wmask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (~p1_en),
    .addr1  (p1_addr),
    .dout1  (dout1)
  );

  always_ff @(posedge clk) begin
    p0_rdata <= dout0;
    p1_rdata <= dout1;
  end

endmodule
