// Register port host that issues transfers and checks the csr_req/csr_ack protocol.
`timescale 1ns/1ps

module csr_driver #(
  parameter int TIMEOUT = 200
) (
  input  logic        reg_clk,
  input  logic        quiet,             // register reset window
  input  logic        checking,

  output logic        csr_req,
  output logic        csr_we,
  output logic [7:0]  csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata,

  output int          errors
);

  int     idle_pct = 0;                  // chance of an idle cycle before a transfer
  realtime last_done = -1.0;
  int     age = 0;                       // edges since the transfer was presented
  bit     ack_before = 0;
  longint transfers = 0;

  initial begin
    errors = 0;
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
  end

  task automatic flag(input string text);
    errors++;
    if (errors <= 12)
      $display("[%0t] csr: %s", $realtime, text);
  endtask

  // TRANSFERS
  // The host drives the port on the falling edge of reg_clk and reads what
  // the rising edge before it sampled, so no signal changes at an active edge.
  // A call made at the falling edge that ended the previous transfer presents
  // the next one at once, and csr_req stays high between them.

  logic        edge_req = 1'b0;
  logic        edge_ack = 1'b0;
  logic [31:0] edge_rdata;

  always @(posedge reg_clk) begin
    edge_req   <= csr_req;
    edge_ack   <= csr_ack;
    edge_rdata <= csr_rdata;
  end

  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited = 0;
    if (last_done != $realtime)
      @(negedge reg_clk);
    while ($urandom_range(99) < idle_pct) begin
      csr_req = 1'b0;
      @(negedge reg_clk);
    end
    csr_req   = 1'b1;
    csr_we    = write;
    csr_addr  = addr;
    csr_wdata = wdata;
    forever begin
      @(negedge reg_clk);
      if (edge_req && edge_ack)
        break;
      waited++;
      if (waited == TIMEOUT) begin
        flag($sformatf("no csr_ack for %s 0x%02h after %0d cycles", write ? "write" : "read", addr, TIMEOUT));
        break;
      end
    end
    rdata = edge_rdata;
    csr_req = 1'b0;
    last_done = $realtime;
    transfers++;
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, addr, data, unused);
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] data);
    access(1'b0, addr, 32'd0, data);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    read(addr, data);
    if ((data & mask) !== (value & mask))
      flag($sformatf("%s: read 0x%08h at 0x%02h, expected 0x%08h under mask 0x%08h", what, data, addr, value, mask));
  endtask

  // PROTOCOL CHECKS

  always @(posedge reg_clk) begin
    if (checking) begin
      if (csr_ack && quiet)
        flag("csr_ack high in reset");
      if (csr_ack && !csr_req)
        flag("csr_ack without csr_req");
      if (csr_ack && ack_before)
        flag("csr_ack high for more than one cycle");
      if (csr_req && csr_ack && age < 1)
        flag("csr_ack at the first edge after csr_req");
    end
    ack_before <= csr_ack;
    if (!csr_req || csr_ack)
      age <= 0;
    else
      age <= age + 1;
  end

endmodule
