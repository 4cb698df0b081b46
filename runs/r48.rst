Run R48: the current RTL through detailed routing and sign-off
===============================================================

R48 lays out the RTL of commit 62a3c44 with the flow of commit ca8eb3f on twelve threads. The stages up to the
clock tree are R45's, kept by their digests (runs/r43_r47.rst), so the run starts at the global-route stage.

Cause
-----

R45's route gate refused a route whose stage had repaired setup and hold to within 0.15 ns, and trial R46 showed
that the incremental route after hold repair and legalization lost 1.66 ns of setup and 1.2 ns of hold. The
guides of R45's stage database show why. Of the nets that the incremental routes rerouted, some took long detours
through the congested gcells over the burst tracker (x 600 to 950 um, y 1,750 to 1,850 um) and at the mouth of the
east lower bay. The net between the long-wire buffers wire960 and wire959 on R46's worst path has a half-perimeter
of 146 um and 4,009 um of guides, 2,456 um of them on met1 and met2, and the register tree's clknet_7_58_0_clk_regs
over the tracker has 382 um and 3,919 um. Metal 1 and 2 carry about six times the resistance per um of met3 and
met4, and the installed router's layer assignment ignores that unless asked (global_route -resistance_aware).

Query routes of R45's clock-tree database, without repair (runs/r48/first_route_query.txt):

==========================  ==================  ==================
first route                 default             -resistance_aware
==========================  ==================  ==================
hold, worst (ns)            -0.885              -0.304
hold endpoints under zero   572                 157
setup TNS (ns)              -1,162              -381
nets over 2,000 um detour   75                  53
route time, four threads    320 s               433 s
==========================  ==================  ==================

Fix
---

Commit ca8eb3f routes with resistance-aware layer assignment everywhere the flow routes: the first route, the SRAM
branch rounds, the incremental routes after repair, and the ECO and antenna stages' incremental routes. The
global-route stage now repairs in two rounds. The first repairs hold on the route's parasitics read back and routes
the changes incrementally. The second repairs setup on that route's estimate, then hold again the same way. The
stage prints setup and hold after each step (runs/r48/global_route_excerpt.txt):

::

    global-route: first repair, hold repaired on the route's parasitics read back, setup 0.116 ns, hold 0.050 ns
    global-route: first repair, after its incremental route, setup -1.094 ns, hold 0.040 ns
    global-route: second repair, hold repaired on the route's parasitics read back, setup 0.110 ns, hold 0.050 ns
    global-route: second repair, after its incremental route, setup -0.096 ns, hold 0.044 ns
    route_gate: overflow 0, 0 nets with guides over a macro, congestion warnings 0, setup -0.088 ns
    (floor -1.000 ns), hold 0.043 ns (floor -0.200 ns)

The first route had no overflow (45.60% of the resources). Hold repair needed 534 buffers for 369 endpoints, against
2,218 in R45. The incremental route after it still cost setup (-1.094 ns, again at the tracker's head register),
but not hold, and the second setup repair on the route took the worst path to -0.090 ns with 6 buffers and 27
resizes. Antenna repair went from 1,717 nets to none.

=======================  ============  ============  ============
global-route stage       R45           R47 (trial)   R48
=======================  ============  ============  ============
hold buffers             2,218         3,141         538
last estimate, setup     -1.808 ns     -1.290 ns     -0.088 ns
last estimate, hold      -1.134 ns     +0.001 ns     +0.043 ns
route gate               refused       refused       passed
stage time               18.6 min      29.3 min      27.6 min
=======================  ============  ============  ============

The incremental route's loss of setup at the tracker is not gone, only repaired after it. Why the incremental
router detours rerouted nets where a fresh route does not was not traced further.

Detailed routing and the ECO stage
----------------------------------

Detailed routing ran the router's 25 passes (DRT_END_ITER 24) in 84.4 minutes and left 25 violations to the ECO
stage (82,081 after the first pass, 315 after the eighth, 25 to 35 from the twelfth on). The ECO stage's three
rounds took 85.1 minutes, each on its own extraction (reports/eco_timing_N.txt):

=======================  =============  =============  =============
ECO round                setup (ns)     hold (ns)      nets rerouted
=======================  =============  =============  =============
1, before its edits      +0.135         -0.093
1, after its edits       +0.157         -0.086         160
2, before its edits      +0.155         -0.314
2, after its edits       +0.155         +0.020         1,032
3, before its edits      +0.142         +0.018
3, after its edits       +0.142         +0.021         28
=======================  =============  =============  =============

The first round added 21 long-wire buffers and 39 clock buffers for the slew limit and moved 11 port registers to
leaves nearer the mean clock arrival. Its reroute cost 0.23 ns of hold, which the second round's hold repair took
back. Slew over the limit is left on the tree's upper levels, as in R39: the third round's extraction still lists
clock pins such as clkbuf_7_80_0_clk_regs/X at 1.27 ns and long-wire buffer inputs up to 2.01 ns (wire11665/A).

Antennas and the final stage
----------------------------

The antenna stage took 81.3 minutes: 221 nets over the ratio after the ECO stage, then 21, 1, 1 and 1 after its
repair rounds, and none at the sixth session's check. The final stage wrote the database, DEF, netlist, SPEF at
three corners and GDS in 3.7 minutes.

Sign-off
--------

``make signoff`` ran the sign-off run (signoff 1.6d, ``-j 12``, about 53 minutes) and then the own checks
(runs/r48/signoff_excerpt.txt):

::

    SIGNOFF FAIL deint (not signed off): 25 passed; failed: slack, clocks; open: electrical, goals
    fail hold/shift/ff_n40C_1v95: -0.035284 ns (at least 0), csr_wdata[1] to u_csr.wdata_pin[1]$_DFF_P_/D;
      27 of 57763 endpoints miss, by 0.3702 ns in all
    fail hold/shift/tt_025C_1v80: -0.024449 ns, the same path; 6 endpoints miss
    fail port_skew/func/ss_100C_1v60/clk: 0.51335 ns (at most 0.5),
      u_interpolator.u_blend.weight_d[1][4]$_SDFF_PN1_/CLK at 5.552, mean 6.065; 1 of 325 port registers over

==========================  ========================  ========================
sign-off                    R39 (cd9d6bc)             R48 (ca8eb3f)
==========================  ========================  ========================
setup, ss                   +0.089 ns                 +0.116 ns
hold, worst                 +0.010 ns (ff)            -0.035 ns (ff, shift)
port skew, ss               0.362 ns                  0.513 ns
clock slew, tt              130.32 ps                 135.44 ps
slew, pins over at ss, tt   84, 2                     111, 27
DRC, LVS, routing           pass                      pass
IR drop, power              0.569%, 177.4 mW          0.567%, 175.9 mW
verdict                     FAIL (a needless row)     FAIL (slack, clocks)
==========================  ========================  ========================

Setup passes in both modes at every corner, and hold passes in mode func at every corner (+0.004 ns at ff). The
hold misses are the register port's data inputs in mode shift at tt and ff. The flow repairs on
constraints/flow.sdc, which cuts every path from the csr_* inputs to clk (REGISTER PORT IN THE FLOW), while in
mode shift those flops run on clk through the clock mux and sign-off times their inputs at the tester's window
with a minimum input delay of 0 (constraints/shift.sdc). No stage of the flow therefore repairs hold on them, and
R39 passed them by margin alone. A mend is to repair hold on those inputs against the shift constraints, in the
global-route stage and the ECO stage's timing round. The port register u_interpolator.u_blend.weight_d[1][4] lies 0.513 ns early of the mean
at ss, where the ECO rounds left five port registers outside their window. Electrical and the die-area goal stay
open on their rows of signoff/pending, updated to this run's figures.

What was not done: an ECO round on this routed database for the two failures, and a second sign-off run.

The own checks passed 6 of 6 (reports/own_*.txt): every one of the 96,960 standard cells on the approved list in
the netlist and the database, 37,588 bits shifted through the eight chains (2,332 to 2,333 flops) on the routed
netlist with no mismatch, control outputs known in all 64 cycles after reset, 50.64% utilization of the core less
macros, hold buffers 1.74% of cell area (3,943), and the own clock report's 325 port registers with a skew of
0.511 ns at ss, against sign-off's 0.513 ns.
