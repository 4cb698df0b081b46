// Frame MB output stream with its pin registers.
module out_stream
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  output logic        beat_ready,
  output logic        beat_ready_next,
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

  // BEAT FIFO
  // The ready is a register decided a cycle ahead from the count and this
  // cycle's push, without the pop. The third entry covers the beat that the
  // pop would have made room for, so the rate holds while the sink keeps up.
  logic [65:0] entry [3];
  logic [1:0]  count;
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic        push;
  logic        pop;
  logic        load_pins;
  logic [2:0]  entry_clk;

  assign push = beat_valid && beat_ready;
  assign beat_ready_next = {1'b0, count} + {2'b0, push} <= 3'd2;
  assign load_pins = !m_axis_tvalid || m_axis_tready;
  assign pop = load_pins && count != 2'd0;

  for (genvar slot = 0; slot < 3; slot++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_slot == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[slot])
    );

    logic [65:0] contents;

    always_ff @(posedge entry_clk[slot]) begin
      contents <= {beat_first, beat_last, beat_data};
    end

    assign entry[slot] = contents;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      write_slot <= '0;
      read_slot <= '0;
      beat_ready <= 1'b1;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      if (push) write_slot <= write_slot == 2'd2 ? 2'd0 : write_slot + 2'd1;
      if (pop) read_slot <= read_slot == 2'd2 ? 2'd0 : read_slot + 2'd1;
      beat_ready <= beat_ready_next;
    end
  end

  // PIN REGISTERS
  // The sink's ready only enables this stage and the FIFO read side, so it
  // never reaches beat_ready.
  logic pin_clk;

  clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    m_axis_tdata <= entry[read_slot][63:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
      mb_sent <= 1'b0;
    end else begin
      if (load_pins) m_axis_tvalid <= count != 2'd0;
      if (pop) {m_axis_tuser, m_axis_tlast} <= entry[read_slot][65:64];
      mb_sent <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end
  end

endmodule
