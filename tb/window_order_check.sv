// MB order of the window requests of each reader of the window cache.
`timescale 1ns/1ps

// Numbers each MB token in the order that the sequencer hands it out.
module window_token_watch (
  input logic       clk,
  input logic       rst_n,
  input logic       token_valid,
  input logic       token_ready,
  input logic [1:0] token_ctx
);

  always @(posedge clk)
    if (rst_n && token_valid && token_ready) begin
      window_order_pkg::mb_of_context[token_ctx] = window_order_pkg::tokens;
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

  // READERS
  // The interpolator's two clients are one reader.
  longint search_last = -1;
  longint interpolator_last = -1;

  // +window_order_fault reads the search's context with bit 0 inverted, a
  // planted fault that must fail the run (make bench-faults).
  bit planted = $test$plusargs("window_order_fault");

  task automatic take(input string client, input window_req_t request, inout longint last);
    logic [1:0] context_id = planted && client == "search" ? request.ctx ^ 2'd1 : request.ctx;
    longint     mb = window_order_pkg::mb_of_context[context_id];
    window_order_pkg::requests++;
    if (mb < 0 || mb < last) begin
      window_order_pkg::out_of_order++;
      if (window_order_pkg::out_of_order <= 8)
        $display("[%0t] window order: %s request of kind %0d for context %0d (MB token %0d) after MB token %0d",
                 $realtime, client, request.kind, context_id, mb, last);
    end
    if (mb > last)
      last = mb;
  endtask

  always @(posedge clk)
    if (!rst_n) begin
      search_last = -1;
      interpolator_last = -1;
    end else begin
      if (search_req_valid && search_req_ready)
        take("search", search_req, search_last);
      if (current_req_valid && current_req_ready)
        take("current lines", current_req, interpolator_last);
      if (motion_req_valid && motion_req_ready)
        take("MC lines", motion_req, interpolator_last);
    end

endmodule

bind mb_sequencer window_token_watch u_token_watch (
  .clk         (clk),
  .rst_n       (rst_n),
  .token_valid (token_valid),
  .token_ready (token_ready),
  .token_ctx   (token.ctx)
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
