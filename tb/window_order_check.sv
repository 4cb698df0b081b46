// MB order of the window requests of each reader of the window cache.
`timescale 1ns/1ps

// MB tokens that the sequencer has handed out since the last core reset.
package window_token_pkg;

  typedef struct {
    int ctx;
    int mb_x;
    int mb_y;
    int vector_x [2];   // backward, forward
    int vector_y [2];
    bit bottom;
  } mb_entry_t;

  mb_entry_t issued [$];

endpackage

module window_token_watch
  import deint_pkg::*;
(
  input logic      clk,
  input logic      rst_n,
  input logic      token_valid,
  input logic      token_ready,
  input mb_token_t token,
  input logic      parity
);

  always @(posedge clk)
    if (!rst_n)
      window_token_pkg::issued.delete();
    else if (token_valid && token_ready) begin
      window_token_pkg::mb_entry_t entry;
      entry.ctx         = int'(token.ctx);
      entry.mb_x        = int'(token.mb_x);
      entry.mb_y        = int'(token.mb_y);
      entry.vector_x[0] = int'(token.back_x);
      entry.vector_y[0] = int'(token.back_y);
      entry.vector_x[1] = int'(token.fwd_x);
      entry.vector_y[1] = int'(token.fwd_y);
      entry.bottom      = parity;
      window_token_pkg::issued.push_back(entry);
      window_order_pkg::tokens++;
    end

endmodule

module window_order_check
  import deint_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        search_req_valid,
  input logic        search_req_ready,
  input window_req_t search_req,
  input logic        current_req_valid,
  input logic        current_req_ready,
  input window_req_t current_req,
  input logic        motion_req_valid,
  input logic        motion_req_ready,
  input window_req_t motion_req
);

  // READER POSITIONS
  // Each position is the index of the next MB token that the reader must ask
  // for. The search asks for three windows of every MB, and the interpolator's
  // two clients ask for one each.
  int       search_next = 0;
  bit [2:0] search_kinds = '0;      // kinds already asked for the MB at search_next
  int       current_next = 0;
  int       motion_next = 0;

  // PLANTED FAULTS
  // +window_order_fault reads the search's context with bit 0 inverted, and
  // +window_order_fault=current_skip hides the current lines request of the
  // third MB after each reset. Either must fail the run (make bench-faults).
  string       fault = "";
  window_req_t search_seen;
  int          current_seen = 0;

  initial
    if ($value$plusargs("window_order_fault=%s", fault)) begin
      if (fault != "search_context" && fault != "current_skip")
        $fatal(1, "unknown window order fault %s", fault);
    end else if ($test$plusargs("window_order_fault")) begin
      fault = "search_context";
    end

  // CHECKS

  function automatic void report(input string client, input window_req_t request, input int position,
                                 input string text);
    window_order_pkg::violations++;
    if (window_order_pkg::violations <= 8)
      $display("[%0t] window order: %s request (context %0d, kind %0d, word %0d, line %0d, %0d rows) for MB token %0d %s",
               $realtime, client, request.ctx, request.kind, request.word0, request.line0, request.rows, position, text);
  endfunction

  function automatic int first_word(input window_token_pkg::mb_entry_t entry, input int kind);
    return 8 * entry.mb_x + (entry.vector_x[kind] >>> 2) - 1;
  endfunction

  function automatic int first_line(input window_token_pkg::mb_entry_t entry, input int kind);
    return 8 * entry.mb_y + (entry.vector_y[kind] >>> 1) - 1;
  endfunction

  // Returns 0 after reporting a request that has no issued MB or names
  // another context than the one its MB was issued in.
  function automatic bit same_context(input string client, input window_req_t request, input int position);
    if (position >= window_token_pkg::issued.size()) begin
      report(client, request, position, "before the sequencer issued that MB");
      return 0;
    end
    if (int'(request.ctx) != window_token_pkg::issued[position].ctx) begin
      report(client, request, position, $sformatf("in another context than its MB %0d,%0d (context %0d)",
             window_token_pkg::issued[position].mb_x, window_token_pkg::issued[position].mb_y,
             window_token_pkg::issued[position].ctx));
      return 0;
    end
    return 1;
  endfunction

  // Current block, backward and forward windows of one MB, each once.
  task automatic take_search(input window_req_t request);
    window_token_pkg::mb_entry_t entry;
    int kind = int'(request.kind);
    int rows;
    int word;
    int line;
    window_order_pkg::requests++;
    if (!same_context("search", request, search_next))
      return;
    entry = window_token_pkg::issued[search_next];
    if (kind > 2 || search_kinds[kind]) begin
      report("search", request, search_next, "repeats a kind or names none");
      return;
    end
    if (kind == int'(KIND_CURRENT)) begin
      word = 8 * entry.mb_x;
      line = 8 * entry.mb_y;
      rows = 8;
    end else begin
      word = first_word(entry, kind);
      line = first_line(entry, kind);
      rows = 10;
    end
    if (int'(request.word0) != word || int'(request.line0) != line || int'(request.rows) != rows
        || request.wide != (kind != int'(KIND_CURRENT)))
      report("search", request, search_next, $sformatf("is not the window of MB %0d,%0d (word %0d, line %0d, %0d rows)",
             entry.mb_x, entry.mb_y, word, line, rows));
    search_kinds[kind] = 1'b1;
    if (search_kinds == 3'b111) begin
      search_kinds = '0;
      search_next++;
    end
  endtask

  // The interpolator starts an MB only after the search has asked for all of
  // its windows, and asks for both of its windows before the next MB's.
  function automatic bit interpolator_turn(input string client, input window_req_t request, input int position,
                                           input int other_next);
    if (position >= search_next) begin
      report(client, request, position, "before the search asked for every window of that MB");
      return 0;
    end
    if (other_next < position) begin
      report(client, request, position, $sformatf("while the other client still waits at MB token %0d", other_next));
      return 0;
    end
    return same_context(client, request, position);
  endfunction

  task automatic take_current(input window_req_t request);
    window_token_pkg::mb_entry_t entry;
    int rows;
    window_order_pkg::requests++;
    if (!interpolator_turn("current lines", request, current_next, motion_next)) begin
      current_next++;
      return;
    end
    entry = window_token_pkg::issued[current_next];
    rows = entry.bottom ? 8 : 9;
    if (request.kind != KIND_CURRENT || int'(request.word0) != 8 * entry.mb_x - 1
        || int'(request.line0) != 8 * entry.mb_y || int'(request.rows) != rows || !request.wide)
      report("current lines", request, current_next, $sformatf("is not the window of MB %0d,%0d", entry.mb_x, entry.mb_y));
    current_next++;
  endtask

  // The chosen reference is not seen here, so the MC lines may name either
  // one. The line follows the refined vector, within one half line of the
  // coded one.
  task automatic take_motion(input window_req_t request);
    window_token_pkg::mb_entry_t entry;
    int  kind = int'(request.kind);
    int  shift;
    bit  line_found = 0;
    window_order_pkg::requests++;
    if (!interpolator_turn("MC lines", request, motion_next, current_next)) begin
      motion_next++;
      return;
    end
    entry = window_token_pkg::issued[motion_next];
    shift = entry.bottom ? -1 : 1;
    if (kind > 1) begin
      report("MC lines", request, motion_next, "names no reference");
      motion_next++;
      return;
    end
    for (int step = -1; step <= 1; step++)
      if (int'(request.line0) == 8 * entry.mb_y + ((entry.vector_y[kind] + step + shift) >>> 1))
        line_found = 1;
    if (int'(request.word0) != first_word(entry, kind) || !line_found || int'(request.rows) != 9 || !request.wide)
      report("MC lines", request, motion_next, $sformatf("is not the window of MB %0d,%0d", entry.mb_x, entry.mb_y));
    motion_next++;
  endtask

  // Windows still due from each reader, for the end of the run.
  always @(posedge clk) begin
    window_order_pkg::search_due  = window_token_pkg::issued.size() - search_next;
    window_order_pkg::current_due = window_token_pkg::issued.size() - current_next;
    window_order_pkg::motion_due  = window_token_pkg::issued.size() - motion_next;
  end

  always @(posedge clk)
    if (!rst_n) begin
      search_next  = 0;
      search_kinds = '0;
      current_next = 0;
      motion_next  = 0;
      current_seen = 0;
    end else begin
      if (search_req_valid && search_req_ready) begin
        search_seen = search_req;
        if (fault == "search_context")
          search_seen.ctx[0] = !search_seen.ctx[0];
        take_search(search_seen);
      end
      if (current_req_valid && current_req_ready) begin
        current_seen++;
        if (!(fault == "current_skip" && current_seen == 3))
          take_current(current_req);
      end
      if (motion_req_valid && motion_req_ready)
        take_motion(motion_req);
    end

endmodule

bind mb_sequencer window_token_watch u_token_watch (
  .clk         (clk),
  .rst_n       (rst_n),
  .token_valid (token_valid),
  .token_ready (token_ready),
  .token       (token),
  .parity      (fld_parity)
);

bind window_cache window_order_check u_order_check (
  .clk               (clk),
  .rst_n             (rst_n),
  .search_req_valid  (search_req_valid),
  .search_req_ready  (search_req_ready),
  .search_req        (search_req),
  .current_req_valid (current_req_valid),
  .current_req_ready (current_req_ready),
  .current_req       (current_req),
  .motion_req_valid  (motion_req_valid),
  .motion_req_ready  (motion_req_ready),
  .motion_req        (motion_req)
);
