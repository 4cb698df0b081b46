// Output stream sink that compares every beat with the expected frame MBs.
`timescale 1ns/1ps

module stream_checker (
  input  logic        clk,
  input  logic        quiet,             // core reset window
  input  logic        checking,
  input  longint      cycle,

  input  logic        tvalid,
  output logic        tready,
  input  logic [63:0] tdata,
  input  logic        tlast,
  input  logic        tuser,

  output int          errors
);

  typedef struct packed {
    logic        compare;
    logic [7:0]  field;
    logic [7:0]  width;
    logic [15:0] mb;
    logic [5:0]  beat;
    logic [63:0] data;
  } expect_t;

  int      stall_pct = 0;
  int      hold_period = 0;              // tready low for hold_length cycles of every period
  int      hold_length = 0;
  int      hold_field = -1;              // the only field held, or -1 for all
  string   ready_pattern = "";           // tready by cycle, repeated, in place of the random stalls
  expect_t expected[$];
  longint  received = 0;
  int      mismatches = 0;

  // THROUGHPUT
  bit      measuring = 0;
  longint  interval_sum = 0;
  longint  interval_count = 0;
  longint  last_tlast_cycle = -1;
  int      last_tlast_field = -1;
  int      last_tlast_mb = -1;
  longint  field_interval_sum [256];
  int      field_interval_count [256];

  // FIELD PROGRESS
  int      field_beats [256];

  // HELD BEAT
  bit          held = 0;
  logic [63:0] held_data;
  logic        held_last;
  logic        held_user;

  initial begin
    errors = 0;
    tready = 1'b0;
    foreach (field_beats[f]) begin
      field_beats[f] = 0;
      field_interval_sum[f] = 0;
      field_interval_count[f] = 0;
    end
  end

  task automatic flag(input string text);
    errors++;
    if (errors <= 12)
      $display("[%0t] stream: %s", $realtime, text);
  endtask

  task automatic push(input logic compare, input int field, input int width, input int mb, input int beat,
                      input logic [63:0] data);
    expect_t entry;
    entry.compare = compare;
    entry.field   = 8'(field);
    entry.width   = 8'(width);
    entry.mb      = 16'(mb);
    entry.beat    = 6'(beat);
    entry.data    = data;
    expected.push_back(entry);
  endtask

  function automatic int remaining();
    return expected.size();
  endfunction

  // The field whose output is due next, which is the one being fetched.
  function automatic int current_field();
    return expected.size() > 0 ? int'(expected[0].field) : -1;
  endfunction

  function automatic int beats_of(input int field);
    return field_beats[field & 255];
  endfunction

  // Drops what is left of one field after a core reset cut it off.
  task automatic abandon(input int field);
    expect_t kept[$];
    foreach (expected[k])
      if (int'(expected[k].field) != field)
        kept.push_back(expected[k]);
    expected = kept;
  endtask

  function automatic real cycles_per_mb();
    return interval_count > 0 ? real'(interval_sum) / real'(interval_count) : -1.0;
  endfunction

  function automatic real cycles_per_mb_of(input int field);
    int f = field & 255;
    return field_interval_count[f] > 0 ? real'(field_interval_sum[f]) / real'(field_interval_count[f]) : -1.0;
  endfunction

  function automatic int intervals_of(input int field);
    return field_interval_count[field & 255];
  endfunction

  function automatic bit holding();
    if (hold_period == 0 || cycle % hold_period >= hold_length)
      return 0;
    return hold_field < 0 || (expected.size() > 0 && int'(expected[0].field) == hold_field);
  endfunction

  // BEAT CHECKS

  task automatic take_beat();
    expect_t entry;
    received++;
    if (expected.size() == 0) begin
      flag($sformatf("beat 0x%016h with nothing expected", tdata));
      return;
    end
    entry = expected.pop_front();
    field_beats[int'(entry.field)]++;
    if (tlast != (entry.beat == 6'd63))
      flag($sformatf("field %0d MB %0d beat %0d: tlast %0b", entry.field, entry.mb, entry.beat, tlast));
    if (tuser != (entry.mb == 16'd0 && entry.beat == 6'd0))
      flag($sformatf("field %0d MB %0d beat %0d: tuser %0b", entry.field, entry.mb, entry.beat, tuser));
    if (entry.compare && tdata !== entry.data) begin
      mismatches++;
      flag($sformatf("field %0d MB %0d beat %0d: tdata 0x%016h, expected 0x%016h",
                     entry.field, entry.mb, entry.beat, tdata, entry.data));
    end

    if (entry.beat == 6'd63) begin
      int column = int'(entry.mb) % int'(entry.width);
      if (measuring && column >= 4 && last_tlast_field == int'(entry.field) && last_tlast_mb == int'(entry.mb) - 1) begin
        interval_sum += cycle - last_tlast_cycle;
        interval_count++;
        field_interval_sum[int'(entry.field)] += cycle - last_tlast_cycle;
        field_interval_count[int'(entry.field)]++;
      end
      last_tlast_cycle = cycle;
      last_tlast_field = int'(entry.field);
      last_tlast_mb    = int'(entry.mb);
    end
  endtask

  always @(posedge clk) begin
    if (checking && quiet) begin
      if (tvalid)
        flag("tvalid high in reset");
      held <= 0;
    end else if (checking) begin
      if (held && (!tvalid || tdata != held_data || tlast != held_last || tuser != held_user))
        flag("stream beat changed or dropped before tready");
      if (tvalid && tready)
        take_beat();
      held      <= tvalid && !tready;
      held_data <= tdata;
      held_last <= tlast;
      held_user <= tuser;
    end
    if (ready_pattern.len() > 0)
      tready <= ready_pattern[int'(cycle % longint'(ready_pattern.len()))] == "1";
    else
      tready <= ($urandom_range(99) >= stall_pct) && !holding();
  end

endmodule
