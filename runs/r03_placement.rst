R03: placement after the credit fix
===================================

The flow through detailed placement again (make flow-placed-report flow-pictures, build/flow2, commit 4eda046 with the flow of f6f792c), with the window buffer returning credits a cycle after the pop. The outline is unchanged, because the floorplan stage takes the same synthesized area.

=====================================  ===============  ===============
figure (ss_100C_1v60, placement RC)    R02              R03
=====================================  ===============  ===============
func setup WNS                         -0.634 ns        -0.186 ns
func setup TNS                         -28.4 ns         -10.8 ns
func hold WNS                          +0.296 ns        +0.298 ns
shift setup WNS                        +12.5 ns         +12.5 ns
placed cells                           69,700           70,237
utilization (plan's definition)        58.3%            58.6%
=====================================  ===============  ===============

Both modes are within the 0.625 ns (5% of the period) that the placement stage allows before timing repair, with scan flops, clock gates, 5% OCV and 375 ps of setup uncertainty.

The worst path is now the tag compare, as planned: lookup_row[1] fans out through a buffer tree to the 64 comparators (3.65 ns), the compare, hit and victim logic take about 5 ns, and the answer enables the tag registers (u_tile_tags.row[0][39]). It is left to timing repair after the clock tree, which can upsize the weak or4_1 (1.38 ns) on it.

On the placed netlist written from 3_placed.odb, the approved-list proof passed (87,116 instances of 154 cells: 70,237 approved, 16,871 physical, 8 macros). The layout picture and the congestion estimate are runs/r03/layout.png and congestion.png.
The scan shift simulation (scripts/scan_shift.py on the netlist written from 3_placed.odb) traced 8 chains of 1,802 to 1,803 flops with no inversions and shifted 29,111 bits in 5,441 cycles of the 50 ns clock: ``scan_chains 8, longest 1803, shortest 1802, shifted OK``.
