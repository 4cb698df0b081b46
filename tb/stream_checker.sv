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
  longint  row_end_cycle [256];          // last beat of MB row 0
  longint  field_end_cycle [256];        // last beat so far
  int      field_last_mb [256];
  int      field_width [256];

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
      row_end_cycle[f] = -1;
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

  // The rate of a field is taken from the last beat of MB row 0 to the last
  // beat of the field, over the MBs after row 0, so the fill at the field
  // start is left out and every later row start is counted.
  function automatic int measured_mbs_of(input int field);
    int f = field & 255;
    return row_end_cycle[f] < 0 ? 0 : field_last_mb[f] - (field_width[f] - 1);
  endfunction

  function automatic longint measured_cycles_of(input int field);
    int f = field & 255;
    return row_end_cycle[f] < 0 ? 0 : field_end_cycle[f] - row_end_cycle[f];
  endfunction

  function automatic real cycles_per_mb_of(input int field);
    int mbs = measured_mbs_of(field);
    return mbs > 0 ? real'(measured_cycles_of(field)) / real'(mbs) : -1.0;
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

    // field timing
    if (entry.mb == 16'd0 && entry.beat == 6'd0)
      row_end_cycle[int'(entry.field)] = -1;
    if (entry.beat == 6'd63) begin
      int f = int'(entry.field);
      if (int'(entry.mb) == int'(entry.width) - 1)
        row_end_cycle[f] = cycle;
      field_end_cycle[f] = cycle;
      field_last_mb[f]   = int'(entry.mb);
      field_width[f]     = int'(entry.width);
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
