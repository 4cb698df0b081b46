`timescale 1ns/1ps

// TIMING
`define SETUP       0.2
`define HOLD        0.1
`define CLOCK_TO_Q  0.3
`define CLEAR_SPREAD 2000   // ps, latest reset arrival at a flop

// GATES
module \$_BUF_ (input A, output Y);
  assign Y = A;
endmodule

module \$_NOT_ (input A, output Y);
  assign Y = ~A;
endmodule

module \$_AND_ (input A, input B, output Y);
  assign Y = A & B;
endmodule

module \$_OR_ (input A, input B, output Y);
  assign Y = A | B;
endmodule

module \$_XOR_ (input A, input B, output Y);
  assign Y = A ^ B;
endmodule

module \$_XNOR_ (input A, input B, output Y);
  assign Y = ~(A ^ B);
endmodule

module \$_NAND_ (input A, input B, output Y);
  assign Y = ~(A & B);
endmodule

module \$_NOR_ (input A, input B, output Y);
  assign Y = ~(A | B);
endmodule

module \$_ANDNOT_ (input A, input B, output Y);
  assign Y = A & ~B;
endmodule

module \$_ORNOT_ (input A, input B, output Y);
  assign Y = A | ~B;
endmodule

module \$_MUX_ (input A, input B, input S, output Y);
  assign Y = S ? B : A;
endmodule

// FLOPS
// A D input that moves inside the setup and hold window is captured as a
// random 0 or 1, as a metastable flop that has settled by the next edge would
// be. Each flop with a reset sees the reset fall at its own random delay, to
// give the partial clears that a zero-delay simulation never shows.
module \$_DFF_P_ (input C, input D, output reg Q);
  realtime changed = -1.0e9;

  always @(D) changed = $realtime;

  always @(posedge C) begin : capture
    realtime edge_time;
    reg      value;
    edge_time = $realtime;
    value = D;
    #(`HOLD);
    if (changed > edge_time - `SETUP) begin
      value = $urandom;
      descriptor_reset_tb.metastable_captures = descriptor_reset_tb.metastable_captures + 1;
    end
    #(`CLOCK_TO_Q - `HOLD);
    Q = value;
  end
endmodule

module reset_flop #(
  parameter RESET_VALUE = 1'b0
) (
  input      C,
  input      D,
  input      R,
  output reg Q
);
  reg      clear = 1'b0;   // own late copy of the reset
  realtime changed = -1.0e9;

  always @(D) changed = $realtime;

  always @(negedge R) clear <= #($urandom_range(0, `CLEAR_SPREAD) / 1000.0) 1'b1;

  always @(posedge R) clear <= 1'b0;

  always @(posedge clear) Q = RESET_VALUE;

  always @(posedge C) begin : capture
    realtime edge_time;
    reg      value;
    if (!clear) begin
      edge_time = $realtime;
      value = D;
      #(`HOLD);
      if (changed > edge_time - `SETUP) begin
        value = $urandom;
      end
      #(`CLOCK_TO_Q - `HOLD);
      if (!clear) begin
        Q = value;
      end
    end
  end
endmodule

module \$_DFF_PN0_ (input C, input D, input R, output Q);
  reset_flop #(.RESET_VALUE(1'b0)) u_flop (.C(C), .D(D), .R(R), .Q(Q));
endmodule

module \$_DFF_PN1_ (input C, input D, input R, output Q);
  reset_flop #(.RESET_VALUE(1'b1)) u_flop (.C(C), .D(D), .R(R), .Q(Q));
endmodule
