R15b sign-off: the routed third floorplan through sign-off
==========================================================

``signoff run signoff/deint.toml --record --out build/signoff/deint -j 12`` in the checkout of branch r15b-route (commit cb81775: the third floorplan in the outline step, the RTL without the tile cache), on the database that run R15b routed with its 699 global-route overflow let through, taken through the final stage straight from detailed routing, without the ECO stage and without antenna repair. Every check but drc had reported after 462 s; the tool's lines, shortened:

::

    PASS  lock, design, size, structure, bench (16 of 16), equiv (6 of 6), placement, grid (7 of 7), coverage
    PASS  parasitics, corners (12 of 12), macros (11 of 11), exceptions, constrained (19 of 19), sdc (21 of 21), mutants
    FAIL  crossings, gatesim (24 of 25), power, ir   nothing fails under the pending row: remove the row
    OPEN  antenna      1156 nets break an antenna rule: _06084_ on met2 at u_interpolator.above_s[13] (ratio 440.23, at most 400.00)
    OPEN  electrical   slew/func/ss_100C_1v60: 7068 pins over; worst clkbuf_leaf_801_clk_regs/A 1.661 ns (at most 0.75)
                       capacitance/func/ss_100C_1v60: 10 pins over; worst clkbuf_6_34__f_clk_regs/X 628.8 fF (at most 585.9)
    OPEN  slack        setup/func/ss_100C_1v60: -2.5511 ns, u_interpolator.step[2] to ...g_lane[3].u_lane_gate.u_cell/GATE; 3070 of 27825 miss
                       hold/func/ss_100C_1v60: -0.60099 ns, u_side_intake.vc_write_addr[5] to u_vector_cache.u_vc0.u_macro/addr0[5]; 122 miss
                       hold/func/ff_n40C_1v95: -0.19648 ns; 318 of 27739 miss
    OPEN  lvs          gds/cells: 12 cells differ between the GDS and the database: u_line_store.u_ls0.u_macro is not at (376.97, 247.81) in the GDS, ...
    OPEN  clocks       port_skew/func/ss_100C_1v60/clk: 1.4635 ns (at most 0.5); 16 of 321 port registers over
                       slew/func/tt_025C_1v80: 464.71 ps (at most 150); 99 of 13558 pins over
    OPEN  routing      3 of 16 items passed: shorts and spacing on every layer, at the spots of the global route's overflow
    OPEN  rtl          88 of 14110 registers' next states differ from the RTL, through 7 RTL registers without a partner

Power is 156 mW at the workload's activity (typical corner, 6 mW for each SRAM), and the static drop 9.5 mV on VPWR and 9.6 mV on VGND (0.53%) with the feed points on the ring, against the 3% limit and the plan's estimate of about 35 mV. The straps at twice the kit flow's pitch therefore leave a large margin. Gate-level simulation, crossings, power and IR pass, so their pending rows are removed.

Causes, as far as this run shows them:

- lvs. Six of the eight SRAMs (every one turned or mirrored) lay beside their places in the GDS. The stream read the macro LEFs by relative paths, which KLayout takes from the DEF's folder, so it missed their FOREIGN and ORIGIN and placed each GDS by its own origin. Commit 495b932 streams with absolute paths, and a GDS streamed so from this run's DEF has every SRAM on its place. The same fault explains R07's misplaced macros, which the LEF copies alone did not mend. ``signoff run --only lvs`` on that GDS (a checkout of commit 495b932 with this run's database, 579 s) passes 9 of 11 items, the cell positions among them, and finds 19 shorts and 38 wires that touch VC1's inner met2 at its edge, all in the east way and around VC1, where the routing violations lie.
- drc. The deck ran inside this run on the GDS with the misplaced SRAMs, so its verdict would not judge the layout.
- routing, antenna. The 699 global-route overflow became 700 violations, and antennas were not repaired, since the flow repairs them only after a route without overflow.
- slack, electrical, clocks. No ECO ran. The setup miss is on clock-gate enables of the interpolator's current-row lanes, the hold misses on the side intake's paths into VC0 and on scan paths, and the port skew and the clock slew on VC0's write registers in the foot channel, whose leaf runs long.
- rtl. Synthesis merged or recoded 7 registers of ref_fetch and the window stream, so 88 registers have no proof.

What failed or went unchecked: the ECO stage, antenna repair, and the own checks (scan shift, four-state reset, approved list, utilization, hold buffers) were not run on this database. The whole run was stopped in drc after the lvs finding, since the deck was reading the GDS with the misplaced SRAMs, so there is no verdict line and no runs/signoff.csv. Its log is runs/r15b/signoff_log.txt. This is not the current RTL's layout: main has the tile cache, whose layout overflows (run R17).
