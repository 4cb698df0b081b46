Runs R40 and R41: the RTL mends laid out from an empty build
=============================================================

Three faults of the RTL were mended after R39 (commit 31bd3e5): the burst tracker grew from 48 to 72 entries,
so that a field whose every window row is cut at a page start (a stride that is a multiple of 4 KB) keeps its
rate at 135 cycles of read latency; a beat taken at the edge of an AR handshake is no longer counted against
that burst; and the descriptor registers load from select flops decided a cycle ahead, so that reg_rst_n can
neither load an ignored write nor split a register. Every stage from synthesis on changes with the RTL, so both
runs start from an empty build on twelve flow threads. This machine had no build folder of an earlier run.

R40: commit 31bd3e5
-------------------

``make signoff`` from 12:27 UTC. Synthesis gave 71,994 cells (sign-off's count, against R39's 70,990). The
stages up to the clock tree took 24 minutes (resize 15.5, clock tree 5.8). After the tree the placement estimate
gave -0.536 ns of setup (flow/clock_report.tcl), and u_ref_fetch.u_tracker.count[7] was at -0.01 ns.

The global route's first pass left 103 overflow (26 gcells, most at the north edge beside the AXI pins, x 1,300
to 1,500 um). On that route repair_design and setup repair ended at -1.817 ns, still at count[7], with 29
endpoints failing:

::

    0*   |  0 |   0 |   0 | 0 |  0 | +0.0% | -2.681 | -84.8 | -189.5 | 344 | u_ref_fetch.lookup_col[0]/D
    final| 34 | 327 | 146 | 3 | 79 | +0.1% | -1.817 |  -9.9 |  -18.8 |  29 | u_ref_fetch.u_tracker.count[7]/D

The pop that decrements the count is decoded from the tracker's head, which came through the 72-way read mux
from read_pointer, and the tracker's entries lie along the north channel over some 800 um (x 236 to 1,031 um on
the clock tree's placement). A route gate at -1.0 ns would have refused the route, so R40 was stopped at 14:05
during the stage's hold repair (-0.647 ns, 1,082 endpoints at its start), and R41 was started on the mended RTL.

R41: commit 62a3c44, the tracker's head a register
--------------------------------------------------

Commit 62a3c44 makes the head a register that takes the entry after it on each pop, bypassed by a push into
that slot; the wide mux then has a full cycle from read_pointer to the head register. The bench's 26 runs give
the same figures. Synthesis gave 72,004 cells (sign-off's size check passes: 71,905 cells without buffers and
ties, at most 108,000).

``make signoff`` from 13:49 UTC, beside R40's hold repair until 14:05 and beside a CI run until 14:16. The
stages up to the clock tree took 24 minutes (resize 12.1, clock tree 8.7). On the placement estimate after the
tree the tracker's paths met; the worst endpoints were clock-gate test enables in the interpolator
(-1.25 ns, scan_en and test_mode, which flow.sdc leaves free).

The global route's first pass left 169 overflow (47 gcells: 23 at the north edge beside the AXI pins, x 1,300
to 1,500 um, and 24 at the south-east, x 1,600 to 1,900 um, y 400 to 600 um). Setup repair on that route went
from -3.438 ns (1,425 endpoints, worst at the clock-gate enable of tracker entry 31) to +0.002 ns:

::

    0*    |  0 |   0 |   0 | 0 |  0 | +0.0% | -3.438 | -107.0 | -408.5 | 1425 | u_ref_fetch.u_tracker.g_entry[31].u_gate.u_cell_1/GATE
    final | 38 | 305 | 175 | 7 | 69 | +0.1% |  0.002 |    0.0 |    0.0 |    2 | u_interpolator.u_blend.motion_b[31]/D

Hold repair then started at -1.218 ns on 1,750 endpoints (the worst are scan inputs of the window cache's write
registers).

That hold repair placed no progress line for over 100 minutes. It ended at about 16:45 UTC: 3,730 hold buffers
in its first round, 83 in the second and none in the third, at -0.364 ns on two endpoints (scan inputs of tracker
entries), which is below the route gate's hold floor of -0.2 ns. A stack taken from the running session while
it ran shows why it took so long: each hold buffer updates the parasitics of its nets, which on the global-routing estimate
reroutes them at once (RepairHold::makeHoldDelay, EstimateParasitics::updateParasitics,
GlobalRouter::updateDirtyRoutes, FastRouteCore::run), and on a first route with overflow each such reroute
searches the overflow again (FastRouteCore::getOverflow2Dmaze). R40's hold repair had stalled the same way.

The incremental route after legalization then rerouted the nets of those 3,813 buffers on the congested route.
The stage ended at 16:48 UTC after 154.5 minutes, with 207 congested gcells (so antenna repair was left to the
detailed routes) and the route gate refused it:

::

    worst slack max -2.796
    worst slack min -0.364
    tns max -1316.891
    route_gate: overflow 242, 0 nets with guides over a macro, congestion warnings 3, setup -2.796 ns
      (floor -1.000 ns), hold -0.364 ns (floor -0.200 ns)

R42: R41's clock tree, hold repaired on the placement estimate (trial)
----------------------------------------------------------------------

A trial of the global-route stage alone, in a copy of R41's build (every stage up to the clock tree kept by its
digest), from 15:26 UTC beside R41. Its flow/global_route.tcl repairs hold on the placement estimate, inside the
incremental route, so that the hold buffers' nets are routed once at its end:

::

    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    estimate_parasitics -placement
    global_route_over_macros -start_incremental
    source flow/hold_repair.tcl
    repair_hold_rounds $::env(HOLD_MARGIN) 20
    detailed_placement

The first route and the setup repair repeat R41's to the digit (169 overflow, -3.438 to +0.002 ns). On the
placement estimate 74 endpoints missed hold, the worst by 0.015 ns, and one round of 64 hold buffers brought it to
+0.050 ns in seconds, against 1,750 endpoints at -1.218 ns on the global-routing estimate. The incremental route after
legalization wrote no congestion report. Antenna repair then inserted 1,364 jumpers on 1,086 nets and 2,437 diodes,
and the reroute that follows (GlobalRouter::repairAntennas, updateDirtyRoutes, FastRouteCore::mazeRouteMSMD)
stopped the stage after 86.4 minutes with GRT-0232 (routing congestion too high).

The change stays off main: the stage did not reach the route gate, and the two estimates differ by more than a
nanosecond at the scan inputs of the window cache's write registers.

What the three runs show
------------------------

- The tracker of 72 entries with its registered head meets setup at the global route once repaired (R41, R42).
  The size check passes (72,004 cells).
- The first global route of the mended RTL overflows (103 in R40, 169 in R41), where R39's lineage reached the
  route gate without overflow and its global-route stage took 36.6 minutes (R34) with hold and antenna repair.
  The overflow lies at the north edge beside the AXI pins (x 1,300 to 1,500 um), where the tile tags and the
  read-data buses meet, and between LS1 and WC3 (x 1,600 to 1,900 um, y 400 to 600 um). The tracker's 2,312
  cells lie along the north channel from x 236 to 1,031 um.
- Every repair inside the global-route session reroutes on that route. Hold repair took about 110 minutes in
  R41 and left the route worse (242 overflow, setup -2.796 ns), and in R42 the antenna reroute ended in
  GRT-0232. The global-route stage took 154.5 minutes in R41, so an empty build of the current RTL neither fits
  in the five hours that the closure plan allows nor passes the route gate until the first route is clean again.

Stage times
-----------

=================================  =============  =============
stage                              R40 (min)      R41 (min)
=================================  =============  =============
libs to placement                  3.0            2.8
resize                             15.5           12.1
detail, clock gates                0.2            0.2
clock tree, its report             5.8, 0.7       8.7, 0.7
global route                       73, stopped    154.5, refused
=================================  =============  =============

runs/r40, runs/r41 and runs/r42 hold each run's stage times and an excerpt of its global-route log, and
runs/r41/congestion_first_route.txt the congested gcells of R41's first route. runs/r41/placement_congestion.png and
runs/r41/density_by_region.txt are R41's placement seen by flow/pictures.py (RUDY and cell density by region, made
after the run from its kept placement): the spine head, where the tile tags sit below the AXI pins, holds the most
cell area (165,959 um2 at 47.9%) and the highest RUDY peak (0.62), with the east strip next (0.60). No stage after the global route
ran, so no run of the current RTL has a detailed route, an extraction, a sign-off run or own checks.
