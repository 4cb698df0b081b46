R14: the third floorplan at the frozen outline, to global route
================================================================

The third floorplan (doc/plan.rst, section Floorplan) stands the six 512x32 macros in two columns of three against the west and east core edges and leaves a spine of 682 um between them open from the AXI pins down to the vector cache, which stands at the spine's foot with VC0 and VC1 stacked around the sequencer's band. Each unit is seeded in one region beside the macros that it uses, halos are 6 um instead of 10, the edge channels 15 um, and the supply straps stand at twice the kit flow's pitch. The plan was read by a fresh reviewer while the first trial ran (findings TF1 to TF12 in doc/design_review.rst). This run is the floorplan with those findings applied (bays re-shared, the interpolator above VC1), on the netlist of run R13 (commit 035b881's RTL, without AC1), through ``make flow-route`` on eight threads, 26 minutes from the floorplan to the end of global routing.

======================================  ====================  ====================
figure                                  R13 (second floorplan)  R14 (third floorplan)
======================================  ====================  ====================
free area at global placement           1,252,000 um2         1,224,890 um2
cells after the clock tree              not recorded          71,778
clk port registers from the mean        0.210 ns              0.549 ns
overflow met1, met2, met3               1,776, 4,161, 2,234   3,066, 7,072, 4,508
overflow met4, met5                     10,553, 972           14,514, 2,666
total overflow                          19,696                31,826
wire                                    6.12 m                6.36 m
setup WNS after repair (ss)             -0.047 ns             +0.040 ns
hold WNS after repair (ff)              -0.044 ns             -0.188 ns
======================================  ====================  ====================

The overflow is worse. Its map (100 um bins, north up, from reports/congestion.rpt) puts most of it in the vector band between VC0 and VC1 (up to 1,136 in one bin) and along the line through VC1, WC2 and WC3, where vertical wires pass only in the two 95 um ways beside VC1 and the edge channels. The nets that cross each cut line at their placed pins (scripts/cut_demand.py --placed on this run's clock-tree database) show where the tracks run out:

::

    line                         signal  repair  fanout tree  hold  scan  clock  total  kept  use_pct
    spine head to the search        243     233          330     2   150     43   1007  1700     59.2
    spine middle to VC1             118     371          168    19    95     44    840  1700     49.4
    ways beside VC1                  83     405          130     5    98     42    782   573    136.5
    east column to the spine        190     377          338    24   209    113   1348  1632     82.6
    across the vector cache          41     180          156    13    76     15    525   578     90.8

Half of the nets through the ways beside VC1 are repair buffers' nets. The spine itself is not short of tracks: the lines across it above the vector cache stand at 49% to 59%. Stacking the vector cache in the spine closes 480 of its 682 um over 930 um of height, which is the passage of the three tiers again. The area, too, is short: with 56% of the free area in cells before repair, every region reads 36% to 60% density after global placement, and no unit can have a region that is both compact and sized to it.

This is the third well-founded floorplan that does not route at the frozen outline (runs R07, R10 to R13, R14), with the items of the second closure round applied: halos by edge, a grid sized from the IR budget, and a cut-line budget that counts repair, fanout-tree, scan, clock-gate and clock nets. The die area target stays in signoff/pending with the frozen outline's figure, and the outline grows by one step computed from this run's crossings (scripts/outline_step.py): every line at most 70% of its kept tracks needs the spine 231.8 um wider, the bays 99.9 um taller and the vector band 58.5 um taller, which at 1.25:1 gives a core of 2,325.76 x 1,860.48 um (run R15).

What failed or went unchecked: global routing overflows, so nothing was routed in detail. The first trial of this floorplan, before the review's findings, stopped in detailed placement on taps in the edge channels' bay ends (DPL-0004), which the blockages beside each macro fixed. Sign-off was not run.
