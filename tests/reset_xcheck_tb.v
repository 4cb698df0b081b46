// Four-state check that no control output of deint is unknown after reset.
`timescale 1ns/1ps
module reset_xcheck_tb;

  reg          clk = 1'b0;
  reg          reg_clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          reg_rst_n = 1'b0;
  wire         m_axi_arvalid;
  wire [31:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire         m_axi_rready;
  wire         side_ready;
  wire         csr_ack;
  wire [31:0]  csr_rdata;
  wire         m_axis_tvalid;
  wire [63:0]  m_axis_tdata;
  wire         m_axis_tlast;
  wire         m_axis_tuser;
  wire [7:0]   scan_out;
  integer      cycle;
  integer      unknown;

  always #6.25 clk = ~clk;
  always #20 reg_clk = ~reg_clk;

  // Data inputs stay unknown, so only the resets can define the control outputs.
  deint dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b1),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (128'bx),
    .m_axi_rresp   (2'bx),
    .m_axi_rlast   (1'bx),
    .side_valid    (1'b0),
    .side_ready    (side_ready),
    .side_data     (64'bx),
    .csr_req       (1'b0),
    .csr_we        (1'bx),
    .csr_addr      (8'bx),
    .csr_wdata     (32'bx),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'b0),
    .scan_out      (scan_out)
  );

  initial begin
    unknown = 0;
    #100;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
      @(negedge clk);
      // ARLEN is burst payload, qualified by ARVALID, and has no reset since bursts run from one to four beats.
      if (^{m_axi_arvalid, m_axi_rready, side_ready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, csr_ack} === 1'bx) begin
        $display("XCHECK FAIL cycle %0d: arvalid=%b rready=%b side_ready=%b tvalid=%b tlast=%b tuser=%b csr_ack=%b",
                 cycle, m_axi_arvalid, m_axi_rready, side_ready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, csr_ack);
        unknown = unknown + 1;
      end
    end
    if (unknown == 0)
      $display("XCHECK PASS: control outputs known for 64 cycles after reset");
    $finish;
  end

endmodule
