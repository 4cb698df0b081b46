R05: global routing of the placed design
========================================

The placed design with the reworked bands (band B 177.0 um, band A 142.4 um, top band 103.8 um, same outline) was routed globally with the layer adjustments of the flow (met1 0.45, met2 0.35, met3 to met5 0.10), five congestion iterations and overflow allowed, to judge it:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            232049        279320          120.37%            12 /  3 / 89238
    met2            258049        277225          107.43%             2 / 14 / 58332
    met3            275808        261562           94.83%            10 /  2 / 40599
    met4            170820        157479           92.19%             2 / 11 / 40005
    met5             31176         31194          100.06%             3 /  1 / 9967
    Total           967902       1006780          104.02%            29 / 31 / 238141
    [INFO GRT-0018] Total wirelength: 9223340 um

The demand is above the supply on the whole die, not only at the band mouths, so no placement setting can route this design in this outline. The macros block met1 to met4 over 60% of the core, and the 70,000 placed cells, almost twice the plan's 36,000, need 9.2 m of wire in the 1.4 mm2 that is left. Placement's RUDY estimate (peak 0.70) read far below the routed demand.

The cause is the size of the logic against an outline that the plan's rule derives for it, with the macro area fixed. The fixes, for the next run: cut the logic towards the planned size (the window cache's three four-beat output buffers and stream generators, the tag store's lock logic, the interpolator's row buffers and the search's current-block copy are the largest items of run R01), which also lowers the cell area that sets the outline, and check the routing supply of the bands against the pin and net counts before placement. Detailed routing, fill, GDS and the whole sign-off run were not started.

Further trials on the same RTL (build/flow-ci, not committed settings): lowering the utilization to 40% brought the track use to 80% but still left 141,850 overflow, and routability-driven placement changed nothing (238,000). Routed wire was 8.4 to 9.2 m, about 3.5 times the placement's half-perimeter total of 2.47 m. The 3,153 nets whose pins span 0.5 mm or more, 4.5% of the nets, carry over half of the guides: they are the buses between the memory columns and the east strip, and most overflow lies over the memories, where only met5 is free, and in band B. So the floorplan's split of the logic between the bands and the east strip costs as much as the cell count, and the next floorplan must bring the units that talk to the window banks (fetch writes, window reads, search and interpolator inputs) next to them.

The clock tree on the reworked placement spread the clk register latencies from 3.76 to 5.37 ns, with the port registers within 0.425 ns of the mean, and repair added 4,813 hold buffers (6.3% of the cells). After repair at both corners the flow's constraints gave setup WNS -0.748 ns (TNS -83.1 ns) and hold +0.050 ns. The tree builder's balancing of the 56 clock gates against plain registers is the likely cause of the spread.
