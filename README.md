# deint: motion-compensated deinterlacer

deint turns each coded field of 1080i 4:2:2 video into a progressive frame. It takes the decoder's vectors over a 64-bit side link, reads windows of the two opposite-parity reference fields and the current field over a 128-bit AXI4 read port, refines each vector over nine half-pel candidates by SAD, and blends a motion-compensated sample with an edge-directed intra-field estimate for every missing line. The frame leaves on a 64-bit AXI4-Stream. The block is closed flat on sky130hd at 80 MHz with eight OpenRAM macros and only the fab's approved subset of sky130_fd_sc_hd.

![Placed layout: six 512x32 macros in three rows at the west, the two 256x32 macros at the foot of the east strip, logic in the bands and the strip](runs/r03/layout.png)

The picture is the placed design of run R03. The block is **not signed off**: it has been placed and given a clock tree, but it does not yet route in its outline (run R05), so no GDS exists and no whole sign-off run has been made. signoff/pending lists what is known to miss.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock (func, ss_100C_1v60) | 12.5 ns, 375 ps setup uncertainty, 5% OCV | WNS -0.186 ns placed, before timing repair | R03, 4eda046 |
| scan shift (shift) | 50 ns | WNS +12.5 ns placed | R03, 4eda046 |
| register clock | 40 ns, asynchronous | crossings bounded by set_max_delay 12.5 ns; `signoff --early` sdc, constrained and exceptions pass | CI, this commit |
| port budgets | AXI 6.8 ns, side 5.0 ns, register port 16 ns, stream 5.6 ns | in func.sdc as the limits give them; `signoff --early` sdc passes | CI |
| throughput | 128 cycles per MB sustained | 122.83 (workload), 123.21 at 135 cycles of latency | bench, 4eda046 |
| throughput, scattered vectors | 128 cycles per MB | 230.44, a listed miss (review item SR3) | bench, 4eda046 |
| size | about 36,000 cells, SAD_LANES 24 to 32 | 62,951 synthesized at SAD_LANES = 24, 70,237 placed | R01, R03 |
| outline | 1.25:1, 48% at the first synthesis | core 2,090.7 x 1,672.8 um, 47.96% at the floorplan, 58.6% placed | R02, R03 |
| approved cells | every instance on the list | 70,237 of 70,237 standard cells approved on the placed netlist | R03 |
| scan | eight balanced chains, shift at 20 MHz | 8 chains of 1,802 to 1,803 flops; scripts/scan_shift.py shifted 29,111 bits through all eight on the placed netlist | R03 |
| layers | signals met1 to met5, grid met4 and met5 | flow settings, held by scripts/check_floorplan.py | CI |
| hold, hold buffers | hold at ff; buffers under 8% of cell area | +0.050 ns at ff after the tree with 6,692 hold buffers, 8.5% by count (share by area not measured yet) | R04 |
| routing | met1 to met5, no overflow | global route demand 104% of the supply, not routable at the present size | R05 |
| static IR drop | 3% per rail, 6 mW per SRAM | not run yet (needs the routed design) | - |
| function | bench, coverage, mutants | 12 of 12 bench runs, coverage and mutant bars pass | signoff --only lock,design,bench,coverage,mutants (build/signoff/fn2), a6d23c7 |

Figures marked placed use parasitics estimated from placement. SRAM timing rests on typical-only views with a 10% derate, so every figure through a macro is an estimate.

## RTL freeze

The RTL is frozen at commit 4eda046. The flat synthesized netlist at SAD_LANES = 24 has 60,622 cells and 585,409 um2 of standard cells, 675,627 um2 once every flop is replaced by its scan twin. By the plan's rule (48% over the core less the 2,088,656 um2 of macros, 1.25:1) the core is 2,090.7 x 1,672.8 um and the die 2,130.9 x 1,725.4 um, with 20.2 um margins at the sides, 32.6 um at the foot and 20.0 um at the head for the supply ring. The floorplan keeps that outline from now on (CORE_SIZE in flow/flow.mk), and every RTL change needs a reason from a report, a review or a failing test, written in its commit. CI checks coverage from the freeze on.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: cases, model tests, sign-off function checks (lock, design, bench, mutants), four-state reset check, flow through global placement, `signoff --early` and the floorplan check; CI runs it from `.ci/run` |
| `make cases` | regenerates the bench's cases from the reference model (`make check-cases` compares them) |
| `bash tb/run_bench.sh` | builds the testbench with Verilator and runs its twelve runs |
| `make flow-place` | synthesis, scan replacement, floorplan, pins, power grid, placement and scan stitching under build/flow |
| `make signoff` | the whole flow to GDS and hand-off views, then `signoff run signoff/deint.toml` and the project's own checks |
| `make model` | the Murphi models of the tile protocol (needs Debian's rumur; not in CI) |

Tools: the machine's `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Magic, Netgen and Python 3, with the sky130A kit's sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`. `build/` holds every result and is rebuilt from the committed files.

## Documents

- doc/plan.rst: the specification, with the algorithm, budgets, floorplan and clocking
- doc/interface.rst: ports, registers, formats and behaviour at the ports
- doc/design_review.rst: the review findings and the test or run that covers each
- doc/integration.rst: notes for the chip top
- runs/: the table of runs and a record of each run that decided something
