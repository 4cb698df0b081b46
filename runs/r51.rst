Run R51: ECO round and antenna rounds after the antenna stage
=============================================================

R51 continues run R50's build (runs/r50.rst): the stages up to the antenna stage are R50's, kept by their digests,
and the new antenna-ECO stage of commit 6883d22 (flow/antenna_eco.sh, flow/eco_after_antenna.tcl) ran on R50's
antenna-stage database, with the diode renaming of commit 9200334 (flow/diode_names.tcl) added after its first
antenna round crashed. ``make signoff`` at commit 9200334 then ran the final stage, GDS, views, routed picture,
sign-off and own checks. Twelve threads throughout.

Cause of R50's hold misses
--------------------------

R50's sign-off missed hold by 0.013 ns at tt and 0.012 ns at ff on u_refine_search.block_slot[975] Q to
block_slot[47] SCD, a path that held +0.021 ns or better after the ECO stage. The capture clock of block_slot[47]
runs through clkbuf_4_1__f_clk, whose output net clknet_4_1__leaf_clk went from 5 pins and no diode after the
ECO stage (route/5_eco.odb) to 29 pins with 24 diodes after the antenna stage, rerouted with it; in R50's sign-off
report at tt that net carries 362.7 fF at 0.609 ns of slew, and its clkbuf_8 takes 0.583 ns, against 0.200 ns for
the launch clock's level-4 buffer. The antenna stage reroutes
every net that gets a diode and repairs no timing, so 179 diodes on 97 clock nets (110 on 70 after the ECO stage)
moved clock arrivals with nothing after them to repair hold. On the final database with the flow's own
extraction, hold was -0.013 ns (2 endpoints below zero at tt and 3 at ff, 25 below +0.02 ns at ff), equal to
sign-off's.

R50's antenna stage also left net5936 at u_line_store.u_ls0.u_macro/web0 over the ratio with 55 diodes: the net
runs 470 um from its buf_12 driver (load_slew5945 at x = 1200.6 um) to the SRAM's east edge, partly on met5, and
each round rerouted it from a new guide, so the diodes that one round added did not cover the next round's wire
against the SRAM copy's 0.06 um2 of gate.

The stage after the antenna stage
---------------------------------

flow-antenna-eco runs one ECO round through flow/eco.sh in a folder of its own (build/flow/antenna_eco), on its
own extraction at three corners of the antenna stage's database, then the antenna stage's rounds again:

- The SRAM pins that the antenna stage's last check names get a buf_8 of their own beside them, clear of the
  macro's halo, and their nets lose their diodes after the round's repairs. R51: u_line_store.u_ls0.u_macro/web0
  got eco_antenna_pin_1_0 at (740.94, 406.25) um, and net5936 lost its 55 diodes.
- Slew and long-wire repair (repair_design resized 2 cells; 10 nets over the slew limit on the extraction, 2
  long-wire buffers, 7 clock nets left to the tree, 1 with no site clear of the macros), setup repair with a
  0.02 ns margin, hold repair with a 0.04 ns margin (244 hold buffers, worst hold +0.040 ns on the round's
  timing), and hold again with the register port's inputs as in mode shift (42 hold buffers; worst there
  +0.093 ns at ff with 0.05 ns taken off their minimum input delay).
- The round's reroute: 572 nets, no routing violation left.
- A session that closes up the diodes' names (55 renamed), since repair_antennas names new diodes upward from the
  lowest free number without checking the numbers after it: the first try of the antenna rounds crashed there
  (SIGSEGV in RepairAntennas::setDiodeLoc) at the gaps that the removed diodes left.
- Antenna rounds, a diode counted as diffusion only: 7 nets over the ratio on the round's route (four csr_wdata
  port nets at their new hold buffers, ls_write_pair[53] at one, u_line_store.ram_odd_wdata[23] at an SRAM data
  pin, and net13122), 80 diodes on them and 19 nets rerouted; the second round's check found none.

The first try of the stage stopped at once with EST-0104 (inconsistent parasitics state): a diode removed while
the extraction is read left the estimator's parasitics invalid, and the next repair command refused to run. The
diodes are now removed after the round's repairs.

Timing on the flow's extraction of the final database (flow's constraints, three corners): setup +0.140 ns, hold
+0.040 ns, no endpoint below +0.04 ns at tt and one at ff.

Stage times
-----------

On twelve threads: the ECO round 29.5 minutes with its extraction (06:06 to 06:35 UTC; reroute of 572 nets about
12 minutes), the antenna rounds 27.7 minutes (the renaming, round 1 with its detailed route, and the check;
06:39 to 07:07), so about 57 minutes for the stage from the antenna stage's database. The two failed tries took 6.2
and 30.3 minutes. With R50's stages, an empty build would take about 7.4 hours to the final GDS.

Sign-off
--------

``make signoff`` (signoff 1.6d, ``-j 12``, 07:20 to 08:18 UTC, runs/signoff.csv by ``--record``), judged against
the pending list of commit 9200334, which still held R50's antenna and hold rows: ``SIGNOFF FAIL deint (not
signed off): 25 passed; failed: antenna, slack; open: electrical, goals``. antenna and slack failed only on those
two rows, under which nothing fails any more:

::

    FAIL  antenna      1 of 2 items passed
      pass nets: 0 nets break an antenna rule
      fail pending/nets: nothing fails under the pending row deint:antenna:nets: remove the row
    FAIL  slack        45 of 46 items passed
      pass setup/func/ss_100C_1v60: 0.16878 ns, u_refine_search.load_token[34]$_DFF_P_/Q to
        u_refine_search.g_group[0].u_group.column_sum[4][8]$_DFF_P_/D
      pass hold/func/ff_n40C_1v95: 0.039959 ns, u_tile_tags.col[136]$_DFF_P_/Q to u_tile_tags.update_hits[44]$_DFF_P_/D
      pass hold/func/tt_025C_1v80: 0.046459 ns; hold/func/ss_100C_1v60: 0.18721 ns (the same in mode shift)
      fail pending/hold/*: nothing fails under the pending row deint:slack:hold/*: remove the row
    OPEN  electrical   15 of 19 items passed
      fail slew/func/ss_100C_1v60: 115 pins over; worst ANTENNA_2019/DIODE 1.278 ns (at most 0.75),
        eco_clock_1_2812519/A 1.278 ns [open: the pending row]
      fail slew/func/tt_025C_1v80: 11 pins over; worst ANTENNA_2019/DIODE 0.7776 ns [open]
      (the same two in mode shift; capacitance and fanout pass at every corner)
    OPEN  goals        2 of 3 items passed (die area, the pending row)

The other 25 classes pass, among them clocks (port skew 0.357 ns at ss, 0 of 325 port registers over; clock slew
131.77 ps at tt), routing (0 of 94,448 signal nets open, 0 shorts, 0 violations), drc (236 rules, 0 hits), lvs
(291,594 instances, 94,523 nets and 408 ports), ir (0.567% on VGND, 0.548% on VPWR) and power (175.9 mW).

The worst slew pins lie on clknet_7_81_0_clk_regs, a level-7 net of the register tree with 7 diodes from the
global-route stage, unchanged by the ECO stage, the antenna stage and this stage; the count at ss fell from R50's
132 to 115 with this stage's slew repair. signoff/pending at commit cad1c8e drops the antenna and hold rows and
gives the slew row R51's figures.

Sign-off again, with the pending list brought up to date
--------------------------------------------------------

``signoff run signoff/deint.toml --record --out build/signoff/r51 -j 11`` at commit cad1c8e, on the same layout
(08:33 to 09:35 UTC, beside the own checks for its first half hour; runs/r51/signoff_excerpt.txt):
``SIGNOFF OPEN deint (not signed off): 27 passed; open: electrical, goals``. The figures equal the first run's
(runs/signoff.csv unchanged by its ``--record``). Electrical stays open on the slew row (115 pins at ss, 11 at tt)
and the goals on the die-area row, so the block is not signed off.

Own checks
----------

make signoff's own checks (08:18 to 09:03 UTC, beside the second sign-off run): 7 of 7 pass.

- approved: 99,202 of 99,202 standard cells approved in the netlist and the database, besides 8 macros and
  192,384 fill and tap cells.
- scan shift: 8 chains of 2,332 to 2,333 flops, 37,588 bits shifted in 7,031 cycles with no mismatch.
- reset: control outputs known in all 64 cycles after reset.
- utilization 50.93% of the core less macros (1,140,041 um2 of cells); hold buffers 1.88% of cell area (4,284).
- port registers: 325 on clk and 73 on reg_clk, as sign-off counts them; port skew 0.356 and 0.077 ns, against
  sign-off's 0.357 and 0.077.
- antenna on the final GDS (runs/r51/antenna_gds_final.txt, 392 s on three processes): no violation on any
  layer; the worst ratio against its limit is 0.751 on met5 (R50: 0.830) and at most 0.700 on every other layer.

The routed picture of the final GDS is runs/r51/routed_layout.png.

What was not done
-----------------

- The 115 slew pins at ss are the pending slew row's: clock nets above the two lowest levels of the tree and
  long-wire buffer inputs, which no ECO step edits (signoff/pending). This stage's slew repair leaves clock nets
  to the tree, as the ECO stage's rounds do.
- flow/eco_after_antenna.tcl repeats the seven lines of mode-shift hold repair of flow/eco_touch.tcl, and
  flow/antenna_eco.sh repeats the antenna stage's loop of rounds: folding either into one place changes an input of
  the ECO stage or the antenna stage and redoes them (about four hours with the stages after them), so it waits
  for a run from those stages.
- The global-route stage's antenna repair and the checks after detailed routing and the ECO stage still read the
  kit's diode figure, as in R50.
- An empty build now takes about 7.4 hours to the final GDS and about 9 with sign-off and the own checks, over one
  session (flow/README.md, Stage times).
