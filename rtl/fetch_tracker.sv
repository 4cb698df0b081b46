// In-order list of the bursts that are queued or outstanding on the read port.
module fetch_tracker
  import deint_pkg::*;
#(
  parameter int DEPTH = TRACKER_DEPTH,
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             full,
  output logic             empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_after;
  logic [POINTER_BITS:0]   count;
  logic [WIDTH-1:0]        entry_after;

  assign full = count == (POINTER_BITS+1)'(DEPTH);
  assign empty = count == '0;
  assign read_pointer_after = read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer_after;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  // HEAD REGISTER
  // The head is a register loaded with the entry after it ahead of each pop,
  // so that pop, which is decoded from the head, does not wait on the wide
  // read mux. A push into the slot that becomes the head bypasses the entry.
  assign entry_after = push && write_pointer == read_pointer_after ? push_data : entries[read_pointer_after];

  always_ff @(posedge clk) begin
    if (pop) begin
      head <= entry_after;
    end else if (push && write_pointer == read_pointer) begin
      head <= push_data;
    end
  end

  // ENTRIES
  // Each entry is loaded through its own clock gate.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entries[i] = stored;
  end

endmodule
