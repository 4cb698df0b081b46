# deint: motion-compensated deinterlacer

deint turns each coded field of 1080i 4:2:2 video into a progressive frame. It takes the decoder's vectors over a 64-bit side link, reads windows of the two opposite-parity reference fields and the current field over a 128-bit AXI4 read port, refines each vector over nine half-pel candidates by SAD, and blends a motion-compensated sample with an edge-directed intra-field estimate for every missing line. The frame leaves on a 64-bit AXI4-Stream. The block is closed flat on sky130hd at 80 MHz with eight OpenRAM macros and only the fab's approved subset of sky130_fd_sc_hd.

![Routed layout of run R51, drawn from its final GDS: window banks WC0 to WC3 and line store LS0 and LS1 in two columns, vector caches VC0 and VC1 in the middle column, logic in the two horizontal channels and the two vertical ways](runs/r51/routed_layout.png)

The picture is the routed layout of run R51 (runs/r51.rst), made from commit 9200334 with the RTL of commit 62a3c44, drawn by flow/layout_picture.py. The block is **not signed off** and **misses its outline**. The frozen outline (2,130.9 x 1,725.4 um) did not route in three floorplans: the first (R07), the three tiers (R10 to R13, 13,215 to 44,755 overflow) and the third, macro columns around an open spine (R14, 31,826). Only met5 crosses a macro, and the macros leave 40% of the core, so the die-area target stays in signoff/pending and the block is closed in the smallest 1.25:1 outline that run R14's measured crossings call for, a core of 2,325.76 x 1,860.48 um and a die of 2,391.40 x 1,913.12 um (doc/plan.rst, Outline step).

The RTL changed after run R39, at commits 31bd3e5 and 62a3c44 (RTL freeze, below): the burst tracker holds 72 bursts behind a registered head, a beat taken at the edge of an AR handshake is not counted against that burst, and the descriptor registers load from select flops that reg_rst_n cannot pulse. The current layout is run R51 (runs/r51.rst): run R50's empty build (runs/r50.rst), whose antenna stage counts a diode as diffusion only (commit 662fca2), followed by the antenna-ECO stage of commits 6883d22 and 9200334, which gives the SRAM pins that the antenna stage leaves over the ratio a buffer of their own, repairs slew, setup and hold on the route as the diodes left it, and runs the antenna rounds again. Its sign-off run gives **SIGNOFF OPEN** (signoff 1.6d, runs/r51/signoff_excerpt.txt): 27 classes pass, among them slack (setup +0.169 ns at ss, hold +0.040 ns at ff, both modes at every corner), antenna, clocks (port skew 0.357 ns at ss), DRC, LVS, routing, the supply grid and static IR drop (0.567%). Electrical is open on its pending row (115 pins over the slew limit at ss and 11 at tt), and so is the die-area goal, so the block is not signed off. signoff/pending gives each open item's figure and cause. The own antenna check finds no violation on R51's GDS (worst 0.751 of the limit, on met5).

The runs that led to R51's figures, and what each decided, are recorded in runs/ (runs/index.rst lists them). The stage times of each run are in flow/README.md (Stage times).

## Targets and results

Sign-off figures are from run R51 (signoff 1.6d, runs/r51.rst, runs/signoff.csv, runs/r51/signoff_excerpt.txt): `make signoff` of commit 9200334 on twelve threads in run R50's build, with R50's stages up to the antenna stage kept, and a second sign-off run of the same layout at commit cad1c8e, whose pending list drops the antenna and hold rows that R51 no longer fails. Verdict: SIGNOFF OPEN, with electrical and the die-area goal open on their pending rows; not signed off. Rows marked R39 give the figures of the RTL before commits 31bd3e5 and 62a3c44 (commit cd9d6bc, runs/r38.rst). The own checks passed 7 of 7 on R51's layout. Cycles per MB are the time from the last beat of MB row 0 to the last beat of the field, divided by the number of MBs after row 0, with every port at full rate and a fixed read latency.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock (func, ss_100C_1v60) | 12.5 ns, 375 ps setup uncertainty, 5% OCV | sign-off setup WNS +0.169 ns, met at every endpoint in both modes at every corner (worst u_refine_search.load_token[34] to a column sum of search group 0); R39, the RTL before the mends: +0.089 ns | R51, 9200334 |
| hold (func and shift, three corners) | not negative | passes in both modes at every corner: +0.040 ns at ff (u_tile_tags.col[136] to update_hits[44]), +0.046 ns at tt, +0.187 ns at ss; mode shift times the register port's data inputs on clk, which the flow's constraints cut from clk and the ECO rounds repair on their own (flow/eco_shift_hold.tcl) | R51, 9200334 |
| scan shift (shift) | 50 ns | setup met in shift at every corner (+22.789 ns at ss); hold as above | R51, 9200334 |
| register clock | 40 ns, asynchronous | crossings pass; sdc, constrained and exceptions pass | R51, 9200334 |
| port budgets and skew | AXI 6.8 ns, side 5.0 ns, register port 16 ns, stream 5.6 ns; port registers within 0.5 ns of the mean (func) | output and input setup met; port skew passes: 0.357 ns at ss (u_out_stream.m_axis_tdata[21] at 5.692 ns against a mean of 6.049, 0 of 325 over), 0.209 ns at tt, 0.146 ns at ff; reg_clk 0.077 ns of 1.2 | R51, 9200334 |
| clock slew | 150 ps at the registers | passes: 131.77 ps at tt at u_interpolator.current_slot[152], 0 of 18,660 pins over | R51, 9200334 |
| slew, capacitance | 0.75 ns, Liberty limits | 115 pins over the slew limit at ss and 11 at tt (none at ff), worst 1.278 ns at ANTENNA_2019/DIODE and eco_clock_1_2812519/A on the register tree's level-7 net clknet_7_81_0_clk_regs (a miss, signoff/pending); capacitance passes at every corner | R51, 9200334 |
| throughput | 128 cycles per MB sustained | 121.27 (workload), 121.77 at 135 cycles of latency | bench, 62a3c44 |
| throughput, scattered vectors | 128 cycles per MB (a goal) | 121.70 with the beat-wide tile cache | bench run scattered, 62a3c44 |
| throughput, scattered at 135 cycles of latency | 128 cycles per MB | 122.65 | bench run scattered at +latency=135, 62a3c44 |
| throughput, every window clamped to the last line | 128 cycles per MB | a miss, set by the read port (runs/r16_tile_cache.rst): 131.0 on a top field and 129.0 on a bottom field at worst (130.96 and 128.97 on fields of 120 x 3 MBs with vectors (vx, +255) on both references, vx 0 to 3, 17 and 19, at 20 and 135 cycles of latency, 24 lanes); the bench run bottom_rows gives 129.70 (130.67 top, 128.73 bottom) | bench run bottom_rows and scratch fields, 62a3c44 |
| throughput, 4096-byte stride | 128 cycles per MB | 121.58 | bench run pages_4096, 62a3c44 |
| throughput, every window row cut at a page start (4096-byte stride, no window reused) | 128 cycles per MB at read latencies up to 135 cycles | 121.96 at 100, 120 and 135 cycles of latency (the 48-entry tracker before 31bd3e5: 122.39, 145.63 and 163.10) | bench runs page_start, 62a3c44 and 6b311a0 |
| outline | 2,130.9 x 1,725.4 um frozen (at most 3,677,000 um2) | missed: no floorplan routed at the frozen outline (R07, R10 to R13, R14); the outline step gives a die of 2,391.40 x 1,913.12 um at 1.25:1, 4,575,035 um2 (doc/plan.rst, Outline step) | R14, c0b005d; R15; R19 |
| size | about 36,000 cells estimated; the specification's limits plan 72,000, and sign-off's size check allows up to 108,000 | 72,004 cells after synthesis; sign-off's size check passes (71,905 without buffers and ties, at most 108,000); 99,202 standard cells placed and routed, with buffers, hold buffers and diodes | R51, 9200334 |
| approved cells | every instance on the list | 99,202 of 99,202 standard cells approved on the routed netlist and database, besides 8 macros and the fill and taps (own check), and on the views' netlists (views check) | R51, 9200334, own checks |
| scan | eight balanced chains, shift at 20 MHz | 8 chains of 2,332 to 2,333 flops; 37,588 bits shifted through all eight on the routed netlist with no mismatch (Icarus) | R51, 9200334, own checks |
| reset | no control output unknown after reset | control outputs known in all 64 cycles after reset (Icarus, four-state, routed netlist) | R51, 9200334, own checks |
| descriptor registers at reg_rst_n | an ignored write is never loaded, a write cut by the reset loads whole or not at all (interface note, Resets) | passes: all five registers load through a select flop that the reset can only lower; 366 trials of each case with no register wrong, 192 cut writes of case B loaded whole and 174 kept out; commit 6b311a0 fails on six reset flops in every load and on 11 trials of case A and 6 of case B | make descriptor-reset, 31bd3e5; make ci, 72beb61, b3ea3aa and 697a51c |
| hold buffers | under 8% of cell area | 4,284 buffers, 1.88% of cell area | R51, 9200334, own checks |
| utilization | (the plan's 48% at synthesis) | 50.93% of the core less macros on the routed layout, 37.67% for the synthesized and scan-replaced cells alone | R51, 9200334, own checks |
| routing | met1 to met5, no overflow, no violation | passes: zero global-route overflow; detailed route in 25 passes with 25 violations left, which the ECO stage's reroutes cleared; 0 opens, 0 shorts, 0 violations in sign-off over 94,448 signal nets | R51, 9200334 |
| antennas | no violation | passes: sign-off's check (check_antennas, with the SRAM LEF copies' 0.06 um2 of gate at each input pin) finds 0 nets; the own check on the final GDS finds none on any layer, worst 0.751 of the limit on met5 and at most 0.700 elsewhere (runs/r51/antenna_gds_final.txt), a diode counted as diffusion only in the antenna stage and the antenna-ECO stage (flow/README.md, Antennas) | R51, 9200334, own check |
| DRC, LVS | kit deck clean, layout matches | passes: 0 DRC hits (236 KLayout rules); LVS 291,594 instances, 94,523 nets and 408 ports compared, 0 opens, 0 shorts; macros are black boxes, density not checked | R51, 9200334 |
| static IR drop, power | 3% per rail, 6 mW per SRAM | 0.567% on VGND and 0.548% on VPWR at 175.9 mW (workload, typical corner), pass | R51, 9200334 |
| function | bench, coverage, mutants | sign-off's bench (the twelve runs of design.json and the seven extra runs of signoff/deint.toml, without the binds) 16 of 16 items, coverage and mutants pass (survivors below); tb/run_bench.sh's 26 runs, with the SRAM same-address, window order and clock-gate enable checks bound in, pass | make ci, 72beb61, b3ea3aa and 697a51c |
| gate-level simulation | bench on the synthesized and final netlists | passes, 24 of 24 | R51, 9200334 |
| equivalence | final netlist equal to the synthesized one | passes (6 of 6) | R51, 9200334 |
| RTL match | final netlist against the RTL | passes (6 of 6) | R51, 9200334 |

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
| burst tracker of 72 entries with a registered head; a beat taken at the edge of an AR handshake not counted against that burst; descriptor registers loaded from select flops decided a cycle ahead | 31bd3e5, 62a3c44 | at strides that are multiples of 4 KB the 48-entry tracker took 163.10 cycles per MB at 135 cycles of latency (bench run page_start); a stray beat at an AR handshake was taken as the burst's first beat and shifted every later one (bench run stray_beat); the descriptors' load enable could pulse or fall at a reg_rst_n edge (make descriptor-reset); R40's global route then gave -1.817 ns at the tracker's count through the 72-way head mux (runs/r40_r41.rst) |

The mutant check on the current RTL (make ci, 72beb61) leaves the same three survivors as before the mends of 31bd3e5 and 62a3c44: field_start without its reset, tag_odd_next stuck at 0 and a term of tile_first_set, each described below. The mutant check's survivors on the registered-enable RTL were field_start without its reset (rtl/mb_sequencer.sv) and a later assembler credit (owed >= 5 for >= 4, rtl/interp_assembler.sv). The bench now holds the workload rate to regression limits half a cycle over today's (122.3 top field, 121.3 bottom field), which catches the late credit; these limits are fitted to the current RTL, not taken from the specification, and a change that moves the rate must raise them with its reason. field_start without its reset still survives: it is reloaded with a 0 at the first clock edge inside reset and the reset synchronizer releases on the second, so under a reset held with the clock running, as the specification requires, nothing at the ports can tell it apart (the idle run with random and all-ones starts passes on it). It is listed here, and the design is not changed for it.

The registered enables (822f955) added one survivor among the control mutants: tag_odd_next stuck at 0 in the low gate's enable (rtl/interpolator.sv). The low word then also loads on odd words, after the pair beat has taken it, so nothing at the ports changes and only clock power rises. The bench's enable check (tb/interp_enable_check.sv, bound by tb/run_bench.sh) compares every registered enable with its combinational form and fails on it, but sign-off's mutant runs do not load that check, since it reads internal signals that the netlist runs lack.

On the beat-wide tile cache three more survivors changed only which unlocked tag entry is replaced. The bench run alone now catches two of them, pointer bit 3 stuck at 1 and entry 56's unlocked bit stuck at 0 in the compare that orders the victims (rtl/tile_tags.sv). It lets one MB into the block at a time, sending each side beat only after the MB before has left the stream, so every miss sees the locks of its own MB alone. Each MB's bursts must then be those of the fetch count model's replay of the replacement pointers (bursts.hex of the cases tag_capacity, half_wait and pressure).

Entries 44 to 47 of half 0 never chosen after the pointer wraps (rtl/tile_first_set.sv) still survives. It shows only when entries 0 to 43 and every entry from the pointer to 63 are locked, at least 60 of the half, which takes three or four MBs in flight. The locks at each miss then depend on when the search and the interpolator release, which the ports do not show, so no replay from the ports can predict the victim. The run alone is an extra bench in signoff/deint.toml, so it does not count at a release.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, which CI runs from `.ci/run`: cases, model tests, the antenna check's own tests, every run of `tb/run_bench.sh` with its bound checks, the bench's planted faults, the descriptor reset check, sign-off function checks (lock, design, bench, coverage, mutants), flow through global placement, four-state reset check, `signoff --early`, the floorplan check and the supply feed points. The bench and its planted faults run beside the other steps and share one testbench build, which is rebuilt whenever the stamp of its flags, tools and sources changes. Clean runs took 963 s on commit ecda81b and 879 s on 7c6e32a (16.1 and 14.7 minutes, against the aim of 20), on 15 cores beside a 12-thread layout run, and the testbench build (946 and 870 s) set that time; 898 s on 1b3cbd1 (bench 889 s), beside the own checks' scan shift simulation; 797 s on 662fca2, beside run R50's ECO stage |
| `make cases` | regenerates the bench's cases from the reference model (`make check-cases` compares them) |
| `bash tb/run_bench.sh` | builds the testbench with Verilator and runs its twenty-six runs, with the SRAM pin checks bound into the macro models, the window order check into the sequencer and the window cache, and a check of the interpolator's registered clock-gate enables against their combinational form into the top |
| `make bench-faults` | drives one bad burst for each burst check of the bench's memory model, then runs the edges test clean, with the search's context misread and with one current-lines request hidden from the window order check, and fails unless the clean run passes and every check fails on its fault |
| `make descriptor-reset` | checks the descriptor registers at a register-port reset on a Yosys netlist of csr, in two parts. Their loads must decode no flop that reg_rst_n clears, except through select flops that a partial clear can only lower. A timed Icarus simulation then asserts reg_rst_n within 3 ns of each reg_clk edge of a write ignored under PENDING (case A) and of an accepted write (case B), with each reset flop clearing at its own random delay and a flop whose input moves at the edge capturing 0 or 1 at random. `make descriptor-reset-fault` runs it on commit 6b311a0 and fails unless that commit is rejected by both parts |
| `make flow-place` | synthesis, scan replacement, floorplan, pins, power grid, placement and scan stitching under build/flow |
| `make signoff` | the whole flow to GDS, hand-off views and the routed picture, then `signoff run signoff/deint.toml` and the project's own checks; on twelve threads from release 1.0 (stage times in flow/README.md; run R25 on eight took 5.8 minutes for the clock tree, 33.9 for global routing, 78.7 for detailed routing, 30.0 for the ECO stage, 41.2 for the antenna stage and 28.5 for the sign-off run) |
| `make flow-correlation` | the global-route estimate against the detailed route and its extraction, by net class and layer (runs/r23_correlation.rst) |
| `make views` | the hand-off views of build/flow/final under build/flow/views, with their checks (doc/integration.rst) |
| `make own-checks` | the own checks of the routed layout: approved list, scan shift, four-state reset, utilization, hold-buffer share, port-register latency, antenna ratios on the GDS (`scripts/antenna_gds.py`) and the SRAM paths (estimates) |
| `make model` | the Murphi models of the tile protocol (needs Debian's rumur; not in CI) |
| `make flow-route` | the flow through the clock tree and global routing; detailed routing (`make flow-droute`) starts only from a global route without overflow and with setup within 8% of the period and hold above -0.2 ns, unless `ROUTE_MAX_OVERFLOW=N` lets a stated overflow through for a run whose record says why |

Tools: the machine's `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Magic, Netgen and Python 3, with the sky130A kit's sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`. `build/` holds every result and is rebuilt from the committed files.

## Documents

- doc/plan.rst: the specification, with the algorithm, budgets, floorplan and clocking
- doc/interface.rst: ports, registers, formats and behaviour at the ports
- doc/design_review.rst: the review findings and the test or run that covers each
- doc/integration.rst: notes for the chip top
- runs/: the table of runs and a record of each run that decided something
