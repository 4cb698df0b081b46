R25: SRAM clocks measured on the global route, hold repair in rounds, antennas in sessions of their own
=====================================================================================================

Run R25 is the fifth closure round's run: main's RTL (commit 822f955 onwards, unchanged since run R24) on the flow of commit 52f1ae6, taken from the clock tree through detailed routing, the ECO stage, the antenna stage, the final stage, the views and ``make signoff``, eight threads throughout. It was resumed in the build folder of run R24, so the stages up to detailed placement were kept by their inputs' digests: libs, synth, scan, floorplan, pins, power, place, resize, detail and clock-gates. Every later stage ran in R25. The stage times are in runs/r25/stage_times.txt.

Clock tree
----------

The SRAM branches now aim 0.3 ns ahead of the mean of the registers at each port's pins (SRAM_CLOCK_LEAD), and the buffer at each SRAM clock pin is put on the first free row site beyond the halo on the pin's side and held FIRM there. The stage took 5.8 minutes.

::

    cts: 1715 tree nets, 0.400 ns a stage
    cts: 16 SRAM clock branches, 16 built again
    registers 17891, mean 5.963 ns; port registers 283, 5.746 to 6.241 ns
    worst slack max -0.105, worst slack min 0.050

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
