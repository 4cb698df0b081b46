// Registered clock-gate enables of the interpolator against their combinational form.
`timescale 1ns/1ps

module interp_enable_check
(
  input logic       clk,
  input logic       rst_n,

  // state
  input logic       beat_valid,
  input logic       beat_ready,
  input logic       running,
  input logic       load_valid,
  input logic       load_started,
  input logic       bottom,
  input logic [3:0] period,
  input logic [3:0] step,
  input logic [1:0] current_count,
  input logic [1:0] motion_count,
  input logic [3:0] current_pushes,
  input logic [3:0] motion_pushes,
  input logic       above_due,
  input logic       above_slot,
  input logic [2:0] above_lane,
  input logic       push_above,
  input logic [3:0] current_level,
  input logic [3:0] motion_level,
  input logic       ls_pair_valid,
  input logic [5:0] tag_valid,
  input logic [5:0] tag_odd,
  input logic [1:0] stream_count,
  input logic       stream_ready,

  // registered signals
  input logic       pipe_enable,
  input logic       advance,
  input logic       orig_beat,
  input logic [1:0] current_pop,
  input logic [1:0] motion_pop,
  input logic       current_pending,
  input logic       motion_pending,

  // gate enables
  input logic [9:0] lane_enable,     // slot 1 lanes, slot 0 lanes
  input logic [1:0] motion_enable,
  input logic       select_enable,
  input logic       low_enable,
  input logic       beat_enable,
  input logic       active_enable,
  input logic       stage_enable
);

  // COMBINATIONAL FORM
  logic       pipe_expected;
  logic       start_mb;
  logic       issue_period;
  logic       period_ready;
  logic       advance_expected;
  logic       orig_expected;
  logic       issue_word;
  logic [1:0] current_pop_expected;
  logic [1:0] motion_pop_expected;
  logic [1:0] current_fill;
  logic [1:0] motion_fill;
  logic       current_pending_expected;
  logic       motion_pending_expected;
  logic       current_emit;
  logic       motion_push;
  logic       above_target;
  logic [4:0] lane_expected [2];
  logic [1:0] motion_expected;

  assign pipe_expected = !beat_valid || beat_ready;
  assign start_mb = !running && load_valid && !load_started;
  assign issue_period = period != 4'd8;
  assign period_ready = issue_period ? current_count == 2'd2 && motion_count == 2'd2 && !above_due
                                     : current_count != 2'd0;
  assign advance_expected = pipe_expected && (running || start_mb) && (step != '0 || period_ready);
  assign orig_expected = advance_expected && step >= 4'd2 && step <= 4'd5 && (bottom ? period != '0 : 1'b1);
  assign issue_word = advance_expected && issue_period && step <= 4'd7;
  assign current_pop_expected = !(advance_expected && ((issue_period && step == 4'd7) || (!issue_period && step == 4'd5)))
                                ? 2'd0 : !bottom && period == 4'd7 ? 2'd2 : 2'd1;
  assign motion_pop_expected = !(advance_expected && issue_period && step == 4'd7) ? 2'd0 : period == 4'd7 ? 2'd2 : 2'd1;
  assign current_fill = current_count - current_pop_expected;
  assign motion_fill = motion_count - motion_pop_expected;
  assign current_pending_expected = current_level >= 4'd10;
  assign motion_pending_expected = motion_level >= 4'd10;
  assign current_emit = load_valid && current_pushes != 4'd9 && current_fill != 2'd2 && !push_above
                        && current_pending_expected;
  assign motion_push = load_valid && motion_pushes != 4'd9 && motion_fill != 2'd2 && motion_pending_expected;
  assign above_target = above_slot && current_pop_expected == 2'd0;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int lane = 0; lane < 5; lane++) begin
        lane_expected[slot][lane] = (current_emit && current_fill == 2'(slot))
                                    || (slot == 0 && current_pop_expected != 2'd0)
                                    || (ls_pair_valid && above_lane == 3'(lane) && above_target == 1'(slot));
      end
      motion_expected[slot] = (motion_push && motion_fill == 2'(slot)) || (slot == 0 && motion_pop_expected != 2'd0);
    end
  end

  // COMPARISON
  longint cycles = 0;
  longint mismatches = 0;

  task automatic compare(input string name, input logic [4:0] actual, input logic [4:0] expected);
    if (actual !== expected) begin
      mismatches++;
      $error("interpolator enable %s is %b, its combinational form %b (cycle %0d)", name, actual, expected, cycles);
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      cycles++;
      compare("pipe_enable", 5'(pipe_enable), 5'(pipe_expected));
      compare("stage gate", 5'(stage_enable), 5'(pipe_expected));
      compare("advance", 5'(advance), 5'(advance_expected));
      compare("orig_beat", 5'(orig_beat), 5'(orig_expected));
      compare("current_pop", 5'(current_pop), 5'(current_pop_expected));
      compare("motion_pop", 5'(motion_pop), 5'(motion_pop_expected));
      compare("current_pending", 5'(current_pending), 5'(current_pending_expected));
      compare("motion_pending", 5'(motion_pending), 5'(motion_pending_expected));
      compare("slot 0 lane gates", lane_enable[4:0], lane_expected[0]);
      compare("slot 1 lane gates", lane_enable[9:5], lane_expected[1]);
      compare("MC slot gates", 5'(motion_enable), 5'(motion_expected));
      compare("select gate", 5'(select_enable), 5'(issue_word));
      compare("low gate", 5'(low_enable), 5'(pipe_expected && tag_valid[5] && !tag_odd[5]));
      compare("beat gate", 5'(beat_enable), 5'(pipe_expected && (orig_expected || (tag_valid[5] && tag_odd[5]))));
      compare("active gate", 5'(active_enable), 5'(advance_expected && start_mb));
      if (beat_ready && stream_count > 2'd2) begin
        mismatches++;
        $error("output stream ready with %0d beats held", stream_count);
      end
    end
  end

  final $display("- interpolator enables: %0d cycles compared, %0d mismatches", cycles, mismatches);

  // STALL COVERAGE
  longint held_low [4] = '{default: 0};

  always @(negedge clk)
    if (rst_n && !stream_ready)
      held_low[stream_count]++;

  always @(negedge rst_n)
    if (cycles > 0)
      $display("- core reset with %0d beats in the output FIFO, beat_valid %b, pipe_enable %b, %s, period %0d step %0d",
               stream_count, beat_valid, pipe_enable, running ? "running" : "idle", period, step);

  final $display("- output stream: tready low with 0, 1, 2 and 3 beats held for %0d, %0d, %0d and %0d cycles",
                 held_low[0], held_low[1], held_low[2], held_low[3]);

endmodule

bind deint interp_enable_check u_enable_check (
  .clk             (clk),
  .rst_n           (core_rst_n),
  .beat_valid      (u_interpolator.beat_valid),
  .beat_ready      (u_out_stream.beat_ready),
  .running         (u_interpolator.running),
  .load_valid      (u_interpolator.load_valid),
  .load_started    (u_interpolator.load_started),
  .bottom          (u_interpolator.bottom),
  .period          (u_interpolator.period),
  .step            (u_interpolator.step),
  .current_count   (u_interpolator.current_count),
  .motion_count    (u_interpolator.motion_count),
  .current_pushes  (u_interpolator.current_pushes),
  .motion_pushes   (u_interpolator.motion_pushes),
  .above_due       (u_interpolator.above_due),
  .above_slot      (u_interpolator.above_slot),
  .above_lane      (u_interpolator.above_lane),
  .push_above      (u_interpolator.push_above),
  .current_level   (u_interpolator.u_current_assembler.level),
  .motion_level    (u_interpolator.u_motion_assembler.level),
  .ls_pair_valid   (u_interpolator.ls_pair_valid),
  .tag_valid       (u_interpolator.tag_valid),
  .tag_odd         (u_interpolator.tag_odd),
  .stream_count    (u_out_stream.count),
  .stream_ready    (m_axis_tready),
  .pipe_enable     (u_interpolator.pipe_enable),
  .advance         (u_interpolator.advance),
  .orig_beat       (u_interpolator.orig_beat),
  .current_pop     (u_interpolator.current_pop),
  .motion_pop      (u_interpolator.motion_pop),
  .current_pending (u_interpolator.current_pending),
  .motion_pending  (u_interpolator.motion_pending),
  .lane_enable     ({u_interpolator.g_current_slot[1].g_lane[4].u_lane_gate.enable,
                     u_interpolator.g_current_slot[1].g_lane[3].u_lane_gate.enable,
                     u_interpolator.g_current_slot[1].g_lane[2].u_lane_gate.enable,
                     u_interpolator.g_current_slot[1].g_lane[1].u_lane_gate.enable,
                     u_interpolator.g_current_slot[1].g_lane[0].u_lane_gate.enable,
                     u_interpolator.g_current_slot[0].g_lane[4].u_lane_gate.enable,
                     u_interpolator.g_current_slot[0].g_lane[3].u_lane_gate.enable,
                     u_interpolator.g_current_slot[0].g_lane[2].u_lane_gate.enable,
                     u_interpolator.g_current_slot[0].g_lane[1].u_lane_gate.enable,
                     u_interpolator.g_current_slot[0].g_lane[0].u_lane_gate.enable}),
  .motion_enable   ({u_interpolator.g_motion_slot[1].u_slot_gate.enable,
                     u_interpolator.g_motion_slot[0].u_slot_gate.enable}),
  .select_enable   (u_interpolator.u_select_gate.enable),
  .low_enable      (u_interpolator.u_low_gate.enable),
  .beat_enable     (u_interpolator.u_beat_gate.enable),
  .active_enable   (u_interpolator.u_active_gate.enable),
  .stage_enable    (u_interpolator.u_blend.u_stage_gate.enable)
);
