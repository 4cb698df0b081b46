R22 sign-off: the routed tile-cache RTL before the ECO stage
============================================================

Run R22's routed database (commit 14ec63e, runs/r22_routed.rst) was taken through the final stage straight from detailed routing, without the ECO stage, and through ``signoff run signoff/deint.toml --record -j 7`` in a second checkout of the same commit, while the ECO stage ran on the same database in the main build. This is the first sign-off of a routed layout of main's RTL. The tool's lines, shortened, are in runs/r22/signoff_log.txt:

::

    PASS  lock, design, size, structure, bench (16 of 16), crossings (9 of 9), equiv (6 of 6), placement, grid (7 of 7)
    PASS  coverage, parasitics, corners (12 of 12), macros (11 of 11), power, exceptions, constrained, sdc, gatesim (24 of 24)
    PASS  ir, mutants
    FAIL  rtl          6 of 7 items passed: nothing fails under the pending row deint:rtl: remove the row
    OPEN  antenna      246 nets break an antenna rule: _006209_ on met2 at u_interpolator.above_s[18]$_DFF_P_/D (ratio 794.46, at most 400.00)
    OPEN  electrical   slew/func/ss_100C_1v60: 10552 pins over; worst u_interpolator.u_blend.u_stage_gate.u_cell_10/GATE 2.883 ns (at most 0.75)
    OPEN  slack        setup/func/ss_100C_1v60: -3.1187 ns, u_out_stream.count[0]$_DFF_PN0_/Q to ...g_lane[2].u_lane_gate.u_cell_4/GATE; 1054 of 36729 endpoints miss
                       hold/func/ss_100C_1v60: -0.66084 ns, u_window_cache.write_addr[5]$_DFFE_PP_/Q to u_window_cache.u_wc3.u_macro/addr0[5]; 219 miss
                       hold/func/ff_n40C_1v95: -0.2347 ns; 635 of 36658 endpoints miss
    OPEN  clocks       port_skew/func/ss_100C_1v60/clk: 0.7093 ns (at most 0.5), u_side_intake.data_pin[11]$_DFF_P_/CLK; 20 of 323 port registers over
                       slew/func/tt_025C_1v80: 667 ps (at most 150), u_line_store.odd_word[24]$_DFFE_PP_/CLK; 89 of 17791 pins over
    OPEN  routing      rules/Short/met5: 11, VGND and net620 at 1871.740 59.840 um and 10 more
    OPEN  lvs          10 of 11 items passed; one short, net620 with the supply over LS1
    FAIL  drc          3 of 4 items passed, 1627 s: nothing fails under the pending row deint:drc: remove the row
    OPEN  goals        die_area_um2: 4.575e+06 (at most 3.677e+06)
    SIGNOFF FAIL deint (not signed off): 20 passed; failed: rtl, drc; open: routing, antenna, lvs, slack, clocks, electrical, goals

The rtl check now proves every register of the routed netlist (run R18's synthesis fix), and the kit's DRC deck (236 KLayout rules) finds nothing in the GDS, which holds every shape and cell of the database, so both pending rows are removed. Their FAIL lines are the tool's demand to remove the rows, and the verdict is FAIL only for them. Power is 168.2 mW at the workload's activity and the static drop 0.549% (9.88 mV on VGND). The run's figures are recorded in runs/signoff.csv. Routing and LVS fail on one net alone, net620, whose guide crossed LS1 (runs/r22_routed.rst), so the layout is otherwise clean and matches its database. Gate-level simulation of the routed netlist, equivalence, crossings, power and static IR pass on this layout.

Causes, as far as this run shows them:

- slack and electrical. The worst setup paths end at the interpolator's lane clock-gate enables, and the worst slew is at the blend stage's clock-gate enables. Each enable is computed over about ten levels of logic from the step counters and fans out to the clones of its gate, which clock_gates.py spreads over the east way (groups of at most 128 registers within 300 um). The gate's clock arrives about 1.2 ns before the registers' (the tree below it), and the enable net of the blend stage's gate is routed 3,180 um long for a bounding box of 655 x 413 um, on met1 and met2. Global routing had estimated setup at -0.113 ns.
- hold. The worst hold paths run into the SRAM address pins of WC3 and into the line store's write data, where the SRAM's clock, hung on the leaf of its port registers, arrives late.
- clocks. The clock-slew misses are on leaves that also feed an SRAM clock buffer up to 1,000 um away. The port-skew miss is at the side intake's data registers at the west edge.
- antenna. 246 nets break the rule on the detailed routes, though the repair after global routing saw only 2 in its last round.

The ECO stage repairs slew, setup and hold on the extracted database, puts repeaters on the SRAM clock wires and repeats antenna repair with rerouting. Its first two attempts stopped in the router as it read the edited database (DRT-0310, wiring NONE, after antenna jumpers; DRT-1010, non-orthogonal wires, on nets that the round had not touched). Antenna repair now adds diodes only, and every net of a cell whose pins changed nets is routed again. The layout-only round below met the same DRT-1010 on the same nets, so extraction moved to a session of its own (flow/eco_extract.tcl), after which the router read the database. The third attempt repaired 2,220 slew and 21 capacitance violations (1,851 cells resized, 38 buffers), brought its own estimate of setup from -3.211 to -1.044 ns at the clock-gate enables, inserted 2,275 hold buffers, and then stalled in incremental global routing with 14,365 nets to reroute: after 38 minutes on one core it had not ended and was stopped. The ECO stage's default is now the layout repair alone (flow/eco_layout.tcl): the SRAM clock wires, the nets with routing violations and antennas, without timing repair.

ECO stage, layout repair only
----------------------------

With extraction in its own session, the layout-only round (commit 25ea262, eight threads) added 24 repeaters on eleven SRAM clock wires and routed 1,019 nets again, net620 among them. Its router went from 2,254 violations after the first pass to 186 by the twentieth and 15 at the end, all met5 shorts over LS1 again:

::

    2254 397 339 210 196 195 190 189 189 189 189 189 189 189 189 186 186 188 186 186 28 28 15 15 15 16 16 15 15 15 ...
    eco: antenna round 1, 248 nets
    [INFO GRT-0015] Inserted 1090 diodes.
    eco: 476 nets with new diodes to reroute
    [INFO DRT-0199]   Number of violations = 39840.
    [INFO DRT-0199]   Number of violations = 17811.

check_antennas still found 248 nets. Repair on the detailed routes inserted 1,090 diodes and legalised 327 cells, and the next detailed route started from 39,840 violations, so the round was stopped there and wrote no database. Two causes stay open: net620's guide crosses LS1 whichever route it is given, and diodes added on a detailed route disturb far more than the nets that get them. The next round should keep net620 off the macro (a blockage for that net's guide or a buffer beside LS1) and repair antennas before detailed routing, where the flow's own repair after global routing works.

The routed layout, drawn from the GDS of this run (flow/layout_picture.py), is runs/r22/routed_layout.png.

The own checks then ran on the same database (``make own-checks``, runs/r22/own_checks.txt) and all five pass: 88,479 of 88,479 standard cells approved in the netlist and the database, 35,841 bits shifted through all eight chains (2,223 to 2,224 flops) with no mismatch, control outputs known in all 64 cycles after reset, utilization 44.75% of the core less macros, and hold buffers 0.83% of cell area. Their own clock report puts the port registers within 0.586 ns of the mean at the slow corner.

What failed or went unchecked: the DRC deck does not look inside the SRAM macros (the kit's black boxes) and did not check density. This run was not a clean-checkout ``make signoff``: it ran in a second checkout of commit 14ec63e on a copy of the main build, with the final stage taken from the routed database in place of the ECO stage's.
