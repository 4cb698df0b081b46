R23: the global-route estimate against extraction
=================================================

Run R23 rebuilt run R22's flow on an empty build folder (main's RTL before the registered interpolator enables, eight threads) with two changes in the clock-tree stage: the SRAM clock branches and the port-register branches of flow/cts.tcl, in their first form, without the second build of a branch that lands off its target. It ran to global routing, and then two passes of detailed routing (pass 0 and pass 1, 42,237 violations left) in a scratch session, which give every net a routed wire for extraction. It was run to measure the flow's timing estimate, since R22's sign-off found setup at -3.119 ns where global routing had estimated -0.113 ns, and 10,552 pins over the slew limit after a repair that had held them to it.

Global route
------------

Global routing ended without overflow, with setup at -0.120 ns and hold at -0.033 ns on the estimate, and antenna repair left 5 nets. The new count of guides that the detailed router cannot follow over a macro (scripts/macro_guides.py, runs/r23/macro_guides.txt) found two nets:

::

    net2653: met5 jog over u_vector_cache.u_vc1.u_macro
    net76: met5 jog over u_window_cache.u_wc0.u_macro
    macro_guides: 2 nets with guides that cannot be routed over a macro (845169 guides read, 8 macros)

net76 runs along WC0's top edge, with a met5 guide in the row over the macro and its turn down to met4 at the macro's corner, which is R22's net620 class. The global-route stage now gives met5 over every macro no capacity, and scripts/route_gate.py refuses detailed routing while the count is above zero. The gate was run once on this route and refused it (``route_gate: detailed routing not started: 2 nets have guides over a macro that cannot be routed``). Only these two nets used met5 over a macro, so closing it costs nothing.

Correlation
-----------

make flow-correlation compares, on the nets of the worst 200 setup paths on the extraction, the 500 longest routed nets and every clock net, the guides with the routed wires and the estimate of ``estimate_parasitics -global_routing`` with OpenRCX extraction at the sign-off rules (flow/route_correlation.tcl, scripts/route_lengths.py, scripts/route_correlation.py). The table (runs/r23/correlation_table.txt, R23's two-pass route):

=======  =====  ============  ===========  ===========  ===============================  ===============================
class    nets   routed/guide  C ext/est    R ext/est    guide layers met1 to met5 (%)    routed layers met1 to met5 (%)
=======  =====  ============  ===========  ===========  ===============================  ===============================
path     1,838  1.02          1.50         1.10         23 26 33 16 2                    23 27 33 15 2
long     466    1.02          1.76         1.65         18 28 38 12 3                    19 28 37 12 3
clock    4,439  1.03          1.42         1.01         29 29 25 17 1                    32 32 22 13 0
=======  =====  ============  ===========  ===========  ===============================  ===============================

Length and layer assignment are not the cause: the routed wire matches the guides within 3% in every class, on the same layers. Capacitance is. A least-squares fit of each layer's capacitance per um over the 6,743 nets gives, in fF/um on met1 to met5:

=============================================  =====  =====  =====  =====  =====
model                                          met1   met2   met3   met4   met5
=============================================  =====  =====  =====  =====  =====
extraction, fitted                             0.192  0.172  0.231  0.206  0.248
estimate, fitted (over substrate, 2 pitches)   0.125  0.110  0.128  0.117  0.063
new layer model (over, under, 1 pitch)         0.219  0.187  0.239  0.191  0.231
=============================================  =====  =====  =====  =====  =====

flow/layer_rc.py took each wire over substrate with a neighbour on each side at two pitches, the context of a sparse route. A routed spine has wires on the layers above and below and neighbours at the minimum pitch, so extraction sees 1.5 to 1.8 times the capacitance. The layer model now uses the OpenRCX table of a wire over the layer below and under the layer above with neighbours at one pitch (met5 over met4), which lies within 14% of the fit and above it on met1 to met3, where most of the wire is. Repair before routing then sees the loads that sign-off sees. The long nets also carry 1.65 times the estimated resistance at the same total length. The table does not separate vias from wire, nor the few nets that the two passes detoured (up to 3.3 times their guide, listed in the table), so this was left to be measured again on run R24's full route.

Clock branches
--------------

In its first form the SRAM branch chose its tap by the tree's mean stage delay (0.336 ns), and the chain's buffers turned out faster, so 12 of 16 branches landed 0.1 to 0.4 ns early. Each branch is now measured once built and built again for its error (runs/r23/cts_branches.txt, the clock-tree stage run again on R23's placement). The port registers of clk then lay within 0.22 ns of the mean (3.988 to 4.372 ns, mean 4.211 ns) on the placement estimate, so none needed a branch.

What failed or went unchecked: the two-pass route is not a finished route, so its lengths on congested nets are longer than a converged route's. The correlation was not repeated on R23 with the new layer model, since that needs the flow from repair on, which run R24 does.
