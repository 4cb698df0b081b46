R22: the first routed layout of the tile-cache RTL
==================================================

Run R22 is run R21 with met1 and met2 keeping 0.35 and 0.25 of their tracks for pin access (run R21b) and thirty congestion iterations in place of ten, on main's RTL with the rtl fix of run R18 (commit 22c0c2f, eight threads). Global routing ends without overflow, and antenna repair runs on it (75 diodes in three rounds), which the flow does only on a route without overflow:

::

    met1            446776        224027           50.14%             0 /  0 /  0
    met2            530624        250998           47.30%             0 /  0 /  0
    met3            451967        198071           43.82%             0 /  0 /  0
    met4            301763         74920           24.83%             0 /  0 /  0
    met5             96621         16496           17.07%             0 /  0 /  0
    route_gate: overflow 0, congestion warnings 0, setup -0.113 ns (floor -0.625 ns)

The picture (runs/r22/layout_global_route.png) shows the cells at global route: the interpolator in the east way and the east lower bay, the west way empty, and the spine at 57% (runs/r22/density_by_region.txt).

Detailed routing
----------------

The router ran its whole schedule of 64 passes in 69.6 minutes on eight threads. Violations after each pass:

::

    74402 41700 38690 9107 2744 1172 729 549 434 353 326 146 140 143 137 133 133 144 134 133
    11 11 11 11 11 11 11 11 11 11 11 13 13 11 11 11 11 11 11 13 13 11 11 11 11 11 11 11 11 11 13 13 13 11 11 11 ...

The curve fell to 133 by the tenth pass, to 11 at the twentieth, and stayed at 11 for the remaining 44 passes. All 11 are met5 shorts of one net with the supply straps over LS1:

::

    violation type: Short
        srcs: net:VPWR net:net620
        bbox = (1870.9400, 86.2400) - (1872.5400, 87.8400) on Layer met5

net620 joins a buffer in the east way beside LS1 (1,648, 367) to one in the east lower bay above LS1 (2,257, 465), and its guide crossed the macro, where only met5 is free and the straps leave no room for the jogs. check_antennas then found 246 nets over the ratio on the routed wires (315 pins), although antenna repair after global routing had found only 2 in its last round.

=================================  ==============  ==============
figure                             R15b            R22
=================================  ==============  ==============
global-route overflow              699             0
violations after 12 passes         700             146
violations at the end              700 (12)        11 (64)
wire                               4.20 m          5.49 m
antenna nets after routing         1,156           246
=================================  ==============  ==============

The ECO stage takes both on the routed database. It routes again every signal net that the router's report names, and repeats antenna repair and routing while check_antennas finds any (flow/eco.tcl).

What failed or went unchecked: the router did not reach zero violations on its own.
