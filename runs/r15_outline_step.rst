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
