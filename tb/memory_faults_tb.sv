// Directed bursts that each break one rule of the memory model's burst checks.
`timescale 1ns/1ps

module memory_faults_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  longint       cycle = 0;
  int           field_now = -1;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [31:0]  araddr = '0;
  logic [7:0]   arlen = '0;
  logic         rvalid;
  logic         rready = 1'b0;
  logic [127:0] rdata;
  logic [1:0]   rresp;
  logic         rlast;
  int           errors;

  always #6.25 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  axi_memory u_memory (
    .clk       (clk),
    .rst_n     (rst_n),
    .quiet     (!rst_n),
    .checking  (1'b1),
    .cycle     (cycle),
    .field_now (field_now),
    .arvalid   (arvalid),
    .arready   (arready),
    .araddr    (araddr),
    .arlen     (arlen),
    .rvalid    (rvalid),
    .rready    (rready),
    .rdata     (rdata),
    .rresp     (rresp),
    .rlast     (rlast),
    .errors    (errors)
  );

  // CASES
  // The pages case has 4 KB boundaries inside field lines (line 9 of its
  // current field at word 24), and tiny is a second field elsewhere.

  logic [31:0] pages_registers [5];
  logic [31:0] tiny_registers [5];
  logic [31:0] words [8];
  int          beats_taken = 0;

  task automatic load(input string name, output logic [31:0] registers [5]);
    logic [31:0] offset;
    bit          loaded;
    $readmemh({"tests/cases/", name, "/desc.hex"}, words);
    u_memory.load_image({"tests/cases/", name, "/mem.hex"}, words[5], int'(words[6]), offset, loaded);
    if (!loaded || offset != 0)
      $fatal(1, "case %s did not load at its own addresses", name);
    for (int k = 0; k < 5; k++)
      registers[k] = words[k];
    for (int k = 0; k < 3; k++)
      u_memory.add_region(registers[k], int'(registers[3]), int'(registers[4][6:0]), int'(registers[4][14:8]));
  endtask

  function automatic logic [31:0] line_address(input logic [31:0] registers [5], input int kind, input int line,
                                               input int word);
    return registers[kind] + 32'(line) * registers[3] + 32'(4 * word);
  endfunction

  // BURSTS

  always @(posedge clk)
    if (rvalid && rready)
      beats_taken++;

  task automatic burst(input logic [31:0] addr, input int beats);
    int first = beats_taken;
    @(negedge clk);
    arvalid = 1'b1;
    araddr  = addr;
    arlen   = 8'(beats - 1);
    do @(posedge clk); while (!arready);
    @(negedge clk);
    arvalid = 1'b0;
    while (beats_taken < first + beats)
      @(posedge clk);
  endtask

  // MAIN

  initial begin
    string fault = "none";
    void'($value$plusargs("fault=%s", fault));
    load("pages", pages_registers);
    load("tiny", tiny_registers);
    u_memory.latency = 4;
    u_memory.describe_field(0, pages_registers);

    repeat (4) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    rready = 1'b1;
    repeat (4) @(posedge clk);
    field_now = 0;

    case (fault)
      // every length, 16-byte but not 32-byte aligned, one ending at a page start
      "none": begin
        burst(line_address(pages_registers, 2, 0, 4), 1);
        burst(line_address(pages_registers, 2, 1, 4), 2);
        burst(line_address(pages_registers, 1, 2, 4), 3);
        burst(line_address(pages_registers, 0, 3, 4), 4);
        burst(line_address(pages_registers, 2, 9, 8), 4);
        burst(line_address(pages_registers, 2, 9, 24), 4);
        burst(line_address(pages_registers, 2, 15, 92), 1);
        burst(line_address(pages_registers, 2, 14, 80), 4);
      end
      "five_beats":
        burst(line_address(pages_registers, 2, 0, 0), 5);
      "unaligned":
        burst(line_address(pages_registers, 2, 0, 2), 1);
      "page":
        burst(line_address(pages_registers, 2, 9, 16), 4);
      "line_end":
        burst(line_address(pages_registers, 2, 0, 92), 2);
      "other_field":
        burst(line_address(tiny_registers, 2, 0, 0), 2);
      "no_field": begin
        field_now = -1;
        burst(line_address(pages_registers, 2, 0, 96), 1);
      end
      default:
        $fatal(1, "unknown fault %s", fault);
    endcase

    repeat (4) @(posedge clk);
    $display("fault %s: %0d bursts, %0d beats, %0d errors", fault, u_memory.bursts_taken, beats_taken, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL fault %s: %0d errors", fault, errors);
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
