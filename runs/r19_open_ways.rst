R19: open ways, placement density from the outline step, die at 1.25:1
=======================================================================

Run R17 left 6,438 global-route overflow with the tile cache in the outline step. Before this run we read R17's congestion report on its own database by region and by the units at each end of the nets in the overflowed gcells (scripts/congestion_nets.py). Its lines, shortened:

::

    over wc3: overflow 1370 (21%), 59 nets, 97% of net visits pass through without a pin there
       52.5%  window_cache -> window_cache
       35.5%  interpolator -> interpolator
    vector band: overflow 875 (13%), 2173 nets
       59.3%  interpolator -> interpolator
    over vc1: overflow 861 (13%), 82 nets, 91% of net visits pass through without a pin there
       65.6%  interpolator -> interpolator

The interpolator (209,000 um2) stood 35% in the spine middle, 27% in the east lower bay, 17% in the vector band and 11% in the west lower bay. Seeded above VC1, it was pulled down to the line store past the soft-blocked ways, so its own nets crossed VC1 and WC3 on met5. The spine stood at 67 to 70% after repair and the vector band at 77%, while the ways held 4%.

R19 put every fix that this reading supports into one run (flow on eight threads, the netlist of run R16):

- The soft blockages over both ways are gone, so the ways hold cells again.
- The placement density is derived from the outline step's free area (doc/plan.rst, Placement): 0.50 in place of 0.60.
- The interpolator is seeded in both ways and both lower bays, next to the line store and the output stream.
- The die keeps the core's 1.25:1 ratio (2,391.40 x 1,913.12 um), and the floorplan check holds it. The supply feed points follow the ring.
- FLOW_THREADS is pinned to eight in flow/flow.mk, and detailed routing runs the router's whole schedule.

R19b is R19 with routability-driven global placement, judged again on this floorplan. R20b is R19 with the interpolator seeded in the spine middle only, as in R17 but with the ways open and the new density.

Results
-------

====  =============  =======  =========  =======================  ========  ======  =============
run   interp. seeds  ways     density    overflow met1 to met5    overflow  wire    setup, hold
====  =============  =======  =========  =======================  ========  ======  =============
R17   spine middle   blocked  0.60       1291 1166 1661 1885 435  6,438     7.89 m  -0.182 -0.423
R19   ways and bays  open     0.50       1053 676 970 1826 498    5,023     7.63 m  +0.050 -0.054
R19b  ways and bays  open     0.50, rd.  1363 496 979 1862 402    5,102     -       -0.101 -0.021
R20b  spine middle   open     0.50       860 584 910 1691 306     4,351     7.81 m  +0.037 -0.081
====  =============  =======  =========  =======================  ========  ======  =============

Setup and hold are the flow's after repair at global route (ns); "rd." is routability-driven placement.

With the ways open and the lower density, the overflow moved from the spine to the vector cache: in R19, 35% of it lay over VC1 and 31% over VC0 and 21% in the vector band, on the interpolator's own nets (69% of those over VC0). Seeded in both ways, the interpolator stood 33% in the east way and 26% in the west way, so its nets crossed the vector cache between them. Routability-driven placement gave no gain (5,102 against 5,023) and cost 0.15 ns of setup, so it stays off. Seeded in the spine middle with the ways open (R20b), the interpolator still spread down to the line store.

The reading points at the vector cache standing in the middle of the lower half, which splits the interpolator's area into two ways. Run R20 moves it.

What failed or went unchecked: none of these runs reached detailed routing. R19b's wire length was not read.
