# deint: motion-compensated deinterlacer

deint turns each coded field of 1080i 4:2:2 video into a progressive frame. It takes the decoder's vectors over a 64-bit side link, reads windows of the two opposite-parity reference fields and the current field over a 128-bit AXI4 read port, refines each vector over nine half-pel candidates by SAD, and blends a motion-compensated sample with an edge-directed intra-field estimate for every missing line. The frame leaves on a 64-bit AXI4-Stream. The block is closed flat on sky130hd at 80 MHz with eight OpenRAM macros and only the fab's approved subset of sky130_fd_sc_hd.

![Global route of run R22: window banks WC0 to WC3 and line store LS0 and LS1 in two columns, vector cache VC0 and VC1 off the west column at the foot of the open spine, the interpolator in the east way beside it](runs/r22/layout_global_route.png)

The picture is the global route of run R22, the tile-cache RTL on the third floorplan in the outline of one computed step. The block is **not signed off** and **misses its outline**. The frozen outline (2,130.9 x 1,725.4 um) did not route in three floorplans: the first (R07), the three tiers (R10 to R13, 13,215 to 44,755 overflow) and the third, macro columns around an open spine (R14, 31,826). Only met5 crosses a macro, and the macros leave 40% of the core, so the die-area target stays in signoff/pending and the block is closed in the smallest 1.25:1 outline that run R14's measured crossings call for, a core of 2,325.76 x 1,860.48 um and a die of 2,391.40 x 1,913.12 um (doc/plan.rst, Outline step). In it the tile-cache RTL first overflowed by 6,438 (R17). Opening the ways beside the vector cache with a placement density derived from the outline's free area (R19), moving the vector cache off the west column so that the interpolator has one wide way (R20), keeping the west way for wires with a taller vector band (R21) and a thinner pin-access reserve on met1 and met2 (R21b, R22) brought it to zero. Detailed routing of R22 ends with 11 violations on one net (runs/r22_routed.rst). Its sign-off before the ECO stage (runs/r22_signoff.rst, figures in runs/signoff.csv) passes DRC, the RTL match, gate-level simulation, equivalence, crossings, power and IR, and misses routing and LVS on that one net, antennas, timing at the interpolator's clock-gate enables, port skew and clock slew. signoff/pending lists every open item with its figure and run.

The fourth closure round registered the interpolator's clock-gate enables (commit 822f955), fitted the layer model to extraction, gave each SRAM clock pin a branch of its own and closed met5 over the macros to the global router (runs/r23_correlation.rst, runs/r24_closure.rst); its run R24 routed but reached no sign-off. The fifth round's run R25 (runs/r25_closure.rst) took main's RTL on the flow of commit 52f1ae6 from the clock tree, in R24's build folder, through detailed routing: the SRAM clocks now lead their registers by 0.3 ns and are measured again on the global route, where late branches are moved to a nearer-arrival tap, and hold repair is repeated while it improves, since the installed `repair_timing -hold` stops after any buffer it backs out. The global route has no overflow and no guide over a macro, hold on its estimate is +0.011 ns (R24: -1.534 ns) and setup -0.861 ns, and detailed routing ended at zero violations after 22 passes with 207 nets over the antenna ratio (R24: 1,019). The ECO stage, once it retried a router stop on a pin without an access point (DRT-1231) and freed the cells that repair resized before legalizing, repaired slew, setup (+0.043 ns) and hold (+0.020 ns) on the extracted routes, rerouted 2,349 nets and ended at zero routing violations with 230 nets over the antenna ratio. The antenna stage's first round routed only its 452 diode nets, to zero violations, but stopped at the placement check on one diode beside a tie cell; a second start stopped at the same check, and the stage, the final stage, the views and the sign-off run had not ended when this was written, so R25 has no sign-off yet, and the sign-off figures below are still run R22's. The picture above stays R22's global route until a database of the current flow passes the final stage.

## Targets and results

Sign-off figures are from run R22 (commit 14ec63e, signoff 1.6d, runs/r22_signoff.rst): main's RTL with the tile cache on the third floorplan in the outline step, routed with zero global-route overflow and taken to sign-off without the ECO stage. Figures marked R15b are from the RTL before the tile cache.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock (func, ss_100C_1v60) | 12.5 ns, 375 ps setup uncertainty, 5% OCV | sign-off setup WNS -3.119 ns on R22's routed layout before the ECO stage (a miss; 1,054 of 36,729 endpoints, at the interpolator's clock-gate enables); -2.551 ns on R15b | R22, 14ec63e; R15b |
| hold (func and shift, three corners) | not negative | sign-off WNS -0.661 ns at ss, -0.388 ns at tt and -0.235 ns at ff on R22 before the ECO stage (a miss); +0.011 ns on R25's global-route estimate after hold repair in rounds (a flow figure, not sign-off) | R22, 14ec63e; R25, 52f1ae6 |
| scan shift (shift) | 50 ns | setup met in shift at every corner on R22; hold misses as above | R22, 14ec63e |
| register clock | 40 ns, asynchronous | crossings pass on R22's routed netlist; sdc, constrained and exceptions pass | R22, 14ec63e |
| port budgets and skew | AXI 6.8 ns, side 5.0 ns, register port 16 ns, stream 5.6 ns; port registers within 0.5 ns of the mean (func) | sign-off port skew 0.709 ns at ss on R22, at the side intake's data registers (a miss; 20 of 323 over); 1.464 ns on R15b | R22, 14ec63e; R15b |
| clock slew | 150 ps at the registers | 667 ps at tt on R22, 89 of 17,791 pins over, on leaves that also feed a distant SRAM clock buffer (a miss) | R22, 14ec63e |
| slew, capacitance | 0.75 ns, Liberty limits | 10,552 pins over the slew limit at ss (worst 2.883 ns at the blend's clock-gate enables) and 21 over capacitance on R22 before the ECO stage (a miss) | R22, 14ec63e |
| throughput | 128 cycles per MB sustained | 121.88 (workload), 122.38 at 135 cycles of latency | bench, bd9596c |
| throughput, scattered vectors | 128 cycles per MB (a goal) | 121.81 with the beat-wide tile cache (230.44 with whole tiles) | bench, f2996f8 |
| throughput, scattered at 135 cycles of latency | 128 cycles per MB | 125.84 (307.00 with whole tiles) | bench run scattered at +latency=135, f2996f8 |
| throughput, every window clamped to the last line | 128 cycles per MB | 129.85, 130.85 on the top field and 128.85 on the bottom field (a miss, set by the read port: runs/r16_tile_cache.rst) | bench run bottom_rows, f2996f8 |
| throughput, 4096-byte stride | 128 cycles per MB | 122.25 | bench run pages_4096, f2996f8 |
| size | about 36,000 cells estimated; the limit's 72,000 is a ceiling | 60,011 cells flat after synthesis (R12); 73,703 before flattening with the tile cache, against about 72,600 planned (doc/plan.rst, Unit sizes) | R12, bd9596c; R16 |
| outline | 2,130.9 x 1,725.4 um frozen (at most 3,677,000 um2) | missed: no floorplan routed at the frozen outline (R07, R10 to R13, R14); the outline step gives a die of 2,391.40 x 1,913.12 um at 1.25:1, 4,575,035 um2 (doc/plan.rst, Outline step) | R14, c0b005d; R15; R19 |
| approved cells | every instance on the list | 88,479 of 88,479 standard cells approved on R22's routed database and netlist | R22, 14ec63e, own checks |
| scan | eight balanced chains, shift at 20 MHz | 8 chains of 2,223 to 2,224 flops; 35,841 bits shifted through all eight on R22's routed netlist with no mismatch | R22, 14ec63e, own checks |
| reset | no control output unknown after reset | control outputs known in all 64 cycles after reset (Icarus, four-state, R22's routed netlist) | R22, 14ec63e, own checks |
| hold buffers | under 8% of cell area | 1,645 buffers, 0.83% of cell area on R22's routed layout (before the ECO stage) | R22, 14ec63e, own checks |
| routing | met1 to met5, no overflow, no violation | zero global-route overflow in the outline step (R22; R17 had 6,438); 11 violations after the router's 64 passes, all met5 shorts of one net over LS1 (a miss); R24 routed to 0 violations after 31 passes with no guide over a macro, before antenna repair, and reached no sign-off; R25 routed to 0 violations after 22 passes, and its ECO round left 2 after the router's 64 passes; at the frozen outline 13,215 to 44,755 overflow (R07 to R14) | R22, 14ec63e; R24, 1a15826; R25, 52f1ae6; R17; R07 to R14 |
| antennas | no violation | 246 nets over the ratio on R22's detailed routes before the ECO stage (a miss); 1,019 on R24's, whose global-route stage skipped repair; 207 on R25's, mostly jumpers that detailed routing did not build and its own layer hops (runs/r25_closure.rst) | R22, 14ec63e; R24, 1a15826; R25, 52f1ae6 |
| DRC, LVS | kit deck clean, layout matches | DRC passes on R22's GDS (236 rules of the kit's KLayout deck, no marker; macros are black boxes, density not checked); LVS 10 of 11 items pass, one short of net620 with the supply over LS1 (a miss) | R22, 14ec63e |
| static IR drop, power | 3% per rail, 6 mW per SRAM | 0.549% (9.88 mV on VGND) at 168.2 mW on R22's layout with the workload's activity; passes | R22, 14ec63e; R15b |
| function | bench, coverage, mutants | bench 22 of 22 runs pass with tb/run_bench.sh (twelve in sign-off's bench check); sign-off's bench 16 of 16 items, coverage passes, mutants 28 of 30 and 19 of 20 control mutants caught (survivors below) | make ci, c9bd3f1; bench runs, 37f4bfe |
| gate-level simulation | bench on the synthesized and final netlists | passes on R22's synthesized and routed netlists (24 of 24) | R22, 14ec63e |
| equivalence | final netlist equal to the synthesized one | passes on R22 (scan_en and test_mode at 0) | R22, 14ec63e |
| RTL match | final netlist against the RTL | passes on R22: every register proved, after synthesis keeps the field-copy flops (run R18) | R22, 14ec63e; R18 |

Figures through a macro are estimates, since the SRAM timing views are typical only and derated by 10%. The SRAM read and input paths of both modes at both corners are in the own checks' reports (sram_paths_CORNER_MODE.txt), also as estimates.

## RTL freeze

The RTL is frozen at commit 4eda046. The flat synthesized netlist at SAD_LANES = 24 has 60,622 cells and 585,409 um2 of standard cells, 675,627 um2 once every flop is replaced by its scan twin. By the plan's rule (48% over the core less the 2,088,656 um2 of macros, 1.25:1) the core is 2,090.7 x 1,672.8 um and the die 2,130.9 x 1,725.4 um, with 20.2 um margins at the sides, 32.6 um at the foot and 20.0 um at the head for the supply ring. The floorplan kept that outline until three floorplans had failed to route in it, and now uses the outline step (CORE_SIZE in flow/flow.mk, doc/plan.rst, Outline step). Every RTL change needs a reason from a report, a review or a failing test, written in its commit. CI checks coverage from the freeze on.

Changes after the freeze, each with its reason:

| change | commits | reason |
|---|---|---|
| field parity registered in the interpolator | 8c6dc91 | R07's worst setup path (-3.815 ns) ran from fld_parity across the die |
| one 128-bit window return bus with the buffers at the clients; line-store words a 64-bit pair a cycle; descriptor copies beside each unit (AC2, AC3) | 4b5a2a2, 6aac5cf, d11d4ad | runs R05 and R07 did not route the wide buses across the die, and the descriptor fanned out from the sequencer (reviewed plan, doc/design_review.rst) |
| beat-wide tile cache: 128 tags in two halves, bursts of one to four beats cut at 4 KB, window marks with pending and ready bits (AC1) | bf4f6ff to 9467c8d | the bench run scattered gave 230.44 cycles per MB against 128 (review item SR3, reviewed plan) |
| interpolator clock-gate enables loaded into registers a cycle ahead from the next state, the blend's own copy of pipe_enable, a registered row pending flag in the assemblers, and a third entry in the output stream's beat FIFO, whose ready is a register | 822f955 | R22's routed sign-off, setup -3.119 ns at the interpolator's clock-gate enables |

The mutant check's survivors on that RTL were field_start without its reset (rtl/mb_sequencer.sv) and a later assembler credit (owed >= 5 for >= 4, rtl/interp_assembler.sv). The bench now holds the workload rate to regression limits half a cycle over today's (122.9 top field, 121.9 bottom field), which catches the late credit; these limits are fitted to the current RTL, not taken from the specification, and a change that moves the rate must raise them with its reason. field_start without its reset still survives: it is reloaded with a 0 at the first clock edge inside reset and the reset synchronizer releases on the second, so under a reset held with the clock running, as the specification requires, nothing at the ports can tell it apart (the idle run with random and all-ones starts passes on it). It is listed here, and the design is not changed for it.

The registered enables (822f955) added one survivor among the control mutants: tag_odd_next stuck at 0 in the low gate's enable (rtl/interpolator.sv). The low word then also loads on odd words, after the pair beat has taken it, so nothing at the ports changes and only clock power rises. The bench's enable check (tb/interp_enable_check.sv, bound by tb/run_bench.sh) compares every registered enable with its combinational form and fails on it, but sign-off's mutant runs do not load that check, since it reads internal signals that the netlist runs lack.

On the beat-wide tile cache three more survivors changed only which unlocked tag entry is replaced. The bench run alone now catches two of them, pointer bit 3 stuck at 1 and entry 56's unlocked bit stuck at 0 in the compare that orders the victims (rtl/tile_tags.sv). It lets one MB into the block at a time, sending each side beat only after the MB before has left the stream, so every miss sees the locks of its own MB alone. Each MB's bursts must then be those of the fetch count model's replay of the replacement pointers (bursts.hex of the cases tag_capacity, half_wait and pressure).

Entries 44 to 47 of half 0 never chosen after the pointer wraps (rtl/tile_first_set.sv) still survives. It shows only when entries 0 to 43 and every entry from the pointer to 63 are locked, at least 60 of the half, which takes three or four MBs in flight. The locks at each miss then depend on when the search and the interpolator release, which the ports do not show, so no replay from the ports can predict the victim. The run alone is an extra bench in signoff/deint.toml, so it does not count at a release.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: cases, model tests, the bench's planted faults, sign-off function checks (lock, design, bench, mutants), four-state reset check, flow through global placement, `signoff --early` and the floorplan check; CI runs it from `.ci/run` |
| `make cases` | regenerates the bench's cases from the reference model (`make check-cases` compares them) |
| `bash tb/run_bench.sh` | builds the testbench with Verilator and runs its twenty-two runs, with the SRAM pin checks bound into the macro models, the window order check into the sequencer and the window cache, and a check of the interpolator's registered clock-gate enables against their combinational form into the top |
| `make bench-faults` | drives one bad burst for each burst check of the bench's memory model, then runs the edges test clean, with the search's context misread and with one current-lines request hidden from the window order check, and fails unless the clean run passes and every check fails on its fault |
| `make flow-place` | synthesis, scan replacement, floorplan, pins, power grid, placement and scan stitching under build/flow |
| `make signoff` | the whole flow to GDS, hand-off views and the routed picture, then `signoff run signoff/deint.toml` and the project's own checks; more than four hours on eight threads (stage times in flow/README.md; run R25 took 5.8 minutes for the clock tree, 33.9 for global routing and 78.7 for detailed routing) |
| `make flow-correlation` | the global-route estimate against the detailed route and its extraction, by net class and layer (runs/r23_correlation.rst) |
| `make views` | the hand-off views of build/flow/final under build/flow/views, with their checks (doc/integration.rst) |
| `make own-checks` | the own checks of the routed layout: approved list, scan shift, four-state reset, utilization, hold-buffer share, port-register latency and the SRAM paths (estimates) |
| `make model` | the Murphi models of the tile protocol (needs Debian's rumur; not in CI) |
| `make flow-route` | the flow through the clock tree and global routing; detailed routing (`make flow-droute`) starts only from a global route without overflow and with setup within 5% of the period, unless `ROUTE_MAX_OVERFLOW=N` lets a stated overflow through for a run whose record says why |

Tools: the machine's `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Magic, Netgen and Python 3, with the sky130A kit's sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`. `build/` holds every result and is rebuilt from the committed files.

## Documents

- doc/plan.rst: the specification, with the algorithm, budgets, floorplan and clocking
- doc/interface.rst: ports, registers, formats and behaviour at the ports
- doc/design_review.rst: the review findings and the test or run that covers each
- doc/integration.rst: notes for the chip top
- runs/: the table of runs and a record of each run that decided something
