// Motion-compensated deinterlacer, top level.
module deint
  import deint_pkg::*;
#(
  parameter int SAD_LANES = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  input  logic         side_valid,
  output logic         side_ready,
  input  logic [63:0]  side_data,

  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // CLOCKS AND RESETS
  logic core_rst_n;
  logic reg_clk_muxed;
  logic reg_rst_sync_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  clock_mux u_reg_clock_mux (
    .functional_clk (reg_clk),
    .test_clk       (clk),
    .select_test    (test_mode),
    .clk_out        (reg_clk_muxed)
  );

  reset_sync u_reg_reset (
    .clk        (reg_clk_muxed),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_sync_n)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // REGISTER PORT
  logic        field_req;
  logic        field_ack;
  logic [26:0] desc_back_base;
  logic [26:0] desc_fwd_base;
  logic [26:0] desc_cur_base;
  logic [10:0] desc_stride;
  logic [6:0]  desc_width;
  logic [6:0]  desc_height;
  logic        desc_parity;
  logic        status_busy;
  logic        status_unexpected_beat;
  logic        status_read_error;
  logic        status_side_skipped;

  csr u_csr (
    .clk                    (reg_clk_muxed),
    .rst_n                  (reg_rst_sync_n),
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
    .status_busy            (status_busy),
    .status_unexpected_beat (status_unexpected_beat),
    .status_read_error      (status_read_error),
    .status_side_skipped    (status_side_skipped)
  );

  // SIDE INFORMATION
  logic        vc_write_en;
  logic [7:0]  vc_write_addr;
  logic [63:0] vc_write_data;
  logic        vc_read_en;
  logic [7:0]  vc_read_addr;
  logic [63:0] vc_read_data;
  logic [7:0]  ring_level;
  logic        ring_pop;

  side_intake u_side_intake (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .side_valid    (side_valid),
    .side_ready    (side_ready),
    .side_data     (side_data),
    .vc_write_en   (vc_write_en),
    .vc_write_addr (vc_write_addr),
    .vc_write_data (vc_write_data),
    .ring_level    (ring_level),
    .ring_pop      (ring_pop)
  );

  vector_cache u_vector_cache (
    .clk        (clk),
    .write_en   (vc_write_en),
    .write_addr (vc_write_addr),
    .write_data (vc_write_data),
    .read_en    (vc_read_en),
    .read_addr  (vc_read_addr),
    .read_data  (vc_read_data)
  );

  // MB SEQUENCER
  logic        fld_parity;
  logic [6:0]  fld_width;
  logic [6:0]  fld_height;
  logic [26:0] fld_back_base;
  logic [26:0] fld_fwd_base;
  logic [26:0] fld_cur_base;
  logic [10:0] fld_stride;
  logic        fetch_token_valid;
  logic        fetch_token_ready;
  mb_token_t   fetch_token;
  logic        field_start;
  logic        fetch_idle;
  logic        err_unexpected_beat;
  logic        err_read;
  logic        release_interp_valid;
  logic [1:0]  release_interp_ctx;
  logic [2:0]  release_interp_kinds;
  logic        mb_sent;

  mb_sequencer u_mb_sequencer (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .field_req              (field_req),
    .desc_back_base         (desc_back_base),
    .desc_fwd_base          (desc_fwd_base),
    .desc_cur_base          (desc_cur_base),
    .desc_stride            (desc_stride),
    .desc_width             (desc_width),
    .desc_height            (desc_height),
    .desc_parity            (desc_parity),
    .field_ack              (field_ack),
    .status_busy            (status_busy),
    .status_unexpected_beat (status_unexpected_beat),
    .status_read_error      (status_read_error),
    .status_side_skipped    (status_side_skipped),
    .fld_parity             (fld_parity),
    .fld_width              (fld_width),
    .fld_height             (fld_height),
    .fld_back_base          (fld_back_base),
    .fld_fwd_base           (fld_fwd_base),
    .fld_cur_base           (fld_cur_base),
    .fld_stride             (fld_stride),
    .ring_level             (ring_level),
    .ring_pop               (ring_pop),
    .vc_read_en             (vc_read_en),
    .vc_read_addr           (vc_read_addr),
    .vc_read_data           (vc_read_data),
    .token_valid            (fetch_token_valid),
    .token_ready            (fetch_token_ready),
    .token                  (fetch_token),
    .field_start            (field_start),
    .fetch_idle             (fetch_idle),
    .err_unexpected_beat    (err_unexpected_beat),
    .err_read               (err_read),
    .ctx_free_valid         (release_interp_valid),
    .ctx_free_id            (release_interp_ctx),
    .mb_sent                (mb_sent)
  );

  // REFERENCE FETCH AND TILE TAGS
  logic         lookup_valid;
  logic         lookup_ready;
  logic [1:0]   lookup_kind;
  logic [7:0]   lookup_col;
  logic [7:0]   lookup_row;
  logic [3:0]   lookup_lines;
  logic [1:0]   lookup_ctx;
  logic [7:0]   lookup_info;
  logic         answer_valid;
  logic [1:0]   answer_kind;
  logic [6:0]   answer_slot;
  logic [3:0]   answer_missing;
  logic [7:0]   answer_info;
  logic         release_search_valid;
  logic [1:0]   release_search_ctx;
  logic [2:0]   release_search_kinds;
  logic         bank_write_valid;
  logic [6:0]   bank_write_slot;
  logic [1:0]   bank_write_line;
  logic         bank_write_last;
  logic [127:0] bank_write_data;
  logic [6:0]   completed_count;
  logic [11:0]  window_ready;
  logic         map_write_valid;
  logic [1:0]   map_write_ctx;
  logic [1:0]   map_write_kind;
  logic [1:0]   map_write_row;
  logic [1:0]   map_write_col;
  logic [6:0]   map_write_slot;
  logic [1:0]   map_write_base_col;
  logic [1:0]   map_write_base_row;
  logic        search_token_valid;
  logic        search_token_ready;
  mb_token_t   search_token;

  ref_fetch u_ref_fetch (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .field_start         (field_start),
    .fld_parity          (fld_parity),
    .fld_width           (fld_width),
    .fld_height          (fld_height),
    .fld_back_base       (fld_back_base),
    .fld_fwd_base        (fld_fwd_base),
    .fld_cur_base        (fld_cur_base),
    .fld_stride          (fld_stride),
    .token_valid         (fetch_token_valid),
    .token_ready         (fetch_token_ready),
    .token               (fetch_token),
    .out_token_valid     (search_token_valid),
    .out_token_ready     (search_token_ready),
    .out_token           (search_token),
    .lookup_valid        (lookup_valid),
    .lookup_ready        (lookup_ready),
    .lookup_kind         (lookup_kind),
    .lookup_col          (lookup_col),
    .lookup_row          (lookup_row),
    .lookup_lines        (lookup_lines),
    .lookup_ctx          (lookup_ctx),
    .lookup_info         (lookup_info),
    .answer_valid        (answer_valid),
    .answer_kind         (answer_kind),
    .answer_slot         (answer_slot),
    .answer_missing      (answer_missing),
    .answer_info         (answer_info),
    .bank_write_valid    (bank_write_valid),
    .bank_write_slot     (bank_write_slot),
    .bank_write_line     (bank_write_line),
    .bank_write_last     (bank_write_last),
    .bank_write_data     (bank_write_data),
    .completed_count     (completed_count),
    .window_ready        (window_ready),
    .map_write_valid     (map_write_valid),
    .map_write_ctx       (map_write_ctx),
    .map_write_kind      (map_write_kind),
    .map_write_row       (map_write_row),
    .map_write_col       (map_write_col),
    .map_write_slot      (map_write_slot),
    .map_write_base_col  (map_write_base_col),
    .map_write_base_row  (map_write_base_row),
    .fetch_idle          (fetch_idle),
    .err_unexpected_beat (err_unexpected_beat),
    .err_read            (err_read),
    .m_axi_arvalid       (m_axi_arvalid),
    .m_axi_arready       (m_axi_arready),
    .m_axi_araddr        (m_axi_araddr),
    .m_axi_arlen         (m_axi_arlen),
    .m_axi_rvalid        (m_axi_rvalid),
    .m_axi_rready        (m_axi_rready),
    .m_axi_rdata         (m_axi_rdata),
    .m_axi_rresp         (m_axi_rresp),
    .m_axi_rlast         (m_axi_rlast)
  );

  tile_tags u_tile_tags (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .clear                (field_start),
    .lookup_valid         (lookup_valid),
    .lookup_ready         (lookup_ready),
    .lookup_kind          (lookup_kind),
    .lookup_col           (lookup_col),
    .lookup_row           (lookup_row),
    .lookup_lines         (lookup_lines),
    .lookup_ctx           (lookup_ctx),
    .lookup_info          (lookup_info),
    .answer_valid         (answer_valid),
    .answer_kind          (answer_kind),
    .answer_slot          (answer_slot),
    .answer_missing       (answer_missing),
    .answer_info          (answer_info),
    .release_search_valid (release_search_valid),
    .release_search_ctx   (release_search_ctx),
    .release_search_kinds (release_search_kinds),
    .release_interp_valid (release_interp_valid),
    .release_interp_ctx   (release_interp_ctx),
    .release_interp_kinds (release_interp_kinds)
  );

  // WINDOW CACHE
  logic         search_req_valid;
  logic         search_req_ready;
  window_req_t  search_req;
  logic         search_credit;
  logic         current_req_valid;
  logic         current_req_ready;
  window_req_t  current_req;
  logic         current_credit;
  logic         motion_req_valid;
  logic         motion_req_ready;
  window_req_t  motion_req;
  logic         motion_credit;
  logic         return_valid;
  logic [1:0]   return_client;
  logic [127:0] return_data;
  logic         return_last;

  window_cache u_window_cache (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .field_start        (field_start),
    .fld_width          (fld_width),
    .fld_height         (fld_height),
    .bank_write_valid   (bank_write_valid),
    .bank_write_slot    (bank_write_slot),
    .bank_write_line    (bank_write_line),
    .bank_write_last    (bank_write_last),
    .bank_write_data    (bank_write_data),
    .completed_count    (completed_count),
    .window_ready       (window_ready),
    .map_write_valid    (map_write_valid),
    .map_write_ctx      (map_write_ctx),
    .map_write_kind     (map_write_kind),
    .map_write_row      (map_write_row),
    .map_write_col      (map_write_col),
    .map_write_slot     (map_write_slot),
    .map_write_base_col (map_write_base_col),
    .map_write_base_row (map_write_base_row),
    .search_req_valid   (search_req_valid),
    .search_req_ready   (search_req_ready),
    .search_req         (search_req),
    .search_credit      (search_credit),
    .current_req_valid  (current_req_valid),
    .current_req_ready  (current_req_ready),
    .current_req        (current_req),
    .current_credit     (current_credit),
    .motion_req_valid   (motion_req_valid),
    .motion_req_ready   (motion_req_ready),
    .motion_req         (motion_req),
    .motion_credit      (motion_credit),
    .return_valid       (return_valid),
    .return_client      (return_client),
    .return_data        (return_data),
    .return_last        (return_last)
  );

  // REFINEMENT SEARCH
  logic           result_valid;
  logic           result_ready;
  search_result_t result;

  refine_search #(
    .SAD_LANES (SAD_LANES)
  ) u_refine_search (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .token_valid    (search_token_valid),
    .token_ready    (search_token_ready),
    .token          (search_token),
    .req_valid      (search_req_valid),
    .req_ready      (search_req_ready),
    .req            (search_req),
    .return_valid   (return_valid),
    .return_client  (return_client),
    .return_data    (return_data),
    .return_last    (return_last),
    .credit         (search_credit),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result         (result),
    .release_valid  (release_search_valid),
    .release_ctx    (release_search_ctx),
    .release_kinds  (release_search_kinds)
  );

  // INTERPOLATOR AND LINE STORE
  logic         ls_read_valid;
  logic [6:0]   ls_read_mb_x;
  logic         ls_pair_valid;
  logic [63:0]  ls_pair;
  logic         ls_write_valid;
  logic [6:0]   ls_write_mb_x;
  logic [1:0]   ls_write_index;
  logic [63:0]  ls_write_pair;
  logic         beat_valid;
  logic         beat_ready;
  logic         beat_ready_next;
  logic [63:0]  beat_data;
  logic         beat_last;
  logic         beat_first;

  interpolator u_interpolator (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .field_start        (field_start),
    .fld_parity         (fld_parity),
    .result_valid       (result_valid),
    .result_ready       (result_ready),
    .result             (result),
    .current_req_valid  (current_req_valid),
    .current_req_ready  (current_req_ready),
    .current_req        (current_req),
    .current_credit     (current_credit),
    .motion_req_valid   (motion_req_valid),
    .motion_req_ready   (motion_req_ready),
    .motion_req         (motion_req),
    .motion_credit      (motion_credit),
    .return_valid       (return_valid),
    .return_client      (return_client),
    .return_data        (return_data),
    .return_last        (return_last),
    .ls_read_valid      (ls_read_valid),
    .ls_read_mb_x       (ls_read_mb_x),
    .ls_pair_valid      (ls_pair_valid),
    .ls_pair            (ls_pair),
    .ls_write_valid     (ls_write_valid),
    .ls_write_mb_x      (ls_write_mb_x),
    .ls_write_index     (ls_write_index),
    .ls_write_pair      (ls_write_pair),
    .beat_valid         (beat_valid),
    .beat_ready_next    (beat_ready_next),
    .beat_data          (beat_data),
    .beat_last          (beat_last),
    .beat_first         (beat_first),
    .release_valid      (release_interp_valid),
    .release_ctx        (release_interp_ctx),
    .release_kinds      (release_interp_kinds)
  );

  line_store u_line_store (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .field_start (field_start),
    .fld_width   (fld_width),
    .read_valid  (ls_read_valid),
    .read_mb_x   (ls_read_mb_x),
    .pair_valid  (ls_pair_valid),
    .pair_words  (ls_pair),
    .write_valid (ls_write_valid),
    .write_mb_x  (ls_write_mb_x),
    .write_index (ls_write_index),
    .write_pair  (ls_write_pair)
  );

  // OUTPUT STREAM
  out_stream u_out_stream (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_ready_next (beat_ready_next),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_first      (beat_first),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .mb_sent         (mb_sent)
  );

endmodule
