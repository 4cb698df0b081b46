R07: first full pass to GDS and a whole sign-off run
=====================================================

The frozen RTL, rebuilt in an empty build folder (flow settings as committed: fanout trees at 24
loads without gain buffering, ten congestion iterations) under build/flow with eight threads, through every stage
to GDS and views, then judged by ``signoff run signoff/deint.toml`` in both modes.

Stage times
-----------

============================================  ===========
stage                                         minutes
============================================  ===========
libs, synthesis, scan, floorplan, pins, grid  1.3
global placement and scan stitching           0.6
fanout trees and repair                       9.2
clock tree and repair                         4
global routing and repair                     33.8
detailed routing (four passes)                93.1
fill, extraction at three corners, GDS        4
views (one corner a session)                  1.6
sign-off run (whole, -j 10)                   over 40
own checks                                    13.8
============================================  ===========

Two stages were started again after faults of the flow itself, each from the stage that failed: antenna repair
stalled the first global route (see below), and detailed routing first stopped at once on a deprecated option
(DRT-0509). Eight router passes were first set; the first pass was stopped at 60% and the stage restarted
with three (DRT_END_ITER, which gives passes 0 to 3).

Clock tree and repair
---------------------

The tree (clk and reg_clk through the 56 clock gates and the register port's clock mux, the SRAM clock pins as
sinks) and repair at both corners took four minutes. From ``reports/cts_clock.txt`` and ``cts_timing.txt``, with
placement parasitics:

::

    clk      registers  14417 latency min 3.727 mean 4.457 max 5.396 ns
    clk      port registers   55 latency min 4.021 max 4.868, farthest 0.436 ns from the mean
    reg_clk  registers    196 latency min 1.246 mean 1.264 max 1.299 ns
    reg_clk  port registers   44 latency min 1.246 max 1.299, farthest 0.034 ns from the mean
    hold buffers 5422 of 74946 cells (7.2%)
    worst slack max 0.035    worst slack min 0.050    tns max 0.000

The own checks on this database (scan shift through all eight chains, reset check, approved list) passed, and the
hold buffers are 3.35% of the standard-cell area.

Global routing
--------------

Ten congestion iterations, then repair with routed parasitics (34 minutes in all, most of it single-threaded
hold repair):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            233330        174360           74.73%             6 /  1 / 9014
    met2            258049        198785           77.03%             1 /  8 / 12445
    met3            275808        200543           72.71%             5 /  1 / 9526
    met4            170820         95548           55.93%             1 /  4 / 10875
    met5             31176         18965           60.83%             2 /  1 / 2895
    Total           969183        688201           71.01%            15 / 15 / 44755
    [INFO GRT-0018] Total wirelength: 6570856 um

    worst slack max -2.859   worst slack min -0.223   tns max -823.456

The routed parasitics move the clock tree a long way. The clk registers' mean latency, which the port budgets count
from, rises from 4.46 ns to 7.53 ns (the reference in the global-route timing reports). Two kinds of path fail in the
flow's constraints:

- scan_en to the reg_clk registers (-2.86 ns). The flow SDC leaves scan_en and test_mode free and so times
  scan_en, launched at the clk port budget, into the reg_clk domain under the 12.5 ns crossing bound. No mode
  has this path: in func scan_en is held at 0, and in shift the reg_clk registers run on clk. It wants a false
  path in the flow SDC, as the register port's inputs already have.
- hold on the scan chains' SCD inputs (1,556 endpoints at -1.03 ns before repair, -0.223 after). Neighbouring
  chain flops sit on leaves of different gated clocks whose latencies now differ by up to a nanosecond.

The second is the clock tree's own problem. Of the 2,057 clock nets, 193 span more than 400 um and 72 more than
700 um, most of them leaves of gated clocks (the window cache's output-buffer entries, the interpolator's
slots, the search's assembly clock) whose registers the placer spread over a millimetre or more, with 3 to 14
sinks each. Of the 26 widest, the global route made 1.3 to 3.4 times the span (report_wire_length on a scratch global route of the tree database).

Antenna repair was started and stopped (see the flow's global_route.tcl): it inserted 4,889 diodes and then
spent over 40 minutes in FastRoute's search for the nets near each overflow without finishing. It is left out of
this pass.

Detailed routing
----------------

Four passes of the router (DRT_END_ITER 3, passes 0 to 3) took 93 minutes on eight threads. The violations
grew for two passes and then fell back: 317,146 after pass 0, 393,594, 483,575, and 191,342 at the end, 5.00 m
of wire.

::

    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4   via4   met5
    Cut Spacing         15      0      5      0     69      0    197      0    665      0
    Metal Spacing        0   6150      0   2770      0   5905      0   3391      0  21321
    Min Hole             0      5      0      3      0      0      0      0      0      0
    NS Metal             0      1      0      0      0      0      0      0      0      2
    Recheck              0      0      0      0      0      7      0      3      0     47
    Short                0  21338      9  29667    229  46771    304  20218    706  31544
    [INFO ANT-0002] Found 1311 net violations.
    [INFO ANT-0001] Found 1683 pin violations.

Nine tenths are shorts, on every layer. The router's report lists the first 10,000 of each kind; of those
shorts, spacing and cut faults, 54% lie over the macros (signal wires against the macros' obstructions and
pins, and on met5 against the supply straps), 21% in band B, 14% in band A, 7% in the east strip and 4% in the top band. They lie
where the global route overflowed, though the bands carry a larger share of the faults than of the overflow. Antennas were
checked and not repaired.

Sign-off
--------

``signoff run signoff/deint.toml --record --out build/signoff/deint -j 10`` on the final database, GDS and the
synthesized netlist, both modes, three corners. The tool's lines, shortened:

::

    PASS  lock, design, size, bench (16 of 16), structure, grid, placement, coverage, equiv (6 of 6)
    PASS  macros (11 of 11), parasitics, corners (12 of 12), mutants, exceptions, constrained (19 of 19), sdc (21 of 21)
    ERROR gatesim      the synth netlist lacks the RTL's ports m_axi_araddr, m_axi_arlen, m_axi_rdata, ...
    ERROR power, ir    the final netlist lacks the RTL's ports m_axi_araddr, ...
    FAIL  crossings    5 of 9: 113 crossings with no [[crossing]] entry: desc_back_base[9] (reg_clk) to fld_back_base[9] (clk), ...
    FAIL  antenna      1311 nets break an antenna rule: _06310_ on met3 at u_interpolator.above_s[4]$_DFF_P_/D (ratio 990.54, at most 400.00), ...
    FAIL  electrical   slew/func/ss_100C_1v60: 9223 pins over; worst clkbuf_0_clk/A 3.815 ns (at most 0.75), clk 3.805 ns
                       capacitance/func/ss_100C_1v60: 8 pins over; worst clk 510.9 fF (at most 198.7)
    FAIL  slack        setup/func/ss_100C_1v60: -3.8152 ns, fld_parity$_DFFE_PP_/Q to ls_write_words[213]$_DFFE_PP_/D; 3296 of 29282 endpoints miss
                       hold/func/ss_100C_1v60: -1.4985 ns, u_ref_fetch.walk_finished$_DFFE_PN0P_/Q to lookup_valid$_DFF_PN0_/D; 1164 of 29202 endpoints miss
                       hold/func/ff_n40C_1v95: -0.49126 ns; 1874 of 29202 endpoints miss (shift: 2166 of 43755)
    FAIL  lvs          10 cells differ between the GDS and the database: u_line_store.u_ls0.u_macro ... is not at (382.03, 240.91) in the GDS
    FAIL  clocks       port_skew/func/ss_100C_1v60/clk: 1.2445 ns (at most 0.5); 47 of 320 port registers over
                       slew/func/tt_025C_1v80: 756.7 ps (at most 150); 1820 of 14417 pins over
                       port_skew/shift/ss_100C_1v60/clk: 3.5965 ns (at most 1.5); 356 of 14417 port registers over
    FAIL  routing      3 of 28: shorts, spacing and cut faults on every layer (the router's own count, above)
    FAIL  rtl          4 of 6: 6808 of 13395 registers' next states differ from the RTL; 1694 RTL registers without a partner

The drc check (the kit's KLayout deck on the whole GDS, SRAMs included) had run for over 35 minutes, still
at the deck's first metal rule (li, line 502), when this record was written, so the run had no verdict yet.

The classes of violation, and their causes as far as this run shows them:

- Routing (routing, antenna, and through them drc). The design does not fit its outline's routing: the faults
  lie where the global route overflows, over half of them over the macros. Antennas were not repaired.
- Clock tree. The routed tree is far slower and less even than the tree builder's estimate: mean clk latency
  9.44 ns (4.46 ns estimated), registers from 8.1 to 13.0 ns. The clk port drives the root over 511 fF without
  a buffer (3.8 ns slew), clock-pin slews reach 757 ps, and the gated clocks' leaves span up to a millimetre.
  The setup, hold, port-skew and clock-slew misses follow from this.
- Flow faults, each mended after the run but not yet through a full pass: bus ports split into bits (gatesim,
  power, ir), flipped macros misplaced by the GDS stream (lvs), and flops named after top-level wires
  (crossings, part of rtl).
- rtl. Part of the mismatch is the naming above. With flops named inside their modules a scratch placement
  still shows 2,933 registers differing and 1,575 RTL registers unpartnered, apparently registers that flat
  synthesis merged; this is not resolved.

Own checks
----------

``make own-checks`` on the final database and netlist (13.8 minutes):

::

    unapproved_instances 0 (179066 instances: 78434 approved, 100624 physical (fill and taps), 8 macros; target 0) build/flow/final/deint.odb: PASS
    scan_shift_mismatches 0 (29111 bits shifted through every chain in 5441 cycles of the shift clock; target 0) build/flow/final/deint.v: PASS
    reset_unknown_cycles 0 (control outputs known in all 64 cycles after reset, data inputs unknown; target 0) build/flow/final/deint.v: PASS
    utilization_pct 59.45 (837,414 um2 of standard cells over 1,408,667 um2 of core less macros, fill and taps excluded)
    outline_utilization_pct 47.96 (target 48 +- 1): PASS
    hold_buffer_area_pct 5.16 (43,169 of 837,414 um2 of standard cells; target under 8): PASS
    own_checks: PASS, 5 of 5 checks passed

    clk      registers  14417 latency min 8.077 mean 9.438 max 13.035 ns
    clk      port registers   54 latency min 8.778 max 10.397, farthest 0.959 ns from the mean
    reg_clk  registers    196 latency min 1.428 mean 1.450 max 1.486 ns

The clock report's last line counts fill cells among the cells (8,551 of 162,186); the own check's count, of
standard cells only, is 10.9%. The SRAM paths (design review item DR9, estimates on typical-only views), worst
slack in ns from the extracted parasitics:

==========  ===========  ===========  ==========  ===========
corner      read setup   read hold    input setup input hold
==========  ===========  ===========  ==========  ===========
slow, func  +4.30        +1.86        +6.30       -0.227
fast, func  +4.72        +5.11        +10.29      -0.228
slow, shift +23.05       +20.61       +43.80      -0.227
fast, shift +23.47       +23.86       +47.79      -0.228
==========  ===========  ===========  ==========  ===========

The reads keep their margin. The input hold miss is on WC1's write data (din0); its cause was not traced in
this run.

What comes next
---------------

In the order that the misses depend on each other:

1. A full pass with the mended flow (bus ports, macro LEF, flop names) and a false path in the flow SDC from
   scan_en to the reg_clk registers, which no mode times.
2. The clock tree: a buffer at the clk port, a tree built with routed-like wire values and slew targets, and
   clock gates cloned by location so that each gated leaf stays local.
3. Routing: the global router offers little met5 above the macros (its raw met5 resource is 45,491 where the
   tracks give about 154,000); find why, since that layer is the only one the macros leave free. Then antenna
   repair once the global route fits.
4. The rtl mismatch of merged registers, and an ECO round for the last hold misses on the routed database.
