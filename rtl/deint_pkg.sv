// Shared types of the deinterlacer pipeline.
package deint_pkg;

  localparam int CONTEXTS = 4;

  // Bursts queued or outstanding on the read port. An MB whose three windows
  // are cut at the page start on every line needs 62 bursts in a top field,
  // and 72 entries cover 72 x 128 / 62 - 1.7 = 147 cycles of read latency.
  localparam int TRACKER_DEPTH = 72;

  // WINDOW KINDS
  localparam logic [1:0] KIND_BACK    = 2'd0;
  localparam logic [1:0] KIND_FORWARD = 2'd1;
  localparam logic [1:0] KIND_CURRENT = 2'd2;

  // WINDOW READ CLIENTS
  localparam logic [1:0] CLIENT_SEARCH  = 2'd0;
  localparam logic [1:0] CLIENT_CURRENT = 2'd1;
  localparam logic [1:0] CLIENT_MOTION  = 2'd2;
  localparam int SEARCH_ENTRIES  = 6;
  localparam int ASSEMBLER_BEATS = 4;

  // MB TOKEN
  typedef struct packed {
    logic [1:0]         ctx;
    logic [6:0]         mb_x;
    logic [6:0]         mb_y;
    logic signed [9:0]  back_x;   // half pixels
    logic signed [8:0]  back_y;   // half field lines
    logic signed [9:0]  fwd_x;
    logic signed [8:0]  fwd_y;
    logic               frame;
    logic [11:0]        energy;
    logic               first;    // MB 0 of the field
    logic               last;     // last MB of the field
  } mb_token_t;

  // SEARCH RESULT
  typedef struct packed {
    mb_token_t          token;
    logic               chosen;   // 0 backward, 1 forward
    logic signed [10:0] final_x;
    logic signed [9:0]  final_y;
  } search_result_t;

  // WINDOW REQUEST
  typedef struct packed {
    logic [1:0]         ctx;
    logic [1:0]         kind;
    logic signed [11:0] word0;    // may lie outside the picture
    logic signed [11:0] line0;
    logic               wide;     // 10 words a row, else 8
    logic [3:0]         rows;
  } window_req_t;

endpackage
