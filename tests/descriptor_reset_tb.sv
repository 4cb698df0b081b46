`timescale 1ns/1ps
module descriptor_reset_tb;

  localparam real    PERIOD = 40.0;     // reg_clk, 25 MHz
  localparam real    DRIVE = 5.0;       // host outputs change this long after an edge
  localparam real    STEP = 0.1;
  localparam integer STEPS = 30;        // offsets from -3 ns to +3 ns around each edge
  localparam integer ROUNDS = 2;
  localparam integer REPORTED = 8;

  localparam integer REQUEST = 0;       // PENDING held by the request
  localparam integer ACKNOWLEDGE = 1;   // PENDING held by the returned acknowledge

  reg         clk = 1'b0;
  reg         rst_n = 1'b1;
  reg         csr_req = 1'b0;
  reg         csr_we = 1'b0;
  reg  [7:0]  csr_addr = 8'd0;
  reg  [31:0] csr_wdata = 32'd0;
  reg         field_ack = 1'b0;
  wire        csr_ack;
  wire [31:0] csr_rdata;
  wire        field_req;
  wire [26:0] desc_back_base;
  wire [26:0] desc_fwd_base;
  wire [26:0] desc_cur_base;
  wire [10:0] desc_stride;
  wire [6:0]  desc_width;
  wire [6:0]  desc_height;
  wire        desc_parity;

  integer metastable_captures = 0;
  integer bench_errors = 0;
  integer trials [0:1];
  integer failures [0:1];
  integer ignored_loaded [0:1];
  integer split [0:1];
  integer unknown [0:1];
  integer disturbed [0:1];
  integer kept [0:1];
  integer loaded [0:1];
  integer captures [0:1];
  reg [31:0] old_word [0:4];

  always #(PERIOD / 2) clk = ~clk;

  csr dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .csr_req                (csr_req),
    .csr_we                 (csr_we),
    .csr_addr               (csr_addr),
    .csr_wdata              (csr_wdata),
    .csr_ack                (csr_ack),
    .csr_rdata              (csr_rdata),
    .field_req              (field_req),
    .desc_back_base         (desc_back_base),
    .desc_fwd_base          (desc_fwd_base),
    .desc_cur_base          (desc_cur_base),
    .desc_stride            (desc_stride),
    .desc_width             (desc_width),
    .desc_height            (desc_height),
    .desc_parity            (desc_parity),
    .field_ack              (field_ack),
    .status_busy            (1'b0),
    .status_unexpected_beat (1'b0),
    .status_read_error      (1'b0),
    .status_side_skipped    (1'b0)
  );

  // REGISTER FIELDS
  function automatic [7:0] address(input integer register);
    address = 8'h04 * (register + 1);
  endfunction

  function automatic string register_name(input integer register);
    case (register)
      0:       register_name = "BACK_BASE";
      1:       register_name = "FWD_BASE";
      2:       register_name = "CUR_BASE";
      3:       register_name = "STRIDE";
      default: register_name = "FORMAT";
    endcase
  endfunction

  function automatic [31:0] written(input integer register, input [31:0] word);
    case (register)
      0, 1, 2: written = {5'd0, word[31:5]};
      3:       written = {21'd0, word[15:5]};
      default: written = {15'd0, word[16], word[14:8], word[6:0]};
    endcase
  endfunction

  function automatic [31:0] held(input integer register);
    case (register)
      0:       held = {5'd0, desc_back_base};
      1:       held = {5'd0, desc_fwd_base};
      2:       held = {5'd0, desc_cur_base};
      3:       held = {21'd0, desc_stride};
      default: held = {15'd0, desc_parity, desc_height, desc_width};
    endcase
  endfunction

  // HOST
  task automatic bench_error(input string message);
    $display("bench error: %s", message);
    bench_errors = bench_errors + 1;
  endtask

  task automatic transfer(input we, input [7:0] addr, input [31:0] data, output [31:0] rdata);
    integer cycles;
    @(posedge clk);
    #(DRIVE);
    csr_req = 1'b1;
    csr_we = we;
    csr_addr = addr;
    csr_wdata = data;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles = cycles + 1;
    end while (csr_ack !== 1'b1 && cycles < 20);
    rdata = csr_rdata;
    if (cycles >= 20) begin
      bench_error($sformatf("transfer at 0x%02h not answered", addr));
    end
    #(DRIVE);
    csr_req = 1'b0;
  endtask

  task automatic port_reset;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(posedge clk);
  endtask

  // Descriptor written with PENDING low, then PENDING raised for case A
  task automatic prepare(input integer index, input integer source);
    reg [31:0] rdata;
    integer register;
    port_reset;
    for (register = 0; register < 5; register = register + 1) begin
      old_word[register] = $urandom;
      transfer(1'b1, address(register), old_word[register], rdata);
    end
    repeat (2) @(posedge clk);
    for (register = 0; register < 5; register = register + 1) begin
      if (held(register) !== written(register, old_word[register])) begin
        bench_error($sformatf("%s not loaded by a write with PENDING low", register_name(register)));
      end
    end
    if (index == 0) begin
      transfer(1'b1, 8'h00, 32'd1, rdata);
      if (source == ACKNOWLEDGE) begin
        field_ack = 1'b1;
        repeat (4) @(posedge clk);
      end
      transfer(1'b0, 8'h00, 32'd0, rdata);
      if (rdata[0] !== 1'b1) begin
        bench_error("PENDING not high after START");
      end
    end
  endtask

  // One write of the inverted word, cut by the reset
  task automatic trial(input integer index, input integer register, input integer edge_number, input real offset,
                       input integer source);
    reg [31:0] new_word;
    reg [31:0] value;
    integer other;
    integer start_captures;
    string outcome;
    string label;
    prepare(index, source);
    new_word = ~old_word[register];
    start_captures = metastable_captures;

    @(posedge clk);
    #(DRIVE);
    csr_req = 1'b1;
    csr_we = 1'b1;
    csr_addr = address(register);
    csr_wdata = new_word;
    #(edge_number * PERIOD - DRIVE + offset);
    rst_n = 1'b0;
    @(negedge clk);
    csr_req = 1'b0;
    field_ack = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(posedge clk);

    outcome = "";
    for (other = 0; other < 5; other = other + 1) begin
      value = held(other);
      if (^value === 1'bx) begin
        unknown[index] = unknown[index] + 1;
        outcome = {outcome, " ", register_name(other), " unknown"};
      end else if (other != register && value !== written(other, old_word[other])) begin
        disturbed[index] = disturbed[index] + 1;
        outcome = {outcome, " ", register_name(other), " disturbed"};
      end
    end
    value = held(register);
    if (^value !== 1'bx) begin
      if (value === written(register, old_word[register])) begin
        kept[index] = kept[index] + 1;
      end else if (value === written(register, new_word)) begin
        if (index == 0) begin
          ignored_loaded[index] = ignored_loaded[index] + 1;
          outcome = {outcome, " ignored write loaded"};
        end else begin
          loaded[index] = loaded[index] + 1;
        end
      end else begin
        split[index] = split[index] + 1;
        outcome = {outcome, $sformatf(" split between old and new (%h, %h, %h)", value,
                                      written(register, old_word[register]), written(register, new_word))};
      end
    end

    trials[index] = trials[index] + 1;
    captures[index] = captures[index] + metastable_captures - start_captures;
    if (outcome != "") begin
      failures[index] = failures[index] + 1;
      if (index == 1) begin
        label = "case=B";
      end else if (source == ACKNOWLEDGE) begin
        label = "case=A pending=acknowledge";
      end else begin
        label = "case=A pending=request";
      end
      if (failures[index] <= REPORTED) begin
        $display("trial %s register=%s edge=%0d offset=%+.1f ns:%s", label, register_name(register), edge_number,
                 offset, outcome);
      end
    end
  endtask

  // Same write without a reset
  task automatic calibrate(input integer index, input integer register);
    reg [31:0] rdata;
    reg [31:0] expected;
    prepare(index, REQUEST);
    transfer(1'b1, address(register), ~old_word[register], rdata);
    repeat (2) @(posedge clk);
    expected = written(register, index == 0 ? old_word[register] : ~old_word[register]);
    if (held(register) !== expected) begin
      bench_error($sformatf("case %s without a reset: %s holds %h, not %h", index == 0 ? "A" : "B",
                            register_name(register), held(register), expected));
    end
    field_ack = 1'b0;
  endtask

  // Answer cycle between the first and second edge after the request
  task automatic answer_timing;
    integer cycles;
    port_reset;
    @(posedge clk);
    #(DRIVE);
    csr_req = 1'b1;
    csr_we = 1'b0;
    csr_addr = 8'h1C;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles = cycles + 1;
    end while (csr_ack !== 1'b1 && cycles < 20);
    if (cycles != 3) begin
      bench_error($sformatf("csr_ack seen at edge %0d after the request, not 3", cycles));
    end
    #(DRIVE);
    csr_req = 1'b0;
  endtask

  // SWEEP
  initial begin : sweep
    integer index;
    integer round;
    integer edge_number;
    integer step;
    integer count;
    for (index = 0; index < 2; index = index + 1) begin
      trials[index] = 0;
      failures[index] = 0;
      ignored_loaded[index] = 0;
      split[index] = 0;
      unknown[index] = 0;
      disturbed[index] = 0;
      kept[index] = 0;
      loaded[index] = 0;
      captures[index] = 0;
    end

    answer_timing;
    for (index = 0; index < 2; index = index + 1) begin
      for (count = 0; count < 5; count = count + 1) begin
        calibrate(index, count);
      end
    end

    count = 0;
    for (round = 0; round < ROUNDS; round = round + 1) begin
      for (edge_number = 1; edge_number <= 3; edge_number = edge_number + 1) begin
        for (step = -STEPS; step <= STEPS; step = step + 1) begin
          for (index = 0; index < 2; index = index + 1) begin
            trial(index, count % 5, edge_number, step * STEP, (count / 5) % 2);
          end
          count = count + 1;
        end
      end
    end

    $display("bench: %0d errors", bench_errors);
    $display("case A: %0d trials, %0d failures, %0d ignored writes loaded, %0d split, %0d unknown, %0d disturbed, %0d metastable captures",
             trials[0], failures[0], ignored_loaded[0], split[0], unknown[0], disturbed[0], captures[0]);
    $display("case B: %0d trials, %0d failures, %0d kept, %0d loaded whole, %0d split, %0d unknown, %0d disturbed, %0d metastable captures",
             trials[1], failures[1], kept[1], loaded[1], split[1], unknown[1], disturbed[1], captures[1]);
    if (bench_errors == 0 && failures[0] == 0 && failures[1] == 0) begin
      $display("SIMULATION PASS");
    end else begin
      $display("SIMULATION FAIL");
    end
    $finish;
  end

endmodule
