R06: location-aware fanout trees before repair
==============================================

Run R05 left the placed design with routing demand above the supply on the whole die. Reading the global route's guides and the placed database showed that a large share of the wire did not come from the logic itself but from repair: ``repair_design -buffer_gain`` splits each high-fanout net by load count, without regard to where the loads lie, so the buffers of one net end up far from their loads. The scan enable alone, after gain buffering, had a spanning-tree length of 1.13 m.

What changed (commit f140713, settings in commit 7b6cc40 and later): ``flow/fanout_tree.py`` builds a tree for each net of more than FANOUT_LIMIT loads before repair. It splits the loads at the median of the longer side of their bounding box until a group has no more than LEAF_FANOUT loads, drives each group from a buf_4 at its centroid and joins groups by buf_8 nodes of at most NODE_FANOUT. Clock nets (loads on CLK, CLK_N, clk0 or clk1) are left to the clock tree. The tree nets are named ``fanout_net_*`` apart from their buffers, since a net and an instance of one name made the Icarus netlist simulation fail. ``global_route.tcl`` now passes ``-allow_congestion`` to both global routes, so that overflow is reported and left to detailed routing rather than stopping the flow, and ``detail_route.tcl`` caps the router's iterations at DRT_END_ITER.

Figures, measured on the placed database of the same RTL and floorplan (build folders of the session, not kept):

================================================  ==================  ===================  =================
measure                                           gain buffering      trees, limit 64,     trees, limit 24,
                                                  (R05 settings)      gain 4.0             no gain buffering
================================================  ==================  ===================  =================
spanning-tree wire estimate, all nets             6.65 m              4.62 m               4.26 m
of which the scan enable                          1.13 m              0.20 m               -
buffers added (trees + repair)                    -                   9,186 repair         3,430 + 3,081
global route, 10 iterations, overflow allowed     -                   70.6%, 37,141        -
global route, 2 iterations                        101.2%, 255,771     71.7%                -
================================================  ==================  ===================  =================

Global routing used the flow's layer adjustments (met1 0.45, met2 0.35, met3 to met5 0.10). With the stock 0.2 on every layer the untreated design still read 91% and 180,000 overflow. Fifty iterations of the trees' design gave 76.9% and 46,501 overflow after 16 minutes: the congestion iterations do not remove this overflow, they move it.

Where the remaining overflow lies: about two thirds of it is on edges over the macros, where the macros leave no capacity below met5. About 330 nets have pins in two bands that the macro rows separate (band A, band B, the top band): mostly repair buffers legalized into the wrong band and the window cache's output-buffer nets, whose buffers and the interpolator were placed in band B while the read data is in band A. The macros' side pins (addr1 on the right edge of WC2, in the 20 um column channel) are routed across WC3. Band B carries the most through traffic and is the hot spot.

Tried and not kept: buffers at the band mouths for the nets that cross bands (87,000 to 90,000 overflow, worse), and a column gap of 60 um (59,407 against 37,141, worse).

The two tree settings were then taken from the same placement (fresh build of commit 7b6cc40, build/flowA with FANOUT_LIMIT=64 RESIZE_BUFFER_GAIN=4.0, build/flow with 24 and 0) through the clock tree and the flow's global route (fifty congestion iterations):

================================================  ===================  ===================
after the clock tree and repair                   limit 64, gain 4.0   limit 24, no gain
================================================  ===================  ===================
cells                                             79,343               74,946
setup WNS, TNS (flow SDC, ss, placement RC)       -0.547 ns, -71.0 ns  +0.035 ns, 0
hold WNS (ff)                                     +0.050 ns            +0.050 ns
hold buffers                                      4,241 (5.3%)         5,422 (7.2%)
clk register latency min, mean, max               3.74, 4.48, 5.38 ns  3.73, 4.46, 5.40 ns
clk port registers, farthest from the mean        0.430 ns             0.436 ns
global route demand, overflow                     88.7%, 139,318       78.2%, 55,968
global route wire                                 8.70 m               7.55 m
================================================  ===================  ===================

The limit of 24 without gain buffering is kept (flow/flow.mk): it meets setup after the tree and cuts the global route's overflow by 60%. It costs 1,181 more hold buffers, since the shorter trees leave less delay on the paths into the capture registers.

On the clock-tree database of the limit-24 design, two more global routes of ten congestion iterations each were made (scratch scripts, three threads):

- as placed: 71.0% and 44,699 overflow, 6.57 m of wire. Fifty iterations had given 55,968 and 7.55 m, so the flow now runs ten.
- with every met5 strap of the core grid removed: 70.8% and 44,562. The straps are not what starves met5: the router's raw met5 resource is 45,491 edges' worth with them and 59,476 without, where the met5 tracks over the whole die would give about 154,000, so most of met5 above the macros is not offered to the router. Why was not found in this run. Not kept.

Of the overflow that the congestion report lists, 80% lies over the macros on edges of no capacity (WC3 20%, WC1 16%, LS1 13%, WC2 12%), 8% in band B, 6% in band A and 3% in the east strip.

Next: the full pass (R07) with the trees at a limit of 24 and no gain buffering, which cuts the repair buffers by two thirds and the wire estimate by a further 8%; detailed routing, capped at eight iterations, shows where the overflow becomes violations.
