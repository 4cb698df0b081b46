Run R38: resizes legalized before timing, a third ECO round
===========================================================

R37 (runs/r36.rst) left setup -0.374 ns on the interpolator path (u_interpolator.orig_index[0] to beat_data[28]),
port skew 0.693 ns at u_line_store.odd_word[29], 111 slew pins and one capacitance pin at the slow corner. Read
from R37's databases, in sessions of their own:

- The ECO stage's extraction is sign-off's. R37's final database timed on the final stage's own SPEF, with
  func.sdc, gives the same -0.374 ns on the same path as sign-off's SPEF does. The error is not in the
  parasitics.
- R37's second ECO round began at -0.038 ns and ended its edits at +0.041 ns on its estimate; the extraction of
  its route gave -0.330 ns, and the antenna stage took 0.044 ns more.
- In every round of R36 and R37, legalization moved each of the 11 to 13 cells that repair_design had resized
  more than ECO_MAX_MOVE (5 um), with their neighbours locked, and each resize was taken back after the round's
  setup repair had counted on it. A trial of a third round on R37's second-round database went from -0.330 to
  +0.018 ns with repair_design's 11 resizes, which were then all taken back; the extraction of its route gave
  -0.155 ns.
- The round-one clock step put a buffer (eco_clock_1_2013673, +0.67 ns at ss) above odd_word[29]'s leaf, and no
  leaf of its branch lies within 150 um: the tap step cannot move it.
- The 6 signal nets that flow/eco_slew.tcl leaves in every round face each other across an SRAM, so every point of
  the straight line and the Ls between driver and loads lies in the macro (net3332: 2,016 um routed round WC1 for
  a span of 368 um, R37's worst slew pin wire3340/A at 1.61 ns).

Changes (branch eco-r38, commits 8f5d470 and 900d06e):

- flow/eco_legalize.tcl: each round legalizes right after repair_design, before it times anything else, and again
  after its other edits. Cells within ECO_NEIGHBOUR_REACH (10 um) of a resized cell in its row may move; a cell
  moved more than ECO_MAX_MOVE is put back and locked, the pass repeats up to three times, and after the third the
  resizes around what still moved too far are taken back with their neighbours. On R37's second-round input this
  kept 5 of 11 resizes with no cell ending more than 5 um from its place, and the estimate that setup repair then
  starts from is the one that the route will have.
- flow/eco_touch.tcl, a third round on the extraction of the second round's route: repair_design, long wires
  (flow/eco_slew.tcl), signal nets still over the slew limit buffered at the middle of their own route
  (flow/eco_route_sites.tcl: shortest path over the route's segments from the driver to the farthest load),
  port taps, port registers that no leaf brings within the window put on a clkbuf_8 of their own, placed at the
  nearest pin of a clock net one to three levels above their leaf (flow/eco_port_buffers.tcl), setup repair at a
  0.07 ns margin and hold repair.
- flow/eco.sh keeps a round whose digest is unchanged: its number, script and output, the settings it reads, the
  libraries and constraints, its input database and routing report, and the flow scripts that it and
  flow/eco.tcl source. A change to the third round no longer runs the first two again.

A first start of R38 at commit 8f5d470 was stopped after ten minutes, in its first round, to take in 900d06e.

R38: ``make signoff`` at commit 900d06e
---------------------------------------

In a build folder copied from R37's, every stage up to detailed routing kept by its digest (so the placement, clock
tree, global route and detailed route are R34's and R36's), on twelve flow threads, from 23:11 UTC. The ECO stage
took 85.1 minutes, from 23:12 to 00:37:

- Round 1 on 5_route.odb (worst setup -0.309 ns, hold -0.234 ns on the extraction): legalization after
  repair_design kept 12 of its 19 resizes (7 taken back, 15 neighbours put back, no cell left more than 5 um from
  its place); 37 long-wire buffers, 3 port registers moved to a leaf, 43 clock buffers on 15 nets of the two
  lowest levels; 228 nets rerouted, the round repeated once for the pin without an access point of R36 and R37
  (u_tile_tags.requested[216] RESET_B).
- Round 2 on its extraction (-0.065 / -0.205 ns): all 5 resizes of repair_design taken back before setup repair
  (their rows had no room within 5 um); 14 long-wire buffers, 635 hold buffers, +0.039 / +0.020 ns on the
  estimate; 1,285 nets rerouted.
- Round 3 on its extraction (-0.418 / +0.018 ns): 1 long-wire buffer, 6 buffers at the middle of a route (net5973,
  net3147, net7639, net7643, net5415, net7635; net7645's route was not followed from driver to load), odd_word[29]
  (+0.704 ns) on a clkbuf_8 of its own fed from clknet_7_84_0_clk_regs (+0.175 ns expected, +0.235 on the
  estimate), 2 buffers and 1 pin swap of setup repair (+0.044 ns on the estimate, short of its 0.07 ns margin),
  15 hold buffers; 53 nets rerouted.

On the extraction of the ECO stage's database, timed in a session of its own with func.sdc (the check that gave
R37's sign-off figure to the picosecond), setup was -0.055 ns at one endpoint (R37's was -0.330 at the same
point), on the same interpolator path, and odd_word[29] was +0.353 ns from the mean at ss.

The antenna stage's five rounds found 227, 21, 2, 2 and 0 nets (62.5 minutes, beside R39's ECO stage from 01:07);
the final stage and views took 6.1 minutes.

``make signoff``'s sign-off run followed at 01:46 UTC (about 23 minutes, signoff 1.6d, ``-j 12``, beside R39's
antenna stage; excerpt runs/r38/signoff_excerpt.txt), against the pending rows of commit 900d06e (R37's):

=========================  ==========================================  ==========================================
item                       R37 (commit 2352a9b)                        R38 (commit 900d06e)
=========================  ==========================================  ==========================================
verdict                    SIGNOFF OPEN, 25 passed                     SIGNOFF FAIL, 25 passed: clocks fails only
                                                                       on its pending row, which fails nothing
setup, func, ss            -0.374 ns, 1 endpoint                       -0.087 ns, 1 endpoint (step[1] to
                                                                       beat_data[28], the same data path)
hold                       passes, +0.017 ns                           passes, +0.007 ns at ff
port skew, func, ss        0.693 ns, 1 of 323 (odd_word[29])           passes, 0.352 ns (odd_word[29], 6.477 ns
                                                                       against a mean of 6.125)
clock slew, tt             passes, 132.18 ps                           passes, 129.82 ps
slew, ss / tt / ff         111 / 2 / 2 pins, worst 1.613 ns            77 / 0 / 0 pins, worst 1.207 ns
                           (wire3340/A)                                (wire819/A)
capacitance, ss            1 pin, dout0[3] of u_line_store.u_ls0,      the same pin, 27.69 fF
                           27.69 fF against 27.56
antenna, DRC, LVS,         pass                                        pass
routing, grid, IR
=========================  ==========================================  ==========================================

The clocks class passes in full: the port registers are within 0.352 ns of the mean at ss and the clock slew
limit holds, so its pending row goes (commit d5dfb72). Of the 77 slew pins, 45 are clock-tree pins on levels above
the two that the ECO clock step splits (clkbuf_8 is the largest approved clock buffer), 17 antenna diodes and 15
other signal pins; wire819/A is the input of a long-wire buffer on net811, a two-pin net across the middle row of
macros. The setup miss is the wandering chain described above, which R39 takes out. Own checks: see below.

R38's own checks passed 6 of 6 in about 30 minutes, beside R39's stages (runs/r38/own_checks_excerpt.txt): utilization
49.69%, hold buffers 2.05% of cell area, port registers 323 as sign-off counts them, 0.358 ns from the mean on the
own report against sign-off's 0.352. runs/r38/signoff.csv is its figure record,
runs/r38/routed_layout.png its picture and runs/r38/stage_times.txt its stage times.

R39: the third round with wandering buffer chains taken out (commit cd9d6bc)
----------------------------------------------------------------------------

R38's setup miss, on the extraction of its ECO stage's database: the path from u_interpolator.step[1] to
beat_data[28] spends over 5 of its 10.8 ns in a chain of some 20 single-fanout buffers (wire11991 to wire1471)
that repair_design laid along an early route of the net. From the driver at (1647, 452) um the chain runs down to
the core's bottom edge and back, east to x = 2353 and back west to 1786, and reaches the register at about
(2200, 480): about 3,000 um of hops for 684 um from driver to load. Setup repair only resizes or adds buffers on
such a chain. flow/eco_unchain.tcl, at the start of the third round, removes every run of six or more single-fanout
buffers whose hops exceed twice the distance from its driver to its load, on up to 50 setup paths with less than
0.1 ns of slack, and repair_design buffers the joined net afresh. remove_buffers moves a load onto its driver's
routed net, and incremental global routing then stopped at the pin that the net's route does not reach
(GRT-0703); joining driver and load on a new net with OpenDB left the estimator's parasitics inconsistent
(EST-0104). The step therefore ends the incremental global-routing session before remove_buffers and opens a new
one after it. In a session of its own on R38's ECO database the step took 20 buffers off that path, repair_design
put 4 back, and the path's slack on the estimate went from -0.055 to +4.358 ns.

``make signoff`` at commit cd9d6bc from 01:07 UTC (the branch moved to d5dfb72, which adds only R38's pending rows,
before the views and the sign-off run, so their manifest and record name d5dfb72), in a build folder copied from
R38's after its ECO stage, so that the first two rounds were kept by their digests (both "inputs unchanged, kept")
and the third was made anew on R38's second-round database. It ran beside R38's antenna stage, sign-off run and own
checks until about 02:38, so that both runs had twelve threads each on fifteen cores for about 90 minutes. The third
round took 19 buffers of one chain off the interpolator path (2,978 um of hops for 684 um) and ended at +0.087 ns on
its estimate (R38's: +0.044); with the same other edits as R38's third round it rerouted 53 nets in 24.9 minutes. The
antenna stage's four rounds found 229, 22, 2 and 0 nets (42.2 minutes), the final stage and views took 6.3 minutes,
and the sign-off run (about 23 minutes, against the pending rows of commit d5dfb72, in which R38 had removed the
clocks row; excerpt runs/r39/signoff_excerpt.txt) gave:

=========================  ==========================================  ==========================================
item                       R38 (commit 900d06e)                        R39 (commit cd9d6bc)
=========================  ==========================================  ==========================================
verdict                    SIGNOFF FAIL, 25 passed (clocks' needless   SIGNOFF FAIL, 26 passed (slack's needless
                           pending row); open slack, electrical,       pending row); open electrical, goals
                           goals
setup, func, ss            -0.087 ns, 1 endpoint                       +0.089 ns (u_refine_search.step[2] to
                                                                       column_sum[4][8]); 0 endpoints miss
hold                       passes, +0.007 ns at ff                     passes, +0.010 ns at ff
port skew, func, ss        passes, 0.352 ns                            passes, 0.362 ns (odd_word[29])
clock slew, tt             passes, 129.82 ps                           passes, 130.32 ps
slew, ss / tt / ff         77 / 0 / 0 pins, worst 1.207 ns             84 / 2 / 0 pins, worst 1.237 ns
                                                                       (wire819/A; 0.7535 ns at tt)
capacitance, ss            1 pin, dout0[3], 27.69 fF                   the same
antenna, DRC, LVS,         pass                                        pass
routing, grid, IR
=========================  ==========================================  ==========================================

Every slack item passes: setup and hold in both modes at all three corners, recovery, removal, pulse width and
minimum period. The slack class fails only on its pending row, which now fails nothing, and commit a12365f
removes it; against the pending rows that follow, R39 reads open on the electrical class and the die-area goal
alone. Of its 84 slew pins at ss, 51 are clock-tree pins on levels above the two lowest (R38: 45), 20 antenna
diodes and 13 other signal pins; six clkbuf_leaf inputs of the clk tree are new over the limit against R38, and
wire819/A went from 1.207 to 1.237 ns at ss and over the limit at tt (0.7535 ns). The third round's new routes
near those trunks are the likely cause; not traced.

R39's own checks passed 6 of 6 in about 20 minutes (runs/r39/own_checks_excerpt.txt): approved list (96,277 standard
cells), scan shift through all eight chains (36,053 bits, no mismatch), four-state reset, utilization 49.68%, hold
buffers 2.05% of cell area (4,557 cells), port registers 323 as sign-off counts them, 0.367 ns from the mean on the
own report against sign-off's 0.362.

R39 is the run that the README's table quotes from this commit on: it passes every item that R34 passed, and the
slack and clocks classes besides. runs/signoff.csv is R39's figure record (also runs/r39/signoff.csv),
runs/r39/routed_layout.png its picture and runs/r39/stage_times.txt its stage times.

Time. The ECO stage with three rounds took 85.1 minutes in R38 (about 10 of them the first round's repeat for the
pin without an access point) and would take about 90 with R39's third round, which ran in 24.9; the antenna stage
took 31.7 minutes alone in R37 and 42.2 to 62.5 beside another run here. With these, an empty build comes to
about 4.9 hours (flow/README.md, Stage times), inside the five hours with little to spare.
