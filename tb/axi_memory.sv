// AXI4 read slave that serves the case images and checks every burst.
`timescale 1ns/1ps

module axi_memory #(
  parameter int STORE_WORDS = 1 << 20,
  parameter int SLOTS       = 8,
  parameter int REGIONS     = 24,
  parameter int MAX_BURSTS  = 72,
  parameter int MAX_BEATS   = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         quiet,            // core reset window
  input  logic         checking,
  input  longint       cycle,
  input  int           field_now,        // field whose output is due next, or -1

  input  logic         arvalid,
  output logic         arready,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  output int           errors
);

  // SETTINGS
  int latency       = 100;
  int ar_stall_pct  = 0;
  int r_gap_pct     = 0;
  int error_beat    = -1;               // beat number that gets SLVERR
  int rlast_burst   = -1;               // from this burst on, the first of two or more beats
                                        // has its RLAST moved to beat 0
  int rlast_target  = -1;

  // IMAGE STORE
  logic [127:0] store [STORE_WORDS];
  int          used_words = 0;
  int          slot_count = 0;
  logic [31:0] slot_base  [SLOTS];
  int          slot_words [SLOTS];
  int          slot_first [SLOTS];

  // FIELD REGIONS
  int          region_count = 0;
  logic [31:0] region_base   [REGIONS];
  int          region_stride [REGIONS];
  int          region_bytes  [REGIONS];  // bytes per line
  int          region_lines  [REGIONS];

  // FIELD DESCRIPTORS
  bit          field_known  [256];
  logic [31:0] field_base   [256][3];
  int          field_stride [256];
  int          field_bytes  [256];
  int          field_lines  [256];

  // BURST QUEUE
  typedef struct packed {
    logic [31:0] addr;
    logic [7:0]  len;
    logic [63:0] due;
    logic [31:0] number;
  } burst_t;

  burst_t bursts[$];
  int     beat_index;
  bit     unexpected_wanted = 0;
  bit     unexpected_live   = 0;
  bit     stray_wanted      = 0;
  bit     stray_live        = 0;

  // STATISTICS
  int     outstanding_peak  = 0;
  longint bursts_taken      = 0;
  longint beats_given       = 0;
  int     unexpected_given  = 0;
  int     stray_given       = 0;
  int     stray_at_handshake = 0;        // stray beats taken at the edge of an AR handshake
  int     stray_hold_cycles = 0;         // cycles of ARREADY held low before the stray beat
  int     stray_drained     = -1;        // bursts outstanding when the hold began
  int     bursts_dropped    = 0;
  int     error_beats_sent  = 0;
  int     rlast_bursts_moved = 0;
  longint bursts_of_beats [1:MAX_BEATS];
  longint bursts_in_field   = 0;         // judged against the field in progress
  longint bursts_in_regions = 0;         // judged against every loaded field

  // PENDING AR FOR STABILITY
  bit          ar_waiting = 0;
  logic [31:0] ar_held_addr;
  logic [7:0]  ar_held_len;

  initial begin
    errors = 0;
    foreach (bursts_of_beats[b])
      bursts_of_beats[b] = 0;
    foreach (field_known[f])
      field_known[f] = 0;
  end

  task automatic flag(input string text);
    errors++;
    if (errors <= 12)
      $display("[%0t] memory: %s", $realtime, text);
  endtask

  // IMAGE LOADING

  function automatic bit overlaps(input logic [31:0] base, input int words);
    longint first = base;
    longint last  = longint'(base) + 16 * longint'(words);
    for (int s = 0; s < slot_count; s++) begin
      longint other_first = slot_base[s];
      longint other_last  = longint'(slot_base[s]) + 16 * longint'(slot_words[s]);
      if (first < other_last && other_first < last)
        return 1;
    end
    return 0;
  endfunction

  // Loads one image and returns the offset added to its addresses. The offset
  // is a multiple of 1 MB, so page and tile alignment are unchanged.
  task automatic load_image(input string path, input logic [31:0] base, input int words,
                            output logic [31:0] offset, output bit ok);
    longint shift = 0;
    ok = 0;
    offset = 0;
    if (slot_count == SLOTS || used_words + words > STORE_WORDS) begin
      flag($sformatf("no room for %s (%0d words)", path, words));
      return;
    end
    while (overlaps(base + 32'(shift), words)) begin
      shift += 64'h10_0000;
      if (longint'(base) + shift + 16 * longint'(words) > 64'hFFFF_FFFF) begin
        flag($sformatf("no free address range for %s", path));
        return;
      end
    end
    $readmemh(path, store, used_words, used_words + words - 1);
    slot_base[slot_count]  = base + 32'(shift);
    slot_words[slot_count] = words;
    slot_first[slot_count] = used_words;
    slot_count++;
    used_words += words;
    offset = 32'(shift);
    ok = 1;
  endtask

  task automatic add_region(input logic [31:0] base, input int stride, input int width_mbs, input int height_mbs);
    if (region_count == REGIONS)
      return;
    region_base[region_count]   = base;
    region_stride[region_count] = stride;
    region_bytes[region_count]  = 32 * width_mbs;
    region_lines[region_count]  = 8 * height_mbs;
    region_count++;
  endtask

  // Records the descriptor of a field, in the relocated addresses that the
  // host writes.
  task automatic describe_field(input int field, input logic [31:0] registers [5]);
    int f = field & 255;
    field_known[f]  = 1;
    for (int k = 0; k < 3; k++)
      field_base[f][k] = registers[k];
    field_stride[f] = int'(registers[3]);
    field_bytes[f]  = 32 * int'(registers[4][6:0]);
    field_lines[f]  = 8 * int'(registers[4][14:8]);
  endtask

  function automatic int find_word(input logic [31:0] addr);
    for (int s = 0; s < slot_count; s++)
      if (addr >= slot_base[s] && longint'(addr) < longint'(slot_base[s]) + 16 * longint'(slot_words[s]))
        return slot_first[s] + int'((addr - slot_base[s]) >> 4);
    return -1;
  endfunction

  function automatic bit in_region(input logic [31:0] addr, input int bytes);
    for (int r = 0; r < region_count; r++) begin
      longint offset = longint'(addr) - longint'(region_base[r]);
      if (offset >= 0 && region_stride[r] > 0) begin
        longint line   = offset / region_stride[r];
        longint column = offset % region_stride[r];
        if (line < region_lines[r] && column + bytes <= region_bytes[r])
          return 1;
      end
    end
    return 0;
  endfunction

  // Every byte of the burst must lie on one line of one of the field's three
  // fields, which also keeps a burst from running past a line end.
  function automatic bit in_field(input int field, input logic [31:0] addr, input int bytes);
    int f = field & 255;
    for (int k = 0; k < 3; k++) begin
      longint offset = longint'(addr) - longint'(field_base[f][k]);
      if (offset >= 0 && field_stride[f] > 0) begin
        longint line   = offset / field_stride[f];
        longint column = offset % field_stride[f];
        if (line < field_lines[f] && column + bytes <= field_bytes[f])
          return 1;
      end
    end
    return 0;
  endfunction

  function automatic int outstanding();
    return bursts.size();
  endfunction

  task automatic send_unexpected();
    unexpected_wanted = 1;
  endtask

  // Holds ARREADY low until every burst has completed with an AR request
  // waiting, then raises ARREADY in the cycle of a beat that belongs to no
  // burst, so both transfer at one edge.
  task automatic send_stray();
    stray_wanted = 1;
    stray_drained = bursts.size();
  endtask

  // BURST CHECKS

  task automatic check_burst(input logic [31:0] addr, input logic [7:0] len, input int field);
    int beats = int'(len) + 1;
    int bytes = 16 * beats;
    if (beats > MAX_BEATS)
      flag($sformatf("ARLEN %0d at 0x%08h, a burst of more than %0d beats", len, addr, MAX_BEATS));
    else
      bursts_of_beats[beats]++;
    if (addr[3:0] != 4'd0)
      flag($sformatf("ARADDR 0x%08h is not 16-byte aligned", addr));
    if (int'(addr[11:0]) + bytes > 4096)
      flag($sformatf("burst at 0x%08h of %0d bytes crosses a 4 KB boundary", addr, bytes));
    for (int beat = 0; beat < beats; beat++)
      if (find_word(addr + 32'(16 * beat)) < 0) begin
        flag($sformatf("burst at 0x%08h reads outside the image", addr));
        break;
      end

    // A burst before its field is queued (a request that crosses a core
    // reset) can only be held against every loaded field.
    if (field >= 0 && field_known[field & 255]) begin
      bursts_in_field++;
      if (!in_field(field, addr, bytes))
        flag($sformatf("burst at 0x%08h of %0d beats is not on one line of the three fields of field %0d",
                       addr, beats, field));
    end else begin
      bursts_in_regions++;
      if (!in_region(addr, bytes))
        flag($sformatf("burst at 0x%08h is not inside a field of a requested descriptor", addr));
    end
  endtask

  // CHANNEL MODEL
  // The fabric port shares ARESETn with the core, so every burst is
  // forgotten at once when rst_n falls.

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bursts_dropped += bursts.size();
      bursts.delete();
      beat_index = 0;
      unexpected_live = 0;
      stray_live = 0;
      arready <= 1'b0;
      rvalid  <= 1'b0;
      rlast   <= 1'b0;
      rresp   <= 2'd0;
      rdata   <= '0;
    end else begin
      burst_t head;
      burst_t entry;
      bit     r_taken;
      bit     ar_taken;
      bit     stray_start;
      int     word;
      int     beat_number;

      r_taken     = rvalid && rready;
      ar_taken    = arvalid && arready;
      stray_start = 0;

      // address channel
      if (ar_taken) begin
        check_burst(araddr, arlen, field_now);
        entry.addr   = araddr;
        entry.len    = arlen;
        entry.due    = 64'(cycle + longint'(latency));
        entry.number = 32'(bursts_taken);
        // A one-beat burst has RLAST on beat 0 anyway, so it cannot carry
        // the misplaced RLAST.
        if (rlast_burst < 0)
          rlast_target = -1;
        else if (rlast_target < rlast_burst && int'(bursts_taken) >= rlast_burst && arlen != 8'd0)
          rlast_target = int'(bursts_taken);
        bursts.push_back(entry);
        bursts_taken++;
        if (bursts.size() > outstanding_peak)
          outstanding_peak = bursts.size();
        if (bursts.size() > MAX_BURSTS)
          flag($sformatf("%0d bursts outstanding, the limit is %0d", bursts.size(), MAX_BURSTS));
      end

      // data channel
      if (r_taken) begin
        if (stray_live) begin
          stray_live = 0;
          stray_given++;
          if (ar_taken)
            stray_at_handshake++;
        end else if (unexpected_live) begin
          unexpected_live = 0;
          unexpected_given++;
        end else begin
          if (rresp != 2'd0)
            error_beats_sent++;
          if (rlast && beat_index == 0 && bursts[0].len != 8'd0)
            rlast_bursts_moved++;
          beats_given++;
          beat_index++;
          if (beat_index > int'(bursts[0].len)) begin
            void'(bursts.pop_front());
            beat_index = 0;
          end
        end
      end

      if (!rvalid || r_taken) begin
        rvalid <= 1'b0;
        rlast  <= 1'b0;
        rresp  <= 2'd0;
        if (unexpected_wanted && bursts.size() == 0 && !ar_taken) begin
          // Address channel is closed for this beat, so no burst can be
          // counted as outstanding when the beat is taken.
          unexpected_wanted = 0;
          unexpected_live = 1;
          rvalid <= 1'b1;
          rlast  <= 1'b1;
          rdata  <= {4{32'hBAD0_BEA7}};
        end else if (stray_wanted && arvalid && !ar_taken && bursts.size() == 0) begin
          // ARVALID stays high into the cycle of the stray beat, because
          // ARREADY was low at this edge.
          stray_wanted = 0;
          stray_live = 1;
          stray_start = 1;
          rvalid <= 1'b1;
          rlast  <= 1'b1;
          rdata  <= {4{32'h57A7_BEA7}};
        end else if (bursts.size() > 0 && !unexpected_live) begin
          head = bursts[0];
          if (head.due <= 64'(cycle) && $urandom_range(99) >= r_gap_pct) begin
            word = find_word(head.addr + 32'(16 * beat_index));
            beat_number = int'(beats_given);
            rvalid <= 1'b1;
            rdata  <= (word >= 0) ? store[word] : {4{32'hDEAD_DA7A}};
            rlast  <= (beat_index == int'(head.len));
            if (int'(head.number) == rlast_target)
              rlast <= (beat_index == 0);
            if (beat_number == error_beat)
              rresp <= 2'b10;
          end
        end
      end

      if (stray_wanted)
        stray_hold_cycles++;

      if (stray_start)
        arready <= 1'b1;
      else
        arready <= !unexpected_wanted && !unexpected_live && !stray_wanted
                   && ($urandom_range(99) >= ar_stall_pct);
    end
  end

  // PORT CHECKS

  always @(posedge clk) begin
    if (!checking) begin
      ar_waiting <= 0;
    end else if (quiet) begin
      if (arvalid)
        flag("ARVALID high in reset");
      if (rready)
        flag("RREADY high in reset");
      ar_waiting <= 0;
    end else begin
      if (!rready)
        flag("RREADY low outside reset");
      if (ar_waiting && (!arvalid || araddr != ar_held_addr || arlen != ar_held_len))
        flag($sformatf("AR request 0x%08h changed or dropped before ARREADY", ar_held_addr));
      ar_waiting   <= arvalid && !arready;
      ar_held_addr <= araddr;
      ar_held_len  <= arlen;
    end
  end

endmodule
