R15: the third floorplan in the outline of one step, to global route
=====================================================================

The core grows from 2,090.70 x 1,672.80 um to 2,325.76 x 1,860.48 um, the step that scripts/outline_step.py computes from the nets that cross run R14's cut lines (doc/plan.rst, section Outline step), and the vector band from 70 to 129 um. LS0 and LS1 also stand one gcell above the core's foot (review finding TF8). The netlist is run R14's, without AC1, at commit c0b005d, through ``make flow-final`` on eight threads, 25 minutes from the floorplan to the end of global routing, where the route gate stopped it.

======================================  ====================  ====================
figure                                  R14 (frozen outline)  R15 (outline step)
======================================  ====================  ====================
core                                    2,090.7 x 1,672.8 um  2,325.8 x 1,860.5 um
free area at global placement           1,224,890 um2         2,038,040 um2
clk port registers from the mean        0.549 ns              0.319 ns
overflow met1, met2, met3               3,066, 7,072, 4,508   56, 76, 138
overflow met4, met5                     14,514, 2,666         285, 28
total overflow                          31,826                583
wire                                    6.36 m                5.49 m
setup WNS after repair (ss)             +0.040 ns             -0.312 ns (1 endpoint)
hold WNS after repair (ff)              -0.188 ns             -0.010 ns
======================================  ====================  ====================

::

    route_gate: overflow 583, congestion warnings 2, setup -0.312 ns (floor -0.625 ns)
    route_gate: detailed routing not started: global routing overflows (583, 2 GRT-0115 warnings)

The overflow left lies in one place, where the east strip beside the vector cache meets the vector band and the east lower bay (100 um bins at x 1,100 to 1,800 um, y 400 to 700 um). The nets most often in its gcells are the interpolator's current-row slots and words, its lane clocks and the line store's write pairs: the interpolator was seeded above VC1 and in the east strip, and its line-store side settled in the strip.

Two global-route trials on this run's clock-tree database (scripts/route_trial.sh, four threads) tested the flow's settings instead of the placement: thirty congestion iterations left 414 overflow, and less reserve on met1 and met2 (0.35 and 0.25) left 145. Neither reaches zero, so the flow keeps ten iterations and its reserve, and the next runs seed the interpolator above VC1 only (commit eb1ee46): run R15b on this netlist, and run R17 on the netlist with AC1.

What failed or went unchecked: detailed routing did not start. Sign-off was not run.

R15b: the interpolator seeded above VC1 only
--------------------------------------------

The same netlist at commit eb1ee46, with the interpolator seeded in the spine middle only, through ``make flow-final`` on six threads in a checkout of its own. The route gate stopped it again:

::

    route_gate: overflow 699, congestion warnings 2, setup 0.051 ns (floor -0.625 ns)

==========================  ====================  ====================
figure                      R15                   R15b
==========================  ====================  ====================
overflow met2, met4         76, 285               162, 410
total overflow              583                   699
wire                        5.49 m                5.60 m
setup, hold after repair    -0.312, -0.010 ns     +0.051, +0.050 ns
==========================  ====================  ====================

The overflow moved up to one row of bins, y 1,000 to 1,100 um and x 1,100 to 1,800 um, where the east way beside the vector cache opens onto the spine middle, and it is vertical. The interpolator's current-row slots, their lane clocks and the line store's write pairs are again the nets most often there: the placer pulled the cells that talk to the line store into the way from above. Commit 737ebbc therefore keeps both ways for wires with soft blockages, so that only wires pass between the spine and the lower bays (run R17).

R15b routed with its overflow let through
-----------------------------------------

So that a routed database of the third floorplan exists, R15b's global route went to detailed routing with its 699 overflow let through (``ROUTE_MAX_OVERFLOW=700``, branch r15b-route at commit cb81775, netlist without the tile cache), on fourteen threads, without the ECO stage, and then through the final stage straight from the routed database. Antennas were not repaired, since the flow repairs them only on a route without overflow.

::

    [INFO DRT-0199]   Number of violations = 700.
    Viol/Layer        met1   met2   met3   met4   via4   met5
    Cut Spacing          0      0      0      0      3      0
    Metal Spacing       54     25      1      3      0     63
    Short              126    113    172     70      3     67
    [INFO ANT-0002] Found 1156 net violations.

==================================  ====================  ====================
figure                              R07 (first floorplan) R15b (third, step)
==================================  ====================  ====================
global-route overflow               44,755                699
violations after the last pass      191,342               700
antenna nets over the ratio         1,311                 1,156 (not repaired)
routed wire                         not recorded          4.20 m, 645,497 vias
detailed routing                    93 minutes            about 85 minutes, twelve passes
==================================  ====================  ====================

The violations fell from 23,143 after the first pass to 726 after the eleventh and 700 after the twelfth, so the router had stopped converging on what the global route left over. They lie where the overflow lay. This database is not the current RTL's and is not clean, so it serves to measure the third floorplan's routed timing, clock and power, not as a hand-off.
