Run R36: detailed routing cut at 24 passes, the ECO stage in two rounds
=======================================================================

R34 (runs/r33_r34.rst) left setup -0.129 ns at one endpoint, hold -0.004 ns at the typical corner, port skew
0.692 ns at two port registers, clock slew 157 ps at nine pins and 172 slew pins at the slow corner, and took
138.8 minutes in detailed routing. R36 runs main's flow from detailed routing in a build folder copied from R34's
(every stage up to global routing kept by its inputs' digests, so its placement, clock tree and global route are
R34's), on twelve flow threads (FLOW_THREADS, pinned), with three changes:

- Detailed routing runs 24 passes (DRT_END_ITER, commit fa0226f). R34 reached one violation at pass 20 and held it
  through pass 48, 80 of its 138.8 minutes; the ECO stage routes every net left with a violation again from a new
  guide.
- The ECO stage runs two rounds, each on its own extraction of the database that the round before wrote, at the
  three corners that sign-off times (commits 241142b and f648882). The first makes the electrical edits: slew and
  capacitance, long signal wires, and clock nets with a pin over the slew limit, split into groups of at most
  150 um with a clkbuf_8 each (the clock step of run R30). The second, on the extraction of the first round's
  route, repairs slew again, moves port registers that lie more than PORT_TAP_WINDOW (0.35 ns) from the mean
  clock arrival at the slow corner to a leaf nearer the mean (flow/eco_port_taps.tcl), and repairs setup and hold
  at all three corners. In run R31 the clock step, with hold repaired in the same round on the placement estimate
  of the edited nets, left hold misses of up to 0.256 ns; R34's one hold miss was at the typical corner, which the
  round had not loaded.

Checks before the run, on R34's routed database (sessions of three threads beside R36's detailed routing):

- The first round's edits: 37 long-wire buffers (56 signal nets over the limit on the extraction, 6 with no site
  clear of the macros), 82 clock buffers on 23 clock nets with 180 pins over their limits; 17 pins over the slew
  limit on the estimate of the new nets afterwards.
- The tap step alone, on R34's extraction: mean latency of clk at the slow corner 6.109 ns over 17,891 registers
  (sign-off: 6.113 ns), u_side_intake.vc_write_data[18] at +0.683 ns (sign-off: +0.692); of the four port
  registers beyond 0.35 ns, three move to a leaf within 0.03 ns of the mean, and u_line_store.odd_word[29]
  (+0.505 ns) has no leaf of its branch within 150 um that brings it within the window.

Detailed routing
----------------

The stage took 53.4 minutes (16:30 to 17:23 UTC) and ended after pass 23 with one violation, the met1 short of
R34 (_040813_ against net9295 at (1419.2, 1851.4) um): the same route as R34's up to that pass, since its inputs
and thread count are R34's.

Clock wire on met1 and met2
---------------------------

R34's worst slew pins at the slow corner lie on long nets laid on the two lowest metals. Its final database (read
with OpenDB and its slow-corner SPEF):

==========================  ==========================  ==============  ====================================
net                         span, driver to loads       routed length   met1 / met2 / met3 / met4 / met5 (um)
==========================  ==========================  ==============  ====================================
net1451 (ECO long-wire)     376 um (one load)           2,379 um        1,063 / 1,001 / 82 / 151 / 106
net12258 (ECO long-wire)    about 420 um (one load)     2,425 um        1,198 / 1,055 / 68 / 40 / 78
clknet_7_80_0_clk_regs      776 um (five leaf buffers)  1,935 um        818 / 538 / 291 / 300 / 0
clknet_7_42_0_clk_regs      650 um (eleven leaves)      1,799 um        8 / 193 / 952 / 657 / 0
==========================  ==========================  ==============  ====================================

net1451 joins wire1460, left of LS1, to the ECO round's long-wire buffer eco_slew_3 above LS1's top edge: the
round's incremental global route ended with congestion (GRT-0115) and the net took a path six times its span,
3.7 kOhm summed over its resistors, 1.998 ns of slew at eco_slew_3's input in sign-off. Such nets are what the
second ECO round now sees on its extraction.

The clock nets' guides were read on R34's global-route database and on a first global route of R34's clock-tree
database in a session of its own (flow/route_setup.tcl's settings, no overflow): the tree's upper nets, those
without a register among their loads (1,841 nets), have 23% of their guide length on met1 and met2 (93,878 of
411,999 um on the first route; 24% on the stage's database), although set_routing_layers gives clocks met3 to met5.
The guides are runs of single gcells on met1 and met2, not pin access alone: clknet_3_5_0_clk has 1,573 of its
3,540 um there, zig-zagging through the channel between LS1 and WC3. Leaf nets (3,152, which the router leaves on
the signal layers by design) have 72% there. Why the installed global router routes non-leaf clock nets below
their layer range was not traced further; it is the next cause for the tree's slew and latency spread.

ECO stage
---------

``make signoff`` at commit f648882 in the same build folder, from 17:23 UTC (detailed routing kept by its digest).
The stage took 59.4 minutes for its two rounds (reports/eco_session_1.log and _2.log, eco_timing.txt):

================================  ========================================  ========================================
                                  round 1 (eco_clock.tcl), on 5_route.odb   round 2 (eco_timing.tcl), on 5_eco_1.odb
================================  ========================================  ========================================
worst setup, hold before (flow    -0.309, -0.234 ns                         -0.229, -0.218 ns
SDC, own extraction)
slew repair                       19 resizes, 12 buffers; 37 long-wire      12 resizes, 2 buffers; 10 long-wire
                                  buffers (56 nets over the limit)          buffers (25 nets over the limit)
clock nets                        82 clkbuf_8 on 23 nets (180 pins over)    -
port registers beyond 0.35 ns     -                                         16 (mean 6.413 ns at ss, 0.304 ns later
                                                                            than before the first round): 14 moved,
                                                                            u_side_intake.data_pin[28] (-0.374 ns)
                                                                            and u_line_store.odd_word[29] (+0.689)
                                                                            kept, no leaf of their branch within
                                                                            150 um bringing them within the window
setup, hold repair                -                                         5 setup endpoints; 759 hold endpoints,
                                                                            1,034 hold buffers
after the edits (estimate of      -0.077, -0.137 ns                         -0.000, +0.020 ns
the new nets)
resizes taken back                12                                        13
nets rerouted                     229 (repeated once for a pin without an   2,057, 2 for routing violations
                                  access point, u_tile_tags.requested[216]
                                  RESET_B), 2 for routing violations
left after 24 passes              1 met1 short (net9294, net9295)           1 met1 short (_040815_, net9295)
nets over the antenna ratio       229                                       236
================================  ========================================  ========================================

The clock step puts a buffer stage into every branch it splits, so the mean register latency rose by 0.304 ns and
the second round needed 1,034 hold buffers against R34's 556.

Both rounds left one met1 short at the output pin of hold9304, a buf_2 abutting a cell on each side at (1418.2,
1849.6) um, where R34's detailed routing had held a short until its whole-design rip-up at pass 49. The run was
stopped at 18:28 UTC in the antenna stage's first round, whose router would have met the same short with the
default 64-pass schedule. Commit 66371ab gives each antenna round the routing violations of the route before it:
the cells at them get a site of padding on each side, are legalized again with every other cell locked, and
their nets are rerouted with the diodes' nets. ``make signoff`` at 66371ab resumed at 18:30 UTC with the ECO stage
kept; the antenna stage's first round moved hold9304 by 22.5 um, to (1438.0, 1846.9) um, rerouted 460 nets with
those of its 236 antenna nets, and its router reached zero violations.

Sign-off
--------

The antenna stage's five rounds found 236, 19, 5, 1 and 0 nets (51.7 minutes); the final stage, the views and
the routed picture took 7.9 minutes, and the sign-off run (signoff 1.6d, ``-j 12``, runs/r36/signoff_excerpt.txt)
22 minutes, from 19:28 UTC:

::

    SIGNOFF OPEN deint (not signed off): 25 passed; open: slack, clocks, electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

=========================  ==========================================  ==========================================
item                       R34 (commit 0e49dee)                        R36 (commit 66371ab)
=========================  ==========================================  ==========================================
setup, func, ss            -0.129 ns, 1 endpoint                       -0.254 ns, 1 endpoint (the same path)
hold                       -0.004 ns at tt, 1 endpoint                 -0.057 ns at tt (7 endpoints in func, 12
                                                                       in shift), -0.031 ns at ff (30 in shift),
                                                                       -0.001 ns at ss (1 in shift)
port skew, func, ss        0.692 ns, 2 of 323                          0.697 ns, 1 of 323
                                                                       (u_line_store.odd_word[29])
clock slew, tt             156.66 ps at 9 pins                         175.63 ps at 11 pins
                                                                       (u_side_intake.data_pin[9] and ten more)
slew, ss / tt / ff         172 / 21 / 12 pins, worst 1.998 ns          113 / 3 / 2 pins, worst 1.641 ns
                                                                       (wire3340/A)
capacitance                passes                                      passes
antenna                    passes (the pending row then failed)        passes
DRC, LVS, routing, grid,   pass (IR 0.569%)                            pass
IR
cell area                  1,110,740 um2                               1,114,590 um2
=========================  ==========================================  ==========================================

What R36's changes gave, read from its reports:

- Detailed routing in 24 passes and the ECO and antenna stages clearing what it left: 53.4 minutes against 138.8,
  and the one short that remained (moved twice by the ECO rounds) cleared by the antenna stage's padding step.
- The slew class: 113 pins at ss against 172, at tt 3 against 21. Of the 113, 43 are clock-tree pins (R34: about
  100), 35 of them inputs of the clock step's own buffers, which sit at the end of the same long trunks; 40 are
  antenna diodes and 18 long-wire buffer inputs (wire*). wire3340's net (a buf_6 driving 368 um, routed 2,025 um
  on met1 and met2 in R34) is still the worst.
- Setup: the clock step split the root net clk_root8166 as well (its pin over 0.675 ns at ss): each of its two
  loads got a clkbuf_8 (eco_clock_1_013653 ahead of the register tree, eco_clock_1_113654 ahead of the rest), so
  every register came about 0.55 ns later, and the worst path's launch (through eco_clock_1_013653 and the
  level-7 net clkbuf_7_70_0) and capture (through eco_clock_1_113654 and the interpolator's beat gate) now part at
  the root buffer and lose the pessimism credit of the stage they shared (0.087 ns left).
- Hold: the worst ends are port registers that the second round's tap step moved (u_side_intake.data_pin[16] to
  data_pin[21]/SCD). The round repaired hold at them on the placement estimate of their new leaf nets, the error
  of R31 once more; the input hold misses in shift (csr_wdata[19] to u_csr.wdata_pin[19]) follow the mean's move.
- Clocks: seven of the fourteen moved port registers went to one net, clock_branch_net_80_8, whose registers'
  clock pins then reached 175.63 ps at tt; u_line_store.odd_word[29] (+0.689 ns at the round's estimate) found no
  leaf within 150 um and stays 0.697 ns from the mean.

R34 therefore stays the run that the README, signoff/pending and the integration notes quote, but for the slew
class, whose best figure is now R36's. The trial R37 (branch eco-r37, commit 2352a9b)
takes out the two causes: the clock step splits only nets of the two lowest levels of a tree, and the tap step
runs in the first round, before the clock step, so that the second round repairs hold at the moved registers on
their extraction.

The own checks that ``make signoff`` runs after the sign-off run passed 6 of 6 in about 20 minutes
(runs/r36/own_checks_excerpt.txt): approved list, scan shift through all eight chains (36,053 bits, no mismatch),
four-state reset, utilization 49.79%, hold buffers 2.22% of cell area (4,941 cells), port registers 323 as
sign-off counts them. runs/r36/signoff.csv is the figure record that this sign-off run wrote (``--record``);
runs/signoff.csv stays R34's. runs/r36/routed_layout.png is the run's routed picture (flow/layout_picture.py) and
runs/r36/stage_times.txt its stage times.

Trial R37: the two causes taken out (branch eco-r37, commit 2352a9b)
--------------------------------------------------------------------

``make flow-final`` at commit 2352a9b in a build folder copied from R36's up to detailed routing (kept by its
digest), from 19:41 UTC beside R36's sign-off run and own checks and, from 20:19, a CI run. Its ECO rounds:

- Round 1 on 5_route.odb: the same long-wire and slew edits as R36's first round; the tap step, now ahead of the
  clock step, moves vc_write_data[18], data_pin[8] and vc_write_data[26] to leaves within 0.03 ns of the mean
  (6.109 ns) and finds no leaf for u_line_store.odd_word[29] (+0.505 ns); the clock step splits 15 nets of the two
  lowest levels (131 pins over their limits, 43 clock buffers) and leaves the 940 clock nets above them as they
  are; 188 nets rerouted, the round repeated once for the same pin without an access point as R36's.
- Round 2 on the extraction of that route: the mean stays at 6.118 ns (R36: 6.413), no port register moves,
  odd_word[29] is at +0.726 ns; 6 long-wire buffers, 663 hold buffers (R36: 1,034) to a worst hold of +0.020 ns
  on the estimate, 1,321 nets rerouted.

The antenna stage's first round moved hold9304 again for the short that both ECO rounds left at it, and its
four rounds found 226, 23, 1 and 0 nets (31.7 minutes); the final stage and views took 5.2 minutes. ``make
signoff`` followed at 21:13 UTC (sign-off run about 22 minutes, signoff 1.6d, ``-j 12``; excerpt
runs/r37/signoff_excerpt.txt), against the pending rows of commit 2352a9b (R34's):

=========================  ==========================================  ==========================================
item                       R36 (commit 66371ab, main)                  R37 (commit 2352a9b, branch eco-r37)
=========================  ==========================================  ==========================================
setup, func, ss            -0.254 ns, 1 endpoint                       -0.374 ns, 1 endpoint (the same path:
                                                                       launch 6.91 ns, capture 5.88 ns)
hold                       -0.057 ns at tt, 7 endpoints in func        passes in both modes at every corner
slack items                39 of 45                                    44 of 45
port skew, func, ss        0.697 ns, 1 of 323 (odd_word[29])           0.693 ns, 1 of 323 (odd_word[29], 6.811 ns
                                                                       against a mean of 6.118)
clock slew, tt             175.63 ps at 11 pins                        passes
slew, ss / tt / ff         113 / 3 / 2 pins, worst 1.641 ns            111 / 2 / 2 pins, worst 1.613 ns
                                                                       (wire3340/A)
capacitance                passes                                      1 pin over at ss, u_line_store.u_ls0's
                                                                       dout0[3], 27.69 fF against 27.56
antenna, DRC, LVS,         pass                                        pass (DRC: see the excerpt)
routing, grid, IR
=========================  ==========================================  ==========================================

R37 takes the hold and clock slew misses away, as meant. Setup on the interpolator path is 0.12 ns worse than
R36's; its launch and capture clocks both arrive about 0.27 ns earlier than in R36, and why the data path lost the
rest was not traced (the ECO round's own estimate of this path has differed from sign-off's by about 0.2 ns in
every run since R29). u_line_store.odd_word[29] is the only port register over the limit, 0.693 ns from the mean;
no leaf of its branch lies within 150 um that would bring it within the window.

R37's own checks passed 6 of 6 (runs/r37/own_checks_excerpt.txt): utilization 49.68%, hold buffers 2.06% of cell
area. runs/r37/signoff.csv is its figure record, runs/r37/routed_layout.png its picture.

Commit 97987dd merges branch eco-r37 into main, whose flow is therefore R37's: against R36 it passes hold and the
clock slew limit and has the fewer failing items, at the cost of 0.12 ns of setup on the interpolator path. R34
stays the run that the README's table quotes until a run of main's flow passes more than it without a worse
figure.
