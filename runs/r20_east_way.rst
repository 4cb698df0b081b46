R20: the vector cache off the west column, one wide east way
============================================================

Run R19 showed the interpolator split between the two ways beside the vector cache, with its own nets crossing VC0 and VC1 on met5. In R20 the vector cache stands 100 um off the west column's halo (WEST_WAY), so the rest of the spine's width is one east way of 325.6 um beside it. The interpolator is seeded in that way and in the east lower bay, with the output stream. Everything else is as in R19, on eight threads.

The interpolator now stands 67% in the east way, 23% in the east lower bay and 7% in the vector band, and the overflow falls to 1,475:

::

    met1            372925        192133           51.52%             4 /  1 / 256
    met2            440050        236189           53.67%             1 /  5 / 287
    met3            451991        227208           50.27%             5 /  1 / 320
    met4            301763        100357           33.26%             1 /  2 / 562
    met5             96621         18080           18.71%             1 /  1 / 50
    Total          1663350        773967           46.53%            12 / 10 / 1475

=================================  ===========  ===========
figure                             R19          R20
=================================  ===========  ===========
total overflow                     5,023        1,475
wire at global route               7.63 m       7.25 m
setup, hold after repair (ns)      +0.050, -0.054  +0.052, +0.020
cell area at global route          1,028,755 um2  1,021,980 um2
=================================  ===========  ===========

What is left, by scripts/congestion_nets.py on this run's database:

- Over VC1, 29%. The side intake's own nets, the window cache's, and the sequencer's to the window cache cross from the west way to the east.
- Over VC0, 18%, and in the vector band, 14%. These are the interpolator's and the line store's nets to the line store's west half.
- In the west way, 8%. Half of those are window-cache nets of cells that stood in the way (29% density).
- Over LS1, 7%. These are interpolator nets between the east lower bay and the foot of the east way.

Run R21 takes the next step from this reading: the west way is kept for wires by a soft blockage, the side intake is seeded at its pins in the west lower bay, and the vector band grows from 129 to 170 um for the nets to the line store's west half. R21 also carries the synthesis fix of run R18.

What failed or went unchecked: detailed routing did not start, since overflow remained.
