// Output beats of one window-cache client, with read-port credits.
module window_buffer
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         issue,               // a beat was granted the read port
  output logic         credit,              // room for one more granted beat
  input  logic         write,
  input  logic [127:0] write_data,
  input  logic         write_last,
  output logic         data_valid,
  input  logic         data_ready,
  output logic [127:0] data,
  output logic         data_last
);

  localparam int DEPTH = 4;

  // Four entries cover the four cycles from grant to the entry being
  // readable, so one client alone can take a beat every cycle.
  logic [2:0]   free;                       // entries not yet promised to a granted beat
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;
  logic         pop;
  logic [128:0] entries [DEPTH];

  assign pop = data_valid && data_ready;

  // A pop returns its credit in the next cycle, which keeps the client's
  // ready out of the read-port grant and the stream's stall enable.
  assign credit = free != 3'd0;
  assign data_valid = count != 3'd0;
  assign {data_last, data} = entries[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free          <= 3'(DEPTH);
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      free          <= free - 3'(issue) + 3'(pop);
      write_pointer <= write_pointer + 2'(write);
      read_pointer  <= read_pointer + 2'(pop);
      count         <= count + 3'(write) - 3'(pop);
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [128:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= {write_last, write_data};
    end

    assign entries[i] = stored;
  end

endmodule
