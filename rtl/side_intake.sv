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

  localparam logic [7:0] RING_ENTRIES = 8'd240;

  // PIN REGISTERS
  logic        valid_pin;
  logic        ready_pin;   // side_ready in the cycle of valid_pin's sample
  logic [63:0] data_pin;
  logic        beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pin <= 1'b0;
      ready_pin <= 1'b0;
    end else begin
      valid_pin <= side_valid;
      ready_pin <= side_ready;
    end
  end

  always_ff @(posedge clk) begin
    data_pin <= side_data;
  end

  assign beat = valid_pin && ready_pin;

  // FIRST-MB SEARCH AFTER RESET
  logic hunting;
  logic store;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hunting <= 1'b1;
    end else if (beat && data_pin[63]) begin
      hunting <= 1'b0;
    end
  end

  assign store = beat && (!hunting || data_pin[63]);

  // RING WRITE
  // The address holds the last slot written, so it leaves reset at the top of
  // row B (position 239) and the first beat goes to address 0.
  logic [7:0] next_addr;

  always_comb begin
    if (vc_write_addr == 8'd119) begin
      next_addr = 8'd128;
    end else if (vc_write_addr == 8'd247) begin
      next_addr = 8'd0;
    end else begin
      next_addr = vc_write_addr + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vc_write_en   <= 1'b0;
      vc_write_addr <= 8'd247;
    end else begin
      vc_write_en <= store;
      if (store) begin
        vc_write_addr <= next_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    vc_write_data <= data_pin;
  end

  // RING LEVEL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_level <= 8'd0;
    end else begin
      ring_level <= ring_level + {7'd0, store} - {7'd0, ring_pop};
    end
  end

  // READY
  // side_ready reaches the pins a cycle after it is decided, and an accepted beat
  // reaches the level a cycle after that. The beat in the pin register and the
  // one that may be accepted now therefore keep their slots in reserve.
  logic [7:0] committed;

  assign committed = ring_level + {7'd0, beat} + {7'd0, side_ready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_ready <= 1'b0;
    end else begin
      side_ready <= committed < RING_ENTRIES;
    end
  end

endmodule
