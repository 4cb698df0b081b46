R17: the tile cache in the outline step, to global route
========================================================

The netlist with the beat-wide tile cache (AC1, run R16) on the third floorplan in the outline of one step, with both ways beside the vector cache kept for wires by soft blockages (commit 737ebbc), through ``make flow-final`` on ten threads. An earlier start on commit f2996f8, without the soft blockages, was stopped in global routing when run R15b showed where its overflow lay. The route gate stopped this run:

::

    route_gate: detailed routing not started: global routing overflows (6438, 2 GRT-0115 warnings)

=======================================  ====================  ====================
figure                                   R15b (no tile cache)  R17 (tile cache)
=======================================  ====================  ====================
cell area at global placement            680,888 um2           844,560 um2
free area at global placement            2,038,040 um2         1,628,712 um2
global-route demand                      590,037               844,416
overflow met1, met2, met3                29, 162, 79           1,291, 1,166, 1,661
overflow met4, met5                      410, 19               1,885, 435
total overflow                           699                   6,438
wire                                     5.60 m                7.89 m
clk port registers from the mean         0.379 ns              0.249 ns
setup, hold after repair                 +0.051, +0.050 ns     -0.182, -0.423 ns
=======================================  ====================  ====================

The tile cache adds 24% of placed cell area, not the 10% of cells that the plan's unit sizes suggest (scan flops and the tracker's and tags' registers are large), and 43% of global-route demand, and the soft blockages take 409,000 um2 of placement area. The overflow now lies in the lower third of the core, over the vector band, the foot of the spine and the lower bays (up to 253 in a 100 um bin), and the nets most often there are the interpolator's current-row slots and words, the vector cache's read data and the line store's write pairs. The outline step was computed from run R14's netlist without the tile cache. Recomputed from this run's own crossings (runs/r17/cut_demand_placed.txt), every cut line stays within 70% of its kept tracks (the ways beside VC1 at 50%, the lines between the columns and the spine at 64%, with 511 to 519 repair nets each), so scripts/outline_step.py asks for no growth. The overflow is therefore local to the lower regions, where the line store, the sequencer and the repair buffers on nets to the lower bays meet, and not at a line that the budget counts. The cut-line budget does not explain this run, and the next step is to read the congestion of those regions on this run's database and to take the soft blockages out again or narrow them.

What failed or went unchecked: detailed routing did not start. Sign-off was not run on this netlist.
