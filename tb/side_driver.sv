// Side information source with optional random gaps between beats.
`timescale 1ns/1ps

module side_driver (
  input  logic        clk,
  input  logic        quiet,             // core reset window
  input  logic        checking,

  output logic        side_valid,
  input  logic        side_ready,
  output logic [63:0] side_data,

  output int          errors
);

  int          gap_pct = 0;
  logic [63:0] beats[$];
  longint      taken = 0;

  initial begin
    errors = 0;
    side_valid = 1'b0;
    side_data = '0;
  end

  task automatic flag(input string text);
    errors++;
    if (errors <= 12)
      $display("[%0t] side: %s", $realtime, text);
  endtask

  task automatic push(input logic [63:0] beat);
    beats.push_back(beat);
  endtask

  function automatic int remaining();
    return beats.size();
  endfunction

  // HANDSHAKE
  // The decoder is not reset with the core, so a beat stays presented
  // through a core reset and is taken by whatever the block does afterwards.

  always @(posedge clk) begin
    bit handshake;

    handshake = side_valid && side_ready;
    if (checking && quiet && side_ready)
      flag("side_ready high in reset");
    if (handshake && !quiet) begin
      void'(beats.pop_front());
      taken++;
    end

    if (!side_valid || (handshake && !quiet)) begin
      if (beats.size() > 0 && $urandom_range(99) >= gap_pct) begin
        side_valid <= 1'b1;
        side_data  <= beats[0];
      end else begin
        side_valid <= 1'b0;
      end
    end
  end

endmodule
