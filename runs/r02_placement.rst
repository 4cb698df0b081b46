R02: first placement of the full design
=======================================

The first run of the flow through detailed placement on the integrated RTL at 24 lanes (make flow-placed-report, build/flow, commit f6f792c). It set the outline, judged the floorplan of the plan's review item DR8 and gave the first placed timing.

Figures
-------

==================================  =====================================
item                                figure
==================================  =====================================
cells at the floorplan              675,627 um2 (synthesis and scan flops)
outline                             core 2,090.7 x 1,672.8 um, die 2,130.9 x 1,725.4 um
placed cells                        69,700 (46,118 logic, 14,417 scan flops, 9,165 buffers), 16,871 taps
utilization                         58.3% placed (47.96% at the floorplan)
scan                                8 chains of 1,802 to 1,803 flops
func, ss_100C_1v60, placement RC    WNS -0.634 ns, TNS -28.4 ns, hold +0.296 ns
shift, ss_100C_1v60                 WNS +12.5 ns, hold +0.296 ns
congestion (RUDY after global)      peak 0.88 of the routing supply, no bin over it
==================================  =====================================

Density by region after global placement (runs/r02/density_by_region.txt):

::

    region              cells_um2 density_pct peak_density_pct mean_congestion peak_congestion
    band B                  88027        48.0             92.6            0.31            0.63
    band A                  74096        53.6             92.6            0.25            0.46
    band top               120461        51.3             94.2            0.26            0.51
    east strip             266198        56.4            107.6            0.22            0.64
    vector cache gap        32649        52.0             87.9            0.24            0.47

The layout picture, cell density and congestion estimate are runs/r02/layout.png, density.png and congestion.png. The bands and the east strip carry the logic, and the channels between macro columns stay clear. The hottest area is the east end of the top band under the AXI pins, at 0.64 of the supply.

Worst path and fix
------------------

The worst func path ran from the interpolator's ready logic (u_interpolator.orig_index) through the window buffer's credit, the read-port grant and a stream's stall enable to u_window_cache.g_stream[2].u_stream.beats_left, 12.28 ns of data against 11.65 ns required. The buffer now returns a credit one cycle after the pop (commit 4eda046), so the client's ready no longer reaches the grant. The workload bench run went from 118.56 to 122.83 cycles per MB. The next paths are the tag compare into u_tile_tags.row (about -0.35 ns), which timing repair after the tree is expected to close.

Not yet run at this point: timing repair before the tree, and placement with the credit change.
