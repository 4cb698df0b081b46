// Self-checking top-level testbench of the deinterlacer.
`timescale 1ns/1ps

// Window requests against the MB sequence, filled by a bind that only
// tb/run_bench.sh compiles, since sign-off's bench may not reach inside the
// design.
package window_order_pkg;
  longint tokens = 0;
  longint requests = 0;
  longint violations = 0;
  longint search_due = 0;      // MBs of the last reset whose windows a reader has not asked for
  longint current_due = 0;
  longint motion_due = 0;
endpackage

module deint_tb;

  localparam int          MAX_CASES    = 8;
  localparam int          SIDE_WORDS   = 1 << 14;
  localparam int          EXPECT_WORDS = 1 << 19;
  localparam logic [31:0] ID_VALUE     = 32'h4445_0100;

  // REGISTER MAP
  localparam logic [7:0] CTRL      = 8'h00;
  localparam logic [7:0] BACK_BASE = 8'h04;
  localparam logic [7:0] FWD_BASE  = 8'h08;
  localparam logic [7:0] CUR_BASE  = 8'h0C;
  localparam logic [7:0] STRIDE    = 8'h10;
  localparam logic [7:0] FORMAT    = 8'h14;
  localparam logic [7:0] STATUS    = 8'h18;
  localparam logic [7:0] ID        = 8'h1C;

  localparam logic [31:0] PENDING         = 32'h0000_0001;
  localparam logic [31:0] BUSY            = 32'h0000_0002;
  localparam logic [31:0] UNEXPECTED_BEAT = 32'h0000_0100;
  localparam logic [31:0] READ_ERROR      = 32'h0000_0200;
  localparam logic [31:0] SIDE_SKIPPED    = 32'h0000_0400;
  localparam logic [31:0] ERROR_BITS      = UNEXPECTED_BEAT | READ_ERROR | SIDE_SKIPPED;

  // CLOCKS AND RESETS

  real  period_ns = 12.5;
  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b1;
  logic reg_rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reg_clk starts 7.3 ns late, so its edges do not line up with clk.
  initial begin
    #7.3;
    forever #20.0 reg_clk = ~reg_clk;
  end

  longint cycle = 0;
  int     core_edges = 0;
  int     reg_edges = 0;
  logic   core_checking = 1'b0;
  logic   reg_checking = 1'b0;
  logic   core_quiet;
  logic   reg_quiet;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Outputs must stay low while a reset is asserted and for two cycles after
  // it is released. Checks start one edge after the first reset has acted.
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      core_edges <= 0;
    else if (core_edges < 3)
      core_edges <= core_edges + 1;

  always @(posedge reg_clk or negedge reg_rst_n)
    if (!reg_rst_n)
      reg_edges <= 0;
    else if (reg_edges < 3)
      reg_edges <= reg_edges + 1;

  assign core_quiet = !rst_n || core_edges < 3;
  assign reg_quiet  = !reg_rst_n || reg_edges < 3;

  always @(posedge clk)
    if (!rst_n)
      core_checking <= 1'b1;

  always @(posedge reg_clk)
    if (!reg_rst_n)
      reg_checking <= 1'b1;

  // DESIGN UNDER TEST

  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         side_valid;
  logic         side_ready;
  logic [63:0]  side_data;
  logic         csr_req;
  logic         csr_we;
  logic [7:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic [7:0]   scan_out;

  deint dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .side_valid    (side_valid),
    .side_ready    (side_ready),
    .side_data     (side_data),
    .csr_req       (csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // BENCH MODELS

  int memory_errors;
  int side_errors;
  int stream_errors;
  int csr_errors;
  int bench_errors = 0;
  int stream_field = -1;

  // Sampled on the falling edge so that the memory sees a settled value.
  always @(negedge clk)
    stream_field = u_stream.current_field();

  axi_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .quiet    (core_quiet),
    .checking (core_checking),
    .cycle   (cycle),
    .field_now (stream_field),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .errors  (memory_errors)
  );

  side_driver u_side (
    .clk        (clk),
    .quiet      (core_quiet),
    .checking   (core_checking),
    .side_valid (side_valid),
    .side_ready (side_ready),
    .side_data  (side_data),
    .errors     (side_errors)
  );

  stream_checker u_stream (
    .clk      (clk),
    .quiet    (core_quiet),
    .checking (core_checking),
    .cycle    (cycle),
    .tvalid   (m_axis_tvalid),
    .tready   (m_axis_tready),
    .tdata    (m_axis_tdata),
    .tlast    (m_axis_tlast),
    .tuser    (m_axis_tuser),
    .errors   (stream_errors)
  );

  csr_driver u_csr (
    .reg_clk   (reg_clk),
    .quiet     (reg_quiet),
    .checking  (reg_checking),
    .csr_req   (csr_req),
    .csr_we    (csr_we),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .errors    (csr_errors)
  );

  // VERDICT

  string test = "";
  int    max_errors = 10;

  function automatic int error_total();
    return memory_errors + side_errors + stream_errors + csr_errors + bench_errors;
  endfunction

  task automatic flag(input string text);
    bench_errors++;
    $display("[%0t] bench: %s", $realtime, text);
  endtask

  task automatic finish_run();
    $display("memory: %0d bursts, %0d beats, peak %0d outstanding, %0d dropped by reset",
             u_memory.bursts_taken, u_memory.beats_given, u_memory.outstanding_peak, u_memory.bursts_dropped);
    $display("memory: bursts of 1, 2, 3, 4 beats: %0d, %0d, %0d, %0d; %0d held against their own field, %0d against every loaded field",
             u_memory.bursts_of_beats[1], u_memory.bursts_of_beats[2], u_memory.bursts_of_beats[3],
             u_memory.bursts_of_beats[4], u_memory.bursts_in_field, u_memory.bursts_in_regions);
    $display("stream: %0d beats, %0d data mismatches", u_stream.received, u_stream.mismatches);
    $display("side: %0d beats taken, register port: %0d transfers", u_side.taken, u_csr.transfers);
    if (sram_check_pkg::writes > 0)
      $display("sram: %0d writes, %0d with a read on the other port, %0d of them at the same address",
               sram_check_pkg::writes, sram_check_pkg::shared_cycles, sram_check_pkg::collisions);
    if (window_order_pkg::requests > 0)
      $display("window order: %0d requests for %0d MB tokens, %0d out of MB order, MBs still due: search %0d, current lines %0d, MC lines %0d",
               window_order_pkg::requests, window_order_pkg::tokens, window_order_pkg::violations,
               window_order_pkg::search_due, window_order_pkg::current_due, window_order_pkg::motion_due);
    if (window_order_pkg::violations > 0)
      flag("window requests out of MB order");
    if (window_order_pkg::search_due + window_order_pkg::current_due + window_order_pkg::motion_due > 0)
      flag("window requests out of MB order: issued MBs whose windows were never asked for");
    if (u_memory.bursts_taken > 0 && u_memory.bursts_in_field == 0)
      flag("no burst was held against the three fields of its own field");
    if (error_total() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test %s: %0d errors", test, error_total());
    $finish;
  endtask

  always @(posedge clk)
    if (error_total() >= max_errors) begin
      $display("[%0t] bench: stopping after %0d errors", $realtime, error_total());
      finish_run();
    end

  initial begin
    int watchdog_us = 2000;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(1000.0 * watchdog_us);
    flag($sformatf("watchdog: test %s still running after %0d us", test, watchdog_us));
    finish_run();
  end

  // IDLE AND UNKNOWN OUTPUTS
  // No burst and no stream beat may appear before a field has been
  // requested. A START write sets field_requested, and a test clears it
  // after a core reset that left no request pending.
  bit field_requested = 0;

  always @(posedge reg_clk)
    if (csr_req && csr_ack && csr_we && csr_addr[7:2] == 6'd0 && csr_wdata[0])
      field_requested <= 1'b1;

  always @(posedge clk)
    if (core_checking && !core_quiet && !field_requested) begin
      if (m_axi_arvalid)
        flag($sformatf("ARVALID with no field requested (ARADDR 0x%08h)", m_axi_araddr));
      if (m_axis_tvalid)
        flag("stream beat with no field requested");
    end

  always @(posedge clk)
    if (core_checking) begin
      if ($isunknown({m_axi_arvalid, m_axi_rready, m_axis_tvalid, side_ready}))
        flag("core handshake output unknown");
      if (m_axi_arvalid && $isunknown({m_axi_araddr, m_axi_arlen}))
        flag("ARADDR or ARLEN unknown with ARVALID");
      if (m_axis_tvalid && $isunknown({m_axis_tlast, m_axis_tuser}))
        flag("tlast or tuser unknown with tvalid");
    end

  always @(posedge reg_clk)
    if (reg_checking && ($isunknown(csr_ack) || (csr_ack && $isunknown(csr_rdata))))
      flag("csr_ack or csr_rdata unknown");

  // CASES

  string       case_dir = "tests/cases";
  int          case_count = 0;
  string       case_name     [MAX_CASES];
  logic [31:0] case_register [MAX_CASES][5];   // BACK_BASE to FORMAT, relocated
  int          case_mbs      [MAX_CASES];
  int          case_width    [MAX_CASES];
  int          case_height   [MAX_CASES];
  int          case_parity   [MAX_CASES];
  bit          case_compare  [MAX_CASES];
  int          case_side     [MAX_CASES];     // first entry in side_store
  int          case_expect   [MAX_CASES];     // first entry in expect_store
  logic [63:0] side_store   [SIDE_WORDS];
  logic [63:0] expect_store [EXPECT_WORDS];
  int          side_used = 0;
  int          expect_used = 0;
  logic [31:0] words [8];                     // desc.hex of the case being read

  function automatic int count_lines(input string path);
    int    fd;
    int    lines = 0;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    while ($fgets(text, fd) != 0)
      if (text.len() > 1 && text.substr(0, 1) != "//")
        lines++;
    $fclose(fd);
    return lines;
  endfunction

  task automatic need_lines(input string path, input int lines, inout bit ok);
    int found = count_lines(path);
    if (found < 0) begin
      flag($sformatf("cannot open %s", path));
      ok = 0;
    end else if (found != lines) begin
      flag($sformatf("%s has %0d lines, expected %0d", path, found, lines));
      ok = 0;
    end
  endtask

  // Reads the case once per run and returns its index, or -1 after a failure.
  task automatic load_case(input string name, output int index);
    string       folder = {case_dir, "/", name};
    logic [31:0] offset;
    bit          ok = 1;
    bit          loaded;
    int          fd;
    string       text;
    string       key;
    string       value;
    int          info_width = -1;
    int          info_height = -1;
    int          info_parity = -1;
    int          mbs;
    string       kind;
    string       note;

    index = -1;
    for (int c = 0; c < case_count; c++)
      if (case_name[c] == name)
        index = c;
    if (index >= 0)
      return;
    if (case_count == MAX_CASES) begin
      flag($sformatf("too many cases for %s", name));
      return;
    end

    need_lines({folder, "/desc.hex"}, 8, ok);
    if (!ok)
      return;
    $readmemh({folder, "/desc.hex"}, words);
    mbs = int'(words[7]);
    case_width[case_count]   = int'(words[4][6:0]);
    case_height[case_count]  = int'(words[4][14:8]);
    case_parity[case_count]  = int'(words[4][16]);
    case_compare[case_count] = 1;
    if (mbs != case_width[case_count] * case_height[case_count] || mbs == 0)
      flag($sformatf("%s: MB_COUNT %0d does not match FORMAT 0x%08h", name, mbs, words[4]));
    if (words[5][3:0] != 4'd0)
      flag($sformatf("%s: MEM_BASE 0x%08h is not a multiple of 16", name, words[5]));

    // info.txt
    fd = $fopen({folder, "/info.txt"}, "r");
    if (fd == 0) begin
      flag($sformatf("cannot open %s/info.txt", folder));
      return;
    end
    while ($fgets(text, fd) != 0)
      if ($sscanf(text, "%s %s", key, value) == 2) begin
        if (key == "width")
          info_width = value.atoi();
        else if (key == "height")
          info_height = value.atoi();
        else if (key == "parity")
          info_parity = value.atoi();
        else if (key == "compare" && value == "none")
          case_compare[case_count] = 0;
      end
    $fclose(fd);
    if (info_width != case_width[case_count] || info_height != case_height[case_count]
        || info_parity != case_parity[case_count])
      flag($sformatf("%s: info.txt gives %0dx%0d parity %0d, desc.hex FORMAT 0x%08h", name,
                     info_width, info_height, info_parity, words[4]));

    need_lines({folder, "/mem.hex"}, int'(words[6]), ok);
    need_lines({folder, "/side.hex"}, mbs, ok);
    need_lines({folder, "/expect.hex"}, 64 * mbs, ok);
    if (side_used + mbs > SIDE_WORDS || expect_used + 64 * mbs > EXPECT_WORDS) begin
      flag($sformatf("%s: %0d MBs do not fit the bench stores", name, mbs));
      ok = 0;
    end
    if (!ok || bench_errors > 0)
      return;

    u_memory.load_image({folder, "/mem.hex"}, words[5], int'(words[6]), offset, loaded);
    if (!loaded)
      return;
    $readmemh({folder, "/side.hex"}, side_store, side_used, side_used + mbs - 1);
    $readmemh({folder, "/expect.hex"}, expect_store, expect_used, expect_used + 64 * mbs - 1);

    index = case_count;
    case_name[index]        = name;
    case_register[index][0] = words[0] + offset;
    case_register[index][1] = words[1] + offset;
    case_register[index][2] = words[2] + offset;
    case_register[index][3] = words[3];
    case_register[index][4] = words[4];
    case_mbs[index]         = mbs;
    case_side[index]        = side_used;
    case_expect[index]      = expect_used;
    for (int k = 0; k < 3; k++)
      u_memory.add_region(case_register[index][k], int'(words[3]), case_width[index], case_height[index]);
    side_used   += mbs;
    expect_used += 64 * mbs;
    case_count++;
    if (offset != 0)
      $display("case %s moved up by 0x%08h to keep images apart", name, offset);
    kind = case_parity[index] ? "bottom" : "top";
    note = case_compare[index] ? "" : ", output not compared";
    $display("case %s: %0dx%0d MBs, %s field%s", name, case_width[index], case_height[index], kind, note);
  endtask

  // TILE TRAFFIC
  // The interface leaves the choice of lines and bursts to the design, so the
  // traffic of each field is judged against the tile shape that it shows.
  // Whole tiles (8 words by 4 lines, read as 2-beat lines) were the fetch
  // before the beat-wide cache. Beat tiles (4 words by 4 lines, 128 slots in
  // two halves by the beat column's low bit) fetch only the lines and beats
  // of their windows. Reads are counted by beat, so any burst shape is taken.

  localparam int WHOLE_ENTRIES = 64;
  localparam int HALF_ENTRIES  = 64;
  localparam int ROW_HALF_TILES = 2;          // tiles of one half in one window row

  int          tile_watch [$];               // fields whose bursts are counted, oldest first
  bit          tile_budget_check = 0;
  logic [31:0] field_register [256][5];
  int          field_mbs      [256];
  bit          field_shared   [256];         // references at one base
  bit          field_whole    [256];         // every burst so far is one 32-byte tile line

  // whole tiles
  int          whole_distinct [256];
  int          whole_budget   [256];         // tiles not in the MB before
  int          whole_fetches  [256];
  int          whole_rereads  [256];
  string       whole_reread_text [256];
  bit          whole_needed   [longint];
  int          whole_reads    [longint];
  int          line_count     [longint];

  // beat tiles
  int          beat_distinct  [256];
  int          beat_budget    [256];         // beats not in the MB before
  int          beat_fetches   [256];
  int          beat_rereads   [256];
  string       beat_reread_text [256];
  int          half_tiles     [256][2];
  bit          beat_needed    [longint];
  int          beat_reads     [longint];
  bit          tile_seen      [longint];

  function automatic longint tile_key(input int field, input int kind, input int column, input int row);
    return (longint'(field & 255) << 20) | (longint'(kind) << 16) | (longint'(column) << 8) | longint'(row);
  endfunction

  function automatic longint beat_key(input int field, input int kind, input int line, input int column);
    return (longint'(field & 255) << 24) | (longint'(kind) << 20) | (longint'(line) << 8) | longint'(column);
  endfunction

  function automatic int clamp(input int value, input int last);
    return value < 0 ? 0 : (value > last ? last : value);
  endfunction

  task automatic add_window(input int field, input int kind, input int first_word, input int last_word,
                            input int first_line, input int last_line, input int width, input int height,
                            inout bit tiles [longint], inout bit beats [longint]);
    int word_from = clamp(first_word, 8 * width - 1);
    int word_to   = clamp(last_word, 8 * width - 1);
    int line_from = clamp(first_line, 8 * height - 1);
    int line_to   = clamp(last_line, 8 * height - 1);
    for (int line = line_from; line <= line_to; line++)
      for (int column = word_from / 4; column <= word_to / 4; column++) begin
        tiles[tile_key(field, kind, column / 2, line / 4)] = 1;
        beats[beat_key(field, kind, line, column)] = 1;
      end
  endtask

  // Works out from the side beats which tiles and beats the field's windows
  // touch, and starts counting the field's bursts.
  task automatic plan_tiles(input int field, input logic [31:0] registers [5], input logic [63:0] beats [$]);
    int width  = int'(registers[4][6:0]);
    int height = int'(registers[4][14:8]);
    int f      = field & 255;
    bit top    = !registers[4][16];
    bit previous_tiles [longint];
    bit previous_beats [longint];

    field_register[f] = registers;
    field_mbs[f]      = beats.size();
    field_shared[f]   = registers[0] == registers[1] || registers[0] == registers[2] || registers[1] == registers[2];
    field_whole[f]    = 1;
    whole_distinct[f] = 0;
    whole_budget[f]   = 0;
    whole_fetches[f]  = 0;
    whole_rereads[f]  = 0;
    beat_distinct[f]  = 0;
    beat_budget[f]    = 0;
    beat_fetches[f]   = 0;
    beat_rereads[f]   = 0;
    half_tiles[f]     = '{0, 0};
    foreach (beats[n]) begin
      int mx = n % width;
      int my = n / width;
      int vx [2];
      int vy [2];
      bit tiles [longint];
      bit words [longint];
      vx[0] = int'($signed(beats[n][9:0]));
      vy[0] = int'($signed(beats[n][18:10]));
      vx[1] = int'($signed(beats[n][28:19]));
      vy[1] = int'($signed(beats[n][37:29]));
      for (int r = 0; r < 2; r++) begin
        int first_word = 8 * mx + (vx[r] >>> 2) - 1;
        int first_line = 8 * my + (vy[r] >>> 1) - 1;
        add_window(field, r, first_word, first_word + 9, first_line, first_line + (top ? 10 : 9), width, height,
                   tiles, words);
      end
      add_window(field, 2, 8 * mx - 1, 8 * mx + 8, 8 * my, 8 * my + (top ? 8 : 7), width, height, tiles, words);
      foreach (tiles[t]) begin
        if (!whole_needed.exists(t)) begin
          whole_needed[t] = 1;
          whole_distinct[f]++;
        end
        if (mx == 0 || !previous_tiles.exists(t))
          whole_budget[f]++;
      end
      foreach (words[b]) begin
        if (!beat_needed.exists(b)) begin
          beat_needed[b] = 1;
          beat_distinct[f]++;
        end
        if (mx == 0 || !previous_beats.exists(b))
          beat_budget[f]++;
      end
      previous_tiles = tiles;
      previous_beats = words;
    end
    tile_watch.push_back(field);
  endtask

  function automatic bit field_done(input int field);
    return u_stream.beats_of(field) >= 64 * field_mbs[field & 255];
  endfunction

  // Finds the kind, line and word of an address in a field, or returns 0.
  function automatic bit locate(input int field, input logic [31:0] addr, output int kind, output int line,
                                output int word);
    int     f      = field & 255;
    int     width  = int'(field_register[f][4][6:0]);
    int     height = int'(field_register[f][4][14:8]);
    longint stride = longint'(field_register[f][3]);
    kind = 0;
    line = 0;
    word = 0;
    for (int k = 0; k < 3; k++) begin
      longint offset = longint'(addr) - longint'(field_register[f][k]);
      if (offset >= 0 && stride > 0 && offset / stride < 8 * height && offset % stride < 32 * width) begin
        kind = k;
        line = int'(offset / stride);
        word = int'(offset % stride) / 4;
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic note_burst(input logic [31:0] addr, input logic [7:0] len);
    int field;
    int f;
    int kind;
    int line;
    int word;
    while (tile_watch.size() > 0 && field_done(tile_watch[0]))
      void'(tile_watch.pop_front());
    if (tile_watch.size() == 0)
      return;
    field = tile_watch[0];
    f = field & 255;
    if (len != 8'd1 || addr[4:0] != 5'd0)
      field_whole[f] = 0;

    // whole tiles: a 2-beat burst is one line of one tile
    if (field_whole[f] && locate(field, addr, kind, line, word)) begin
      longint tile = tile_key(field, kind, word / 8, line / 4);
      longint burst = (tile << 2) | longint'(line % 4);
      if (!line_count.exists(burst))
        line_count[burst] = 0;
      if (!whole_reads.exists(tile))
        whole_reads[tile] = 0;
      line_count[burst]++;
      // No tag is replaced before the miss that follows the first
      // WHOLE_ENTRIES, so the first WHOLE_ENTRIES + 1 tile reads of a field
      // are of different tiles.
      if (line_count[burst] > whole_reads[tile]) begin
        if (whole_reads[tile] > 0 && whole_fetches[f] <= WHOLE_ENTRIES && !field_shared[f]) begin
          if (whole_rereads[f] == 0)
            whole_reread_text[f] = $sformatf("tile %0d/%0d/%0d read again as tile read %0d", kind, word / 8,
                                             line / 4, whole_fetches[f] + 1);
          whole_rereads[f]++;
        end
        whole_reads[tile]++;
        whole_fetches[f]++;
      end
    end

    // beat tiles: each beat on its own
    for (int beat = 0; beat <= int'(len); beat++) begin
      longint key;
      longint tile;
      int     column;
      int     half;
      if (!locate(field, addr + 32'(16 * beat), kind, line, word)) begin
        flag($sformatf("field %0d: beat %0d of the burst at 0x%08h lies in none of its three fields", field, beat, addr));
        return;
      end
      column = word / 4;
      half = column % 2;
      key = beat_key(field, kind, line, column);
      tile = tile_key(field, kind, column, line / 4);
      if (!tile_seen.exists(tile)) begin
        tile_seen[tile] = 1;
        half_tiles[f][half]++;
      end
      if (!beat_reads.exists(key))
        beat_reads[key] = 0;
      beat_reads[key]++;
      beat_fetches[f]++;
      // A half replaces no tag before its first HALF_ENTRIES misses, and a
      // hit never asks again for a line that it holds. Bursts leave a window
      // row only after all its lookups, so the miss that replaces a tag can
      // be seen up to ROW_HALF_TILES tiles late.
      if (beat_reads[key] > 1 && !field_shared[f] && half_tiles[f][half] <= HALF_ENTRIES - ROW_HALF_TILES) begin
        if (beat_rereads[f] == 0)
          beat_reread_text[f] = $sformatf("beat %0d of line %0d of kind %0d read again with %0d tiles seen in half %0d",
                                          column, line, kind, half_tiles[f][half], half);
        beat_rereads[f]++;
      end
    end
  endtask

  always @(posedge clk)
    if (rst_n && m_axi_arvalid && m_axi_arready)
      note_burst(m_axi_araddr, m_axi_arlen);

  // Whole-tile traffic reads every line of a tile as often as the tile.
  function automatic bit whole_traffic(input int field);
    int f = field & 255;
    if (!field_whole[f])
      return 0;
    foreach (whole_reads[t])
      if (int'(t >> 20) == f)
        for (int line = 0; line < 4; line++) begin
          longint burst = (t << 2) | longint'(line);
          if (!line_count.exists(burst) || line_count[burst] != whole_reads[t])
            return 0;
        end
    return 1;
  endfunction

  task automatic check_tiles(input int field);
    if (whole_traffic(field))
      check_whole_tiles(field);
    else
      check_beat_tiles(field);
  endtask

  // A field that touches at most WHOLE_ENTRIES tiles never has to replace a
  // valid tag, because the first WHOLE_ENTRIES misses after the field start
  // take entries that the start invalidated. Each tile is then read once.
  task automatic check_whole_tiles(input int field);
    int f = field & 255;
    int fetched = 0;
    foreach (whole_reads[t])
      if (int'(t >> 20) == f) begin
        fetched++;
        if (!whole_needed.exists(t))
          flag($sformatf("field %0d: tile %0d/%0d/%0d is in none of its windows", field,
                         int'(t >> 16) & 3, int'(t >> 8) & 255, int'(t) & 255));
      end
    $display("field %0d: whole tiles, %0d tiles in its windows, %0d read, %0d tile reads (%0d beats), %0d beats by the MB before",
             field, whole_distinct[f], fetched, whole_fetches[f], 8 * whole_fetches[f], 8 * whole_budget[f]);
    if (whole_rereads[f] > 0)
      flag($sformatf("field %0d: %s, before any tag could be replaced (%0d such reads)", field,
                     whole_reread_text[f], whole_rereads[f]));
    if (fetched != whole_distinct[f])
      flag($sformatf("field %0d: %0d of its %0d tiles were read", field, fetched, whole_distinct[f]));
    if (!field_shared[f] && whole_distinct[f] <= WHOLE_ENTRIES && whole_fetches[f] != whole_distinct[f])
      flag($sformatf("field %0d: %0d tile reads for %0d tiles, although no tag had to be replaced", field,
                     whole_fetches[f], whole_distinct[f]));
    if (tile_budget_check && whole_fetches[f] > whole_budget[f])
      flag($sformatf("field %0d: %0d beats read, over the budget of %0d for its vectors", field,
                     8 * whole_fetches[f], 8 * whole_budget[f]));
  endtask

  // Beat tiles fetch only the lines and beats of the windows, and each beat
  // once while neither half has had to replace a tag.
  task automatic check_beat_tiles(input int field);
    int f = field & 255;
    int fetched = 0;
    int outside = 0;
    foreach (beat_reads[b])
      if (int'(b >> 24) == f) begin
        fetched++;
        if (!beat_needed.exists(b)) begin
          if (outside == 0)
            flag($sformatf("field %0d: beat %0d of line %0d of kind %0d is in none of its windows", field,
                           int'(b) & 255, int'(b >> 8) & 4095, int'(b >> 20) & 3));
          outside++;
        end
      end
    $display("field %0d: beat tiles, %0d beats in its windows, %0d read, %0d beat reads, %0d by the MB before, %0d and %0d tiles in the halves",
             field, beat_distinct[f], fetched, beat_fetches[f], beat_budget[f], half_tiles[f][0], half_tiles[f][1]);
    if (outside > 1)
      flag($sformatf("field %0d: %0d beats read outside its windows", field, outside));
    if (beat_rereads[f] > 0)
      flag($sformatf("field %0d: %s, before any tag could be replaced (%0d such reads)", field,
                     beat_reread_text[f], beat_rereads[f]));
    if (fetched - outside != beat_distinct[f])
      flag($sformatf("field %0d: %0d of its %0d window beats were read", field, fetched - outside, beat_distinct[f]));
    if (tile_budget_check && beat_fetches[f] > beat_budget[f])
      flag($sformatf("field %0d: %0d beats read, over the budget of %0d for its vectors", field,
                     beat_fetches[f], beat_budget[f]));
  endtask

  // FIELD SEQUENCING

  int    field_count = 0;
  string hold_case = "";                      // case whose output is held off in long stretches

  task automatic queue_side(input int c);
    for (int n = 0; n < case_mbs[c]; n++)
      u_side.push(side_store[case_side[c] + n]);
  endtask

  string field_case [256];

  task automatic queue_expect(input int c, input bit compare, output int field);
    field = field_count++;
    field_case[field & 255] = case_name[c];
    u_memory.describe_field(field, case_register[c]);
    for (int b = 0; b < 64 * case_mbs[c]; b++)
      u_stream.push(compare && case_compare[c], field, case_width[c], b / 64, b % 64, expect_store[case_expect[c] + b]);
  endtask

  task automatic write_descriptor(input int c);
    u_csr.write(BACK_BASE, case_register[c][0]);
    u_csr.write(FWD_BASE,  case_register[c][1]);
    u_csr.write(CUR_BASE,  case_register[c][2]);
    u_csr.write(STRIDE,    case_register[c][3]);
    u_csr.write(FORMAT,    case_register[c][4]);
  endtask

  task automatic start_field(input int c);
    write_descriptor(c);
    u_csr.write(CTRL, 32'd1);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  // Polls a register until the masked value matches, and fails after tries reads.
  task automatic poll(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value,
                      input int tries, input string what);
    logic [31:0] data;
    for (int k = 0; k < tries; k++) begin
      u_csr.read(addr, data);
      if ((data & mask) == (value & mask))
        return;
    end
    flag($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data, value, mask));
  endtask

  // A field that misses its deadline ends the run, because every later step
  // would only wait for it again.
  int mb_cycles = 800;

  task automatic wait_beats(input int field, input int beats, input int c);
    longint deadline = cycle + 3000 + longint'(mb_cycles) * case_mbs[c];
    while (u_stream.beats_of(field) < beats) begin
      @(posedge clk);
      if (cycle > deadline) begin
        flag($sformatf("field %0d (%s) gave %0d of %0d beats before its deadline", field, case_name[c],
                       u_stream.beats_of(field), beats));
        finish_run();
      end
    end
  endtask

  task automatic wait_field(input int field, input int c);
    wait_beats(field, 64 * case_mbs[c], c);
  endtask

  // Runs the cases as consecutive fields. Each request after the first is
  // written while the field before it is still running.
  task automatic run_fields(input int cases [$]);
    int fields [$];
    int field;
    foreach (cases[k]) begin
      logic [63:0] beats [$];
      for (int n = 0; n < case_mbs[cases[k]]; n++)
        beats.push_back(side_store[case_side[cases[k]] + n]);
      queue_side(cases[k]);
      queue_expect(cases[k], 1, field);
      plan_tiles(field, case_register[cases[k]], beats);
      if (case_name[cases[k]] == hold_case)
        u_stream.hold_field = field;
      fields.push_back(field);
    end
    foreach (cases[k]) begin
      if (k > 0) begin
        // A read takes about 160 ns, so this allows about 400 cycles per MB of the field before.
        poll(CTRL, PENDING, 32'd0, 400 + 40 * case_mbs[cases[k - 1]], "request before the next field");
        if (u_stream.beats_of(fields[k - 1]) == 64 * case_mbs[cases[k - 1]])
          flag($sformatf("%s ended before the next field was requested", case_name[cases[k - 1]]));
      end
      start_field(cases[k]);
    end
    foreach (cases[k]) begin
      wait_field(fields[k], cases[k]);
      check_tiles(fields[k]);
    end
  endtask

  task automatic expect_idle(input logic [31:0] error_bits, input string what);
    poll(STATUS, PENDING | BUSY, 32'd0, 8, {what, ": PENDING and BUSY fall"});
    u_csr.expect_read(STATUS, ERROR_BITS, error_bits, {what, ": error bits"});
  endtask

  // RESET HELPERS
  // Resets are asserted and released a few ns away from the clock edges,
  // as an asynchronous source would.

  task automatic power_on();
    #1.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_clk(8);
    @(posedge reg_clk);
    #11.0;
    reg_rst_n = 1'b1;
    @(posedge clk);
    #3.0;
    rst_n = 1'b1;
    wait_reg(4);
  endtask

  // Releases rst_n just before a reg_clk edge, so the register access that
  // follows is presented in the first cycle after the reset.
  task automatic release_core_before_reg_edge();
    @(posedge reg_clk);
    #17.0;
    rst_n = 1'b1;
  endtask

  // TESTS

  // The run's figure pools the measured cycles and MBs of all its fields.
  task automatic test_throughput(input string cases_text, input string figure, input int latency);
    int     cases [$];
    longint cycles = 0;
    int     mbs = 0;
    real    value;
    pick_cases(cases_text, cases);
    if (cases.size() == 0)
      return;
    void'($value$plusargs("latency=%d", latency));
    u_memory.latency = latency;
    tile_budget_check = 1;
    run_fields(cases);
    expect_idle(32'd0, figure);
    for (int field = 0; field < field_count; field++) begin
      if (u_stream.measured_mbs_of(field) == 0)
        flag($sformatf("field %0d (%s): no MB after row 0 to measure", field, field_case[field & 255]));
      cycles += u_stream.measured_cycles_of(field);
      mbs += u_stream.measured_mbs_of(field);
    end
    if (mbs == 0)
      return;
    value = real'(cycles) / real'(mbs);
    $display("FIGURE %s %0.2f", figure, value);
    $display("%0.2f clk cycles per MB over %0d MBs after row 0 at %0d cycles of read latency", value, mbs, latency);
    check_rate_limits(latency);
  endtask

  // RATE LIMITS
  // The 128-cycle target leaves room for a loss of a cycle per MB, so the
  // workload cases also have regression limits, half a cycle over their
  // figures on the current RTL (121.77 top, 120.77 bottom, at any latency
  // from 60 to 135). A change that slows them must raise the limit with its
  // reason.
  real rate_limit [string] = '{"workload_top": 122.3, "workload_bottom": 121.3};

  // Cases held to the 128-cycle rate at any read latency up to 135 cycles.
  real rate_target [string] = '{"page_start_4096": 128.0};

  task automatic check_rate_limits(input int latency);
    for (int field = 0; field < field_count; field++) begin
      string name = field_case[field & 255];
      real   rate = u_stream.cycles_per_mb_of(field);
      if (rate < 0.0)
        continue;
      $display("field %0d (%s): %0.2f cycles per MB over %0d MBs after row 0", field, name, rate,
               u_stream.measured_mbs_of(field));
      if (rate_limit.exists(name) && rate > rate_limit[name])
        flag($sformatf("%s: %0.2f cycles per MB at %0d cycles of latency, over its regression limit of %0.2f",
                       name, rate, latency, rate_limit[name]));
      if (rate_target.exists(name) && rate > rate_target[name])
        flag($sformatf("%s: %0.2f cycles per MB at %0d cycles of latency, over the target of %0.2f",
                       name, rate, latency, rate_target[name]));
    end
  endtask

  // ONE MB AT A TIME
  // Each side beat is sent only after the MB before it has left the stream,
  // so every miss sees the locks of its own MB alone and each replaced entry
  // follows from the replacement pointers. The bursts of every MB must then
  // be those of the fetch count model's replay (bursts.hex), in any order.
  localparam int ALONE_WORDS = 4096;

  logic [47:0] alone_words [ALONE_WORDS];   // MB, kind, line, beat column, beats
  int          alone_field = -1;
  int          alone_mb = 0;
  int          alone_due [longint];         // bursts still expected from alone_mb
  int          alone_misses = 0;

  function automatic longint alone_key(input int kind, input int line, input int column, input int beats);
    return (longint'(kind) << 24) | (longint'(line) << 12) | (longint'(column) << 4) | longint'(beats);
  endfunction

  function automatic string alone_text(input longint key);
    return $sformatf("kind %0d, line %0d, beat column %0d, %0d beats", int'(key >> 24) & 255,
                     int'(key >> 12) & 4095, int'(key >> 4) & 255, int'(key) & 15);
  endfunction

  task automatic note_alone_burst(input logic [31:0] addr, input logic [7:0] len);
    int     kind;
    int     line;
    int     word;
    longint key;
    if (!locate(alone_field, addr, kind, line, word))
      return;
    key = alone_key(kind, line, word / 4, int'(len) + 1);
    if (alone_due.exists(key) && alone_due[key] > 0) begin
      alone_due[key]--;
    end else begin
      alone_misses++;
      if (alone_misses <= 4)
        flag($sformatf("field %0d MB %0d: burst of %s is not in the replay of one MB at a time", alone_field,
                       alone_mb, alone_text(key)));
    end
  endtask

  always @(posedge clk)
    if (rst_n && alone_field >= 0 && m_axi_arvalid && m_axi_arready)
      note_alone_burst(m_axi_araddr, m_axi_arlen);

  task automatic test_alone(input string cases_text);
    int cases [$];
    pick_cases(cases_text, cases);
    if (cases.size() == 0)
      return;
    foreach (cases[k]) begin
      int          c = cases[k];
      string       path = {case_dir, "/", case_name[c], "/bursts.hex"};
      int          count = count_lines(path);
      int          next = 0;
      int          field;
      logic [63:0] beats [$];
      if (count <= 0 || count > ALONE_WORDS) begin
        flag($sformatf("%s: %s is missing or holds %0d bursts", case_name[c], path, count));
        return;
      end
      $readmemh(path, alone_words, 0, count - 1);
      for (int n = 0; n < case_mbs[c]; n++)
        beats.push_back(side_store[case_side[c] + n]);
      queue_expect(c, 1, field);
      plan_tiles(field, case_register[c], beats);
      alone_misses = 0;
      start_field(c);

      for (int n = 0; n < case_mbs[c]; n++) begin
        alone_due.delete();
        while (next < count && int'(alone_words[next][47:32]) == n) begin
          longint key = alone_key(int'(alone_words[next][31:24]), int'(alone_words[next][23:12]),
                                  int'(alone_words[next][11:4]), int'(alone_words[next][3:0]));
          alone_due[key] = alone_due.exists(key) ? alone_due[key] + 1 : 1;
          next++;
        end
        alone_mb = n;
        alone_field = field;
        u_side.push(beats[n]);
        wait_beats(field, 64 * (n + 1), c);
        foreach (alone_due[key])
          if (alone_due[key] > 0) begin
            alone_misses++;
            if (alone_misses <= 4)
              flag($sformatf("field %0d MB %0d: burst of %s in the replay of one MB at a time was not issued",
                             field, n, alone_text(key)));
          end
      end
      alone_field = -1;
      if (next != count)
        flag($sformatf("%s: %0d bursts of %s name no MB of the field", case_name[c], count - next, path));
      if (alone_misses > 4)
        flag($sformatf("field %0d: %0d bursts differ from the replay of one MB at a time", field, alone_misses));
      $display("field %0d (%s): %0d bursts against the replay of one MB at a time, %0d differ", field,
               case_name[c], count, alone_misses);
      check_tiles(field);
    end
    expect_idle(32'd0, "end of run");
  endtask

  task automatic test_fields(input string cases_text);
    int cases [$];
    pick_cases(cases_text, cases);
    if (cases.size() == 0)
      return;
    run_fields(cases);
    expect_idle(32'd0, "end of run");
  endtask

  task automatic test_core_reset(input string cases_text);
    int          cases [$];
    int          first;
    int          second;
    int          field;
    int          next;
    int          quarter;
    logic [31:0] data;
    bit          started;
    string       outcome;

    pick_cases(cases_text, cases);
    if (cases.size() < 2) begin
      flag("core_reset needs two cases");
      return;
    end
    first = cases[0];
    second = cases[1];

    // reset in mid-traffic
    queue_side(first);
    queue_expect(first, 1, field);
    start_field(first);
    quarter = 16 * case_mbs[first];
    wait_beats(field, quarter, first);
    while (u_memory.outstanding() == 0 && u_stream.beats_of(field) < 64 * case_mbs[first])
      @(posedge clk);
    if (u_stream.beats_of(field) >= 64 * case_mbs[first] - 64) begin
      flag("core_reset: the field ended before the reset point");
      return;
    end
    $display("core reset at beat %0d of field %0d with %0d bursts outstanding", u_stream.beats_of(field), field,
             u_memory.outstanding());
    #3.1;
    rst_n = 1'b0;
    u_stream.abandon(field);

    // The interrupted field's remaining side beats are driven after the
    // reset. When the block has already taken them all, two unmarked beats of
    // that field are sent again so that the discard is still exercised.
    if (u_side.remaining() < 2)
      for (int n = 1; n <= 2 && n < case_mbs[first]; n++)
        u_side.push(side_store[case_side[first] + n] & ~(64'd1 << 63));
    queue_side(second);
    queue_expect(second, 1, next);

    wait_reg(6);
    u_csr.expect_read(STATUS, PENDING | BUSY, 32'd0, "STATUS in core reset");
    release_core_before_reg_edge();
    start_field(second);
    wait_field(next, second);

    // reset while the request crosses
    for (int delay = 0; delay < 2; delay++) begin
      int crossing;
      start_field(second);
      wait_reg(delay);
      #5.3;
      rst_n = 1'b0;
      wait_clk(6);
      #2.9;
      rst_n = 1'b1;
      queue_side(second);
      queue_expect(second, 1, crossing);
      wait_reg(30);
      u_csr.read(STATUS, data);
      started = (data & (PENDING | BUSY)) != 0 || u_stream.beats_of(crossing) > 0;
      outcome = started ? "was taken after the reset" : "was dropped and is written again";
      $display("core reset %0d reg_clk cycles after START: the request %s", delay, outcome);
      if (!started)
        u_csr.write(CTRL, 32'd1);
      wait_field(crossing, second);
    end
    poll(STATUS, PENDING | BUSY, 32'd0, 8, "after core resets");
    u_csr.expect_read(STATUS, UNEXPECTED_BEAT | READ_ERROR, 32'd0, "after core resets");
  endtask

  // Core resets while the sink holds tready low, so that the beat FIFO is
  // full and the interpolator is stopped in mid-MB or in period 8 of a
  // bottom field, and while tready toggles. The sink is ready again from the
  // reset on, so the first cycle after the reset offers a transfer. The field
  // after each reset must come out whole, with no beat of the one cut off.
  task automatic test_stall_reset(input string cases_text);
    int    cases [$];
    int    field;
    int    next;
    string patterns [3] = '{"0", "10", "0"};
    int    offsets [3] = '{0, 0, 58};       // the last, in period 8 of a bottom-field MB

    pick_cases(cases_text, cases);
    if (cases.size() < 2) begin
      flag("stall_reset needs two cases");
      return;
    end

    foreach (patterns[k]) begin
      queue_side(cases[0]);
      queue_expect(cases[0], 1, field);
      start_field(cases[0]);
      wait_beats(field, 16 * case_mbs[cases[0]] + offsets[k], cases[0]);
      u_stream.ready_pattern = patterns[k];
      wait_clk(200);
      if (u_stream.beats_of(field) >= 64 * case_mbs[cases[0]] - 64) begin
        flag("stall_reset: the field ended before the reset point");
        return;
      end
      $display("core reset at beat %0d of field %0d with tready pattern %s", u_stream.beats_of(field), field,
               patterns[k]);
      #3.1;
      rst_n = 1'b0;
      u_stream.abandon(field);
      u_stream.ready_pattern = "";

      queue_side(cases[1]);
      queue_expect(cases[1], 1, next);
      wait_reg(6);
      release_core_before_reg_edge();
      start_field(cases[1]);
      wait_field(next, cases[1]);
      poll(STATUS, PENDING | BUSY, 32'd0, 8, "after a core reset with the output held");
    end
    u_csr.expect_read(STATUS, UNEXPECTED_BEAT | READ_ERROR, 32'd0, "after core resets with the output held");
  endtask

  // Repeats high and low runs of tready: single low cycles, two and three in
  // a row, toggling, and a hold long enough to fill the beat FIFO.
  function automatic string ready_sweep();
    string text = "";
    for (int high = 1; high <= 6; high++)
      for (int low = 1; low <= 3; low++)
        repeat (8) begin
          repeat (high) text = {text, "1"};
          repeat (low) text = {text, "0"};
        end
    repeat (300) text = {text, "0"};
    repeat (100) text = {text, "1"};
    return text;
  endfunction

  // Nothing may start after power-on or after a core reset that leaves no
  // request pending, also while side beats wait and across a register reset.
  task automatic test_idle(input string cases_text);
    int cases [$];
    int c;
    int field;

    pick_cases(cases_text, cases);
    if (cases.size() == 0)
      return;
    c = cases[0];

    // after power-on
    queue_side(c);
    wait_clk(1500);
    if (u_side.remaining() != 0)
      flag($sformatf("%0d side beats offered before START were not taken", u_side.remaining()));
    expect_idle(32'd0, "after power-on");

    // core reset and register reset with nothing pending
    #3.1;
    rst_n = 1'b0;
    wait_clk(5);
    #2.9;
    rst_n = 1'b1;
    wait_clk(1500);
    @(posedge reg_clk);
    #13.0;
    reg_rst_n = 1'b0;
    wait_reg(3);
    #17.0;
    reg_rst_n = 1'b1;
    wait_clk(1500);
    expect_idle(32'd0, "after idle resets");

    // a field, then a core reset once it has ended
    queue_side(c);
    queue_expect(c, 1, field);
    start_field(c);
    wait_field(field, c);
    expect_idle(32'd0, "after the first field");
    #3.1;
    rst_n = 1'b0;
    field_requested = 0;
    wait_clk(5);
    #2.9;
    rst_n = 1'b1;
    queue_side(c);
    wait_clk(1500);
    expect_idle(32'd0, "after a core reset that followed a field");

    queue_expect(c, 1, field);
    start_field(c);
    wait_field(field, c);
    expect_idle(32'd0, "after the second field");
  endtask

  bit held_read_done = 0;

  task automatic test_reg_reset(input string cases_text);
    int          cases [$];
    int          first;
    int          second;
    int          field;
    logic [31:0] data;
    bit          started;
    string       outcome;

    pick_cases(cases_text, cases);
    if (cases.size() < 2) begin
      flag("reg_reset needs two cases");
      return;
    end
    first = cases[0];
    second = cases[1];

    // reset in mid-traffic, with a request that waits through it
    queue_side(first);
    queue_expect(first, 1, field);
    start_field(first);
    wait_beats(field, 16 * case_mbs[first], first);
    @(posedge reg_clk);
    #13.0;
    reg_rst_n = 1'b0;
    held_read_done = 0;
    fork
      begin
        u_csr.expect_read(ID, 32'hFFFF_FFFF, ID_VALUE, "ID read held over a register reset");
        held_read_done = 1;
      end
    join_none
    wait_reg(5);
    #24.0;
    reg_rst_n = 1'b1;
    wait (held_read_done);
    u_csr.expect_read(CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after register reset");
    u_csr.expect_read(STATUS, PENDING | ERROR_BITS, 32'd0, "STATUS after register reset");
    for (int k = 0; k < 5; k++)
      u_csr.expect_read(8'(4 + 4 * k), 32'hFFFF_FFFF, case_register[first][k], "descriptor kept over register reset");
    wait_field(field, first);

    // reset while the request crosses
    for (int delay = 0; delay < 2; delay++) begin
      int crossing;
      queue_side(second);
      queue_expect(second, 1, crossing);
      start_field(second);
      wait_reg(delay);
      #13.0;
      reg_rst_n = 1'b0;
      wait_reg(4);
      #17.0;
      reg_rst_n = 1'b1;
      u_csr.expect_read(ID, 32'hFFFF_FFFF, ID_VALUE, "first access after register reset");
      wait_reg(30);
      u_csr.read(STATUS, data);
      started = (data & BUSY) != 0 || u_stream.beats_of(crossing) > 0;
      outcome = started ? "started" : "did not start and is requested again";
      $display("register reset %0d reg_clk cycles after START: the field %s", delay, outcome);
      if (!started)
        u_csr.write(CTRL, 32'd1);
      wait_field(crossing, second);
    end
    expect_idle(32'd0, "after register resets");
  endtask

  task automatic test_axi_errors(input string cases_text);
    int cases [$];
    int faulty;
    int clean;
    int field;
    int deadline;

    pick_cases(cases_text, cases);
    if (cases.size() < 2) begin
      flag("axi_errors needs two cases");
      return;
    end
    faulty = cases[0];
    clean = cases[1];

    // error response
    u_memory.error_beat = int'(u_memory.beats_given) + 1;
    queue_side(faulty);
    queue_expect(faulty, 0, field);
    start_field(faulty);
    wait_field(field, faulty);
    if (u_memory.error_beats_sent != 1)
      flag("the error response was never sent");
    expect_idle(READ_ERROR, "after an error response");
    u_memory.error_beat = -1;

    // misplaced RLAST
    u_memory.rlast_burst = int'(u_memory.bursts_taken) + 1;
    queue_side(faulty);
    queue_expect(faulty, 0, field);
    start_field(faulty);
    wait_field(field, faulty);
    if (u_memory.rlast_bursts_moved != 1)
      flag("the misplaced RLAST was never sent");
    poll(STATUS, PENDING | BUSY, 32'd0, 8, "after a misplaced RLAST");
    u_csr.expect_read(STATUS, READ_ERROR | SIDE_SKIPPED, READ_ERROR, "after a misplaced RLAST");
    u_memory.rlast_burst = -1;

    // beat with no burst outstanding
    u_memory.send_unexpected();
    deadline = 2000;
    while (u_memory.unexpected_given == 0 && deadline > 0) begin
      @(posedge clk);
      deadline--;
    end
    if (u_memory.unexpected_given == 0)
      flag("the unexpected R beat was never taken");
    poll(STATUS, UNEXPECTED_BEAT, UNEXPECTED_BEAT, 8, "after an unexpected R beat");
    u_csr.expect_read(STATUS, ERROR_BITS, UNEXPECTED_BEAT | READ_ERROR, "after an unexpected R beat");

    // clean field clears the bits
    queue_side(clean);
    queue_expect(clean, 1, field);
    start_field(clean);
    wait_field(field, clean);
    expect_idle(32'd0, "after a clean field");
  endtask

  // A beat taken at the edge of an AR handshake belongs to no burst (AXI4
  // A3.3.1), so it must be flagged when it arrives and the burst taken at
  // that edge must still get its own beats.
  task automatic test_stray_beat(input string cases_text);
    int cases [$];
    int faulty;
    int clean;
    int field;
    int beats;
    int deadline;
    int taken_at;
    int seen_at;
    logic [31:0] data;

    pick_cases(cases_text, cases);
    if (cases.size() < 2) begin
      flag("stray_beat needs two cases");
      return;
    end
    faulty = cases[0];
    clean = cases[1];
    beats = 64 * case_mbs[faulty];

    // stray beat in mid-field
    queue_side(faulty);
    queue_expect(faulty, 1, field);
    start_field(faulty);
    wait_beats(field, beats / 4, faulty);
    u_memory.send_stray();
    deadline = 2000;
    while (u_memory.stray_given == 0 && deadline > 0) begin
      @(posedge clk);
      deadline--;
    end
    taken_at = u_stream.beats_of(field);
    if (u_memory.stray_given != 1) begin
      flag("the stray R beat was never taken");
      return;
    end
    if (u_memory.stray_at_handshake != 1)
      flag("the stray R beat was not taken at the edge of an AR handshake");
    if (u_memory.stray_drained == 0)
      flag("no burst was outstanding when ARREADY was held low, so the stray beat met an idle port");
    $display("stray beat at output beat %0d of %0d of field %0d, after ARREADY was held low for %0d cycles while %0d bursts completed",
             taken_at, beats, field, u_memory.stray_hold_cycles, u_memory.stray_drained);
    $display("stray beats taken: %0d, at the edge of an AR handshake: %0d", u_memory.stray_given,
             u_memory.stray_at_handshake);

    // The flag must follow the stray beat, not the field's last beat.
    seen_at = -1;
    for (int k = 0; k < 4 && seen_at < 0; k++) begin
      u_csr.read(STATUS, data);
      if ((data & UNEXPECTED_BEAT) != 0)
        seen_at = u_stream.beats_of(field);
    end
    if (seen_at < 0)
      flag($sformatf("UNEXPECTED_BEAT not set within four STATUS reads of the stray beat (STATUS 0x%08h)", data));
    else if (seen_at >= beats)
      flag("the field ended before UNEXPECTED_BEAT was read back");
    else
      $display("UNEXPECTED_BEAT read back at output beat %0d of %0d", seen_at, beats);
    wait_field(field, faulty);
    expect_idle(UNEXPECTED_BEAT, "after a stray R beat");

    // clean field clears the bits
    queue_side(clean);
    queue_expect(clean, 1, field);
    start_field(clean);
    wait_field(field, clean);
    expect_idle(32'd0, "after a clean field");
    if (u_memory.stray_given != 1 || u_memory.unexpected_given != 0)
      flag($sformatf("%0d stray and %0d unexpected R beats in the run, expected 1 and 0",
                     u_memory.stray_given, u_memory.unexpected_given));
  endtask

  task automatic test_registers(input string cases_text);
    int          cases [$];
    int          long_case;
    int          short_case;
    int          field;
    int          pending_field;
    logic [31:0] data;
    logic [31:0] masks [5];
    logic [31:0] patterns [4];

    masks    = '{32'hFFFF_FFE0, 32'hFFFF_FFE0, 32'hFFFF_FFE0, 32'h0000_FFE0, 32'h0001_7F7F};
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};

    // reset values
    u_csr.expect_read(CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL reset value");
    u_csr.expect_read(STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS reset value");
    u_csr.expect_read(ID, 32'hFFFF_FFFF, ID_VALUE, "ID");

    // descriptor masks, with address bits 1:0 ignored
    foreach (patterns[p])
      for (int k = 0; k < 5; k++) begin
        u_csr.write(8'(4 + 4 * k + p), patterns[p]);
        u_csr.expect_read(8'(4 + 4 * k + 3 - p), 32'hFFFF_FFFF, patterns[p] & masks[k], "descriptor read mask");
      end

    // read-only and unlisted addresses
    for (int k = 0; k < 5; k++)
      u_csr.write(8'(4 + 4 * k), 32'h1357_9BDF + 32'(k));
    u_csr.write(STATUS, 32'hFFFF_FFFF);
    u_csr.write(ID, 32'h0000_0000);
    for (int address = 'h20; address < 'h100; address += 4)
      u_csr.write(8'(address), 32'hFFFF_FFFF);
    u_csr.write(CTRL, 32'hFFFF_FFFE);
    for (int k = 0; k < 5; k++)
      u_csr.expect_read(8'(4 + 4 * k), 32'hFFFF_FFFF, (32'h1357_9BDF + 32'(k)) & masks[k], "descriptor after other writes");
    for (int address = 'h20; address < 'h100; address += 4)
      u_csr.expect_read(8'(address), 32'hFFFF_FFFF, 32'd0, "unlisted address");
    u_csr.expect_read(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    u_csr.expect_read(STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS after writes");
    u_csr.expect_read(CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after writes");

    pick_cases(cases_text, cases);
    if (cases.size() < 2) begin
      flag("registers needs two cases");
      return;
    end
    long_case = cases[0];
    short_case = cases[1];

    // writes while PENDING
    queue_side(long_case);
    queue_expect(long_case, 1, field);
    start_field(long_case);
    poll(STATUS, BUSY, BUSY, 8, "BUSY during a field");
    poll(CTRL, PENDING, 32'd0, 8, "PENDING after the core took the request");
    queue_side(short_case);
    queue_expect(short_case, 1, pending_field);
    start_field(short_case);
    for (int k = 0; k < 5; k++)
      u_csr.write(8'(4 + 4 * k), ~case_register[short_case][k]);
    u_csr.write(CTRL, 32'd1);
    u_csr.expect_read(CTRL, 32'hFFFF_FFFF, PENDING, "CTRL while a request waits");
    u_csr.expect_read(STATUS, PENDING | BUSY, PENDING | BUSY, "STATUS while a request waits");
    for (int k = 0; k < 5; k++)
      u_csr.expect_read(8'(4 + 4 * k), 32'hFFFF_FFFF, case_register[short_case][k], "descriptor write while PENDING");
    if (u_stream.beats_of(field) >= 64 * case_mbs[long_case])
      flag($sformatf("%s ended before the PENDING checks were done, so they prove nothing", case_name[long_case]));
    wait_field(field, long_case);
    wait_field(pending_field, short_case);
    expect_idle(32'd0, "after two fields");

    // unmarked beats at a field start
    queue_expect(short_case, 1, field);
    start_field(short_case);
    poll(STATUS, BUSY, BUSY, 8, "BUSY before the side beats");
    for (int n = 1; n <= 3; n++)
      u_side.push(side_store[case_side[short_case] + (n % case_mbs[short_case])] & ~(64'd1 << 63));
    queue_side(short_case);
    wait_field(field, short_case);
    expect_idle(SIDE_SKIPPED, "after unmarked side beats");

    queue_side(short_case);
    queue_expect(short_case, 1, field);
    start_field(short_case);
    wait_field(field, short_case);
    expect_idle(32'd0, "after a clean field");
  endtask

  // Turns a comma-separated list of case names into loaded cases.
  task automatic pick_cases(input string text, output int cases [$]);
    string name = "";
    int    index;
    void'($value$plusargs("cases=%s", text));
    cases.delete();
    for (int k = 0; k <= text.len(); k++) begin
      if (k == text.len() || text[k] == ",") begin
        if (name.len() > 0) begin
          load_case(name, index);
          if (index < 0)
            begin
              cases.delete();
              return;
            end
          cases.push_back(index);
        end
        name = "";
      end else begin
        name = {name, string'(text[k])};
      end
    end
  endtask

  // MAIN

  initial begin
    int seed = 1;
    int latency = 100;
    int stall = 30;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    void'($value$plusargs("latency=%d", latency));
    u_memory.latency = latency;
    if (!$value$plusargs("test=%s", test))
      test = "";
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);

    power_on();

    case (test)
      "workload":
        test_throughput("workload_top,workload_bottom", "cycles_per_mb", 100);
      "latency":
        test_throughput("workload_top", "cycles_per_mb_at_latency", 135);
      "scattered":
        test_throughput("scattered", latency == 100 ? "cycles_per_mb_scattered" : "cycles_per_mb_scattered_at_latency", 100);
      "bottom_rows":
        test_throughput("bottom_rows_top,bottom_rows_bottom", "cycles_per_mb_bottom_rows", 100);
      "pages_4096":
        test_throughput("pages_4096", "cycles_per_mb_stride_4096", 100);
      "page_start":
        test_throughput("page_start_4096", $sformatf("cycles_per_mb_page_start_at_%0d", latency), 100);
      "narrow":
        test_fields("single_column,double_column");
      "idle":
        test_idle("pair");
      "stalls": begin
        void'($value$plusargs("stall=%d", stall));
        u_memory.ar_stall_pct = stall;
        u_memory.r_gap_pct    = stall;
        u_side.gap_pct        = stall;
        u_stream.stall_pct    = stall;
        u_csr.idle_pct        = stall;
        mb_cycles             = 2000;
        test_fields("random_top,workload_bottom");
      end
      // The output of the pressure case is held off for three quarters of
      // the time, so that MBs pile up and lookups meet fully locked tags.
      "random": begin
        hold_case             = "pressure";
        u_stream.hold_period  = 2000;
        u_stream.hold_length  = 1500;
        mb_cycles             = 1500;
        test_fields("fill_wait,random_top,random_bottom,pressure,tag_capacity");
      end
      // One case for each state of the beat-wide tile cache, each reached by
      // the fetch count model: windows of hits on lines in flight, partial
      // hits, a full tag half, and runs cut at 4 KB with a 4096-byte stride.
      // The tag-replacing cases, one MB in the block at a time.
      "alone":
        test_alone("tag_capacity,half_wait,pressure");
      "tile_states":
        test_fields("hit_in_flight,partial_hit,half_wait,page_cut_4096");
      "edges":
        test_fields("edges,tiny,pair");
      "parity":
        test_fields("edges,random_bottom,pair");
      "pages":
        test_fields("pages");
      "core_reset":
        test_core_reset("random_bottom,tiny");
      "stall_reset":
        test_stall_reset("random_bottom,random_top");
      "ready_patterns": begin
        u_stream.ready_pattern = ready_sweep();
        mb_cycles              = 2000;
        test_fields("random_top,workload_bottom,edges");
      end
      "reg_reset":
        test_reg_reset("random_top,tiny");
      "axi_errors":
        test_axi_errors("tiny,pair");
      "stray_beat":
        test_stray_beat("random_top,pair");
      "registers":
        test_registers("random_top,tiny");
      default:
        flag($sformatf("unknown test '%s'", test));
    endcase

    wait_clk(20);
    if (u_stream.remaining() != 0)
      flag($sformatf("%0d expected beats never arrived", u_stream.remaining()));
    finish_run();
  end

endmodule
