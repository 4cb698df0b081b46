# deint: motion-compensated deinterlacer

deint turns each coded field of 1080i 4:2:2 video into a progressive frame. It takes the decoder's vectors over a 64-bit side link, reads windows of the two opposite-parity reference fields and the current field over a 128-bit AXI4 read port, refines each vector over nine half-pel candidates by SAD, and blends a motion-compensated sample with an edge-directed intra-field estimate for every missing line. The frame leaves on a 64-bit AXI4-Stream. The block is closed flat on sky130hd at 80 MHz with eight OpenRAM macros and only the fab's approved subset of sky130_fd_sc_hd.

LAYOUT_PICTURE

## Targets and results

TARGETS_TABLE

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
