Runs R33 and R34: the clock tree from its own stage
===================================================

Runs R29 to R32 left three classes open after the ECO round on release 1.0's route: slack, clocks and electrical,
and R32 added antenna. The clock class and a third of the slew pins come from the clock tree as the tree builder
places it (runs/r29_r32_eco.rst), which only a run from the clock-tree stage can change. R33 and R34 start there,
each in a build folder with release 1.0's stages up to clock-gate cloning copied in (commit ee93c63's flow up to
that stage, which main still has; their stamps say "kept" in each run's stage_times.txt), on twelve flow threads
(FLOW_THREADS, pinned).

R32's two open questions, read on its databases
-----------------------------------------------

Setup. R32's worst path (u_interpolator.orig_index[0] to beat_data[28], -0.240 ns at ss in sign-off's
func/ss_100C_1v60 setup report) is launched 1.2 ns after it is captured: the launch clock comes through
clkbuf_7_70_0_clk_regs, a level-7 buffer whose net reaches 730 um to its leaves (6.86 ns at the launch register),
the capture clock through the interpolator's beat gate (5.64 ns). On the data side wire11906, whose resize the
guard took back, drives 251 fF as a buf_6 and the next stage takes 0.92 ns. The path is the tree's as much as the
round's.

Antenna. The antenna stage's rounds found 233, 22 and 4 nets; of the 4 left after the third round, three were new
in that round (fanout_net_115_0_4, fanout_net_138_0_4, net5666), since rerouting a diode's net moves its
neighbours, and one (fanout_net_46_1_0, eight buffer inputs over 530 um, diodes at four of them) was over the
ratio after rounds 2, 3 and 4. Commit ae8e287 allows up to five rounds.

Clock slew. Of the register clock pins over 150 ps at tt on R32's extraction (a session on its final database
and typical SPEF), 6 are registers that hang directly on level-7 nets (u_line_store.ram_odd_wdata[5] at 681 ps,
u_window_cache.write_word[3][22] 485 ps, u_line_store.u_ls1.p0_rdata[29] 457 ps, p0_rdata[4], origin_word[0][8],
vc_read_addr[0]) and 9 are the registers of one gated leaf net in the interpolator
(clknet_1_1__leaf_u_interpolator.g_current_slot[1].g_lane[2].lane_clk_9, 153 ps; a clkbuf_8 with 309 um of wire),
which makes sign-off's 15.

Run R33: tree buffers moved to their loads (commit ae8e287), stopped at global route
------------------------------------------------------------------------------------

Where a branch point of the H-tree falls inside an SRAM, the tree builder puts the buffer on the macro's edge that
faces the parent branch point: on release 1.0's placement the level-7 buffers serving the rows between LS1 and WC3
stood on WC3's upper edge, 440 to 930 um above their leaf buffers. Trials of the clock-tree stage alone on release
1.0's placement (flow/README.md, clock tree; the tree builder's own options for buffer distance and obstructions
changed little) led to flow/tree_repair.tcl as of ae8e287: every tree buffer whose loads lie more than 300 um
away, and farther than their own spread, moves to their middle outside the macros (22 buffers), and each register
on an upper tree net moves to a leaf (8). On the stage's placement estimate the worst clock-pin slew fell from
0.654 to 0.312 ns, setup WNS after repair from -0.105 to -0.025 ns and the hold buffers' share from 3.7 to 3.0%.

``make signoff`` at ae8e287 (started 09:57 UTC). The clock-tree stage took 6.3 minutes and gave the trial's
figures. The global-route stage's repair then read the route:

=============================  ====================================  ====================================
global-route stage, repair     release 1.0 (REL4, same stage)         R33
=============================  ====================================  ====================================
setup before repair            -4.849 ns, 2,448 endpoints failing     -4.424 ns, 13,311 endpoints failing
setup after repair             -0.490 ns, 16 endpoints                -1.191 ns, 7,880 endpoints
register mean on the route     6.188 ns                               6.386 ns
=============================  ====================================  ====================================

The global router keeps every net off the macros (met5 over them is closed, flow/route_setup.tcl), so a buffer
moved past an SRAM takes the detour round the macro into its parent's net, which drives all of the buffer's
siblings; the placement estimate draws that wire straight across the macro. The run was stopped in the
global-route stage (its log is kept in the run's build folder). Commit 0e49dee keeps only the registers' move.

Run R34: registers on upper tree nets moved to a leaf (commit 0e49dee)
----------------------------------------------------------------------

``make signoff`` at 0e49dee (started 10:37 UTC). The clock-tree stage moved the same 8 registers (7 to a leaf
buffer of their net 37 to 120 um away, u_window_cache.write_word[3][22] to a clkbuf_4 of its own) and otherwise
built release 1.0's tree: setup WNS -0.105 ns after repair, as in release 1.0.

The global-route stage took 36.6 minutes. Its repair started from 2,564 failing setup endpoints at -4.772 ns
(release 1.0: 2,448 at -4.849) and left 44 at -0.287 ns (16 at -0.490); hold repair then ran, and the route gate
passed the stage's route: overflow 0, no guide over a macro, setup -0.400 ns (floor -1.000), hold -0.004 ns
(floor -0.200), against release 1.0's -0.655 and -0.132 ns. Detailed routing started at 11:21 UTC.

Detailed routing reached one violation (a met1 short) early and kept it through some forty passes, with a
rip-up of the whole design every eighth pass (7 to 22 minutes each, the last part on one thread), until pass 49
cleared it: 0 violations after 138.8 minutes (release 1.0's route: 14 passes, 57.6 minutes), and 217 nets over
the antenna ratio after it, for the ECO and antenna stages. The ECO stage started at 13:40 UTC.

Run R35: port registers measured on the global route (trial on R34's clock tree)
--------------------------------------------------------------------------------

R34's clock tree is release 1.0's, so its port registers stand as in R32. A session on R34's global-route
database (the stage's route read back from its guides, the slow corner) put u_side_intake.vc_write_data[18] at
+0.637 ns and u_line_store.odd_word[29] at +0.602 ns off the register mean (6.267 ns), beyond sign-off's 0.5 ns,
where the clock-tree stage's placement estimate had kept all 323 port registers within 0.387 ns. Both are the
first registers of scan chains (3 and 7, behind scan_in[3] and scan_in[7]), which sign-off's port-skew item counts
and the clock-tree stage's port branches, built on the functional ports' registers, do not.

flow/port_leaves.tcl measures the port registers as sign-off counts them on the global-route stage's first route,
after the SRAM branches, and gives each clock net whose port registers lie more than BRANCH_WINDOW (0.3 ns) late
a branch of its own built for the mean, then corrects each branch that lands more than BRANCH_TOLERANCE (0.15 ns)
off by moving its first buffer to a tree net whose arrival makes up the error, as the SRAM branches are corrected.
The trial ran the global-route stage with it from R34's clock-tree database, in a scratch folder on three
threads beside R34's detailed routing (runs/r35/grt_port_branches.txt):

==============================  ========  =========  ========  ==================
clock net of the port register  before    predicted  built     after one tap move
==============================  ========  =========  ========  ==================
clknet_leaf_1182_clk_regs       6.773 ns  6.254 ns   5.904 ns  6.275 ns
clknet_leaf_1294_clk_regs       6.589 ns  6.280 ns   5.851 ns  6.313 ns
clknet_leaf_1292_clk_regs       6.816 ns  6.320 ns   5.832 ns  6.385 ns
clknet_leaf_1295_clk_regs       6.589 ns  6.280 ns   5.732 ns  6.193 ns
clknet_leaf_1191_clk_regs       6.591 ns  6.437 ns   6.204 ns  (not moved)
==============================  ========  =========  ========  ==================

The register mean on that route was 6.230 ns: the five late port registers (up to +0.586 ns) all came within
0.155 ns of it. The chains landed 0.23 to 0.55 ns before their prediction, since a chain's buffers are faster than
the tree's mean stage, which the tap moves made up. The stage's repair then ran as usual (hold repair ended at
+0.038 ns), but the session stopped at its last estimate with EST-0005 (no global route). A second trial, with
the step choosing its taps before it opens a round so that no incremental route is opened empty, gave the same
branches and the same stop (the third try's report is runs/r35/grt_port_branches.txt). In both, the
incremental route after repair and legalization reported congestion (GRT-0115), which R34's did not, and the
antenna repair that follows found 1,748 nets over the ratio (R34: 105) and inserted 1,303 jumpers before the
stop. The step is the first in the stage to create nets inside an incremental route, and its new buffers stood where
build_branch put them, on top of other cells, until the stage's later legalization moved them and their
neighbours. A third try legalizes the new buffers inside the step's own incremental route (branch ports, commit
725d3f9). The stage then ran to its end (34.8 minutes on four threads beside R34's ECO and antenna stages): no
congestion, antenna repair from 45 nets to 1 as in R34, the same five branches within 0.155 ns of the mean
(runs/r35/grt_port_branches.txt), and at the stage's end:

==========================  ==============  ================
global-route stage, end     R34             R35, third try
==========================  ==============  ================
setup WNS, TNS              -0.400, -8.032  -0.538, -15.586
hold WNS                    -0.004          -0.020
register mean on the route  6.267 ns        6.377 ns
==========================  ==============  ================

The route gate's floors (setup -1.0, hold -0.2 ns) would pass it, but setup is 0.14 ns worse and the register mean
0.11 ns later: two of the four tap moves took an upper net of the register tree (clknet_2_0_0_clk_regs, a
level-2 net that clocks a quarter of the registers) and delaynet_21_clk, whose added load delays every register
behind them. The step therefore stays on branch ports; limiting its taps to nets near the leaves is the next
change. WC3's clk0 branch ends 1.06 ns before its target in both R34's stage and this one, where release 1.0's
stage ended it 0.07 ns early; why was not traced.

The ECO stage took 18.4 minutes on R34's own route and extraction: before its edits setup was -0.309 ns and hold
-0.225 ns on the extraction; repair_design (19 resized, 12 buffers), the long-wire step (56 nets over the slew
limit, 37 buffers, 13 clock nets left to the tree), setup repair to +0.037 ns and one hold round of 556 buffers
to +0.020 ns on the round's estimate; 12 resizes that legalization moved over 5 um were taken back, and 1,223 nets
were rerouted (the router found a pin without access at u_tile_tags.requested[216]/RESET_B once, and the round
was repeated with that net, as the stage provides), leaving 225 nets over the antenna ratio for the antenna stage,
which started at 14:00 UTC.

The antenna stage took 47.6 minutes: 225, 21, 4 and 1 nets in its first four rounds and 0 in the fifth session
(ANTENNA_ROUNDS 5), so R34 has no antenna net left where R32 kept 4 after three rounds. The final stage, GDS,
views and their checks and the routed picture followed (6.9 minutes), and the sign-off run (signoff 1.6d,
``-j 12``) started at 14:52 UTC and took 28 minutes (runs/r34/signoff_excerpt.txt, runs/signoff.csv):

::

    SIGNOFF FAIL deint (not signed off): 24 passed; failed: antenna; open: slack, clocks, electrical, goals

The antenna class failed only on its pending row: no net broke the rule, and sign-off asks for the row to go
(signoff/pending no longer lists it). Against R29, the last run quoted, and R32:

====================  =======================  =======================  ==========================================
class                 R29 (421551b)            R32 (1dc47f6)            R34 (0e49dee)
====================  =======================  =======================  ==========================================
setup, func, ss       -0.142 ns, 2 endpoints   -0.240 ns, 2 endpoints   -0.129 ns, 1 endpoint (the same path,
                                                                        launched through clknet_7_70_0_clk_regs)
hold                  passes                   -0.006 ns at tt          -0.004 ns at tt, 1 endpoint (a scan input
                                                                        of u_tile_tags.lock[337])
slew, ss              268 pins, 2.01 ns        165 pins, 2.163 ns       172 pins, worst 1.998 ns at a long-wire
                                                                        buffer's input; about 100 clock-tree pins
capacitance, ss       1 pin                    passes                   passes
port skew, func, ss   0.788 ns, 4 of 323       0.792 ns, 4 of 323       0.692 ns, 2 of 323
                                                                        (u_side_intake.vc_write_data[18])
clock slew, tt        678 ps at 15 pins        681 ps at 15 pins        156.66 ps at 9 pins, one gated leaf
antenna               passes                   4 nets                   passes (row to remove)
DRC, LVS, routing,    pass                     pass                     pass (DRC 0 hits)
grid, IR
====================  =======================  =======================  ==========================================

Moving the registers off the level-7 nets took the clock slew from 678 to 157 ps; what is left is the gated
leaf of the interpolator at 6.7 ps over the limit. The port skew fell to 2 registers, the first registers of
scan chains 3 and 7, which the clock tree's port branches do not count; R35 shows them on the global-route
estimate. The setup path is R29's. The slew pins are for the most part the leaf-buffer inputs of level-7 nets
that run round the SRAMs, as in R32. R34 is main's flow through a whole sign-off run and better than R29 in every
open class but hold, so it becomes the run that the README, the pending rows and the integration notes quote.

The own checks that ``make signoff`` runs after the sign-off run took 29 minutes and passed 6 of 6
(runs/r34/own_checks_excerpt.txt): approved list (96,149 standard cells), scan shift (36,053 bits through the
eight chains), four-state reset, utilization 49.62%, hold buffers 2.01% of cell area (4,463 buffers), and the port
registers, 323 and 73 as sign-off counts them (the own clock report gives 0.697 ns of port skew against
sign-off's 0.692). doc/integration.rst is printed from R34's build folder (``scripts/integration_figures.py
--build`` on it with ``--run R34``; ``--compare`` passes), and runs/r34/routed_layout.png is its routed picture.
