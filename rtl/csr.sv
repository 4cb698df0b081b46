// Register port on reg_clk with the field descriptor handshake.
module csr
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        field_req,
  output logic [26:0] desc_back_base,
  output logic [26:0] desc_fwd_base,
  output logic [26:0] desc_cur_base,
  output logic [10:0] desc_stride,
  output logic [6:0]  desc_width,
  output logic [6:0]  desc_height,
  output logic        desc_parity,
  input  logic        field_ack,
  input  logic        status_busy,
  input  logic        status_unexpected_beat,
  input  logic        status_read_error,
  input  logic        status_side_skipped
);

  localparam logic [5:0] ADDR_CTRL      = 6'h00;
  localparam logic [5:0] ADDR_BACK_BASE = 6'h01;
  localparam logic [5:0] ADDR_FWD_BASE  = 6'h02;
  localparam logic [5:0] ADDR_CUR_BASE  = 6'h03;
  localparam logic [5:0] ADDR_STRIDE    = 6'h04;
  localparam logic [5:0] ADDR_FORMAT    = 6'h05;
  localparam logic [5:0] ADDR_STATUS    = 6'h06;
  localparam logic [5:0] ADDR_ID        = 6'h07;

  localparam logic [31:0] BLOCK_ID = 32'h4445_0100;

  // PIN REGISTERS
  logic        req_pin;
  logic        we_pin;
  logic [5:0]  addr_pin;    // word address
  logic [31:0] wdata_pin;
  logic [1:0]  unused_byte_select;

  assign unused_byte_select = csr_addr[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= csr_req;
    end
  end

  always_ff @(posedge clk) begin
    we_pin    <= csr_we;
    addr_pin  <= csr_addr[7:2];
    wdata_pin <= csr_wdata;
  end

  // CROSSINGS FROM THE CORE
  logic ack_sync;
  logic busy_sync;
  logic unexpected_beat_sync;
  logic read_error_sync;
  logic side_skipped_sync;

  synchronizer u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (field_ack),
    .q     (ack_sync)
  );

  synchronizer u_busy_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_busy),
    .q     (busy_sync)
  );

  synchronizer u_unexpected_beat_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_unexpected_beat),
    .q     (unexpected_beat_sync)
  );

  synchronizer u_read_error_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_read_error),
    .q     (read_error_sync)
  );

  synchronizer u_side_skipped_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_side_skipped),
    .q     (side_skipped_sync)
  );

  // TRANSFER CONTROL
  // No transfer is answered until the acknowledge synchronizer has refilled after
  // a reset. Otherwise a START could be taken while the core still holds the
  // acknowledge of a request that the reset dropped.
  logic [1:0] wake;
  logic       ack_last;   // csr_ack in the previous cycle
  logic       respond;
  logic       pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake <= 2'b00;
    end else begin
      wake <= {wake[0], 1'b1};
    end
  end

  // The pin register still holds the finished transfer in the cycle after csr_ack.
  assign respond = req_pin && wake[1] && !csr_ack && !ack_last;
  assign pending = field_req || ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csr_ack  <= 1'b0;
      ack_last <= 1'b0;
    end else begin
      csr_ack  <= respond;
      ack_last <= csr_ack;
    end
  end

  // FIELD REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_req <= 1'b0;
    end else if (ack_sync) begin
      field_req <= 1'b0;
    end else if (respond && we_pin && addr_pin == ADDR_CTRL && wdata_pin[0] && !pending) begin
      field_req <= 1'b1;
    end
  end

  // DESCRIPTOR REGISTERS
  // The descriptor registers keep their values through reg_rst_n, so their
  // loads must not follow its asynchronous clear. A write is decided one cycle
  // ahead into select flops without reset, from terms that reg_rst_n can only
  // move towards no write: req_pin, wake, ack_free and open are all cleared by
  // it. An ignored write is therefore never selected, and a reset at an edge
  // leaves at most one select flop undecided, which loads its register whole
  // or not at all a cycle later, from a copy of the transfer's data taken at
  // the decision edge.
  logic ack_free;   // neither csr_ack nor ack_last is high
  logic open;       // no request was pending in the previous cycle
  logic write_descriptor;
  logic select_back_base;
  logic select_fwd_base;
  logic select_cur_base;
  logic select_stride;
  logic select_format;
  logic [31:0] descriptor_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_free <= 1'b0;
      open     <= 1'b0;
    end else begin
      ack_free <= !respond && !csr_ack;
      open     <= !pending;
    end
  end

  assign write_descriptor = req_pin && wake[1] && ack_free && open && we_pin;

  always_ff @(posedge clk) begin
    select_back_base <= write_descriptor && addr_pin == ADDR_BACK_BASE;
    select_fwd_base  <= write_descriptor && addr_pin == ADDR_FWD_BASE;
    select_cur_base  <= write_descriptor && addr_pin == ADDR_CUR_BASE;
    select_stride    <= write_descriptor && addr_pin == ADDR_STRIDE;
    select_format    <= write_descriptor && addr_pin == ADDR_FORMAT;
    descriptor_data  <= wdata_pin;
  end

  always_ff @(posedge clk) begin
    if (select_back_base) begin
      desc_back_base <= descriptor_data[31:5];
    end
    if (select_fwd_base) begin
      desc_fwd_base <= descriptor_data[31:5];
    end
    if (select_cur_base) begin
      desc_cur_base <= descriptor_data[31:5];
    end
    if (select_stride) begin
      desc_stride <= descriptor_data[15:5];
    end
    if (select_format) begin
      desc_width  <= descriptor_data[6:0];
      desc_height <= descriptor_data[14:8];
      desc_parity <= descriptor_data[16];
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (addr_pin)
      ADDR_CTRL:      read_value = {31'd0, pending};
      ADDR_BACK_BASE: read_value = {desc_back_base, 5'd0};
      ADDR_FWD_BASE:  read_value = {desc_fwd_base, 5'd0};
      ADDR_CUR_BASE:  read_value = {desc_cur_base, 5'd0};
      ADDR_STRIDE:    read_value = {16'd0, desc_stride, 5'd0};
      ADDR_FORMAT:    read_value = {15'd0, desc_parity, 1'b0, desc_height, 1'b0, desc_width};
      ADDR_STATUS:    read_value = {21'd0, side_skipped_sync, read_error_sync, unexpected_beat_sync,
                                    6'd0, busy_sync, pending};
      ADDR_ID:        read_value = BLOCK_ID;
      default:        read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      csr_rdata <= read_value;
    end
  end

endmodule
