Runs R29 to R32: the ECO round on release 1.0's route
=====================================================

Release 1.0 (run REL4, commit ee93c63) ended with the ECO stage's timing round stopped by its own net limit: 997
hold buffers and 25 other edits left 4,688 nets to reroute, over ECO_MAX_NETS (3,000), so the round was repeated
with layout repair alone and no timing repair reached the database. Runs R29 to R32 take the ECO stage again, each
from the release's routed database (build/flow/route/5_route.odb, kept by its digest with every stage before it),
and carry the result through the antenna, final and view stages to a whole sign-off run. Each ran in a build
folder copied from the release build, on twelve flow threads (FLOW_THREADS, pinned). The stages up to detailed
routing are the release's (commit ee93c63, whose flow up to that stage main still has), and their stamps say
"kept" in each run's stage_times.txt.

Why the round was too large
---------------------------

The stage finds the nets to reroute by comparing every cell's master, place and pin nets before and after the
round's edits. A session on the release's routed database, with the round's bookkeeping and no edit at all, gave
the cause of the 983 nets that the release's layout-only round rerouted: only cells with the placement status
PLACED were recorded before the edits, so the eight SRAMs and the nine SRAM clock-pin buffers (FIRM) counted as
new cells afterwards and all their nets, the SRAM clock branches among them, were routed again in every round. The
rest of the 4,688 came from registers given a hold buffer at one input: the whole cell was taken as changed, so its
clock leaf net and its output net were rerouted too.

Commit f24b069 records every cell whatever its status and, for a cell that kept its master and place, reroutes
only the nets of the pins that changed. The timing round on the release's route then left 2,046 nets to reroute.

Run R29: the round applied (commit 421551b)
-------------------------------------------

``make flow-eco`` and then ``make signoff`` in the copied build, at commit 421551b (f24b069 and the own clock
report on sign-off's port registers). The ECO stage took 27.7 minutes: extraction, repair_design (15 resized, 7
buffers), setup repair (-0.372 to -0.036 ns on the round's estimate), one hold round with 997 buffers for 803
endpoints (to +0.020 ns), 2,046 nets rerouted to zero violations, 237 nets over the antenna ratio for the antenna
stage (runs/r29/eco_lines.txt, runs/r29/eco_timing.txt). The antenna stage took 44.2 minutes (three rounds,
beside the next run's ECO stage for its last 15 minutes), the final stage and views 6.8. The sign-off run
(signoff 1.6d, ``-j 12``) took about 31 minutes:

::

    SIGNOFF OPEN deint (not signed off): 25 passed; open: slack, clocks, electrical, goals

The make process of this run was stopped by a command meant for the next run's make while the sign-off run was
under way; the sign-off run itself went on to its verdict, and the own checks were then started by hand with
``make own-checks`` on the same build (runs/r29/signoff_excerpt.txt). They passed 6 of 6: approved list (96,713
standard cells), scan shift (36,053 bits through the eight chains), four-state reset, utilization 49.74%, hold
buffers 2.23% of cell area, and the port registers, 323 and 73 as sign-off counts them (runs/r29/own_*.txt). The
views' manifest names commit 45eccc1, the checkout's commit when the views were written, which changed only the
ECO stage's files, so every stage that R29 made after its ECO stage is that of 421551b.

====================  ========================================  =============================================
class                 release 1.0 (REL4)                        R29
====================  ========================================  =============================================
setup, func, ss       -0.353 ns, 5 endpoints                    -0.142 ns, 2 of 36,902 endpoints
hold, func and shift  -0.126 ns at tt (276 and 294 endpoints),  passes at every corner: +0.001 ns at tt,
                      -0.084 at ff, -0.054 at ss                +0.008 at ff, +0.104 at ss
slew, ss              253 pins, worst 1.523 ns                  268 pins, worst 2.01 ns
capacitance, ss       passes                                    1 pin (u_ref_fetch.beat_data[45]/Q, 138 fF)
port skew, func, ss   0.781 ns, 4 of 323                        0.788 ns, 4 of 323
clock slew, tt        678 ps at 15 pins                         678 ps at 15 pins
DRC, LVS, antenna,    pass                                      pass
routing, IR
====================  ========================================  =============================================

Hold closes once the round's repair reaches the database. The new slew and setup misses were traced on the
databases before and after the round (a session comparing every cell's master and place): 16 cells were resized,
and with their neighbours locked the legalizer moved eleven of them more than 5 um, u_ref_fetch.bank_write_data[40]
78 um (sdfxtp_1 to sdfxtp_2) and wire11906 13 um. The router then laid their nets far beyond their spans:
u_ref_fetch.beat_data[45] 580 um and beat_data[40] 492 um of wire (58 and 23 um before), for pins less than 70 um
apart near the core's head, where sign-off read 2.01 ns of slew and the one capacitance miss. wire11906 now drives
268 fF on the worst setup path (u_interpolator.orig_index[0] to beat_data[28]). Commit 636c4ed takes back a resize
that legalization moves more than ECO_MAX_MOVE (5 um) and locks the cell in its old place, so that the round's new
cells move instead (tried on one cell in a session: bank_write_data[40] back to sdfxtp_1 at its old place).

The electrical class was then read at its cause on the release's extraction: of the 253 pins over the limit at the
slow corner, 96 are clock-tree pins and 71 antenna diodes on long nets. The flow's own extraction and the SDC's
limit give the same 253 pins as sign-off. Level-7 nets of the register tree drive leaf buffers 440 to 600 um away,
as the tree builder placed them (clkbuf_7_80_0_clk_regs at (1909, 1066) um in the clock-tree stage's database,
its leaves at y = 466 to 630 um, 0.331 pF of wire, 1.01 ns at ss), and u_line_store.ram_odd_wdata[5] hangs
directly on that net, which gives the clock slew miss (678 ps at tt). The port-skew miss is the same kind of net:
the leaf clkbuf_leaf_1292_clk_regs, beside the side port's registers at the core's foot (y = 65 um), is fed by
clknet_7_5_0_clk_regs from (813, 369) um, whose other loads lie near y = 500 um, so vc_write_data[15] to [18]
come 0.79 ns after the mean.

Run R30: long wires and clock nets in the round (commit 45eccc1), stopped
-------------------------------------------------------------------------

Commit 45eccc1 adds two steps to the round before setup and hold repair: flow/eco_slew.tcl (a buf_12 halfway to
the far loads of each signal net over the limit on the extraction, first tried in trial R27) and
flow/eco_clock_slew.tcl (each clock net with a pin over 0.675 ns at ss, or a register clock pin over 0.216 ns,
has its loads split into groups no wider than 150 um, each driven by a clkbuf_8). In a session on the release's
route and extraction the round then left 19 pins over the slew limit on the estimate of the new nets, against 253,
with setup -0.068 ns and hold +0.020 ns after 1,093 hold buffers. R30's ECO stage ran (23.1 minutes, 2,412 nets
rerouted), and the run was stopped in its antenna stage once R29 had shown the moved resizes, since its round
has the same repair_design resizes; R31 repeats it with commit 636c4ed.

Run R31: the round with the resize guard (commit 636c4ed)
---------------------------------------------------------

``make signoff`` at commit 636c4ed in R30's build folder: the ECO stage again (35.8 minutes beside R29's
sign-off run: 1,093 hold buffers, 37 long-wire and 94 clock buffers, 11 resizes taken back, 2,379 nets rerouted to
zero violations, 238 nets over the antenna ratio), the antenna stage in three rounds (238, 24 and 2 nets, 35.6
minutes), the final stage and views, and the sign-off run (runs/r31/signoff_excerpt.txt): SIGNOFF FAIL, 20 passed; failed grid, routing, IR, DRC
and LVS; open slack, clocks, electrical and goals.

====================  ===================================  ==============================================
class                 R29                                  R31
====================  ===================================  ==============================================
setup, func, ss       -0.142 ns, 2 endpoints               -0.126 ns, 1 endpoint (same path)
hold                  passes at every corner               -0.256 ns at ss (38 endpoints), -0.196 ns at tt
                                                           (151), u_interpolator.current_slot[505] to
                                                           u_line_store.odd_word[10]/SCD
slew, ss              268 pins, worst 2.01 ns              114 pins, worst 2.252 ns at wire12179/A
capacitance, ss       1 pin, 138 fF                        1 pin, 116 fF
clock slew, tt        678 ps at 15 pins                    passes (no register clock pin over 150 ps)
port skew, func, ss   0.788 ns, 4 of 323                   0.762 ns, 4 of 323 (u_line_store.odd_word[29])
grid, IR, DRC, LVS,   pass                                 fail: 10 cells cut off from the rails (IR could
routing                                                    not run, the supplies not being in one piece),
                                                           61 DRC hits (nwell, hvtp, psdm, npc) at those
                                                           cells, 2 opens and 2 shorts in LVS, 1 short in
                                                           routing
====================  ===================================  ==============================================

The clock step did what it was for: no register clock pin is over the limit, and the slew class lost most of its
clock-tree pins. It also broke hold. The worst hold path runs to the line store's registers behind
clkbuf_7_80_0_clk_regs, which still drives 356 fF at 0.93 ns of slew after the step, now through one more clkbuf_8
(eco_clock_61, 0.78 ns at ss): the capture clock arrives at 7.88 ns against about 7.3 before. An edited net loses
its extraction, so the round timed the level-7 trunk and the new buffer's net on the placement estimate, which
knows nothing of the trunk's routed met1 and met2 wire, and hold repair left these endpoints short. The grid, IR, DRC,
LVS and routing failures are the resize guard's: the ten cells put back in their old places kept the orientation of
the rows that legalization had moved them to (R0 in MX rows, checked on the databases), so their supply pins lay
on the wrong rails (the short at (526.7, 1085.3) um is load_slew7652's).

Commit 1dc47f6 takes the clock step out again and restores a cell's orientation with its place. A clock step that
keeps the routed trunks' parasitics, or is made before detailed routing, remains to be written.

Run R32: main's ECO round (commit 1dc47f6)
------------------------------------------

``make signoff`` at commit 1dc47f6 in a build folder copied from R31's, without its ECO and later stages. The ECO
stage took 26.5 minutes: 997 hold buffers, 37 long-wire buffers, 11 resizes taken back with their orientation,
2,087 nets rerouted to zero violations. The antenna stage's three rounds (233, 22 and 4 nets, 44.9 minutes) left
4 nets over the ratio, which the stage's fourth, checking session reported; the final stage and the views followed.

The sign-off run (signoff 1.6d, ``-j 12``, runs/r32/signoff_excerpt.txt) read R32's database against the pending
rows of commit 1dc47f6, which were still release 1.0's:

====================  ===================================  ==============================================
class                 R29                                  R32
====================  ===================================  ==============================================
setup, func, ss       -0.142 ns, 2 endpoints               -0.240 ns, 2 endpoints (same path)
hold                  passes at every corner               -0.006 ns at tt (1 endpoint), -0.004 ns at ff
                                                           (8), worst at scan inputs
slew, ss              268 pins, worst 2.01 ns              165 pins, worst 2.163 ns at _056271_/B1_N
capacitance, ss       1 pin, 138 fF                        passes
clock slew, tt        678 ps at 15 pins                    681 ps at 15 pins
port skew, func, ss   0.788 ns, 4 of 323                   0.792 ns, 4 of 323
antenna               passes                               4 nets over the ratio on met3 after the antenna
                                                           stage's three rounds (ratios 494 to 833 against
                                                           400), e.g. fanout_net_46_1_0 at fanout_46_0_5/A
====================  ===================================  ==============================================

::

    SIGNOFF FAIL deint (not signed off): 24 passed; failed: antenna; open: slack, clocks, electrical, goals

Grid, IR, DRC (0 hits), LVS and routing pass. The antenna class fails, since no pending row named it; the other
misses were open against release 1.0's rows. The own checks that ``make signoff`` runs after the sign-off run passed 6
of 6 (approved list, scan shift, four-state reset, utilization 49.77%, hold buffers 2.23% of cell area, port
registers).

The resize guard and the long-wire step took the capacitance miss away and the slew pins from 268 to 165, and hold
stays within 0.006 ns, but setup on the interpolator's path is 0.1 ns worse than R29's and four antenna nets
outlast the antenna stage's three rounds. Why that path lost 0.1 ns was not traced; the long-wire buffers on its
nets and the resize taken back on wire11906 are the first suspects. R29 therefore stays the run that the README,
the pending rows and the integration notes quote. Main's flow is R32's, not R29's: the next run is R32's setup
path and its antenna nets (a fourth antenna round, or the rounds' margin), and a clock-tree fix before detailed
routing for the clock slew, the port skew and the clock-tree third of the slew pins.
