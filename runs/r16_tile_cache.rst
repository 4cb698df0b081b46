R16: beat-wide tile cache, to detailed placement
================================================

The beat-wide tile cache of the reviewed plan (AC1) replaces the 64 whole-tile tags and the fill state with 128 tags of one beat by four lines in two halves, bursts of one to four beats per run of neighbouring tiles that miss a line, and window marks that readers wait for. We took the RTL through synthesis and detailed placement (``FLOW_DIR=build/flow FLOW_THREADS=4 make flow-placed-report``) and compared it with main (commit 035b881) taken through the same stages. No global route was run.

The first version answered each lookup in its compare cycle and formed the window and line addresses with 27-bit adds. Placement estimated its setup at -7.28 ns, on the walk that the answer drove (18.4 ns) and on the line addresses (18.9 ns). We changed the RTL in three steps:

- The tag store queues lookups, registers each compare's hit vector and victim, and applies them in the next cycle. A compare in the half that the applied lookup has just changed, or one that found no victim, is repeated from the queue. The walk only queues lookups, and the answers, registered once more, fill the row queue.
- The window addresses take four radix-4 steps and two 14-bit halves behind the token, and the address unit forms each line's address over four stages, so no add is wider than 14 bits.
- The window cache looks up a request's ready bit a cycle before the accept and copies the tile map into the stream a cycle after it, which took the new ready check off the path from the search's request logic (-3.76 ns).

Each step cost a few cycles of latency per MB and no throughput, except scattered vectors at 135 cycles of latency (124.72, then 125.84 cycles per MB).

Figures
-------

Timing is from detailed placement with placement parasitics, func SDC, ss_100C_1v60, before the flow's timing repair.

================================  ======================  ======================
figure                            main (035b881)          AC1 (branch ac1)
================================  ======================  ======================
cells before flattening           63,673                  73,703
tile_tags                         8,477                   13,682
ref_fetch                         5,474                   10,668
window_cache                      13,952                  13,553
refine_search, interpolator       17,192, 15,917          17,293, 15,846
flat synthesized cells, area      60,011, 570,284 um2     69,950, 701,400 um2
placed utilization                52.37%                  64.13%
setup WNS, TNS                    -2.142 ns, -1,290.9 ns  -1.204 ns, -133.0 ns
worst slack, tile_tags            -2.142 ns               +1.077 ns
worst slack, ref_fetch            -1.215 ns               +1.077 ns
worst slack, window_cache         +0.766 ns               +1.769 ns
worst slack, refine_search        -0.335 ns               -1.204 ns
worst slack, interpolator         -1.498 ns               -1.156 ns
================================  ======================  ======================

The fetch units now meet 12.5 ns with a margin of 1.08 ns. The failing endpoints are in the search and the interpolator, whose RTL did not change, at a utilization about 12 points higher. ref_fetch is about 2,700 cells over the plan's 8,000. Its tracker takes 2,914 cells (48 entries of 29 bits, loaded through a clock gate per entry, against 4,371 with enable muxes) and the address unit 2,211, most of them the slots and addresses carried through its four line stages. The rest is the row queue, the marks and the three window products. The whole design is 1.5% over the plan's 72,600.

================================  ======================  ======================
bench run (cycles per MB)         whole tiles             AC1
================================  ======================  ======================
workload                          121.88                  121.88
latency                           122.38                  122.38
scattered                         230.44                  121.81
scattered at 135 cycles           307.00                  125.84
pages_4096                        122.31                  122.25
bottom_rows                       129.59                  129.85
================================  ======================  ======================

The scattered case fetches 105 beats in 31 bursts per MB (bench memory: 4,200 beats and 1,242 bursts over 40 MBs), against 216 beats with whole tiles. The workload figures are those of whole tiles to the hundredth, so the bench's regression limits stand.

Clamped windows
---------------

bottom_rows stays over 128 because of the window read port, not the fetch. A counter bound into the window cache for this run only (not committed) gave, over the steady-state MBs:

================================  =============  =============  ============
per MB                            bottom top     bottom bottom  workload top
================================  =============  =============  ============
cycles                            130.82         128.85         122.35
read port busy                    124.20         121.11         112.16
of which second passes            13.80          13.78          1.87
idle, a client out of credit      2.76           3.78           6.42
idle, a stream refilling          2.93           2.93           2.93
idle, nothing requested           0.91           1.02           0.82
================================  =============  =============  ============

The fetch count model gives 126 and 123 busy cycles per MB for these two cases (fetch_model.read_cycles), the plan's limits. With the port busy 126 of 128 cycles, the cycles in which a stream refills between requests (2.9 per MB) and the credit waits cannot fit. A rate under 128 on this case needs fewer second passes for clamped beats or streams that overlap their requests.

Not checked
-----------

No global route, clock tree or timing repair was run on this RTL, and gate-level simulation was not run.
