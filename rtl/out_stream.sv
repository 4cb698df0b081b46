// Frame MB output stream with its pin registers.
module out_stream
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  input  logic        beat_first,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  output logic        mb_sent
);

  assign beat_ready = '0;
  assign m_axis_tvalid = '0;
  assign m_axis_tdata = '0;
  assign m_axis_tlast = '0;
  assign m_axis_tuser = '0;
  assign mb_sent = '0;

endmodule
