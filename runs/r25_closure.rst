R25: SRAM clocks measured on the global route, hold repair in rounds, antennas in sessions of their own
=====================================================================================================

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

Where the run stands
--------------------

The antenna stage's first round put diodes on the 230 nets and rerouted the 452 nets that got one, in a session of its own. The router took 8,469 violations after its first pass to zero in 13.4 minutes, so it routed only those nets, where the routing session's run after diodes in run R24 had routed every net again. The round then stopped at its placement check:

::

    [WARNING DPL-0011] Padding check failed (1).
    [ERROR DPL-0033] detailed placement checks failed.

repair_antennas places a diode beside its gate without the site that the flow keeps free beside each conb_1. The stage was started again with the new diodes legalized and every other cell locked (commit acbb9a1); it routed the 452 nets again and stopped at the same check, since legalization left that diode where it was. The stage now makes the new diodes movable before legalizing them, a change that has not been run. Every stage up to the ECO stage is kept by its digests in the build folder under /var/cache, so the next run resumes at the antenna stage and goes on through the final stage, the views and the sign-off run. R25 has no sign-off result, and runs/signoff.csv is still run R22's.

What failed or went unchecked: no extracted timing of R25 was judged by sign-off; the ECO stage's figures after repair rest on the estimate of the nets it changed, and the routes after its reroute were not extracted. The correlation of the global-route estimate with extraction on R25's route (``make flow-correlation``) was not run. The global-route stage's antenna repair with diodes alone was tried on a fresh global route only, not through detailed routing.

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
antenna nets after detailed routing    1,019 (repair skipped)       207
ECO stage                              not reached                  setup +0.043, hold +0.020 ns, 0 violations
sign-off                               not reached                  not reached
=====================================  ===========================  ===========================
