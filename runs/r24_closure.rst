R24: registered enables, the routed layer model, SRAM clock branches and macro-free guides
==========================================================================================

Run R24 is the fourth closure round's full run: ``make signoff`` in a clean clone of main with an empty build folder, eight threads. It has main's RTL with the interpolator's clock-gate enables loaded into registers a cycle ahead (commit 822f955), the layer model fitted to run R23's extraction, the SRAM clock branches and port-register branches of the clock-tree stage, met5 over the macros closed to the global router with the guide count at the route gate, antenna repair on the detailed routes, and the ECO stage's timing repair on extracted parasitics.

The run started at commit 97c7c8b. It was restarted twice from the stage that changed, in the same build folder, so that every stage before it was kept by its inputs' digests: at the clock tree for commit c9bd3f1 (each port-register branch measured and built again), and at global routing for commit 1a15826 (the incremental route started before legalization). Every later stage ran at 1a15826.

Clock tree
----------

The registered enables took the interpolator off the worst paths. Before the clock tree's repair the worst path is a clock-gate enable in the refine search (``u_refine_search.g_window_slot[1].u_slot_gate``, -4.787 ns on the new layer model), which repair brings to -0.126 ns. With the layer model of the routed context the tree's latency estimate is 5.93 ns (run R23, on the old model: 4.20 ns; run R22 routed: 5.72 ns).

::

    cts: 1715 tree nets, 0.400 ns a stage
    cts: 16 SRAM clock branches, 13 built again
    cts: 120 of 284 port registers beyond 0.30 ns of the mean 5.896 ns, 0 of them gated and left, 36 branches, 30 built again
    registers 17891, mean 5.930 ns; port registers 283, 5.654 to 6.243 ns

The first port branches, without the second build, had left the port registers 0.50 ns off the mean (5.470 to 6.229 ns), which the restart at c9bd3f1 took to 0.32 ns.

Global route
------------

The first global route at commit c9bd3f1 ended without overflow, but the route gate refused it: 10 nets had guides over WC3 below met5. Their cells were buffers that repair had placed over the macro and that detailed placement then moved out, and the stage had started its incremental route after legalization, so their guides stayed where repair had put them. The stage now starts the incremental route before detailed placement. The second global route (1a15826):

::

    met1            445770        232757           52.21%             0 /  0 /  0
    met2            530624        261379           49.26%             0 /  0 /  0
    met3            451967        206285           45.64%             0 /  0 /  0
    met4            301763         75003           24.85%             0 /  0 /  0
    met5             53129         16537           31.13%             0 /  0 /  0
    macro_guides: 0 nets with guides that cannot be routed over a macro (903879 guides read, 8 macros)
    route_gate: overflow 0, 0 nets with guides over a macro, congestion warnings 1, setup -0.544 ns (floor -0.625 ns)

Setup on the estimate is -0.544 ns, at the refine search's accumulators. Hold is -1.534 ns, at the inputs of WC0, and the stage took 32 minutes, most of it in hold repair, which inserted 13 buffers for 842 endpoints and stopped (RSZ-0064).

The cause of the hold miss is the SRAM clock branch. WC0's branch runs from a leaf above the macro to its clk0 pin on the east edge, and its second buffer sits just above the macro's top edge, 141 um from the pin buffer beside its east edge. The clock is routed on met3 to met5 and the macro is closed to them, so global routing took that net round the congested corner for 2,746 um, and the two buffers' delays grew from about 0.3 ns each on the placement estimate to 1.27 and 1.00 ns. WC0's clock then arrives at 8.41 ns against 6.01 ns at its address registers. The branch's positions are interpolated on a straight line from the tap to the pin, without regard to the macros.

The incremental route after legalization left 11 gcells over capacity by one track at the north edge (GRT-0115), which the gate reported as a congestion warning and let through, since its overflow figure is the first route's. With that report present the stage skipped antenna repair, as written.

Detailed routing
----------------

The router converged and stopped at zero violations after its 31st pass, in 75.9 minutes on eight threads, with 5.71 m of wire (met1 30%, met2 33%, met3 25%, met4 9%, met5 2%). No guide crossed a macro, and no met5 short was left (R22 stopped at 11 on net620 after 64 passes).

::

    74744 42297 39088 9749 2823 1230 558 382 286 234 143 54 54 10 10 10 5 5 4 4 4 2 2 2 2 2 2 2 2 0

check_antennas then found 1,019 nets (1,388 pins) over the ratio, against 246 in R22, since antenna repair after global routing had been skipped. The first round inserted 2,647 diodes, and the router's run after them routed every net again: 72,454 violations after its first pass, the same as the first route's. When this record was written that run was at its seventh pass with 4,175 violations (72454 30602 26628 13950 8393 5660 4175), converging more slowly than the first route, which had 558 at the same pass. That run, and the ECO stage, the final stage, the views and the sign-off run behind it, could not end within this round's time, so R24 has no routed database and no sign-off result. The route before antenna repair was not written either.

Fixes after R24, not yet run through the flow
---------------------------------------------

- The global-route stage repairs antennas unless the route overflows in more than 50 gcells (commit f9b4da8).
- The detailed-route stage writes its route before the antenna rounds (f9b4da8).
- The clock branches follow an L path clear of the macros (2c0cb9d). On R24's placement, routed globally in a scratch session, WC0's clk0 then arrives at 6.31 ns against 8.41 ns and hold on the estimate is -1.364 ns against -1.534 ns. LS1's clk1 pin faces the core's foot, so its last buffer is legalized 426 um away, and WC3's clk0 still arrives at 7.86 ns. The branches are chosen on the placement estimate, while global routing adds 0.3 to 0.5 ns to every SRAM clock, so the next step is to measure and build the branches again on the global-route estimate.

Before and after
----------------

=====================================  ===========================  ===========================
figure                                 R22                          R24
=====================================  ===========================  ===========================
worst setup before the tree's repair   interpolator lane gates      refine search slot gate
                                       (-2.395 ns at global route)  (-4.787 ns, new layer model)
setup on the global-route estimate     -0.113 ns                    -0.544 ns (new layer model)
hold on the global-route estimate      -0.027 ns                    -1.534 ns (WC0's clock branch)
clock latency estimate at the tree     4.20 ns (old model, R23)     5.93 ns
port registers from the mean, tree     0.22 ns (R23)                0.32 ns
global-route overflow                  0                            0
guides over a macro                    not counted (net620)         0
detailed-route violations at the end   11 after 64 passes           0 after 31 passes
antenna nets after detailed routing    246                          1,019 (repair skipped)
sign-off                               FAIL (R22 report)            not reached
=====================================  ===========================  ===========================

What failed or went unchecked: R24 reached no sign-off, so its routed timing, the correlation on its route and the ECO stage's timing repair are unmeasured. The correlation's "after" table is therefore not recorded. Hold before routing was not met.
