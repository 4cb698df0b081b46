R04: clock tree and a first global route
========================================

The flow continued from the placement of build/flow through the clock tree, timing repair at the slow and fast corners and a first global route (make flow-route, flow of commit f6f792c and later).

Clock tree and repair
---------------------

========================================  ============================================
figure (flow SDC, placement parasitics)   after the tree and repair
========================================  ============================================
setup WNS / TNS, ss_100C_1v60             -0.433 ns / -22.4 ns (84 endpoints)
hold WNS, ff_n40C_1v95                    +0.050 ns after 6,692 hold buffers
clk latency at registers                  3.48 to 5.32 ns, mean 4.38 ns
clk port registers                        110, farthest 0.738 ns from the mean
reg_clk latency                           1.19 to 1.25 ns
hold buffers                              6,692 of 79,174 cells (8.5% by count)
========================================  ============================================

The repair log shows where the setup misses are:

::

    Iter | Removed | Resized | Inserted | Cloned | ... |  WNS   | StTNS | EnTNS | Endpts | St/EnPt
       0*|       0 |       0 |        0 |      0 | ... | -2.239 | -71.3 | -564.2|   1479 | u_interpolator.g_current_slot\[0\].u_slot_gate.u_cell/GATE
    final|       3 |      60 |      153 |     33 | ... | -0.433 | -35.1 | -22.4 |     84 | desc_back_base\[4\]$_DFFE_PP_/SCE

The last misses are scan-enable paths to flop SCE pins, which the flow SDC times at the func period with scan_en free. Sign-off times them in mode shift at 50 ns, and mode func holds scan_en at 0. The port registers of clk are spread over 0.74 ns of latency, against the 0.5 ns (3% of the period with macros) that sign-off's clocks check allows, because the capture and pin registers sit on branches of very different depth. The hold-buffer share by area is not measured yet.

Issue found in shift mode
-------------------------

On this database at ff_n40C_1v95 with the shift constraints and propagated clocks, the first stages of the register port's synchronizers, fed from core flops through the clock mux in the capture cycle (review item SR4), have hold slack from +0.08 to +0.38 ns with placement parasitics.

Global route
------------

The first global route of this placement did not converge: after the first pass it ran more than 19 extra iterations to remove overflow, and it was stopped. Met1 and met2 lose 48% and 39% of their tracks to the cells' pins and the macro obstructions. The floorplan was then reworked for routability. What was not run: detailed routing, fill, GDS and any whole sign-off run.
