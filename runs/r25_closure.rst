R25: SRAM clocks measured on the global route, hold repair in rounds, antennas in sessions of their own
=======================================================================================================

Run R25 is the fifth closure round's run: main's RTL (commit 822f955 onwards, unchanged since run R24) on the flow of commit 52f1ae6, taken from the clock tree through detailed routing, the ECO stage, the antenna stage, the final stage, the views and ``make signoff``, eight threads throughout. It was resumed in the build folder of run R24, so the stages up to detailed placement were kept by their inputs' digests: libs, synth, scan, floorplan, pins, power, place, resize, detail and clock-gates. Every later stage ran in R25. The stage times are in runs/r25/stage_times.txt, copied from the build's stage_times.txt that flow/stage.py writes, without the kept stages.

Clock tree
----------

The SRAM branches now aim 0.3 ns ahead of the mean of the registers at each port's pins (SRAM_CLOCK_LEAD), and the buffer at each SRAM clock pin is put on the first free row site beyond the halo on the pin's side and held FIRM there. The stage took 5.8 minutes.

::

    cts: 1715 tree nets, 0.400 ns a stage
    cts: 16 SRAM clock branches, 16 built again
    registers 17891, mean 5.963 ns; port registers 283, 5.746 to 6.241 ns
    worst slack max -0.105, worst slack min 0.050

The tree's port branches and the own clock report (flow/clock_report.tcl) now take one set of port registers, the ends of the timing paths from the data inputs and the starts of those to the data outputs (``port_path_registers`` in flow/clock_branches.tcl). On R25's clock-tree database both count 284 (283 with a clk latency), where the report's earlier trace through the port buffers counted 168 on run R22. The report lists the names, so that the next sign-off run's port-skew item can be compared with them; it has not been compared yet. Read with an SDC that sets no port delay, the report stops instead of reporting nothing:

::

    Error: clock_report.tcl, 15 clock report: no register on a port path in build/flow/cts/4_cts.odb

The report now gives each SRAM clock pin's latency at the rising edge that the macro's setup and hold checks use. It had taken the falling edge, at which the read data starts, and read WC1's clk0 0.6 ns earlier than the tree's own measure.

Global route
------------

The first version of the stage moved the SRAM branches in the same session as repair. Built again from other taps, the chains routed 0.3 to 1.4 ns off their prediction and did not settle in three rounds (VC0's clk0: 5.665, 5.543 and 7.208 ns against 6.289 ns), and ``repair_design`` then stopped with EST-0104 (inconsistent parasitics state), also after the design was routed afresh. The branches are now corrected in a session of their own (flow/sram_branches.tcl), which moves the first buffer of a branch that lands more than 0.15 ns late or 1 ns early to a tree net within 250 um whose arrival makes up the error, and writes its database for the repair session. Two rounds moved 8 and 1 taps and left no pin off its target:

::

    u_vector_cache.u_vc0.u_macro/clk0: 129 port registers, target 6.289 ns, routed 7.524 ns
    u_window_cache.u_wc3.u_macro/clk0: 92 port registers, target 7.324 ns, routed 8.792 ns
    round 1: 8 taps moved
    round 2: 1 taps moved
    u_window_cache.u_wc3.u_macro/clk0: target 7.324 ns, tap clknet_leaf_86_clk, routed 7.375 ns
    0 branches left off their target

On the repair session's own route, after repair, every SRAM clock pin with port registers lands between 0.57 ns early and 0.20 ns late of its target (reports/grt_branches.txt), against 2.4 ns late at WC0 in run R24.

Hold repair stopped early in run R24 because the installed ``repair_timing -hold`` sets its count of inserted buffers back to zero each time it backs one out, and ends a pass when the count has not grown. The count also gives RSZ-0032, which reported 13 buffers where the database gained 1,358. The stage now calls it again while the worst hold slack improves (flow/hold_repair.tcl):

::

    [INFO RSZ-0046] Found 747 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 36 hold buffers.
    hold repair round 1: 1482 hold buffers added, worst hold -0.438 ns
    [INFO RSZ-0046] Found 5 endpoints with hold violations.
    hold repair round 2: 12 hold buffers added, worst hold 0.050 ns

Antenna repair after global routing ran, since no route of the stage overflowed, and inserted 265 diodes. The stage took 33.9 minutes. The route gate:

::

    route_gate: overflow 0, 0 nets with guides over a macro, congestion warnings 0, setup -0.861 ns (floor -0.875 ns), hold 0.011 ns (floor -0.200 ns)

Setup on the estimate, -0.861 ns, is beyond the gate's 5% of the period, and detailed routing was started with ROUTE_SETUP_SHARE=0.07, since the ECO stage repairs setup on extracted parasitics. The worst path, read on a fresh global route of the stage's database (-1.409 ns there), runs from ``u_interpolator.step[1]`` through about ten levels of logic and eighteen repeaters to ``u_interpolator.beat_data[15]``, with its launch clock 1.08 ns later than its capture clock (7.035 against 5.952 ns).

The buffer at each SRAM clock pin lies 8 to 15 um from its pin, FIRM where the site beyond the halo was free (9 of 16) and legalized close by elsewhere. LS0's and LS1's clk1 pins face the core's foot and their buffers stand about 425 um away, as in run R24; port 1 of the line store is unused, so no port register follows them.

Detailed routing
----------------

The router converged to zero violations after 22 passes in 78.7 minutes, with 5.71 m of wire (met1 30%, met2 34%, met3 25%, met4 9%, met5 2%) and no guide over a macro:

::

    77793 44519 42854 10793 3455 1438 832 685 400 238 160 77 34 34 7 7 7 7 7 6 6 0
    detail-route: 207 nets over the antenna ratio

The stage no longer repairs antennas in the routing session. 207 nets (237 pins) break the rule on the routes, against 1,019 in run R24, whose global-route stage skipped repair, and 246 in run R22.

Antennas on the routes, and why the global-route repair missed them
-------------------------------------------------------------------

The global-route stage's repair ran four rounds (1,720 nets, then 236, 40 and 10), inserting 2,554 diodes and 1,470 jumpers, and its last check on the stage's guides found none (the 265 diodes in the log are its second round). The 207 nets over the ratio after detailed routing break it by side area, 199 of them on met3, where the limit of 400 applies because the metal piece under the gate no longer reaches the driver:

==================  =====  ========  ===========  ===============  =======  ============
violating layer     all    buffer A  logic input  clock gate pin   flop     SRAM input
==================  =====  ========  ===========  ===============  =======  ============
met1                17     0         7            0                10       0
met2                9      4         2            1                2        0
met3                199    89        47           37               21       5
met4, met5, via4    23     3         0            0                0        20
==================  =====  ========  ===========  ===============  =======  ============

Two causes account for most of them, both layer changes that the detailed router makes where the global route did not:

- Jumpers left unbuilt (78 nets). A jumper exists only as a guide, and the router went straight through 208 of the 813 jumper guides on the lower layer. Those nets broke the rule in 78 of 208 cases, against 17 of 605 where the jump was built.
- The router's own hops (112 nets). On 41 of the 78 met3 violators without a jumper the guides have no met4 or met5 span and the route climbs to met4, which cuts the gate's met3 piece off from the driver. The guides measure such a piece against the limit with diffusion (2,609 or more), so no margin catches it.

The SRAM inputs (15 nets, 25 pins) are a smaller third group: with the flow's 0.06 um2 of gate area a few hundred um of met3 or met4 break the rule, and none of them had a diode. On a fresh global route of the stage's database, ``repair_antennas -iterations 5 -ratio_margin 30 -diode_only`` left 2 nets over and gave diodes to 88 of the 207 nets (59 of the 95 jumper nets), for about 2,500 diode cells. That is the next change to the global-route stage; the nets without a jumper stay for the antenna stage's diodes on the routes.

Clock wire on met1 and met2
---------------------------

The clock nets carry 470 mm of routed wire, 29.1% on met1 and 30.1% on met2, as in run R23. The installed global router applies the clock layer range (met3 to met5) only to clock nets that drive no register clock pin. The 3,175 leaf nets that reach flop, clock-gate or SRAM clock pins are routed like signals on met1 to met5, and lie 87% on met1 and met2, which the detailed router follows; about half of their met1 and met2 wire lies in gcells that hold one of the net's pins. The 1,814 nets above the leaves lie mostly on met3 and met4. The leaf nets' wire is therefore estimated with the signal layers' values, not the clock's, which the layer model has to follow.

ECO stage
---------

The round on the extracted routes repaired 81 slew violations (20 cells resized, 7 buffers), 9 setup endpoints and 267 hold endpoints with 395 hold buffers in one round, and rerouted 2,348 nets. The router then stopped on a pin that the round had not touched:

::

    [ERROR DRT-1231] Pin u_tile_tags.requested\[216\]$_DFFE_PN0P_/RESET_B does not have access point

A neighbouring cell had been changed. The stage (flow/eco.sh) now repeats the round, at most three times, with the net of each such pin routed again too. The second try rerouted 2,349 nets and the router reached 2 violations at its 16th pass, then kept them to its 64th, 35 minutes later. The session then stopped at its closing placement check:

::

    [WARNING DPL-0005] Overlap check failed (20).
     _070941_ (sky130_fd_sc_hd__a21oi_2) overlaps _056334_ (sky130_fd_sc_hd__a221o_1)
     u_ref_fetch.bank_write_data\[38\]$_DFF_P_ (sky130_fd_sc_hd__sdfxtp_2) overlaps hold11729 (sky130_fd_sc_hd__buf_2)
    [ERROR DPL-0033] detailed placement checks failed.

The round locks every placed cell so that only new cells move, and repair then resized 20 of them in place, where they grew over their neighbours. A diagnostic session that stopped after the round's legalization showed the same 20 overlaps before routing. The round now frees every resized cell before legalization and checks placement before it routes, and its router stops after ECO_DRT_END_ITER (24) passes.

The round with these two changes (commit 39f680f) legalized without overlap, met DRT-1231 again on its first try and rerouted 2,349 nets on its second, and the router ended at zero violations after 11 passes. The stage took 30.0 minutes. On the extracted parasitics, with the repaired nets estimated, its repair ended at setup +0.043 ns (9 endpoints repaired, from -0.705 ns) and hold +0.020 ns (267 endpoints, 395 buffers in one round), and 81 slew violations were repaired:

::

    6317 1397 1152 211 100 79 78 51 51 5 0
    eco: 230 nets over the antenna ratio

Antenna stage
-------------

The antenna stage ran with the new diodes made movable (commit 2fc53d3) in 41.2 minutes, in four sessions of its own (reports/antenna_rounds.txt, copied to runs/r25/antenna_rounds.txt):

::

    round 1: 230 nets over the ratio
    round 2: 12 nets over the ratio
    round 3: 3 nets over the ratio
    round 4: 0 nets over the ratio

The first round inserted 761 diodes, legalized them with every other cell locked (one moved by one site, the one beside a tie cell that had stopped both earlier starts), and rerouted the 452 nets that got one; the router reached zero violations. The second and third rounds inserted 42 and 6 diodes and rerouted 29 and 4 nets. Each round's router session spends about four minutes reading the design and its pin access and up to 16 minutes in its closing passes, so the stage's time is mostly fixed cost, not routing. Sign-off's antenna item passed on this database, so the pending antenna row has been removed.

Final stage, views and the first sign-off run
---------------------------------------------

The final stage (2.4 minutes), the GDS, the views and their checks (6.1 minutes in all) and the routed picture ran. ``signoff run signoff/deint.toml --record`` then judged seven classes unreadable, since yosys refused the netlist:

::

    ERROR rtl  ... final.v:301217: ERROR: Cannot add cell `\clock_branch_16_1' because a signal with the same
        name was already created at final.v:87754.7-87754.24!

The clock branches gave each buffer and the net it drives one name (``clock_branch_N_M``). Verilog forbids a wire and a cell of one name in a scope, and the SPEF readers took 165 branch nets as having no parasitics, which also made the port-skew figure wrong (1.753 ns, against 0.583 ns with the branch nets' parasitics read). Two further failures share one other cause: the pin buffers clock_branch_20_5 and clock_branch_26_3 lay mirrored (MX) in R0 rows, so their supply pins met the other rail (grid: 4 pins and shapes cut off; LVS: 2 opens and 2 shorts; routing: 1 met1 short of VGND to VPWR; DRC: nwell, hvtp, psdm and npc rules at the two cells; IR: not run, since the grid was not in one piece). keep_pin_site set the orientation after the location, and OpenDB's setOrient keeps the origin, so a buffer meant for an MX row dropped by one row into the R0 row below, still mirrored. The placement check does not test orientation, so both passed every stage.

Fixes, at the cause (commit d03d040), not yet in a routed database of this run: the branch nets are named ``clock_branch_net_N_M``; keep_pin_site turns the buffer before placing it; the clock-tree and global-route stages check after each legalization that every cell has its row's orientation, a check seen to fail on R25's clock-tree database and to pass on R24's global route:

::

    Error: orient_check.tcl, 3 orient-test: 3 cells disagree with their row's orientation: clock_branch_20_5 (MX in a
      R0 row), clock_branch_24_3 (MX in a R0 row), clock_branch_26_3 (MX in a R0 row)
    orient-test: every cell in its row's orientation

The final stage now also renames any net named as an instance before it writes the netlist and the SPEF, and logs the count. On R25 it renamed 193 nets; on a database of the fixed clock-tree stage it should rename none.

Second sign-off run
-------------------

R25 was then taken again from the final stage with that rename (the flow of commit 2fc53d3 with the final stage of d03d040, in a worktree of its own, stages up to the antenna stage kept by their digests): final 1.7 minutes, views and their checks 4.1, sign-off 28.5 minutes on ten cores (DRC the last class to end). ``signoff run signoff/deint.toml --record`` gave (runs/signoff.csv, runs/r25/signoff_excerpt.txt):

::

    SIGNOFF FAIL deint (not signed off): 19 passed; failed: grid, antenna, ir, drc; open: routing, lvs, slack,
      clocks, electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

The antenna class failed only on the pending row that no longer had anything under it. The classes that miss, with their cause:

=============  ========================================================  ==========================================================
class          figure                                                    cause
=============  ========================================================  ==========================================================
grid, IR       VPWR and VGND each in 2 pieces at the two pin buffers     mirrored pin buffers (fixed in d03d040, not yet routed)
drc            31 rule hits at the same two cells                        the same
lvs, routing   2 opens, 2 shorts; 1 met1 short VGND to VPWR              the same
slack          setup -0.763 ns at ss, 4 of 36,902 endpoints              step to beat_data: launch 0.72 ns late, 19 wire buffers
               hold -0.0008 ns func, -0.0053 ns shift at ff (4 ends)     csr_wdata input paths and one scan input, after the ECO
clocks         port skew 0.583 ns at ss (1 of 323); clock slew 682 ps    one side-intake register; 6 register clock pins at tt
electrical     264 slew pins at ss, worst 4.27 ns at u_beat_gate GATE    enable net of 608 x 452 um on the clkbuf_1 wire14074,
               2 capacitance pins, worst wire14074/X 232 fF              sized by the ECO stage; see below
goals          die area 4.575e6 um2 against 3.677e6                      frozen outline (pending since run R14)
=============  ========================================================  ==========================================================

Every other class passed, among them rtl, structure, equiv, crossings, gatesim (24 items), power (177.06 mW), parasitics, corners, macros, placement, exceptions, constrained, sdc, mutants and coverage.

Own checks
----------

``make own-checks`` on the same database (about 27 minutes, 22 of them the scan shift simulation) passed 5 of 5:

::

    unapproved_instances 0 (97059 instances: 97051 approved, 0 physical (fill and taps), 8 macros; target 0)
    scan_chains 8 (traced from scan_in to scan_out, 2236 to 2237 flops; target 8)
    scan_shift_mismatches 0 (36053 bits shifted through every chain in 6743 cycles of the shift clock; target 0)
    reset_unknown_cycles 0 (control outputs known in all 64 cycles after reset, data inputs unknown; target 0)
    utilization_pct 49.81 (1,114,917 um2 of standard cells over 2,238,374 um2 of core less macros)
    hold_buffer_area_pct 2.37 (26,473 of 1,114,917 um2 of standard cells ...; target under 8)

The first sign-off run's own checks had failed the scan shift and the reset check, both for the illegal netlist
(iverilog: 'clock_branch_91_1' has already been declared in this scope).

Port registers: the own clock report and sign-off
-------------------------------------------------

On the routed database the own clock report (reports/own_clock.txt) counts 283 port registers on clk and 40 on reg_clk, 284 distinct cells, with the farthest 0.288 ns from the clk mean of 6.017 ns. Sign-off's port-skew item counts 323 port registers on clk and finds the farthest 0.583 ns from 6.02 ns, at u_side_intake.vc_write_data[18] (6.604 ns), a register that the own set does not hold (its latency is above the own set's maximum of 6.299 ns). 283 + 40 = 323, so sign-off may count the csr registers under clk as well, but a register outside both own sets is among its 323, so the two sets are not the same; the own set is still built from the flow SDC's port paths, and how sign-off chooses its set was not found in its reports. This part of the item stays open.

Correlation after
-----------------

``make flow-correlation`` ran on R25's detailed and global routes (1.6 minutes; runs/r25/correlation_table.txt):

=======  =====  ============  ===========  ===========  ===============================  ===============================
class    nets   routed/guide  C ext/est    R ext/est    guide layers met1 to met5 (%)    routed layers met1 to met5 (%)
=======  =====  ============  ===========  ===========  ===============================  ===============================
path     1,308  0.52          0.80         1.08         25 28 32 13 2                    32 41 17 10 0
long     460    0.89          0.99         1.39         17 29 38 14 3                    24 43 26 7 0
clock    4,895  0.56          0.80         1.01         27 27 27 18 1                    31 43 17 9 0
=======  =====  ============  ===========  ===========  ===============================  ===============================

With the layer model fitted in run R23 the estimate now meets extraction on the long nets (capacitance 0.99) and overestimates the path and clock nets by a fifth (0.80), against the 1.42 to 1.76 underestimate before the model. The fitted capacitance per um agrees within 10% on met1 to met4 (extracted 0.256, 0.243, 0.269, 0.307; estimated 0.278, 0.258, 0.272, 0.310 fF/um) and not on met5 (0.505 against 0.343). The routed-to-guide length of 0.52 and 0.56 on the path and clock nets differs from R23's 1.02 and was not explained in this round; the routed layers lie lower than the guides (met2 41 to 43% routed against 27 to 29% guided), which matches the layer changes found for the antenna nets. On timing, the global-route estimate gave setup -0.861 ns and hold +0.011 ns; sign-off's extracted figures after the ECO stage are -0.763 ns and -0.005 ns, so the ECO stage's repair sits between the two and they are not a like-for-like comparison.

Routed picture
--------------

flow/layout_picture.py drew the final database (runs/r25/routed_layout.png), now the README's picture.

What failed or went unchecked
-----------------------------

R25's sign-off is not a pass: besides the die-area goal, grid, IR, DRC, LVS and routing fail on two mirrored buffers whose fix has not been routed, and slack, clocks and electrical miss as listed. The worst setup path (u_interpolator.step[1] to beat_data[15]) is launched at 6.656 ns on the ungated register tree and captured at 5.936 ns behind the beat clock gate, and its data crosses 19 long-wire buffers, 5.6 ns from _070942_ to the D pin; neither the tree's balance of gated against ungated leaves nor the placement of the two ends has a fix yet. The beat clock gate's enable net was traced as far as its buffers: global-route repair put the long-wire buffer wire12322 (buf_12) at 1626, 35 um, at the core's foot below LS1, fed from wire8093 at 1644, 503 um, and the ECO stage's repair added the clkbuf_1 wire14074 at 1652, 65 um, which drives 608 x 452 um of net to the two gates above LS1 (2131 to 2259, 515 um). The ECO stage sizes a new buffer on the estimate of its new net; why global-route repair took the net to the core's foot was not traced. The own clock report's port-register set still differs from sign-off's. The global-route stage's antenna repair with diodes alone was tried on release 1.0's first start and refused by the route gate (runs/release_1_0.rst); the antenna stage repaired what detailed routing left instead.

Before and after
----------------

=====================================  ===========================  ===========================
figure                                 R24                          R25
=====================================  ===========================  ===========================
SRAM clock pins on the global route    WC0 2.4 ns late, WC3 1.8     0.57 ns early to 0.20 ns late
hold on the global-route estimate      -1.534 ns                    +0.011 ns
hold buffers in global-route repair    1,358 (13 reported)          1,494 in two rounds
setup on the global-route estimate     -0.544 ns                    -0.861 ns
global-route overflow                  0 (11 gcells incremental)    0 in every route of the stage
detailed-route violations at the end   0 after 31 passes            0 after 22 passes
antenna nets after detailed routing    1,019 (repair skipped)       207; 0 after the antenna stage
ECO stage                              not reached                  setup +0.043, hold +0.020 ns, 0 violations
sign-off setup, hold (func)            not reached                  -0.763 ns at ss, -0.0008 ns at ff
sign-off verdict                       not reached                  FAIL: grid, IR, DRC (two mirrored buffers)
=====================================  ===========================  ===========================
