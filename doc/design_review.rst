Design review
=============

The plan was reviewed by reading only, before design work, against the requirements. The reviews worked concrete cases through it: pin and area counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each finding below has the case that fails, the fix now in the specification, and the test or run that must show it. A second reading of the plan later added SR1 to SR4, and the architecture changes after the RTL freeze, from the bench run scattered and the layout runs R05 and R07, added AC1 to AC3. A review of the plan as changed by AC1 to AC3 added CR1 to CR16. CR7 to CR9 are resolved in the floorplan (FP2, FP3) and the clock tree. A review of the third floorplan added TF1 to TF12, and that floorplan puts VC0 and VC1 together beside the sequencer (CR10). A review of the registered-enable change after run R22 (commit 822f955, the interpolator's clock-gate enables loaded a cycle ahead and a three-entry beat FIFO in the output stream) added RE1.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR1
     - high
     - With zero vectors each half-pel window covers lines -1 to 8 and words -1 to 8, so with 16x8 tiles it spans 3 x 3 tiles. A static MB then fetches 114 beats and three MBs in flight need up to 36 of 32 slots.
     - Tiles of 16x4 samples, 64 slots in the same banks. A static MB fetches 80 beats (88 in a top field) and three MBs hold at most 55 slots.
     - bench run workload (FIGURE cycles_per_mb); placed timing of the tag compare
   * - DR2
     - high
     - 32 bursts in flight at 100 cycles of latency give 0.31 bursts a cycle, so 42 bursts per MB take 134 cycles.
     - The burst tracker holds 72 bursts, which covers about 206 cycles of latency at 44 bursts per MB.
     - bench run workload at 100 cycles of latency
   * - DR3
     - high
     - A 4-beat burst over two tile rows can cross a 4 KB boundary (0x1000_0FE0 with a stride of 3,840 bytes), which AXI4 forbids.
     - Every burst is one 2-beat tile row, 32 bytes aligned, so no burst can cross 4 KB. The 4-beat merge of the plan is dropped, because a steady MB needs only one new tile column per reference, which gives no pairs to merge.
     - bench memory model fails any burst across 4 KB; bench run pages
   * - DR4
     - high
     - The interpolator reads one word beyond each side of the MB and, in a top field, the row below. Those tiles were not locked and could be evicted while read.
     - The fetch looks up and locks the current tiles of columns c-1 to c+1, plus the row below in a top field. One MB needs at most 33 tiles.
     - bench runs random and pressure; tile protocol models
   * - DR5
     - high
     - In a bottom field MB m-1 overwrites line-store word 8m-1 before MB m reads it as its left neighbour.
     - Each MB reads the old line before it writes, and keeps word 8m+7 of the old line in a register for MB m+1.
     - bench runs on bottom fields, compared with the model at every MB boundary
   * - DR6
     - high
     - (a) reg_rst_n during the field handshake clears the descriptor while the core may capture it. (b) rst_n alone with bursts outstanding lets stale beats mix with new bursts.
     - (a) The descriptor registers have no reset, and writes are ignored while a request is pending. Each register loads from a select flop decided a cycle ahead from terms that reg_rst_n can only move towards no write. (b) rst_n is the AXI port's ARESETn and the fabric's port must be reset with it. A beat with no burst outstanding is dropped and sets UNEXPECTED_BEAT, and an AR handshake at the beat's own edge does not count.
     - bench runs core_reset, reg_reset, axi_errors and stray_beat, and make descriptor-reset for (a) with reg_rst_n at a reg_clk edge
   * - DR7
     - medium
     - With a window clamped at a picture edge, a packed read of four words can need two different words of one bank in one cycle.
     - Coordinates are clamped before the banks are read, so no sample outside the picture is read. Where clamping still puts two words of one beat in one bank, the beat takes a second read cycle.
     - bench run edges
   * - DR8
     - high
     - Two 256x32 macros stacked in a centre column left about 103 tracks for 170 nets and 85% density before buffering.
     - Six 512x32 macros in three rows at the west with bands between them, and the 256x32 pair at the foot of an east strip that holds the logic.
     - floorplan run through global placement: congestion, density by region, layout picture
   * - DR9
     - high (estimate)
     - The 512x32 Liberty is typical only, and the only hot view of an OpenRAM macro is 13 times slower, so a read may not fit in half a cycle.
     - Superseded by SR1. The SRAM timing is reported as an estimate, with a 10% derate on the typical view.
     - sign-off timing in both modes at both corners
   * - DR10
     - medium
     - Some port 1 address pins lie on the bottom edge beside port 0, so a register beside the read pins cannot reach them without a route round the macro.
     - The floorplan script reads every macro pin from the LEF, and the read address is registered once in the read band.
     - floorplan script output; global route with no overflow at the macro ends
   * - DR11
     - high
     - Found while writing the reference model. The search finds the vector that matches the current lines, and the plan applied it unchanged to the missing lines, which lie one frame line away. A static scene then gave little more than line doubling (27.4 dB on the workload case against 31.6 dB with the offset).
     - The MC sample of a missing line uses the final vector moved by one half-line unit, down in a top field and up in a bottom field. The reference tile set of a top field takes one more line so that the MC lines stay inside it.
     - model tests; every bench run compares against the model
   * - DR12
     - high
     - Found by the tile protocol models (make model). With the read data held off, an MB that misses 13 tiles in a row queues 52 bursts for a tracker of 48 entries.
     - A burst enters the tracker only when it leaves the address unit, and the address unit waits while the tracker is full, so the miss queue and then the lookups stall. No burst is lost or issued untracked.
     - bench memory model checks at most 72 bursts outstanding in every run (the random run reaches 72); protocol models
   * - DR13
     - high
     - Found by the tile protocol models. A context handed back to the fetch before its last release is applied lets a later MB lock a tile under a stale release, or leaves a lock set across a field start.
     - The sequencer frees a context from the same interpolator release that clears its locks, in the same cycle, and the search's release of the unchosen reference always comes first. A field start waits for every context to be free.
     - bench runs random and parity (tag pressure and back-to-back fields); protocol models
   * - SR1
     - high
     - Window reads run back to back. The macro drives read data after the falling edge and loses it soon after the next rising edge, so a register on the following falling edge captures invalid data. STA with the falling-edge launch arc alone shows a clean full cycle.
     - Read data is captured at the rising edge that ends the read cycle, in a register beside the macro pins, so the read has half a cycle (6.25 ns including wire), as the requirements state. The kit's simulation model drives X after each rising edge, so the bench sees a late capture.
     - sign-off timing of the macro-to-capture paths; bench and gate-level runs with the kit's SRAM model
   * - SR2
     - high
     - rst_n alone in mid-field loses the MB count while the decoder goes on sending the field, so every later field is offset by the beats already sent.
     - Bit 63 of the side data marks MB 0 of a field. After a core reset the intake discards beats until a marked one, and a field start discards unmarked beats and sets SIDE_SKIPPED. The interrupted field is abandoned.
     - bench run core_reset
   * - SR3
     - high
     - Scattered vectors make every window touch 3 x 4 tiles and reuse none, so a top field needs 216 beats per MB, below 60 fields a second.
     - Whole-tile fetching was kept at first and the rate listed as a miss. Superseded by AC1.
     - bench run scattered (FIGURE cycles_per_mb_scattered)
   * - SR4
     - medium
     - In the scan capture cycle the register-port flops run on clk through the clock mux, and a core flop feeding a register-port synchronizer is a same-clock hold path. Both sign-off modes removed it.
     - shift.sdc holds test_mode at 1 and leaves scan_en free, with no crossing exceptions, so shift and capture paths between the two clock trees are timed at 50 ns with hold.
     - sign-off timing in mode shift at the fast corner
   * - FP1
     - high
     - The floorplan of DR8 put the search, the interpolator and the fetch in the east strip beside the vector cache, so the window reads crossed a 142 um band and the macro rows could only be crossed through 20 um channels. Run R07 overflowed global routing by 44,755 and left half of its detailed-routing faults over the macros.
     - Three tiers of two 512x32 macros with every window bank reading onto one band, the line store facing the next, the middle tier open between them and VC1 beside the fetch's passage. Cells are seeded in their unit's region before global placement. First global route 16,291 overflow, 6.17 m (R07's database with the same router: 26,135, 6.65 m). Still open: zero overflow is not reached.
     - run R10 (global route)
   * - AC1
     - high
     - The bench run scattered gives 230.44 cycles per MB against the sustained 128 (by the bench's earlier measure, which left out the first four MBs of every row). Whole 8 x 4 tiles make a scattered top-field MB fetch 216 beats, and a reference window that needs 3 or 4 beats of 11 lines takes 12 tiles of 8 beats.
     - Tiles one beat wide and four lines tall, 128 slots in two tag halves of 64 by the beat column's low bit, so each compare is the 64-entry one of the first RTL. A requested bit per line, and bursts of one to four beats along a window row, cut at 4 KB. Windows are read once the bursts counted at their mark have landed, and a kind is released only after it was read, so the victim choice needs no fill state. A scattered top-field MB fetches at most 106 beats in 31 bursts, and three MBs hold at most 120 slots.
     - bench run scattered (FIGURE cycles_per_mb_scattered, at most 128); fetch count model; tile protocol models with mutants for an early read, an early decision and a partial hit; bench memory model with ARLEN 0 to 3
   * - AC2
     - high
     - Runs R05 and R07 do not route. Three 129-bit client buses with their four-beat buffers, a 320-bit line bus and a 256-bit write bus run from the macro rows to the east strip, and in run R01 the window cache with its tags and the interpolator take 38,900 cells against 13,500 planned.
     - Data crosses at the width of its macro. The read band drives one 128-bit return bus and the client buffers sit at the clients, the line store moves a word pair a cycle each way, and bank writes leave the tracker at beat width. Every buffer is sized by a round trip written in the plan, and the plan gives the expected size of each unit.
     - next synthesis against the plan's unit sizes; global route of the next floorplan; bench runs workload and scattered
   * - AC3
     - high
     - fld_parity, constant during a field, fans out from the descriptor register across the die into the interpolator's 320-bit row mux and the line-store write bus, and is the worst setup path of run R07 (-3.815 ns to ls_write_words[213]).
     - Each unit keeps the descriptor fields that it uses in its own registers beside its logic, loaded at the field start, and decisions for one MB are registered with the MB, so no descriptor bit crosses the die on a timed path.
     - sign-off timing of the next run; bench runs workload (both parities) and parity
   * - CR1
     - high
     - A window's mark stays in its register after the window is read. In the pressure case up to 147 bursts enter between two marks of one context and kind, so the 7-bit completed count passes the old mark before the new one is written, the ready bit is set early and the search reads lines that have not landed.
     - A mark-pending bit, set when the mark is written and cleared when the ready bit is set. Only a pending mark is compared, and a context's ready bits are cleared when it takes a new MB.
     - protocol model mutant pipeline-unarmed-mark (no pending bit, 2-bit counts) fails by an early read and the clean model passes; bench run random with the pressure case at a 4096-byte stride near a page boundary, each window read checked against memory
   * - CR2
     - medium
     - The rate at 135 cycles of read latency was never tested with scattered vectors. The margin argument (release about 150 cycles ahead against 100 + 44) fails at 135 + 44 = 179, and the loop through the release is estimated at (L + 103) / 2 to (L + 115) / 2 cycles per MB, 119 to 125 at L = 135.
     - The plan states the loop, the estimate and the scattered figure expected at 135 cycles of latency.
     - bench run scattered at +latency=135 with 24 lanes (FIGURE cycles_per_mb_scattered, at most 128)
   * - CR3
     - medium
     - Four client buffer entries do not cover the credit loop. Grant in cycle 0, entry readable and popped in cycle 4, credit back at the arbiter in cycle 5 (6 if registered at both ends), so one client gets 0.8 beats a cycle and the search needs 83 cycles of reads for its 66 beats against 72 of compute.
     - The credit is registered at the client and at the arbiter, since the clients are placed far from the read band, and the search's buffer has six entries. The interpolator's row assemblers keep four, since each needs at most 23 beats in 64 cycles.
     - unit testbench of the read arbiter with one client and a backlog, one beat every cycle
   * - CR4
     - medium
     - The read-port budget leaves out the second cycles of clamped beats. A reference window clamped at the bottom takes 30 cycles instead of 25 and its MC lines 27 instead of 23, so MB (60, 67) with vy = +255 and MB (0, 0) with W0 = -7 need 126 of 128 cycles.
     - The budget includes them: at most 126 cycles in a top field and 123 in a bottom field over every vector, by the fetch count model.
     - bench run edges with vy = +255 on the last 16 MB rows and the read port's busy cycles per MB; model tests
   * - CR5
     - medium
     - A beat is written into its bank three or four edges after its R handshake, and a grant reaches the read pins one or two cycles after the ready bit. Counting completion at the R handshake lets a read meet the write of the same address on the other port in one cycle, which the OpenRAM macros leave undefined.
     - A burst is completed at the edge at which its bank registers the write of its last beat, with the count kept beside the write flops, so the first read of a landed word comes at least two edges after its write.
     - bench runs with latency jitter and the kit's SRAM model, asserting that no read and write of one address are registered at the same edge
   * - CR6
     - medium
     - The new unit sizes add 6,323 cells (10%) in the frozen outline, so the floorplan utilization rises to about 52.8% and the check that wants 48% within one point fails.
     - The plan states that the outline is frozen and the utilization rises (about 52.8%, 53.2% with the search's six-beat buffer). The own utilization check now holds the core to the frozen size and reports the outline's utilization without a bar (commit dd06aa0).
     - own checks' utilization on run R12's placement: core 2,090.70 x 1,672.80 um, outline utilization 46.51%; fails on a core 50 um wider
   * - CR7
     - medium
     - The fetch units (ref_fetch, tile_tags, mb_sequencer and csr, about 236,000 um2) do not fit the top band region seeded for them (about 272,000 um2 free, about 90% local density). tile_tags would spill into the window band across the 164 um passage, and the cut count puts tile_tags on the wrong side.
     - Resolved in the floorplan, see FP3 (run R11).
     - placement density by region and the cut count of the next floorplan
   * - CR8
     - medium
     - WC2 and WC3 are written from the line band, far from the fetch. The beat bus (about 137 wires) runs through the 164 um passage between VC1 and WC0 and down the middle, with its ends 1,367 um apart.
     - Resolved in the floorplan, see FP2 (run R11).
     - global route of the next floorplan through the passage and the cut count of the beat bus
   * - CR9
     - medium
     - The clock tree hangs each SRAM clock pin on the nearest ungated leaf by distance, not on the leaf of the registers that capture or write it. A macro can be up to about 1.5 ns late, and clk0 and clk1 of one bank, 416 um apart, get different leaves.
     - Each SRAM clock pin hangs on the leaf that clocks most of the registers at its port's pins, found through buffers and inverters (flow/cts.tcl). On the clock tree of the three-tier floorplan every macro clock pin lies within -0.180 to +0.282 ns of the mean of its port registers.
     - clock tree report of each macro clock pin against its port registers (reports/cts_clock.txt), commit ebc13c7
   * - CR10
     - medium
     - VC0's read port faces the die's bottom edge about 1,550 um from mb_sequencer, with 41 wires across both cuts, and its capture registers have no legal place in that strip. VC0 at the bottom and VC1 at the top west split one vector entry across the die height.
     - The third floorplan stacks VC0 (upright) and VC1 (flipped) at the spine's foot, so both read ports face the vector band between them, where the sequencer stands. VC0's write port faces a 40 um foot channel whose rows hold its write registers.
     - run R14 (capture registers beside the pins, reports/capture_registers.txt)
   * - CR11
     - low
     - A 4096-byte stride cuts every row of a window that spans the page start, up to 62 bursts per MB, where the tracker covers about 97 cycles of latency, under 100.
     - The tracker holds 72 bursts, which cover 147 cycles of latency at 62 bursts per MB, so the rate holds for any stride that is a multiple of 4 KB (block plan, Budgets per MB).
     - bench runs pages_4096 and page_start at 100, 120 and 135 cycles of latency; model tests (62 bursts)
   * - CR12
     - low
     - With four contexts the slot margin is one entry (71 in the worst half before the release of MB n - 2, 63 of 64 after), and the fetch count model checked only three MBs.
     - The fetch count model replays four contexts with the search's partial releases, and the plan states the margin.
     - model tests (71 and 63 in the scattered case, and a failure without the release)
   * - CR13
     - low
     - A window with no bursts of its own can get a mark that is lower than older bursts still in the miss queue ahead of the tracker (DR12). It is safe only because the search and the interpolator read in MB order, which the plan did not state.
     - The plan states the rule that makes it safe: every reader takes windows in MB order.
     - bench assertion that each reader's window requests follow MB order; bench run random (fill_wait and pressure cases)
   * - CR14
     - low
     - Stale documents and configuration. The plan's Units table still gave tile_tags 64 entries with fill state, the plan's Floorplan section describes the old columns, and the sign-off configuration still allows a constant m_axi_arlen and m_axi_araddr[4:0], which is false once ARLEN runs from 0 to 3.
     - The tile_tags row is corrected. The Floorplan section is rewritten with the floorplan. The sign-off allow entry changes with the RTL of AC1.
     - sign-off's constant-output check on the RTL of AC1
   * - CR15
     - low
     - The line-store boundary word is not clamped at row ends. MB 0 of a row would take the previous row's word from the boundary register, and for the last MB the pair 8m + 8 and 8m + 9 lies past the line and reads stale data.
     - MB 0 takes word 0 for word -1, and the last MB reads four pairs and takes word 8m + 7 for word 8m + 8.
     - bench run edges with bottom-field cases of width 1 and 2
   * - CR16
     - low
     - Clock-gate enable paths were missing from the timing plan. A gate's clock pin is 0.3 to 0.6 ns earlier than its registers, and the tag entry loads have about 11.2 ns for the 7 ns compare plus the decode and the fanout to the 64 gates of a half. It fits.
     - Rows for clock-gate enables and tag entry loads in the timing plan.
     - sign-off timing of the clock-gating checks at the slow corner
   * - FP2
     - high
     - The review of the changed plan, finding 8. WC2 and WC3 were written from the line band, far from the fetch, so the beat bus (about 137 wires) ran through the passage beside VC1 and down the middle column and split 1,367 um apart, and the write logic at both ends of the line band had nets across WC2 (90 at global placement).
     - WC2 and WC3 are flipped, so that every window bank is written from the top band or the window band and WC2 and WC3 read onto the line band. Nets across WC2 at global placement fell to 14.
     - run R11 (first global route of the clock-tree database)
   * - FP3
     - medium
     - The review of the changed plan, finding 7. The fetch units did not fit the top band seeded for them, so the tile tags spilled into the window band across the passage, and the cut-line budget counted them on the window side.
     - The tile tags are seeded in the passage beside VC1, on the window side where the budget counts them, and the top band is 124.5 um tall instead of 103.8. After global placement the top band reads 39% density (97,267 um2 of cells), with room for the planned growth of the fetch.
     - run R11 (density by region after global placement)
   * - TF1
     - high
     - The third floorplan, finding 1. A line through WC2, VC1 and WC3 (y 620 to 946) is crossed vertically only in the two 107 um ways beside VC1 and the two 15 um edge channels, about 540 kept tracks, while about 2,960 nets of run R13 cross the line above it and nearly all of them must pass there too.
     - The line is in the budget ("ways beside VC1"), and the interpolator is seeded above VC1 and in the east strip, so that only the line store, the output stream, the sequencer, the side intake and the register port stay below it. The budget still reads 425% there with R13's nets, so the frozen outline is judged by run R14's global route.
     - doc/cut_demand.txt; run R14 (first global route after the clock tree)
   * - TF2
     - high
     - The third floorplan, finding 2. The lines across the spine read 166% and 176% of their kept tracks before the floorplan is built, and 120% without scan and clock nets.
     - Not fixed at the frozen outline: no arrangement of these macros leaves more than the spine's 682 um for vertical wires, since only met5 crosses a macro. The first global route of run R14 measures the shortfall, and the outline step is computed from it (section Outline step).
     - run R14; run R15
   * - TF3
     - high
     - The third floorplan, finding 3. At 11.76 um2 a planned cell the window cache fills 83% of the read bays and the fetch 80% of the spine head and top bands, while the lower regions stand at 49%.
     - The read bays take half of a column's spare height and the lower bays 30%, the search takes the lower 30% of the spine above the read bays, and the interpolator moves above VC1 (TF1).
     - run R14 (density by region)
   * - TF4
     - medium
     - The third floorplan, finding 4. The Unit sizes table adds 9,619 cells to R01 (55.3% at the frozen outline), not 6,323, the fetch path is 36,800 cells, not 34,500, and the cells with AC1 and repair fill at least 70% of the free area.
     - Figures corrected in Unit sizes and Area.
     - next synthesis with AC1
   * - TF5
     - medium
     - The third floorplan, finding 5. The side pins are met3, VC0's read address bits 4 to 7 face the foot channel and VC1's its top edge, and the address bits 7 and 8 of each window bank's read port lie on its far edge, 450 to 700 um from the read bay, unbuffered.
     - Section Macro pins corrected. The flow's repair buffers these nets after placement (a macro input is not a flop output that must stay unbuffered), and the sign-off slew and capacitance checks judge them.
     - sign-off electrical on the routed database
   * - TF6
     - medium
     - The third floorplan, finding 6. The interpolator was seeded on both sides of the vector cache, and below VC1 only about 560 tracks run east to west.
     - The interpolator is seeded above VC1 and in the east strip only, and a line across the vector cache is in the budget.
     - doc/cut_demand.txt; run R14
   * - TF7
     - medium
     - The third floorplan, finding 7. The IR estimate of about 35 mV is most of the 54 mV budget, and a chip top adds its own drop.
     - The specification's limit of 3% is the block's own share, judged by sign-off at the typical corner. The estimate is 1.9%, and the power.tcl comment now says so.
     - sign-off ir on the routed database
   * - TF8
     - low
     - The third floorplan, finding 8. The line store ties its unused port 1 (csb1 high, addr1 low) and clocks clk1, and on LS0 and LS1 standing flush with the core's foot, clk1 and two address pins lie on the flush edge.
     - LS0 and LS1 stand one gcell above the core's foot, so that a channel reaches those pins.
     - run R15 (routing, pin access)
   * - TF9
     - low
     - The third floorplan, finding 9. The die is 2,130.9 x 1,725.4 um, 1.235:1, and only the core is 1.25:1.
     - The outline rule is applied to the core, as the plan's Floorplan section derives it. Noted in the integration notes.
     -
   * - TF10
     - low
     - The third floorplan, finding 10. The column-to-spine lines stood inside the halo, where 5,269 tracks were counted instead of the 1,630 beside the macros, and 5,751 cells had no group.
     - The lines stand at the macro edges, and the vector cache's cells are in the vector group. The 5,400 cells left out are tie cells and cells that no unit's flops reach within a few nets.
     - doc/cut_demand.txt
   * - TF11
     - low
     - The third floorplan, finding 11. A 10% derate on typical-only SRAM views is small against the 2.0 to 2.2 times slower cells at the slow corner. The half-cycle read still leaves about 4.2 ns at a derate of 2.2.
     - Not changed: the sign-off configuration sets the derate on the macros' typical views. The estimate is stated in the timing plan.
     - sign-off slack at the slow corner
   * - TF12
     - low
     - The third floorplan, finding 12. The rail drop is 0.017 mV, the east die margin 20.0 um, and the core area 3,496,212 um2 before the site and row snap.
     - Text corrected.
     -
   * - RE1
     - low
     - A scan shift leaves the new enable registers at any value, and the specification's Test mode section does not say that a reset must follow before functional use. If test_mode and scan_en fall after a shift that leaves the output stream with three beats and beat_ready high, the next push wraps the count to 0 and three beats are lost. A shift that leaves pipe_enable high while beat_valid is high and beat_ready low drops the held beat. The RTL before the change loses beats in the same way from a count of 3 in its two-entry FIFO.
     - None in the RTL. Every new enable register is on the core reset and equals its old expression from the first cycle after a reset, and neither the specification nor the testbench runs traffic after a shift without one. The Test mode section of the specification now requires rst_n and reg_rst_n to be asserted after test mode.
     - four-state reset check; bench runs core_reset and stall_reset (the enable check from the first cycle after each reset)

The reviews also worked these cases and found them sound. The port budgets after 375 ps of setup uncertainty (AXI 5.33 ns, side information 7.13 ns, output stream 6.53 ns, register port 23.6 ns) all meet a register at the pin edge. The static IR budget of 48 mV per rail needs about 14 um of met5 strap width per side across a 703 um column at 16 mA.

The review of the changed plan found these sound: the window sizes (44 and 40 beats, at most 16 tiles), 106 beats, 31 bursts, 44 lookups and 38 new slots per MB, at most 22 tags per half per MB, 120 slots for three MBs, the tracker's 195 cycles at 31 bursts (143 at 42), the AR channel at 31 of 128 cycles, the 4 KB cut, the unclamped read port at 112 cycles, freedom from deadlock, the line store's nine port-0 accesses per MB with the read first, the clock tree's exclusion of gated leaves, and the clock-gate clones' connections.

The review of the registered enables found these sound. Each next-state term equals the state that it predicts, including bottom at a field start, load_valid on a take or a free, the pushes cleared by a take, the slot and lane of the line above, and period 8 of a bottom field. The lane writes still take the live ls_pair_valid, so a pair that arrives in the cycle of its write needs no prediction. The reset values (pipe_enable, blend_advance and beat_ready 1, slot 0 lane 0 selected, every other enable 0) are the old expressions on the reset state, so nothing changes in the first cycle after a reset. The ready is decided from the count and the push, so the FIFO holds at most three beats. With the sink always ready, the six rate figures of the bench are the same before and after the change (121.88 cycles per MB on the workload, by the bench's earlier measure, which left out the first four MBs of every row). The stall cases hold with tready low for one cycle, for 300 cycles, toggling every cycle, and low with two and with three beats held, and the first beat after a long stall leaves without a gap. The bench run ready_patterns ends at 208 us against 210 us on the RTL before the change. Core resets with three beats held and the interpolator stopped in mid-MB or at the last step of period 8 in a bottom field, and one with tready toggling, leave no beat of the old field, and the next field is complete. Every new clock gate has scan_en on its test enable. The synthesized netlist keeps both copies of pipe_enable (pipe_enable and blend_advance), and the four-state reset check passes on it. The checks are the enable check of tb/run_bench.sh and the bench runs stall_reset and ready_patterns.
