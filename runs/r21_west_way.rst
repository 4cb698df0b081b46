R21: west way for wires, taller vector band, synthesis with the rtl fix
======================================================================

Run R21 takes the three fixes that run R20's congestion reading supports (runs/r20_east_way.rst), and the synthesis fix of run R18, so the netlist is synthesized again (70,180 cells flat):

- The west way is kept for wires by a soft blockage, so the window cache's cells leave it.
- The side intake is seeded in the west lower bay, at its pins and above VC0's write port.
- The vector band grows from 129 to 170 um, for the interpolator's and the line store's nets to the line store's west half.

Overflow falls from 1,475 to 443, and what is left lies in single gcells (at most 3 in one), over LS1 and in the east lower bay on the interpolator's own nets, over WC0 and in the west top band on the fetch's:

::

    met1            372658        188882           50.69%             2 /  0 / 59
    met2            440050        237009           53.86%             0 /  1 / 26
    met3            451967        231226           51.16%             3 /  1 / 118
    met4            301763        100844           33.42%             1 /  3 / 227
    met5             96621         19813           20.51%             2 /  1 / 13
    Total          1663059        777774           46.77%             8 /  6 / 443

    over ls1: overflow 66 (21%), 15 nets, 92% of net visits pass through without a pin there
       78.9%  interpolator -> interpolator
    east lower bay: overflow 56 (18%), 551 nets
       58.1%  interpolator -> interpolator

R21b is the same database routed with met1 and met2 keeping 0.35 and 0.25 of their tracks for pin access in place of 0.45 and 0.35 (the thinner reserve of the trial on run R15, which took that run from 583 to 145). It leaves 87.

=============================  ==================  ================  ==============
figure                         R20                 R21               R21b
=============================  ==================  ================  ==============
overflow met1 to met5          256 287 320 562 50  59 26 118 227 13  11 9 23 43 1
total overflow                 1,475               443               87
setup, hold after repair (ns)  +0.052, +0.020      +0.024, +0.050    +0.052, +0.028
=============================  ==================  ================  ==============

The thinner reserve goes into flow/global_route.tcl with thirty congestion iterations in place of ten (run R22), since the overflow is left in single gcells, where the later iterations' detours are short.

What failed or went unchecked: neither route reached zero overflow, so the route gate stopped both. R21b's global route was taken through detailed routing with its 87 overflow let through (ROUTE_MAX_OVERFLOW=87), to learn how the router clears it while run R22 ran.
