Runs R43 to R47: the current RTL's global route without overflow
==================================================================

The runs lay out the RTL of commit 62a3c44 (the mends of R40 and R41) on twelve flow threads. Synthesis,
scan replacement and the libraries are kept by their digests from R41's build (the same RTL and scripts:
72,004 cells).

R43: commit 0c33de6, AXI pins spread and the east lower bay's mouth kept for wires
-----------------------------------------------------------------------------------

R41's first global route overflowed in 47 gcells, and a quick global route of R41's placement after repair
(before the clock tree, four threads, flow/route_setup.tcl) had none: the overflow came with the clock-tree
stage. 23 of the 47 lay under the AXI pins. place_pins counts unplaced cells at the die's centre and had packed
the AXI pins at two tracks' pitch round the die's centre line (m_axi_rdata in 120 um, x 1,348 to 1,468 um); each
read-data bit gets an input buffer and hold buffers there, and after R41's clock tree the strip under those pins
(x 1,300 to 1,550 um, y 1,820 um to the core's top) held 84% cell area (483 hold buffers, the tile tags and the
fetch's read-data registers). The other 24 lay at the mouth of the east lower bay, between the west corners of
LS1 and WC3 (x 1,656 to 1,690 um), and further into the bay. Commit 0c33de6 places the AXI pins again in bus order
at 5.04 um over their planned span less 20 um at each end, and keeps the bay's first 40 um (BAY_MOUTH) for wires
with a soft blockage.

``make signoff`` from 18:28 UTC (pins stage on). Placement 0.9 minutes, resize 17.0, clock tree 13.9 (setup
-0.125 ns, hold +0.050 ns on the placement estimate after its repair).

The first global route had no overflow on any layer (46.43% of the resources used; met3 47.90%). Setup repair on
it went from -2.811 ns (566 endpoints) to +0.044 ns. Hold repair on the global-routing estimate then started at
-0.771 ns on 1,531 endpoints and took about 78 minutes: 2,835 hold buffers in its first round (to -0.374 ns) and 36
in the second (to +0.031 ns). Legalization moved one cell 499 um, and the incremental route after it reported
congestion (GRT-0115): 32 gcells over by one track (runs/r43/congestion_after_hold.txt), beside the side pins at the
top of the west lower bay (x 0 to 69 um, y 538 to 649 um), in the east lower bay (x 1,704 to 1,739 um and 1,925 um)
and at the spine head's east end beside WC1 (x 1,649 to 1,663 um). Antenna repair ran, since the stage repaired
antennas on up to 50 congested gcells: 1,766 nets over the ratio at its start, 1,366 jumpers, 2,217 diodes in the
first round, 5 nets left. The stage then stopped at its last estimate with EST-0005 (no global route) after 105.5
minutes, as run R35's trial had on a congested incremental route (runs/r33_r34.rst), and wrote no database.

Where the hold misses came from, measured on R43's clock-tree database in query sessions of four threads (route as
the stage's first):

- The global-routing estimate puts the clock later than the placement estimate at every register, by 0.461 ns on
  average at the slow corner, but not evenly: the 7,800 registers on the ungated register tree (clk_regs) by
  0.649 ns (0.520 to 1.423), those behind clock gates by 0.22 to 0.33 ns (the tile tags' entries 0.281, the
  interpolator's lanes 0.301), the tracker's entries by 0.50 to 0.55 ns. The register latency spread at the slow
  corner grows from 4.964 to 6.631 ns to 5.298 to 7.695 ns.
- On a sample of one clock net in eight, the route's estimate gives 1.21 times the placement estimate's wire
  capacitance (1.39 on the ungated tree's leaf nets, 1.18 on the gated trees' leaves) and 1.64 times the leaf
  nets' wire delay.
- Of the 896 endpoints that miss hold at the slow corner on that route, 519 are scan inputs (SCD) and 359 data
  pins, most of them port registers. The scan chains, stitched by location, crossed between clock domains at
  7,729 of their 18,652 links. The port budgets count from a reference register that at_mean_arrival chose on the
  placement estimate, a register on a gated tree, so the ungated port registers' inputs were short of hold by the
  difference; with the SDC read again on the route's estimate, 243 data pins miss hold instead of 359.
- Every hold buffer reroutes its nets at once on the global-routing estimate, and each such reroute scans the
  whole routing grid (a stack of the running session: RepairHold::makeHoldDelay, EstimateParasitics::updateParasitics,
  GlobalRouter::updateDirtyRoutes, FastRouteCore::getOverflow2Dmaze, check2DEdgesUsage), about 1.6 seconds a
  buffer, with or without overflow.

A trial from R43's placement with the clock wire capacitance of the clock-tree stage's estimate scaled by 1.3
(branch trial-clock-rc, not on main) cut the hold misses on the route to 964 endpoints (-0.840 ns) but left setup
at -0.335 ns after repair (the tracker's clock-gate enables), and was stopped at the start of its hold repair.

R44: commits 09d2863, 3d230d2 and ca41591
-----------------------------------------

Four changes, each from R43's figures:

- Scan stitching keeps each chain within a clock domain (09d2863): within each half strip the flops are grouped
  by the net at their clock pin and by 200 um band, and the groups follow in serpentine order. On R43's placement
  the chains cross between domains at 1,160 links instead of 7,729, for 470.8 mm of chain wire against 237.1 mm.
- The side and stream pins are spread over their spans as the AXI pins are (3d230d2; PIN_INSET 20 um): the side
  pins at 2.03 um over 131.9 um, where place_pins had packed them into 89 um at the top of the west lower bay.
- Antenna repair in the global-route stage only on an uncongested route (3d230d2). The stage's incremental routes
  write their congestion into the report that its first route named, which the stage counts.
- The SDC is read again on the first route's estimate (ca41591), so that the port budgets count from the register
  nearest the mean arrival on that route, as sign-off counts them on its extraction.

``make flow-route`` from 21:08 UTC in a copy of R43's build: pins 0.0, placement 1.1, resize 14.2 and clock tree
5.1 minutes (setup -0.065 ns, hold +0.050 ns on the placement estimate after its repair).

The first global route overflowed: 232 in 163 gcells (met3 92, met1 51; runs/r44/congestion_first_route.txt,
runs/r44/global_route_excerpt.txt), 121 of them over the tracker at the spine head's west end and along the north
channel (x 300 to 800 um, y 1,600 to 1,900 um), 35 in the east lower bay (x 1,650 to 2,000 um) and 7 elsewhere. Demand rose from
827,091 to 889,444 gcell tracks and the routed wire from 7,754 to 8,320 mm: the chains now visit the gated domains
of the tracker's 72 entries one by one in the one region where they lie side by side. The run was stopped there
(15.1 minutes into the stage), and commit 697a51c takes the stitching by location back.

R45: commit 81d682b
-------------------

R44's changes without the scan stitching (commit 697a51c), and hold repaired in the global-route stage on the
route's parasitics read back (commit 81d682b): the stage writes the route's estimate at both corners after setup
repair, takes the placement estimate as the source for the nets that repair changes, and reads the route's
parasitics back over it. In a query session on R43's clock-tree database (four threads, the route as the stage's
first, no setup repair) hold read -0.771 ns on the route's estimate, -0.061 ns on the placement estimate and
-0.789 ns with the route's parasitics read back over the placement estimate, and repair_timing -hold took 26
seconds there for 3,826 buffers (1,735 endpoints, to +0.050 ns), against about 78 minutes for 2,871 in R43's stage.

``make flow-route`` from 21:46 UTC in R44's build folder (the pins, placement and every later stage made again).
Placement 0.8, resize 14.2 and clock tree 5.1 minutes (setup -0.059 ns, hold +0.050 ns on the placement estimate
after its repair). The global-route stage took 18.6 minutes (runs/r45/global_route_excerpt.txt):

- The first route had no overflow (46.01% of the resources used). One SRAM clock branch was left off its target.
- Setup repair went from -1.669 ns (1,544 endpoints) to -0.356 ns, four endpoints left (u_refine_search's
  accumulators).
- Hold repair on the route's parasitics read back started at -0.894 ns on 1,367 endpoints and ended at +0.050 ns
  with 2,218 buffers in one round. Legalization moved one new cell 457.8 um; of the cells that were there before
  the stage, none moved more than 57 um (the line store's tie cells and hold buffers beside the AXI pins).
- The incremental route after legalization wrote no congestion report, so antenna repair ran: 1,692 nets over
  the ratio at its start, 1,526 jumpers and 2,474 diodes in five rounds, one net left.
- On the stage's last estimate (reports/grt_timing.txt) setup was -1.808 ns (TNS -4.274 ns) and hold -1.134 ns,
  and the route gate refused the route: setup below the floor of -1.000 ns and hold below -0.200 ns.

Those figures are far from the ones that repair ended at, on the same route. A query session on the stage's
database with a fresh global route of the whole design (runs/r45/fresh_route_query.txt) gives setup -0.524 ns and
hold -0.897 ns at the slow corner, with 71 endpoints under zero (43 data pins, 28 scan inputs), the worst of them
the fetch's bank write registers (u_ref_fetch.bank_write_data) fed from the read-data registers at the AXI pins:
the launch register hangs on a port-register branch (clock_branch_53, 5.956 ns) and the capture register on the
ungated tree (8.467 ns; clkbuf_7_58_0_clk_regs and clkbuf_leaf_425_clk_regs take 1.550 and 1.107 ns). The
placement estimate of the same database gives setup +0.186 ns and hold +0.017 ns. Why the stage's own last
estimate, on its incremental routes after antenna repair, reads about 1.3 ns of setup and 0.24 ns of hold worse
than a fresh route was not traced.

R46: where R45's last estimate is lost (trial)
----------------------------------------------

R45's global-route stage again on R45's clock tree (branch trial-estimate, not on main; stages before it kept by
their digests, 20.1 minutes), with timing printed after hold repair and after the incremental route that follows
it (runs/r46/timing_after_incremental_route.txt). The stage repeats R45's figures to the digit.

::

    trial: after hold repair, on its parasitics: setup -0.150 hold 0.050
    trial: after the incremental route, its estimate: setup -1.809 hold -1.172
    reports/grt_timing.txt after antenna repair: setup -1.808, hold -1.134

So the incremental route after hold repair and legalization loses the timing, and antenna repair does not. Its
worst setup path runs from the tracker's read_pointer[1] to head[8], through a chain of long-wire buffers of
which two (wire960 and wire959) take 1.29 and 1.33 ns each on the incremental route's estimate; a fresh route of
R45's database gives -0.524 ns. Why the incremental route routes those nets so much longer was not traced.

R47: the design routed afresh after hold repair (trial)
-------------------------------------------------------

R46's stage with, after the incremental route that follows hold repair, the whole design routed afresh in the same
session, setup repair, a second hold repair on that route's parasitics read back and a second incremental route
(branch trial-fresh-route, not on main; 29.3 minutes; runs/r47/global_route_excerpt.txt):

::

    trial: after hold repair, on its parasitics: setup -0.150 hold 0.050
    trial: after the incremental route, its estimate: setup -1.809 hold -1.172
    trial: fresh route after hold repair: setup -0.585 hold -1.412
    trial: second repair and its incremental route: setup -1.278 hold 0.049
    reports/grt_timing.txt: setup -1.290 (TNS -9.596), hold +0.001
    route_gate: detailed routing not started: setup -1.290 ns is below -1.000 ns

The fresh route had no overflow. The second hold repair added 923 buffers for 520 endpoints, and the incremental
route after it lost setup again (-1.278 ns). Hold now passes the gate, setup does not; the worst setup path is
again the tracker's read_pointer[1] to its head register. Hold on the two full routes of the same database
differs by half a nanosecond (-0.897 ns in the query on R45's database, -1.412 ns here), so the global route's
clock nets, and the hold that they set, move from one route to the next.

What the runs show
------------------

- Spreading the AXI pins and keeping the east lower bay's mouth for wires removed the first route's overflow
  (R41: 169; R43: 0; R45: 0).
- The global-routing estimate clocks the ungated register tree 0.65 ns later than the placement estimate that
  the tree was built on, the gated trees 0.27 to 0.33 ns later, at the slow corner; the port-register branches lie
  between. Hold repair on the route therefore adds 2,200 to 2,900 buffers, and setup on the route is lost at
  paths between the trees. The block plan (Clock tree) names balancing the gated branches against the ungated tree
  as the tree's next change; these runs measure the size of the gap on the current RTL.
- Repairing hold on the route's parasitics read back takes seconds instead of 78 minutes, and the global-route
  stage took 18.6 minutes, so the stage no longer keeps an empty build out of the five hours that the closure plan
  allows. The route gate refused R45's route, so no run of the current RTL has yet reached detailed routing.
- Chains kept within clock domains cost more routing over the tracker than the north channel has (R44).

- The incremental route after hold repair and legalization costs 1.66 ns of setup and 1.2 ns of hold on the
  stage's own estimate (R46), where a fresh route of the same database costs far less; that route, not the hold
  repair, is what the route gate refused in R45.
- Routing afresh and repairing again (R47) brings hold within the gate (+0.001 ns) but leaves setup at -1.290 ns
  after the second incremental route, worst at the tracker's read_pointer to head path.

Not done: why the incremental route lengthens those nets (which nets it reroutes, and on which layers), and the
tree balanced on the routed clock's parasitics.

Stage times
-----------

========================  ==================  ==================  ====================
stage                     R43 (min)           R44 (min)           R45 (min)
========================  ==================  ==================  ====================
pins, power               0.1                 0.1                 kept
place                     0.9                 1.1                 0.8
resize                    17.0                14.2                14.2
detail, clock gates       0.3                 0.4                 0.2
clock tree, its report    13.9, 0.7           5.1, 0.5            5.1, 0.6
global route              105.5, EST-0005     15.1, stopped       18.6, gate refused
========================  ==================  ==================  ====================

runs/r43, runs/r44 and runs/r45 hold each run's stage times and an excerpt of its global-route log;
runs/r43/congestion_after_hold.txt and runs/r44/congestion_first_route.txt the congested gcells named above, and
runs/r45/fresh_route_query.txt the query on R45's route, runs/r46 the trial's stage times and printed timing, and runs/r47 the second trial's. The builds are R43's and R44's folders on this machine
(R45 ran in R44's).
