// Window cache banks, tile map and the shared read port.
module window_cache
  import deint_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         field_start,
  input  logic [6:0]   fld_width,
  input  logic [6:0]   fld_height,
  input  logic         bank_write_valid,
  input  logic [6:0]   bank_write_slot,
  input  logic [1:0]   bank_write_line,
  input  logic         bank_write_last,
  input  logic [127:0] bank_write_data,
  output logic [6:0]   completed_count,     // bursts whose last beat the banks have registered
  input  logic [11:0]  window_ready,        // bit 3 ctx + kind
  input  logic         map_write_valid,
  input  logic [1:0]   map_write_ctx,
  input  logic [1:0]   map_write_kind,
  input  logic [1:0]   map_write_row,
  input  logic [1:0]   map_write_col,
  input  logic [6:0]   map_write_slot,
  input  logic [1:0]   map_write_base_col,
  input  logic [1:0]   map_write_base_row,
  input  logic         search_req_valid,
  output logic         search_req_ready,
  input  window_req_t  search_req,
  input  logic         search_credit,       // one buffer entry freed at the client
  input  logic         current_req_valid,
  output logic         current_req_ready,
  input  window_req_t  current_req,
  input  logic         current_credit,
  input  logic         motion_req_valid,
  output logic         motion_req_ready,
  input  window_req_t  motion_req,
  input  logic         motion_credit,
  output logic         return_valid,
  output logic [1:0]   return_client,
  output logic [127:0] return_data,
  output logic         return_last
);

  localparam int CLIENTS = 3;               // search, current, motion

  // BANK WRITES
  // Line y of a tile goes to address 4 slot + y of every bank, and word w
  // of field line y to bank (w + 2y) mod 4, so an odd line is rotated by two
  // banks.
  logic        write_enable;
  logic        write_last;
  logic [8:0]  write_addr;
  logic [31:0] write_word [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= bank_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_write_valid) begin
      write_addr <= {bank_write_slot, bank_write_line};
      write_last <= bank_write_last;
      for (int b = 0; b < 4; b++) begin
        write_word[b] <= bank_write_data[32*((b + 4 - 2*int'(bank_write_line[0])) % 4) +: 32];
      end
    end
  end

  // COMPLETED BURSTS
  // The count steps at the edge at which the banks register a burst's last
  // beat. Counting earlier would let a read of a landed word meet its write
  // on the other port in one cycle, which the macros leave undefined.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completed_count <= '0;
    end else begin
      completed_count <= completed_count + 7'(write_enable && write_last);
    end
  end

  // TILE MAP
  // One set per context and kind: the low bits of the window's first beat
  // column and tile row, which are enough to find a tile's offset, and its
  // slots row by row, 4 x 4 for a reference window and 4 x 3 for the
  // current one.
  logic [111:0] map_slots [CONTEXTS][3];
  logic [1:0]   map_base_col [CONTEXTS][3];
  logic [1:0]   map_base_row [CONTEXTS][3];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_map_context
    for (genvar k = 0; k < 3; k++) begin : g_map_kind
      localparam int SLOTS = k == int'(KIND_CURRENT) ? 12 : 16;

      logic       selected;
      logic [6:0] slot [SLOTS];
      logic [1:0] base_col;
      logic [1:0] base_row;

      assign selected = map_write_valid && map_write_ctx == 2'(c) && map_write_kind == 2'(k);

      always_ff @(posedge clk) begin
        if (selected) begin
          for (int entry = 0; entry < SLOTS; entry++) begin
            if (entry == 4*int'(map_write_row) + int'(map_write_col)) begin
              slot[entry] <= map_write_slot;
            end
          end
          base_col <= map_write_base_col;
          base_row <= map_write_base_row;
        end
      end

      for (genvar entry = 0; entry < 16; entry++) begin : g_entry
        if (entry < SLOTS) begin : g_kept
          assign map_slots[c][k][7*entry +: 7] = slot[entry];
        end else begin : g_none
          assign map_slots[c][k][7*entry +: 7] = '0;
        end
      end

      assign map_base_col[c][k] = base_col;
      assign map_base_row[c][k] = base_row;
    end
  end

  // PICTURE EDGES
  logic [9:0] word_last;
  logic [9:0] line_last;

  always_ff @(posedge clk) begin
    if (field_start) begin
      word_last <= {fld_width - 7'd1, 3'b111};
      line_last <= {fld_height - 7'd1, 3'b111};
    end
  end

  // REQUESTS
  // One request is taken a cycle, search first, and only once its window's
  // ready bit is set, so a stream never waits for a fill. A client's stream
  // takes a new request once the last beat of the old one has its slots,
  // and the tile map set of the new one is copied into the stream then.
  window_req_t        request [CLIENTS];
  logic [CLIENTS-1:0] request_valid;
  logic [CLIENTS-1:0] request_landed;       // the window of last cycle's request is ready
  logic [CLIENTS-1:0] accept_ready;
  logic [CLIENTS-1:0] accept;
  window_req_t        chosen;

  assign request[0] = search_req;
  assign request[1] = current_req;
  assign request[2] = motion_req;
  assign request_valid = {motion_req_valid, current_req_valid, search_req_valid};

  // The ready bit is looked up a cycle ahead of the accept, off the path
  // from the clients' request logic. A client holds its request until it is
  // taken, and a taken request's flag is dropped, so the flag always
  // belongs to the request that it qualifies.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_landed <= '0;
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        request_landed[c] <= request_valid[c] && !accept[c]
                             && window_ready[4'(3 * int'(request[c].ctx)) + 4'(request[c].kind)];
      end
    end
  end

  always_comb begin
    accept = '0;
    chosen = search_req;
    for (int c = CLIENTS - 1; c >= 0; c--) begin
      if (request_valid[c] && request_landed[c] && accept_ready[c]) begin
        accept = '0;
        accept[c] = 1'b1;
        chosen = request[c];
      end
    end
  end

  assign search_req_ready = accept[0];
  assign current_req_ready = accept[1];
  assign motion_req_ready = accept[2];

  // TILE MAP COPY
  // The stream takes its window's slots a cycle after the accept, two
  // cycles before its first beat needs them.
  logic [CLIENTS-1:0] map_load;
  logic [1:0]         map_ctx;
  logic [1:0]         map_kind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_load <= '0;
    end else begin
      map_load <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (|accept) begin
      map_ctx  <= chosen.ctx;
      map_kind <= chosen.kind;
    end
  end

  // STREAMS
  logic [CLIENTS-1:0] beat_valid;
  logic [CLIENTS-1:0] beat_take;
  logic [8:0]         first_addr [CLIENTS][4];
  logic [3:0]         first_enable [CLIENTS];
  logic [8:0]         second_addr [CLIENTS][4];
  logic [3:0]         second_enable [CLIENTS];
  logic [CLIENTS-1:0] two_pass;
  logic [1:0]         word_bank [CLIENTS][4];
  logic [3:0]         word_first [CLIENTS];
  logic [CLIENTS-1:0] beat_last;

  for (genvar c = 0; c < CLIENTS; c++) begin : g_stream
    window_stream u_stream (
      .clk           (clk),
      .rst_n         (rst_n),
      .word_last     (word_last),
      .line_last     (line_last),
      .accept_ready  (accept_ready[c]),
      .accept        (accept[c]),
      .req_word0     (chosen.word0),
      .req_line0     (chosen.line0),
      .req_wide      (chosen.wide),
      .req_rows      (chosen.rows),
      .map_load      (map_load[c]),
      .map_slots     (map_slots[map_ctx][map_kind]),
      .map_base_col  (map_base_col[map_ctx][map_kind]),
      .map_base_row  (map_base_row[map_ctx][map_kind]),
      .beat_valid    (beat_valid[c]),
      .beat_take     (beat_take[c]),
      .first_addr    (first_addr[c]),
      .first_enable  (first_enable[c]),
      .second_addr   (second_addr[c]),
      .second_enable (second_enable[c]),
      .two_pass      (two_pass[c]),
      .word_bank     (word_bank[c]),
      .word_first    (word_first[c]),
      .beat_last     (beat_last[c])
    );
  end

  // READ PORT ARBITER
  // Per beat among clients with a beat ready and room for its data. The
  // search alternates with the two interpolator clients, which take turns
  // between themselves, so the search keeps half the port while both
  // interpolator windows stream. A beat with a bank conflict keeps the port
  // for a second cycle.
  logic [CLIENTS-1:0] credit;
  logic [CLIENTS-1:0] credit_return;
  logic [2:0]         free [CLIENTS];       // client entries not promised to a granted beat
  logic [CLIENTS-1:0] contender;
  logic [CLIENTS-1:0] grant;
  logic [1:0]         grant_client;
  logic               last_search;          // the last beat went to the search
  logic               last_motion;          // the last interpolator beat went to the motion client
  logic               pick_motion;          // the motion client wins among the interpolator clients
  logic               second_due;
  logic               granted;

  assign credit_return = {motion_credit, current_credit, search_credit};
  assign contender = beat_valid & credit & {CLIENTS{!second_due}};

  assign pick_motion = contender[2] && (!contender[1] || !last_motion);
  assign grant[0] = contender[0] && (!last_search || contender[2:1] == 2'b00);
  assign grant[1] = !grant[0] && contender[1] && !pick_motion;
  assign grant[2] = !grant[0] && pick_motion;
  assign grant_client = grant[2] ? 2'd2 : grant[1] ? 2'd1 : 2'd0;

  assign granted = |grant;
  assign beat_take = grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_search <= 1'b0;
      last_motion <= 1'b1;
      second_due  <= 1'b0;
    end else begin
      if (granted) begin
        last_search <= grant_client == 2'd0;
      end
      if (granted && grant_client != 2'd0) begin
        last_motion <= grant_client == 2'd2;
      end
      second_due <= granted && two_pass[grant_client];
    end
  end

  // CREDITS
  // A credit comes back registered at the client and again here, so an
  // entry is taken for six cycles from its grant. The search buffer has six
  // entries to take a beat every cycle, the row assemblers four beats.
  for (genvar c = 0; c < CLIENTS; c++) begin : g_credit
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        free[c] <= c == CLIENT_SEARCH ? 3'(SEARCH_ENTRIES) : 3'(ASSEMBLER_BEATS);
      end else begin
        free[c] <= free[c] - 3'(grant[c]) + 3'(credit_return[c]);
      end
    end

    assign credit[c] = free[c] != 3'd0;
  end

  // READ ISSUE
  // The port flops drive the macro pins directly. The second pass and the
  // routing of each word are kept beside them for the data's return.
  logic [3:0]  read_enable;
  logic [8:0]  read_addr [4];
  logic [8:0]  pending_addr [4];
  logic [3:0]  pending_enable;
  logic [1:0]  pending_client;
  logic [1:0]  pending_bank [4];
  logic [3:0]  pending_first;
  logic        pending_last;

  typedef struct packed {
    logic       valid;
    logic [1:0] client;
    logic       first_of_two;               // keep the data for the second pass
    logic       merge;                      // second pass: take first-pass words from the hold
    logic [7:0] bank;                       // source bank of packed words 3..0
    logic [3:0] first;
    logic       last;
  } read_tag_t;

  read_tag_t issue_tag;
  read_tag_t tag [3];

  always_comb begin
    issue_tag = '0;
    if (second_due) begin
      issue_tag.valid  = 1'b1;
      issue_tag.client = pending_client;
      issue_tag.merge  = 1'b1;
      issue_tag.bank   = {pending_bank[3], pending_bank[2], pending_bank[1], pending_bank[0]};
      issue_tag.first  = pending_first;
      issue_tag.last   = pending_last;
    end else if (granted) begin
      issue_tag.valid        = 1'b1;
      issue_tag.client       = grant_client;
      issue_tag.first_of_two = two_pass[grant_client];
      issue_tag.bank         = {word_bank[grant_client][3], word_bank[grant_client][2], word_bank[grant_client][1], word_bank[grant_client][0]};
      issue_tag.first        = word_first[grant_client];
      issue_tag.last         = beat_last[grant_client];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
      tag[0]      <= '0;
      tag[1]      <= '0;
      tag[2]      <= '0;
    end else begin
      if (second_due) begin
        read_enable <= pending_enable;
      end else if (granted) begin
        read_enable <= first_enable[grant_client];
      end else begin
        read_enable <= '0;
      end
      tag[0] <= issue_tag;
      tag[1] <= tag[0];
      tag[2] <= tag[1];
    end
  end

  always_ff @(posedge clk) begin
    if (second_due) begin
      read_addr <= pending_addr;
    end else if (granted) begin
      read_addr <= first_addr[grant_client];
    end
    if (granted) begin
      pending_addr   <= second_addr[grant_client];
      pending_enable <= second_enable[grant_client];
      pending_client <= grant_client;
      pending_bank   <= word_bank[grant_client];
      pending_first  <= word_first[grant_client];
      pending_last   <= beat_last[grant_client];
    end
  end

  // BANKS
  logic [31:0] read_data [4];

  sram_512x32 u_wc0 (
    .clk      (clk),
    .p0_en    (write_enable),
    .p0_we    (write_enable),
    .p0_wmask (4'hf),
    .p0_addr  (write_addr),
    .p0_wdata (write_word[0]),
    .p0_rdata (),
    .p1_en    (read_enable[0]),
    .p1_addr  (read_addr[0]),
    .p1_rdata (read_data[0])
  );

  sram_512x32 u_wc1 (
    .clk      (clk),
    .p0_en    (write_enable),
    .p0_we    (write_enable),
    .p0_wmask (4'hf),
    .p0_addr  (write_addr),
    .p0_wdata (write_word[1]),
    .p0_rdata (),
    .p1_en    (read_enable[1]),
    .p1_addr  (read_addr[1]),
    .p1_rdata (read_data[1])
  );

  sram_512x32 u_wc2 (
    .clk      (clk),
    .p0_en    (write_enable),
    .p0_we    (write_enable),
    .p0_wmask (4'hf),
    .p0_addr  (write_addr),
    .p0_wdata (write_word[2]),
    .p0_rdata (),
    .p1_en    (read_enable[2]),
    .p1_addr  (read_addr[2]),
    .p1_rdata (read_data[2])
  );

  sram_512x32 u_wc3 (
    .clk      (clk),
    .p0_en    (write_enable),
    .p0_we    (write_enable),
    .p0_wmask (4'hf),
    .p0_addr  (write_addr),
    .p0_wdata (write_word[3]),
    .p0_rdata (),
    .p1_en    (read_enable[3]),
    .p1_addr  (read_addr[3]),
    .p1_rdata (read_data[3])
  );

  // REALIGNMENT
  // tag[2] lines up with the captured read data.
  logic [31:0]  routed [4];
  logic [127:0] packed_beat;
  logic [127:0] hold;
  logic         hold_clk;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      routed[j] = read_data[tag[2].bank[2*j +: 2]];
      packed_beat[32*j +: 32] = tag[2].merge && tag[2].first[j] ? hold[32*j +: 32] : routed[j];
    end
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (tag[2].valid && tag[2].first_of_two),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= {routed[3], routed[2], routed[1], routed[0]};
  end

  // RETURN BUS
  // The first pass of a two-pass beat only fills the hold register.
  assign return_valid = tag[2].valid && !tag[2].first_of_two;
  assign return_client = tag[2].client;
  assign return_data = packed_beat;
  assign return_last = tag[2].last;

endmodule
