Run R50: antenna ratios as the GDS gives them, from an empty build
==================================================================

R50 builds the RTL of commit 62a3c44 from an empty build on twelve threads: the stages up to the ECO stage with
the flow of commit a7b2d2a (`make flow-eco`, 21:11 to 01:20 UTC), then `make signoff` at commit b59b1b3, which
kept those stages and ran the antenna stage and everything after it. The two commits differ in the antenna stage,
the own checks, CI and documents only; no input of a stage before the antenna stage changed.

Cause
-----

The kit's cell LEF gives the DIODE pin of sky130_fd_sc_hd__diode_2 an ANTENNAGATEAREA of 0.4347, as large as its
diffusion. check_antennas adds it to the gate area of the net, so every diode that repair put on a net lowered
the ratio that the check computes, as if the gate had grown. On the wafer a diode has no gate and only raises the
allowed ratio. An antenna stage that reads the kit's figure can therefore end at 0 nets while nets with diodes
still break the rule. On R50's detailed route, whose nets carry the diodes of the global-route stage's repair,
23 nets pass check_antennas for that reason alone; u_side_intake.vc_write_data[8]$_DFF_P_/D is at 655.9 there
and at 4242.3 against 2947.8 on the GDS. R49's final layout, which the same check passed, was not measured on its
GDS here, since its build is not kept.

The SRAM LEF copies already give every input pin an ANTENNAGATEAREA of 0.06 (flow/macro_views.py), and no input
pin of the cell LEF lacks one.

Fix
---

- flow/antenna.tcl resets the antenna model of every antenna cell's pins when it loads the database, so a diode
  keeps its diffusion area alone; the stage's check and repair then judge the ratio as the GDS gives it.
- scripts/antenna_gds.py measures the partial ratios on the GDS with KLayout, one extraction per metal layer with
  the nets joined only through the layers at or below it, gates and diffusion from the drawn layout (the SRAMs'
  own metal and gates included) and the rules of the technology LEF. It is the own check ``antenna``
  (scripts/own_checks.py), on the final GDS; tests/antenna_gds_test.py (in ``make ci``) checks it on small
  layouts built from the kit's cells, where it fails, as it must, when the driver joins a long met3 wire only
  through met4.

The detailed route
------------------

The stages up to the ECO stage give R48's figures again: the route gate's overflow 0, setup -0.088 ns and hold
+0.043 ns; 25 violations after detailed routing; the ECO stage's last round at setup +0.142 ns and hold +0.018 and
+0.021 ns before and after its edits, and 223 nets over the ratio by the kit's diode model. On the detailed route
(route/5_route.odb), streamed to GDS outside the build:

=========================================  =========  ===========================================
check                                      nets       worst
=========================================  =========  ===========================================
check_antennas, kit's diode model          203
check_antennas, diode as diffusion only    248
antenna_gds.py (295 s, three processes)    218        7517 on met3 against 400,
                                                      u_reg_clock_mux.u_cell/A1 (clknet_4_1__leaf_clk)
=========================================  =========  ===========================================

Of the nets that both checks flag, the allowed ratios agree and the ratios agree within 1% for 185 of 194 layer
and net pairs. The GDS check flags fewer nets at the SRAM pins, whose drawn gate is about 0.6 um2 against the
copy's 0.06, and more at diodes and at the block's pins, whose shapes add metal.

Antenna stage
-------------

With a diode counted as diffusion only, the stage's check found 266 nets after the ECO stage (223 by the kit's
model). Each round's repair (repair_antennas, diodes only, 30% margin) and the reroute of its nets:

=====  ===================  ===============  =============
round  nets over the ratio  diodes inserted  nets rerouted
=====  ===================  ===============  =============
1      266                  1,680            554
2      52                   568              87
3      20                   286              35
4      7                    175              18
5      4                    125              15
check  1
=====  ===================  ===============  =============

The stage took 133.3 minutes (round 1's detailed route about 40 of it), against 67.6 for R49's five rounds by the
kit's model, and put 2,834 diodes on the routes. Its check leaves one net by check_antennas: net5936 at
u_line_store.u_ls0.u_macro/web0, 16042 on met4 against 13233, where the check counts the SRAM copy's 0.06 um2 of
gate at the pin.

Each round warned GRT-0243 (no diode count found for some gate). Nets with diodes from an earlier round can still
be over the ratio on a layer where the router joined the diodes only through a higher metal, or where the diodes
are too few for the metal: after round 1, clknet_4_1__leaf_clk stood at 8914 on met3 against 5149 (6.4 um2 of
diffusion joined), and the SRAM address net net6071 at 11600 on met4 against 5582, where the check counts the
copy's 0.06 um2 at the SRAM pin against about 0.6 um2 drawn.

Stage times
-----------

On twelve threads (build/flow/stage_times.txt): 32.6 minutes from synthesis to the clock-tree report (resize 16.3,
clock tree 6.5), global route 26.5, detailed route 90.7, ECO stage 102.9 (three rounds, beside a CI run for its
first 13 minutes), and the antenna stage 133.3 (01:20 to 03:34 UTC). The build took 6.4 hours to the final GDS, over the five hours
that the closure plan allows for all of it.

Antenna check on the GDS
------------------------

The own antenna check on the final GDS (runs/r50/antenna_gds_final.txt, 377 s on three processes) finds no
violation on any layer. The worst ratio against its limit is 0.830 on met5 and at most 0.700 on every other layer,
so the repair's 30% margin holds everywhere but on met5. Every net is within its limit, among them
clknet_4_1__leaf_clk and net9575 (u_side_intake.vc_write_data[8]$_DFF_P_/D), both over it on the detailed route. net5936, which check_antennas still flags, passes here, since the
SRAM's drawn gate at web0 is larger than the copy's 0.06 um2.

Own checks
----------

Beside the sign-off run, the own checks other than the port-register check (which reads sign-off's report) ran
by hand with ``scripts/own_checks.py --only approved,scan_shift,reset_xcheck,utilization,hold_buffers`` on the final
database and netlist, with their reports in a scratch folder; all five pass: 98,888 of 98,888 standard cells
approved in the netlist and the database (8 macros, the rest fill and taps), 37,588 bits shifted through the
eight chains (2,332 to 2,333 flops) with no mismatch, control outputs known in all 64 cycles after reset,
utilization 50.86% of the core less macros, and hold buffers 1.76% of cell area (3,998). The antenna check is the
run of scripts/antenna_gds.py above.

The routed picture of the final GDS, drawn by flow/layout_picture.py in the routed-picture stage, is
runs/r50/routed_layout.png.

Sign-off
--------

``make signoff`` ran the sign-off run (signoff 1.6d, ``-j 12``, about 03:49 to 04:50 UTC, runs/signoff.csv by
``--record``). Its verdict, judged against the pending list of commit b59b1b3: ``SIGNOFF FAIL deint (not signed
off): 25 passed; failed: antenna, slack, electrical; open: goals``. The failures, from its log:

::

    FAIL  antenna      0 of 1 items passed
      fail nets: 1 nets break an antenna rule: net5936 on met5 at u_line_store.u_ls0.u_macro/web0
        (ratio 16041.60, at most 13232.60)
    FAIL  slack        41 of 45 items passed
      fail hold/func/tt_025C_1v80: -0.013106 ns, u_refine_search.block_slot[975]$_DFF_P_/Q to
        u_refine_search.block_slot[47]$_DFF_P_/SCD; 2 of 38332 endpoints miss
      fail hold/func/ff_n40C_1v95: -0.011599 ns, the same path; 3 of 38332 endpoints miss
      (the same two in mode shift)
    FAIL  electrical   15 of 20 items passed
      fail pending/capacitance/*: nothing fails under the pending row deint:electrical:capacitance/*
      fail slew/func/ss_100C_1v60: 132 pins over; worst ANTENNA_2019/DIODE 1.277 ns (at most 0.75)
      fail slew/func/tt_025C_1v80: 11 pins over; worst ANTENNA_2019/DIODE 0.7776 ns
      (the same two in mode shift)
    PASS  lock, design, size, structure, bench, coverage, equiv, gatesim, mutants, placement, rtl, grid,
          crossings, lvs, parasitics, macros, corners, power, drc

Clocks, routing, sdc, constrained and exceptions pass as well; the goals stay open on the die-area row. The hold misses are new against R49 (+0.011 ns at ff
on the same route before the antenna stage); the antenna stage runs no timing repair after its diodes, and the
cause is not traced. signoff/pending now lists the antenna net and the hold items with these figures, gives the
slew row R50's figures and drops the capacitance row, which nothing fails.

State at landing
----------------

The build folder keeps every finished stage. make signoff's own checks were still running at landing, and the
own port-register check, which reads sign-off's report, had not run.

What was not done
-----------------

- The global-route stage's repair (jumpers and diodes) and the checks after detailed routing and the ECO stage
  still read the kit's diode figure; changing the global-route stage redoes every stage after it (about five
  hours), so it was left for a run of its own.
- The SRAM copies' gate area of 0.06 um2 is a tenth of the drawn gate at the address pins, so the stage repairs
  those nets well past what the GDS needs, and check_antennas still flags net5936.
- Timing, slew and capacitance after the 2,834 diodes (about 1 fF each) were not measured when this was written.
