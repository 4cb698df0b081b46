// Side-information intake into the vector-cache ring.
module side_intake
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        side_valid,
  output logic        side_ready,
  input  logic [63:0] side_data,
  output logic        vc_write_en,
  output logic [7:0]  vc_write_addr,
  output logic [63:0] vc_write_data,
  output logic [7:0]  ring_level,
  input  logic        ring_pop
);

  assign side_ready = '0;
  assign vc_write_en = '0;
  assign vc_write_addr = '0;
  assign vc_write_data = '0;
  assign ring_level = '0;

endmodule
