# Physical design flow

The flow takes the RTL of design.json to a placed, scan-stitched database and, in its later stages, to a routed
database, GDS and hand-off views. It is our own Tcl and Python under make, run through OpenROAD, Yosys and
KLayout. Every stage reads one database and writes the next under build/flow, and `flow/stage.py` reruns a
stage only when the content of its inputs, its command or its settings has changed. Settings live in
`flow/flow.mk`, grouped by stage; each stage names the ones it reads.

## Stages

| target | stage | writes |
|---|---|---|
| flow-libs | approved list, dont-use list, run-time SRAM views, layer RC from the .calibre rules | lib/ |
| flow-synth | Yosys: hierarchical count by unit, then flat mapping with the dont-use list | synth/deint.v |
| flow-scan | every flop replaced by its scan twin, SCE on scan_en | floorplan/1_scan.odb |
| flow-floorplan | outline, rows, macros, blockages (among them the east lower bay's mouth, kept for wires) | floorplan/2_floorplan.odb, floorplan.json |
| flow-pins | ports by interface and edge; the AXI, side and stream pins in bus order at an even pitch over their spans | floorplan/2_pins.odb |
| flow-pdn | taps, supply nets, ring and straps | floorplan/2_power.odb |
| flow-place | capture registers beside the macros, global placement, scan stitching | place/3_global.odb |
| flow-ci | the CI subset: the above plus flow/ci_check.py in both modes | reports/ci_check.txt |
| flow-resize, flow-detail | location-aware fanout trees (`fanout_tree.py`), port buffers, tie cells, repair_design, detailed placement | place/3_placed.odb |
| flow-placed-report | timing at ss_100C_1v60 in func and shift, area and utilization | reports/placed_*.txt |
| flow-pictures | layout picture, cell density and congestion estimate after global placement | reports/*.png |
| flow-cts | clock gates cloned by region (`clock_gates.py`), clock tree with a root buffer at the clk pin, SRAM clock branches and port-register branches (`clock_branches.tcl`), port budgets read again, setup and hold repair | cts/4_gates.odb, cts/4_cts.odb |
| flow-route | global routing with layers assigned by their resistance and met5 closed over the SRAMs (`global_route_over_macros`), SRAM clock branches measured on the route and built again where off, port budgets read again on the route, repair with routed parasitics in two rounds (setup on the route's estimate, hold on the route's parasitics read back, an incremental route after each round), antenna repair on a route without congestion | route/5_global_route.odb |
| flow-droute | the route gate (`scripts/route_gate.py`: no overflow in any of the stage's routes, no guide over a macro, setup within ROUTE_SETUP_SHARE (8%) of the period, hold above ROUTE_HOLD_FLOOR), then detailed routing and the antenna check | route/5_route.odb |
| flow-eco | rounds on the routed database (`eco.sh`), each on its own extraction at three corners of the database that the round before wrote: first slew and capacitance repair, long signal wires (`eco_slew.tcl`) and clock nets (`eco_clock_slew.tcl`) over the slew limit (`eco_clock.tcl`); port registers moved to a leaf nearer the mean clock arrival (`eco_port_taps.tcl`) ahead of the clock step, which splits only the two lowest levels of a tree; then, on the extraction of that route, slew and port registers again, setup and hold repair (`eco_timing.tcl`); then the same once more on the extraction of the second round's route, with signal nets that still break the slew limit buffered at the middle of their own route (`eco_route_sites.tcl`) port registers that no leaf brings near the mean put on a clock buffer of their own fed from one to three levels above their leaf when late, or behind clkbuf_1 stages of their own on their leaf when early (`eco_touch.tcl`, `eco_port_buffers.tcl`), and, after hold repair, hold repaired again with the register port's inputs timed on clk as in mode shift, which the flow's constraints cut from clk (`eco_shift_hold.tcl`); or the rounds of `ECO_ROUNDS=files`. Each round legalizes its resizes right after repair_design, with their row neighbours free to move (`eco_legalize.tcl`). A round whose digest (number, script, output, settings, its scripts and what they source, libraries, constraints, input database and routing report) is unchanged since it last ended is kept. A resize that legalization moves more than ECO_MAX_MOVE is taken back; only the nets of new, moved or resized cells, of changed pins and of routing violations are rerouted, and a round is repeated with the net of any pin that the router finds without an access point | route/5_eco_1.odb, route/5_eco_2.odb, route/5_eco.odb |
| flow-antenna | up to five rounds of diodes on the routes, each in a session of its own that reroutes only the nets with new diodes, and a last check, with a diode counted as diffusion only (Antennas, below) | route/5_antenna.odb |
| flow-antenna-eco | one ECO round on the antenna stage's database (`antenna_eco.sh`, `eco_after_antenna.tcl`), run by `eco.sh` in a folder of its own on its own extraction: the SRAM pins that the antenna stage's last check names get a buf_8 of their own beside them and their nets lose their diodes, then slew, setup and hold repair with a hold margin of 0.04 ns, and hold again with the register port's inputs as in mode shift; then, with the diodes' names closed up where the round removed some (`diode_names.tcl`, since repair_antennas crashes at a gap), the antenna stage's rounds on that round's route | route/5_antenna_eco.odb, antenna_eco/ |
| flow-final | from the database of the ECO round after the antenna stage: fill, database, DEF, netlist, SPEF at three corners, GDS, approved-list proof | final/ |
| flow-views | the flow to flow-final, then `make views` | views/ |
| views | from final/ alone: GDS and SPEF copies, abstract LEF, netlists with and without physical cells, Liberty of mode func a corner (one session each), the top's SDC of each mode, and their checks | views/ |
| flow-routed-picture | picture of the routed GDS, drawn by KLayout (`layout_picture.py`) | reports/routed_layout.png |

The CI runs `make flow-ci`, then `signoff run signoff/deint.toml --early build/flow/place/3_global.odb` and
`scripts/check_floorplan.py --odb build/flow/place/3_global.odb`. Openroad stages use 12 threads (FLOW_THREADS; eight up to run R25).

## Stage times

flow/stage.py appends each stage's wall time, or "kept", to build/flow/stage_times.txt. Times as measured so far:

| stage | minutes, 12 threads | run | minutes, 8 threads | run |
|---|---|---|---|---|
| libs, synth, scan, floorplan, pins, power | 1.9 | release 1.0 (fourth start) | not measured (kept from R24) | |
| place | 0.8 | release 1.0 | | |
| resize | 12.9; 15.5; 12.1; 17.0; 14.2; 14.2 | release 1.0; R40; R41; R43; R44; R45 | | |
| detail, clock-gates | 0.2 | release 1.0 | | |
| cts, cts-report | 5.5, 0.5; 6.6, 0.6; 5.8, 0.7; 8.7, 0.7 (beside a CI run); 13.9, 0.7; 5.1, 0.5; 5.1, 0.6 | release 1.0; R34; R40; R41; R43; R44; R45 | 5.8, 0.7 | R25 |
| global-route (one session) | 23.9; 36.6; over 73 (stopped in hold repair); 154.5 (hold repair about 110 of it; route gate refused); 86.4 (stopped by GRT-0232 in the antenna reroute); 105.5 (no overflow in the first route, hold repair about 78 of it, stopped with EST-0005 at the last estimate); 15.1 (stopped by hand after its first route overflowed); 18.6 (hold repaired on the route's parasitics read back, in seconds; route gate refused); 20.1 (trial of R45's stage with timing printed); 29.3 (trial: routed afresh after hold repair and repaired again; route gate refused); 27.6 (resistance-aware routes, two repair rounds; route gate passed) | release 1.0; R34 (kept in R36); R40; R41; R42; R43; R44; R45; R46; R47; R48 | 33.9 (two sessions) | R25 |
| detail-route | 57.6 (14 passes); 51.2 (17 passes, fresh route in a second session); over 260 and stopped after 15 passes on a route read back from guides; 138.8 (one met1 short held from the early passes to pass 49); 53.4 (24 passes, DRT_END_ITER, one violation left to the ECO stage); 84.4 (25 passes, 25 violations left to the ECO stage) | release 1.0; its second and third starts; R34; R36; R48 | 78.7 (22 passes) | R25 |
| eco | 27.7 (2,046 nets rerouted); 23.1 (2,412 nets, with the long-wire and clock steps); 11.4 (round repeated with layout repair alone); 53 (5,779 nets rerouted, eight threads, trial); 18.4 (1,223 nets, one round repeated for a pin without access); 59.4 (two rounds, 229 and 2,057 nets, the first repeated for a pin without access); 53.3 (two rounds, 188 and 1,321 nets); 85.1 (three rounds, 228, 1,285 and 53 nets, the first repeated for a pin without access); 24.9 (third round alone, the first two kept by their digests); 85.1 (three rounds, 160, 1,032 and 28 nets); 28.0 (third round alone, 147 nets, the first two kept by their digests) | R29; R30; release 1.0; R27; R34; R36; R37; R38; R39; R48; R49 | 30.0 (8.8 to 49.7 a try) | R25 |
| antenna (three rounds; five) | 28.9; 35.6; 44.2 (beside another run's ECO stage); 47.6 (five rounds, 225 nets to 0); 51.7 (five rounds, 236 nets to 0, and one short cleared); 31.7 (four rounds, 226 nets to 0, one short cleared); 62.5 (five rounds, 227 nets to 0, beside R39's ECO stage); 42.2 (four rounds, 229 nets to 0, beside R38's sign-off run); 81.3 (five rounds, 221 nets to 0); 67.6 (five rounds, 223 nets to 0); 133.3 (five rounds, 266 nets to 1, a diode counted as diffusion only) | release 1.0; R31; R29; R34; R36; R37; R38; R39; R48; R49; R50 | 41.2 | R25 |
| antenna-eco (one ECO round, antenna rounds) | 57.2 in all: the round 29.5 with its extraction (572 nets rerouted), then 27.7 for the diode renaming, one antenna round (7 nets, 80 diodes, 19 nets rerouted) and the check; the two tries that stopped took 6.2 and 30.3 | R51 | | |
| final, gds, views and their checks, routed picture | 7.8 (final 2.4); 7.9; 6.1; 6.3; 11.3 (final 3.7); 11.2 (final 3.1); 11.7 (final 3.2) | release 1.0; R36; R38; R39; R48; R49; R51 | 7.8 (final 2.4) | R25 |
| sign-off run (`-j 12`) | 32.7 (beside a 12-thread trial for its last 20 minutes); about 31 (beside another run's stages); 28; 22; about 23 (beside R39's antenna stage); about 23 (beside R38's own checks); about 53; 50.7 | release 1.0; R29; R34; R36; R38; R39; R48; R49 | 28.5 (`-j 10`) | R25 |
| own checks | 30 (scan shift simulation about 24); 29; about 20; about 30 (beside R39's stages); 46.9 (scan shift simulation 40.6, beside a CI run for 15 minutes of it) | release 1.0; R34; R36; R38; R49 | 27 (scan shift simulation 22) | R25 |

The RTL of commit 62a3c44 does not build within the five hours that the closure plan allows. Run R50 (runs/r50.rst), from an empty build, reached the final GDS in 6.4 hours (global route 26.5 minutes, detailed route 90.7, ECO stage 102.9, antenna stage 133.3); run R51 (runs/r51.rst) adds the antenna-ECO stage, 57.2 minutes, so an empty build now takes about 7.4 hours to the final GDS, about 8.4 with the sign-off run (about 60 minutes) and 9 or more with the own checks: over an eight-hour session, so `make signoff` from an empty build has to be resumed from the stages that the build keeps. Run R48 (runs/r48.rst) took, on twelve threads, 27.6 minutes for global routing, 84.4 for detailed routing (25 passes, beside a CI run for part of it), 85.1 for the ECO stage's three rounds (beside a CI run for its first 15 minutes), 81.3 for the antenna stage (five repair rounds), 11.3 for the final stage, GDS, views and the routed picture, and about 53 for the sign-off run; with R45's stages before global routing (about 23 minutes, runs/r43_r47.rst) and about 25 for the own checks, an empty build would take about 6.5 hours. Run R49 (runs/r49.rst), in a copy of R48's build, ran only the ECO stage's third round (28.0 minutes with its extraction; R48's took about 23), the antenna stage (67.6, five repair rounds), the final stage, GDS, views and picture (11.2) and the sign-off run (50.7), so an empty build of commit 1b3cbd1 would take about as long as R48's. The detailed route, the ECO stage and the antenna stage took 84, 85 and 81 minutes, against 53 (R36), 85 (R38) and 32 to 63 (R37 to R39) on the RTL before the mends. Earlier runs of this RTL: its first global route overflowed in run R41 (169; that stage took 154.5 minutes and the route gate refused it, runs/r40_r41.rst); with the pins spread and the east lower bay's mouth kept for wires it has none (runs R43 and R45, runs/r43_r47.rst), and hold repair on the route's parasitics read back (commit 81d682b) took the stage from 105.5 minutes (R43) to 18.6 (R45), whose route the gate refused. The estimates that follow are for the RTL before commit 31bd3e5. With R38's stages, an empty build would take about 16 minutes to the clock tree, 7 for the tree, 37 for global routing, 53 for detailed routing, about 90 for the ECO stage's three rounds (85.1 in R38, of which about 10 were the first round's repeat for a pin without an access point; R39's third round took 24.9), about 35 for the antenna stage alone (R37: 31.7; R38's 62.5 ran beside another run), 6 for the final stage and views, 23 for the sign-off run and about 25 for the own checks: about 4.9 hours, inside the five hours that the closure plan allows but with little to spare. With R36's stages, an empty build would take about 16 minutes to the clock tree, 7 for the tree, 37 for global routing, 53 for detailed routing, 59 for the ECO stage, 52 for the antenna stage, 8 for the final stage and views, 22 for the sign-off run and about 20 for the own checks: about 4.6 hours, inside the five hours that the closure plan allows (R36 ran from detailed routing, with the earlier stages kept from R34). R34's `make signoff` took 5.2 hours from the clock-tree stage (10:37 to 15:50 UTC, stages before it kept), of which 138.8 minutes were detailed routing held by one met1 short until pass 49; with the 16 minutes of the stages before the tree, an empty build would take about 5.5 hours, over the five hours that the closure plan allows. `make signoff` from an empty build took about 3.6 hours on twelve threads in release 1.0: 151 minutes of flow
stages, 33 of sign-off and 30 of own checks. The stages up to the clock tree ran at 22:40 UTC and the rest from
23:16 UTC in the same build folder, after the clone was brought to the release commit (runs/release_1_0.rst).

## Fanout trees

Before repair, `fanout_tree.py` gives every net of more than FANOUT_LIMIT (24) loads a tree that follows where
its loads lie: the loads are first split by the gap between macro tiers that they lie in, then at the median of
the longer side of their bounding box until a group has at most LEAF_FANOUT (24) loads, each group is driven by
a buf_4 at its centroid, and groups are joined by buf_8 nodes of at most NODE_FANOUT (8). A buffer whose
centroid falls on a macro is put at the macro's edge on the side of most of its loads, so that no group's net
crosses a macro (run R11). Clock nets are left to the clock tree. repair_design then runs without
-buffer_gain (RESIZE_BUFFER_GAIN 0), whose buffering by load count ignored where the loads were and tripled the
wire of the scan enable (run R06).

## Clock tree

The tree builder places a buffer whose branch point falls inside an SRAM on the macro's edge that faces the
parent branch point, which may be the far side from the loads: on release 1.0's placement, 21 of the 128 level-7
nets of the register tree reached more than 300 um (up to 930 um) from their buffer to their leaf buffers, and 8
registers hung directly on level-7 nets. In run R32 those nets gave the typical corner's clock slew of 678 ps at
u_line_store.ram_odd_wdata[5], the late port registers below VC0 and about 70 of the slow corner's slew pins
(leaf buffer inputs). `tree_repair.tcl` moves each register on an upper tree net to the nearest leaf buffer of
that net within TREE_LEAF_REACH (150 um), or gives it a leaf buffer of its own.

Moving the tree's buffers themselves was tried first. Trials on release 1.0's placement (the clock-tree stage
alone, four threads each, its estimate at the slow corner; clock figures from `clock_report.tcl`):

| trial | buffers moved | level-7 nets over 300 um | worst clock-pin slew | clk latency min-max | port registers off the mean | hold buffers | setup WNS after repair |
| --- | --- | --- | --- | --- | --- | --- | --- |
| tree as built (release 1.0's stage) | 0 | 21 | 0.654 ns | 4.997-6.556 ns | 0.386 ns (323) | 3.7% | -0.105 ns |
| `-distance_between_buffers 200 -branching_point_buffers_distance 100` | 0 | 20 | 0.621 ns | mean 7.840 ns | - | - | -0.138 ns |
| `-no_obstruction_aware` | 0 | 14 | 0.437 ns | mean 5.891 ns | - | - | -0.186 ns |
| buffers moved to their loads, last level only | 10 | 11 | 0.312 ns | 4.997-6.659 ns | 0.536 ns (323) | 4.1% | -0.169 ns |
| the same, far groups given a buffer of their own | 13 | 4 | 0.312 ns | 4.708-6.780 ns | 0.772 ns (323) | 5.2% | -0.253 ns |
| buffers moved to their loads at every level (run R33) | 22 | 11 | 0.312 ns | 4.999-6.627 ns | 0.454 ns (323) | 3.0% | -0.025 ns |

Run R33 took the last trial into global routing, where it failed: the global router keeps every net off the
macros (met5 over them is closed), so each buffer moved past an SRAM took the detour round the macro into its
parent's net, which drives all its siblings. Before repair the global-route estimate had 13,311 setup endpoints
failing (worst -4.424 ns) against 2,448 (-4.849 ns) on release 1.0's tree, and repair left 7,880 at -1.191 ns
against 16 at -0.490 ns; the run was stopped there. The placement estimate draws those nets straight across the
macros, which is why the trials above could not show it.

## Antennas

The flow copies the SRAM LEFs with a gate area on every input pin, so that the check sees the macro inputs.
Antenna repair runs after global routing only where none of the stage's routes is congested, since on a congested
route the installed OpenROAD's reroute after diode insertion stalls (run R07) or fails (GRT-0232 in run R42, and
EST-0005 at the stage's last estimate in runs R35 and R43). Detailed routing
writes its database and then checks antennas into reports/antenna.rpt. The repair on the detailed routes comes
after the ECO stage, in the antenna stage, one OpenROAD session a round: diodes go beside the gates, the wires of
the nets that got one are removed, and the router routes those nets alone. Called again in the session that
routed the design, the installed router routes every net again (run R24: 72,454 violations after its first pass,
as many as the first route's).

The kit's cell LEF gives the DIODE pin of diode_2 an ANTENNAGATEAREA of 0.4347, as large as its diffusion, and
check_antennas adds it to the gate area of the net. Each diode then lowers the ratio that the check computes,
while on the wafer it only raises the allowed ratio. The antenna stage therefore resets the antenna model of every
antenna cell's pins when it loads the database, so that a diode keeps its diffusion area alone, and its check and
repair judge the ratio as the GDS gives it. The stages before it (the repair after global routing and the checks
after detailed routing and the ECO stage) still read the kit's figure. On the detailed route of run R50 the
reset took the check from 203 nets to 248, and one trial repair round put 1,658 diodes on them, up to 22 on a net.

The antenna stage repairs no timing, and its reroutes move hold and slew: in run R50 they took hold from +0.021 ns
after the ECO stage to -0.013 ns at sign-off, behind a clock net that went from no diode to 24. Nor could its
diodes bring a long net into an SRAM pin under the ratio, since the LEF copy's 0.06 um2 of gate is small and each
round reroutes the net: R50 left net5936 at u_line_store.u_ls0.u_macro/web0 with 55 diodes, at 16041.6 against
13232.6. The stage after it (flow-antenna-eco) gives such a pin a buf_8 of its own and takes the diodes off its
net, repairs slew, setup and hold on the route as the diodes left it, and runs the antenna rounds again on its
route.

The own check `antenna` (`scripts/antenna_gds.py`) measures the same partial ratios on the final GDS with
KLayout, independently of OpenROAD: for each metal and cut layer the nets are joined only through the layers at
or below it, so a driver or diode counts only from the layer that joins it, and gates and diffusion come from the
drawn layout, the SRAMs' own metal and gates included, which check_antennas does not see. Rules come from the
technology LEF and names from the database. On R50's detailed route it found 218 violations in 295 s on three
processes; `tests/antenna_gds_test.py` checks it on small layouts built from the kit's cells.

## Cells

The approved list is derived from the installed Liberty by `scripts/approved_list.py derive`. It removes
latches other than the clock gates, NAND and NOR cells of four inputs and more, AND-OR-invert and OR-AND-invert
cells of four inputs and more (counted from the Liberty function), three-input XOR and XNOR, drive 0 and 16, flops
with both asynchronous set and reset, and the delay cells. Of 428 cells, 294 stay. The fill and tap cells have no
Liberty and are listed as physical cells from the cell LEF.

The same list, less the multi-supply and probe cells, is the dont-use list of Yosys (dfflibmap and abc) and of
OpenROAD (repair, clock tree buffers, hold buffers, fill and taps). Synthesis also leaves out the enable flops,
so that every flop has a plain scan twin. `approved_list.py check` proves a netlist or a database and fails on
any other cell.

## Synthesis

Yosys reads the RTL with read_slang, counts cells by unit on a copy that keeps the hierarchy, and maps a
flattened copy for the netlist. Sign-off's rtl check pairs the netlist's flops with the RTL's registers, so
the flops keep the RTL's names and encodings. Arrays are mapped to flops word by word before `synth`, case
tables stay logic, FSM recoding is off, and each flop takes its register's name before flattening. After
flattening, a flop without a reset keeps its flop even where its D is constant (`opt_dff -keepdc`). Run R09
records why each of these is needed, and that the last one costs about 1,100 cells.

## Floorplan

The outline is a 1.25:1 rectangle whose standard-cell utilization is 48% at the first synthesis, counting the
scan flops, where utilization is cell area over the core less the macros. The script derives it from the scan
database unless CORE_SIZE freezes it.

The six 512x32 macros stand in three tiers of two, and each tier's third place holds a 256x32 macro or is
left open: VC1 at the west end of the top tier, the open middle of the middle tier, and VC0 in the middle of
the bottom tier. Every window bank turns its write port up. WC0 and WC1 (top tier) are written from the top
band and read onto the window band, and WC2 and WC3 (middle tier) are written from the window band and read onto
the line band. The line store (LS0, LS1) is flush with the core's foot with port 0 facing the line band. VC0
is written from the line band and read from a channel under it, and VC1 is read from the top band and written
from the window band. The top band meets the window band through the passage between VC1 and WC0, and the window
band meets the line band through the open middle tier.

The 423 um that the tiers leave are shared 30%, 40% and 30% among the top, window and line bands, less what the
gcell rule takes, so the bands are 124.5, 170.0 and 114.8 um tall.

Every macro's top edge lies 0.8 um above a multiple of the 6.9 um gcell grid; a bottom die margin is chosen so
that the flush row meets it too. Macro halos are hard blockages and cut rows. The channels beside the macros get
soft blockages, so that the placer leaves their mouths to routing, and any gap under 14 um gets a hard blockage.
The top band over WC1 is closed by a soft blockage above two rows for WC1's write registers.

Each cell starts global placement in its unit's region of floorplan.json (`capture_place.py`): the fetch,
sequencer and register port on the top band, the tile tags in the passage beside VC1, the window cache in the
upper middle tier, the search and side intake along the window band, the interpolator in the lower middle tier,
and the line store and output stream along the line band and beside VC0.

Ports are placed by interface: the AXI read master within the open top band on the north edge, the register
port at the top band, side information, clk and rst_n at the window band on the west edge, the output stream at
the line band on the east edge, and the test ports on the south edge under VC0.

## Power

Rails on met1, met4 straps of 1.6 um at 27.14 um, met5 straps of 1.6 um at 27.2 um and a ring of 5 um on met4 and
met5, whose shapes are the VPWR and VGND pins. The core's met5 straps cross every memory and land on its met4
ring verticals; a met5 grid of the memory's own was left unconnected by pdngen.

## Scan

Every flop is replaced by its scan twin before placement, so placement timing includes the scan mux. After
global placement the flops are cut into eight strips of equal count; each chain runs up the west half of its
strip and down the east half, so it starts and ends at the south edge. Falling-edge flops come first in their
chain. A chain never ends on a flop whose only load is another flop's D, which covers every synchronizer's
first stage. The RTL's tie on scan_out and its buffer are removed.

## Constraints

| file | mode | what it sets |
|---|---|---|
| func.sdc | func | clk 12.5 ns, reg_clk 40 ns, test_mode and scan_en 0 |
| shift.sdc | shift | clk 50 ns, test_mode 1, scan_en free, every port at 20 ns |
| flow.sdc | flow | the func periods with test_mode and scan_en free |
| environment.sdc | all | buf_2 drivers, 10 fF loads, 0.75 ns slew limit, derates |
| interfaces.sdc | func, flow | port budgets by interface, from the mean clock arrival |
| scan_ports.sdc | func, flow | scan_in and scan_out at 5 ns |
| resets.sdc | all | rst_n and reg_rst_n bounded to 12.5 ns, no hold check |
| crossings.sdc | func, flow | clk and reg_clk crossings bounded to 12.5 ns, no hold check |

The SRAM address and mask pins keep the design's 0.75 ns slew limit; the flow reads a copy of their Liberty
without the 0.04 ns pin limit. Sign-off lists them as `*u_macro/addr0*`, `*u_macro/addr1*` and `*u_macro/wmask0*`.

Parasitics before routing are estimated with per-layer values from the sky130A max, nominal and min .calibre
rules (`flow/layer_rc.py`), for a wire over substrate with neighbours at two pitches.

## Checks

- `flow/ci_check.py` reads each mode's SDC on the placed database and fails on any warning while reading (a name
  that matches nothing), on any check_setup finding (unconstrained endpoint, missing delay, several clocks),
  on a macro that is not fixed, off grid, outside the core or overlapping, and on an unconnected supply.
- `scripts/check_floorplan.py` holds a database to floorplan.json and flow.mk: the frozen outline and the
  utilization at the floorplan, each macro's place and orientation as planned, inside the core, on the gcell
  rule and overlapping no other, a hard blockage over every halo and every gap under SLIVER, no cell in a halo
  or hard blockage once legalized, every port on its edge and within its planned span, routing layers and the
  eight chains traced through repair buffers.
- `scripts/approved_list.py check` proves a netlist or database against the approved list.
- `make views` checks what it writes: the approved list on both netlists, the abstract against the database
  and the rule that the top routes nothing over the block up to MAX_ROUTING_LAYER (`scripts/abstract_lef.py
  check`), each corner's model against the block's own timing of a few port arcs (`scripts/liberty_check.py`,
  10 ps or 1%), and the top's SDC read back on the database. `make views-faults` plants a fault for the
  abstract and the model checks and passes only if both fail.
- `make own-checks` runs on the final database (or OWN_ODB and OWN_NETLIST): clock latency at the port
  registers with the slow SPEF (`clock_report.tcl`, on the port registers as sign-off's port-skew item counts
  them, `port_registers.tcl`), the SRAM read and input paths of both modes at the slow and fast corners
  (`sram_paths.tcl`, estimates, one corner and mode a session), then `scripts/own_checks.py`: the approved-list
  proof of netlist and database, the scan shift through all chains, the four-state reset check, utilization,
  the hold-buffer share of cell area, and the clock report's port registers against sign-off's port-skew items
  (OWN_SIGNOFF, the sign-off run's report.json on the same layout: the counts per clock, and sign-off's farthest
  port register in the report's set). The tree's port branches keep a smaller set (`port_path_registers` in
  `clock_branches.tcl`, 284 registers of clk in release 1.0), since the tree built on sign-off's set gave worse
  global routes in trials R26 and R28.

## Results of run R07

The first full pass reached GDS and views in about two and a half hours on eight threads, most of it in global
route repair (34 minutes) and four detailed-routing passes (93 minutes). Global routing overflows by 44,755
(71% of the supply used) and detailed routing ends with 191,342 violations, so the GDS is not clean. The
record is runs/r07_first_full_pass.rst.

## Earlier results (runs R02 to R05)

Synthesis of the frozen RTL gives 60,622 cells and 0.585 mm2 flat (63,353 cells counted by unit before
flattening), against the plan's 36,000 cells and 0.40 mm2. The outline follows the 48% rule and grows with it.

| figure | value |
|---|---|
| core, die | 2,090.7 x 1,672.8 um, 2,130.9 x 1,725.4 um |
| bands B, A, top | 177.0, 142.4, 103.8 um |
| placed cells, cell area | 69,968, 0.820 mm2 |
| utilization, placed | 58.2% of the core less macros (48.0% at the floorplan) |
| scan chains | 8 of 1,802 or 1,803 flops, about 22 mm of wire each |
| capture registers | 238 placed beside their dout pins |
| func at ss_100C_1v60, placed | setup WNS -0.784 ns, TNS -14.2 ns, hold WNS +0.322 ns |
| shift at ss_100C_1v60, placed | setup WNS +12.417 ns, hold WNS +0.322 ns |

Global routing straight after placement does not fit, and lowering the utilization helps only in part:

| placement | core | routing use | overflow | wire |
|---|---|---|---|---|
| 48%, spare height to the top band | 2,090.7 x 1,672.8 um | 102% | 241,243 | 8.86 m |
| 48%, spare height shared | 2,090.7 x 1,672.8 um | 104% | 242,510 | 9.20 m |
| 40%, spare height shared | 2,173.5 x 1,740.8 um | 80% | 141,850 | 8.36 m |
| 48%, spare height shared, routability-driven placement | 2,090.7 x 1,672.8 um | 104% | 238,141 | 9.22 m |

Routed wire is about 3.5 times the placement's half-perimeter total (2.47 m). The 3,153 nets whose pins span
0.5 mm or more, 4.5% of the nets, carry over half of the global route's guides: they are the buses between the
memory columns and the east strip. Most overflow lies over the memories, where only met5 is free, and in band B.
The placer cannot spread its way out of this, so the outline, the cell count or the floorplan has to change.

The clock tree on this placement spreads the clk register latencies from 3.76 to 5.37 ns (port registers
within 0.425 ns of the mean) and repair adds 4,813 hold buffers, 6.3% of the cells. After repair at both corners
the flow's constraints give setup WNS -0.748 ns (TNS -83.1 ns) and hold WNS +0.050 ns. The tree builder's
balancing of the 56 clock gates against the plain registers is the likely cause of the spread; it is still open.

Not run yet: detailed routing, fill, GDS and views on the real design. `final.tcl`, `stream.py` and
`views.tcl` were run on a globally routed database, where everything but the extraction (nothing routed) came
out.
