Run R49: hold at the register port's inputs in mode shift and the early port registers, by ECO on R48's route
================================================================================================================

R49 takes the ECO stage's last round again on run R48's routed database (runs/r48.rst), with the flow of commit
1b3cbd1 on twelve threads and the RTL of commit 62a3c44, for R48's two sign-off failures: hold in mode shift at
the register port's data inputs, and one port register 0.513 ns early of the mean clock arrival at ss.

Build
-----

R49 ran in a copy of R48's build. Its stages up to detailed routing are R48's. Commit d21f6df, made after R48,
changed two comment lines of flow/sram_branches.tcl, an input of the global-route stage, so a build of main would
have redone that stage and every stage after it (about 6.5 hours, flow/README.md, Stage times). The stage's stamp
was re-keyed instead by runs/r49/rekey_stage.py, which writes the new digest only if the old stamp equals the
digest computed with that file's content at commit ca8eb3f, that is, if no other input changed; it did, and every
stage before it was unchanged. The script refused, as it should, on a folder without stamps (``rekey libs: the
stamp differs in more than flow/layer_rc.py; not re-keyed``). The routes do not depend on comments, and a build
from empty at the same thread count redoes the stages from committed files. The ECO stage then kept its first two
rounds by their own digests (their scripts are unchanged) and ran the third.

Fix
---

Commit 1b3cbd1 changes only the ECO stage's last round (flow/eco_touch.tcl):

- Hold at the register port's inputs as in mode shift (flow/eco_shift_hold.tcl). The flow's constraints cut the
  csr_* inputs from clk; after the round's hold repair the cut is taken back for hold only, the inputs get mode
  shift's minimum input delay on clk (0 from the mean clock arrival, constraints/shift.sdc) less 0.05 ns, hold is
  repaired again, and the cut is put back. On R48's final database and parasitics the same constraints give
  -0.038 ns at ff (30 endpoints) and -0.025 ns at tt (6), against sign-off's -0.035 (27) and -0.024 (6); the report
  stops with an error under the flow's constraints alone (runs/r49/shift_hold_query.txt, by
  runs/r49/shift_hold_query.tcl).
- Early port registers (flow/eco_port_buffers.tcl): a port register earlier than PORT_TAP_WINDOW (0.35 ns) of the
  mean at ss gets clkbuf_1 stages of its own between its leaf and its clock pin, until it is within the window.

ECO round 3
-----------

The round took 28.0 minutes with its extraction (reports/eco_session_3.log, eco_port_buffers_3.txt,
eco_shift_hold_3.txt). The five early port registers, all on leaves of the interpolator's blend-stage clock gates,
took one clkbuf_1 each:

==================================================  ===============  ==================
port register                                       before (ns, ss)  estimate after
==================================================  ===============  ==================
u_interpolator.u_blend.weight_d[1][4]               -0.506           -0.330
u_interpolator.u_blend.product_e[2][8]              -0.488           -0.306
u_interpolator.u_blend.word[21]                     -0.488           -0.299
u_interpolator.u_blend.product_e[2][10]             -0.452           -0.252
u_interpolator.u_blend.motion_d[7]                  -0.397           -0.198
==================================================  ===============  ==================

Hold at the register port's inputs as in mode shift, on the round's extraction, went from -0.016 ns at ff (6 of 40
endpoints under zero), +0.009 at tt and +0.099 at ss to +0.071, +0.147 and +0.350 ns, with 55 hold buffers (the
repair's own line counts 6, since the installed repair resets its count, flow/hold_repair.tcl). The round's own figures
before and after its edits: setup +0.142 and +0.142 ns, hold (flow constraints) +0.018 and +0.021 ns. It rerouted
147 nets, and detailed routing ended with no violation.

Antennas and the final stage
----------------------------

The antenna stage took 67.6 minutes: 223 nets over the ratio after the ECO stage, then 16, 1, 1 and 1 after its
repair rounds (fanout_net_42_0_7 in the third, fanout_net_0_0_130 in the fourth and fifth), and none at the sixth
session's check. The final stage took 3.1 minutes, and with GDS, views, their checks and the routed picture 11.2.

Sign-off
--------

``make signoff`` ran the sign-off run (signoff 1.6d, ``-j 12``, 50.7 minutes) and then the own checks
(runs/r49/signoff_excerpt.txt):

::

    SIGNOFF OPEN deint (not signed off): 27 passed; open: electrical, goals;
      not applicable: frozen, rebuilt, levels, faults, record
    OPEN  electrical   13 of 19 items passed
      fail slew/func/ss_100C_1v60: 113 pins over; worst _103095_/C 1.691 ns (at most 0.75) [open: ...]
      fail capacitance/func/ss_100C_1v60: 1 pins over; worst wire1590/X 516.7 fF (at most 495.3) [open: ...]
      fail slew/func/tt_025C_1v80: 27 pins over; worst _103095_/C 1.025 ns (at most 0.75) [open: ...]
      (the same three in mode shift)
    OPEN  goals        2 of 3 items passed
      fail die_area_um2: 4.575e+06 (at most 3.677e+06) [open: ...]

==========================  ========================  ========================
sign-off                    R48 (ca8eb3f)             R49 (1b3cbd1)
==========================  ========================  ========================
setup, ss                   +0.116 ns                 +0.136 ns
hold, worst                 -0.035 ns (ff, shift)     +0.011 ns (ff, both modes)
port skew, ss               0.513 ns                  0.381 ns
clock slew, tt              135.44 ps                 131.92 ps
slew, pins over at ss, tt   111, 27                   113, 27
capacitance, wire1590/X     518 fF                    516.7 fF
DRC, LVS, routing           pass                      pass
IR drop, power              0.567%, 175.9 mW          0.567%, 175.9 mW
verdict                     FAIL (slack, clocks)      OPEN (electrical, goals)
==========================  ========================  ========================

Slack passes in both modes at every corner. Sign-off lists only the worst path of each mode and corner; the
register port's inputs in mode shift, queried on the final database with the round's constraints, are at +0.030 ns
at ff, +0.077 at tt and +0.236 at ss (runs/r49/shift_hold_final.txt, first block; its second block is the repair's
view, with 0.05 ns more taken off the inputs' minimum delay). They lost 0.041 ns at ff from the round's own figure
(+0.071) through the antenna stage and fill, against 0.022 in R48, so the 0.05 ns that the repair adds for them was
nearly all used. The port skew's worst register at ss is now u_out_stream.m_axis_tdata[21] (5.686 ns against a mean
of 6.067); of the five registers that the round delayed, none is the worst at any corner. Port skew in mode shift,
over all 18,660 registers, is 1.472 ns at ss against 1.5 (u_line_store.u_ls1.p0_rdata[9]; R48: 1.468). Electrical
and the die-area goal stay open on their rows of signoff/pending, updated to this run's figures.

The own checks passed 6 of 6 (reports/own_*.txt): every one of the 97,030 standard cells on the approved list in
the netlist and the database, 37,588 bits shifted through the eight chains (2,332 to 2,333 flops) on the routed
netlist with no mismatch, control outputs known in all 64 cycles after reset, 50.65% utilization of the core less
macros, hold buffers 1.77% of cell area (3,998), and the own clock report's 325 port registers with a skew of
0.379 ns at ss, against sign-off's 0.381 ns.

Stage times
-----------

On twelve threads (runs/r49/stage_times.txt): ECO stage 28.0 minutes (the third round with its extraction, the
first two kept), antenna 67.6, final 3.1, and with GDS, views, their checks and the routed picture 11.2 in all;
the sign-off run 50.7 minutes (09:57:53 to 10:48:35 UTC) and the own checks 46.9 (to 11:35:28, the scan shift
simulation 40.6 of it, beside a CI run from 10:56 to 11:11). An empty build of commit 1b3cbd1 would redo every
stage: about as long as R48's estimate of 6.5 hours (flow/README.md, Stage times).

What was not done
-----------------

- The global-route stage does not repair hold at the register port's inputs as in mode shift; only the ECO
  stage's last round does. The margin that the round keeps for them (0.05 ns) was nearly used up here (+0.030 ns at
  ff on the final database).
- constraints/flow.sdc still cuts those inputs from clk without naming the ECO round that times their hold; that
  file is an input of every stage, so a change to it redoes the whole build.
- Electrical (slew and capacitance) and the die-area goal are open on their pending rows; no work on them here.
