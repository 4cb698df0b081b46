Integration notes
=================

deint is the motion-compensated deinterlacer of the companion chip. It is closed flat on sky130hd with its eight SRAM macros inside. The frozen outline of 2,130.9 x 1,725.4 um did not route in three floorplans, and the block is now laid out in an outline of 2,366.0 x 1,913.1 um (block plan, section Outline step), which the chip's floorplan must allow for. These notes give the chip top what it needs to place, connect and time the block. Ports and registers are in the interface note, the design and its budgets in the block plan.

The block is not signed off. The views described here still come from the routed database of run R07, on the first floorplan and the frozen outline, since no later layout has been routed (recorded at commit a5f6ea5), which does not route clean and misses timing inside the block, so they serve the top's floorplan and timing trials, not tape-out. Figures from the main build are run R07's. Figures that we made ourselves name the script and say that they come from R07's final database (checksum 5ef7b314 in the views' manifest).

The floorplan inside the outline has since changed to three tiers of macros (runs R10 and R11), which no routed run has reached yet, and it may change again. Pin edges and layers stay, positions along an edge move (the AXI read port now lies over the top band's open part). Every figure below that depends on pin positions is read from the database or the abstract by a committed script, so ``make views`` gives the new figures with the new layout.

Hand-off views
--------------

``make views`` writes the views from the final database (build/flow/final) into build/flow/views. It needs only the final database and the run-time libraries, so it can be run again on a database that is already there. ``make flow-views``, on which ``make signoff`` depends, runs the flow up to the final database first. None of the views is committed.

=========================  ==========================================================================================
file                       content
=========================  ==========================================================================================
deint.gds                  layout with the kit's cells and the SRAM macros' GDS merged in, fill included
deint.lef                  abstract: signal pins at the edges, supply ring and straps as pins, obstructions on li1 to met5
deint.v                    netlist without fill, decap, taps and diodes (left out by their LEF class)
deint_physical.v           netlist of every cell, with supply pins, for LVS at the top
deint_<corner>.spef        extracted parasitics at slow, typical and fast
deint_<corner>.lib         timing model of mode func, one per corner, each written in an OpenROAD session of its own
deint_func.sdc             the top's constraints in functional use
deint_shift.sdc            the top's constraints in scan shift
approved_list.txt          approved-list proof of both netlists
abstract_check.txt         the abstract against the database and the routing rule
pin_map.txt                the pin map and the supply stripes, as in the tables below
liberty_check.txt          port arcs of the models against the block's own timing
manifest.txt               the flow's commit and the checksums of the database, the views and the reports
=========================  ==========================================================================================

The corners are ss_100C_1v60 with maximum RC (slow), tt_025C_1v80 with nominal RC (typical) and ff_n40C_1v95 with minimum RC (fast). ``make views-faults`` plants a fault in a copy of the abstract and of a model and passes only if each check fails on it.

On R07's database ``make views`` took 3.5 minutes on four threads. Both netlists pass the approved-list proof (78,434 approved cells and 8 macros in deint.v, 100,624 fill and tap cells more in deint_physical.v), and the abstract and model checks pass.

Pins
----

Signal pins are on met3 on the west and east edges and on met2 on the north and south edges, at a pitch of two routing tracks. Each pin is a rectangle at the die edge. The table is the output of ``scripts/abstract_lef.py pins`` on the abstract of R07's database. Positions are pin centres along the edge (y on the west and east edges, x on the north and south edges), and sizes are along the edge by into the die, all in um. Bit 0 of each bus is at the low end.

==================  =====  =====  ============  ====  ========  ========  =====
port                edge   layer  pin size      pins  low bit   high bit  pitch
==================  =====  =====  ============  ====  ========  ========  =====
side_data[63:0]     west   met3   0.3 x 0.8     64    537.54    623.22    1.36
side_ready          west   met3   0.3 x 0.8     1     624.58    -         -
side_valid          west   met3   0.3 x 0.8     1     625.94    -         -
rst_n               west   met3   0.3 x 0.8     1     1,043.46  -         -
clk                 west   met3   0.3 x 0.8     1     1,184.90  -         -
csr_ack             west   met3   0.3 x 0.8     1     1,620.10  -         -
csr_addr[7:0]       west   met3   0.3 x 0.8     8     1,621.46  1,630.98  1.36
csr_rdata[31:0]     west   met3   0.3 x 0.8     32    1,632.34  1,674.50  1.36
csr_req             west   met3   0.3 x 0.8     1     1,675.86  -         -
csr_wdata[31:0]     west   met3   0.3 x 0.8     32    1,677.22  1,719.38  1.36
csr_we              west   met3   0.3 x 0.8     1     1,720.74  -         -
reg_clk             west   met3   0.3 x 0.8     1     1,722.10  -         -
reg_rst_n           west   met3   0.3 x 0.8     1     1,723.46  -         -
scan_en             south  met2   0.14 x 0.485  1     1,427.61  -         -
test_mode           south  met2   0.14 x 0.485  1     1,428.53  -         -
scan_in[7:0]        south  met2   0.14 x 0.485  8     1,429.45  1,435.89  0.92
scan_out[7:0]       south  met2   0.14 x 0.485  8     1,436.81  1,443.25  0.92
m_axis_tdata[63:0]  east   met3   0.3 x 0.8     64    1,039.38  1,125.06  1.36
m_axis_tlast        east   met3   0.3 x 0.8     1     1,126.42  -         -
m_axis_tready       east   met3   0.3 x 0.8     1     1,127.78  -         -
m_axis_tuser        east   met3   0.3 x 0.8     1     1,129.14  -         -
m_axis_tvalid       east   met3   0.3 x 0.8     1     1,130.50  -         -
m_axi_araddr[31:0]  north  met2   0.14 x 0.485  32    1,481.89  1,510.41  0.92
m_axi_arlen[7:0]    north  met2   0.14 x 0.485  8     1,511.33  1,517.77  0.92
m_axi_arready       north  met2   0.14 x 0.485  1     1,518.69  -         -
m_axi_arvalid       north  met2   0.14 x 0.485  1     1,519.61  -         -
m_axi_rdata[127:0]  north  met2   0.14 x 0.485  128   1,620.81  1,737.65  0.92
m_axi_rlast         north  met2   0.14 x 0.485  1     1,738.57  -         -
m_axi_rready        north  met2   0.14 x 0.485  1     1,739.49  -         -
m_axi_rresp[1:0]    north  met2   0.14 x 0.485  2     1,740.41  1,741.33  0.92
m_axi_rvalid        north  met2   0.14 x 0.485  1     1,742.25  -         -
==================  =====  =====  ============  ====  ========  ========  =====

That is 145 pins on the west edge, 18 on the south, 68 on the east and 175 on the north. In R07's views the bus ports are split into bits with escaped names (``m_axi_rdata\[5\]`` in the abstract and the models), because that run's synthesis split them. A top that instantiates the RTL's bus ports can't bind to these views. Synthesis keeps the bus ports since commit 8be413d, so the next full pass gives pins named ``m_axi_rdata[5]`` of a bus ``m_axi_rdata``. Our scripts read both forms.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - source
     - pin capacitance (pF), ss / tt / ff
     - clock tree path in the models (ns), rise, min and max
   * - clk
     - west, met3
     - 12.5 ns in func, 50 ns in shift
     - the chip's core clock
     - 0.511 / 0.476 / 0.432
     - ss 4.27 and 9.44, tt 2.35 and 5.07, ff 1.53 and 3.14
   * - reg_clk
     - west, met3
     - 40 ns
     - the host's register clock
     - 0.030 / 0.029 / 0.027
     - ss 1.15 and 1.21, tt 0.62 and 0.66, ff 0.41 and 0.44

Capacitances and clock tree paths are those of the models that ``make views`` wrote from R07's database (min_clock_tree_path and max_clock_tree_path of deint_<corner>.lib). The shortest clk path ends at an SRAM clock pin, not at a register (u_window_cache.u_wc2.u_macro/clk1 at ss, by report_clock_latency on that database).

- clk and reg_clk are asynchronous. Every crossing inside the block is synchronized and bounded there, so the top declares the two as asynchronous groups and times no path between them through the block.
- In test mode the register port's clock mux selects clk, so reg_clk is an ordinary input in shift and every flop runs on clk.
- In R07 the clk pin drives the root of the block's tree without a buffer and loads the chip's driver with 511 fF at the slow corner. Sign-off counts this as a miss (the pin is over its capacitance limit, and with a buf_2 driver the slew at the root is 3.8 ns). A buffer at the clk port is planned, which will lower the pin's load.
- The port budgets below count from the clock edge at the block's registers. The top's tree has to reach the block's clk pin early by the block's own latency, so that the top's registers at the block's ports are clocked together with the block's port registers. In R07 at the slow corner the clk registers see the clock 8.08 to 13.04 ns after the pin (mean 9.44 ns) and the port registers 8.78 to 10.40 ns after it (own clock report, run R07).
- The models' setup and clock-to-output arcs include each port register's own latency, so the top's timing of its paths through the models is exact for R07's tree. The budgets hold for every port only within the port skew, which in R07 is 1.24 ns at the slow corner against the specification's 0.5 ns (a listed miss).

Port budgets and the top's constraints
--------------------------------------

Every input has its register at the pin edge and every output comes from a register. The specification splits each period between the chip (the outside delay) and the block (the rest, after 0.375 ns of setup uncertainty).

====================  ========  ========  =======  ==================  ==================
interface             ports     edge      clock    outside (chip)      inside (block)
====================  ========  ========  =======  ==================  ==================
AXI4 read master      m_axi_*   north     clk      6.8 ns              5.3 ns
side information      side_*    west      clk      5.0 ns              7.1 ns
output stream         m_axis_*  east      clk      5.6 ns              6.5 ns
register port         csr_*     west      reg_clk  16 ns               23.6 ns
scan ports in func    scan_*    south     clk      5.0 ns              7.1 ns
====================  ========  ========  =======  ==================  ==================

Minimum delays are 0 on every port. The budgets assume a buf_2 driver on each input and 10 fF on each output. In shift every functional and scan port has the tester's window of 20 ns in the 50 ns period.

deint_func.sdc and deint_shift.sdc hold these budgets as the chip sees them. They are written by ``flow/top_sdc.py`` from the block's own constraints of each mode (constraints/func.sdc, constraints/shift.sdc) as OpenROAD reads them, and hold the clocks with their uncertainty, the mode's case analysis, the port delays grouped by interface, set_clock_groups -asynchronous for clk and reg_clk, and a false path from the reset inputs. Each file is read back on the block's database before it is kept, and a warning while reading fails ``make views``. The block's drivers, loads, derates, slew limit and internal exceptions are left out, since the top has its own. The ports are named as the block's ports, so the top maps them onto its instance's pins.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a two-flop synchronizer inside the block. The top's constraints set both reset inputs false. The models still carry the block's bound on the wire to the synchronizers as a setup arc of rst_n and reg_rst_n, which the false path overrides.

- rst_n resets the core domain on clk, and it is the ARESETn of the AXI port. The fabric's read port must be reset with it, because the block forgets its outstanding bursts in reset. While rst_n is low, side_ready, m_axi_arvalid, m_axi_rready and m_axis_tvalid are low, and they stay low until at least the third rising edge of clk after it rises.
- The decoder's side link restarts at the MB 0 mark. The decoder sets bit 63 of side_data on the beat of MB 0 of each field. After a core reset the block discards side beats until one carries the mark, so the decoder may go on sending the interrupted field.
- reg_rst_n resets the register port alone, on reg_clk. csr_ack stays low while it is low and for four reg_clk cycles after it rises. The descriptor registers keep their values, and the core completes the field that it holds.

Test mode and scan
------------------

scan_en and test_mode must be tied low in functional use, which deint_func.sdc states as case analysis. For test, test_mode high puts the register port's flops on clk and holds both synchronized resets inactive, and scan_en high shifts the eight chains from scan_in[k] to scan_out[k]. The chains shift at 20 MHz. The tester applies inputs and strobes outputs 20 ns into each 50 ns cycle on every pin.

The chains were stitched after placement in eight vertical strips of equal flop count, chain 0 at the west and chain 7 at the east. Each runs up the west half of its strip and down the east half, so it starts and ends at the south edge. Every flop in them is rising-edge. The table is reports/scan_chains.txt of run R07.

.. list-table::
   :header-rows: 1

   * - chain
     - input
     - output
     - flops
     - wire (mm)
     - first flop
     - last flop
   * - 0
     - scan_in[0]
     - scan_out[0]
     - 1,802
     - 22.3
     - ``u_window_cache.g_buffer[1].u_buffer.entries[70]``
     - ``u_interpolator.current_slot[364]``
   * - 1
     - scan_in[1]
     - scan_out[1]
     - 1,802
     - 22.2
     - ``u_side_intake.data_pin[2]``
     - ``u_line_store.ram_even_wdata[21]``
   * - 2
     - scan_in[2]
     - scan_out[2]
     - 1,802
     - 21.9
     - ``ls_write_words[46]``
     - ``u_line_store.ram_odd_wdata[20]``
   * - 3
     - scan_in[3]
     - scan_out[3]
     - 1,802
     - 22.1
     - ``u_line_store.ram_odd_wdata[16]``
     - ``u_interpolator.u_blend.product_e[1][5]``
   * - 4
     - scan_in[4]
     - scan_out[4]
     - 1,802
     - 22.5
     - ``u_ref_fetch.held_token[43]``
     - ``u_mb_sequencer.entry[10]``
   * - 5
     - scan_in[5]
     - scan_out[5]
     - 1,802
     - 23.1
     - ``u_mb_sequencer.entry[4]``
     - ``fetch_token[32]``
   * - 6
     - scan_in[6]
     - scan_out[6]
     - 1,802
     - 24.3
     - ``u_mb_sequencer.entry[6]``
     - ``u_mb_sequencer.entry[28]``
   * - 7
     - scan_in[7]
     - scan_out[7]
     - 1,803
     - 23.2
     - ``u_mb_sequencer.vc_read_data[18]``
     - ``u_mb_sequencer.vc_read_data[25]``

Flop names are given without the cell suffix that synthesis appends (``$_DFF_P_``, ``$_DFFE_PP_``). A full load takes 1,803 shift cycles, 90.2 us at 20 MHz. The own checks of R07 shifted 29,111 bits through all eight chains of the final netlist with no mismatch.

Power
-----

The supply pins are VPWR and VGND. Each is a ring of 5 um on met4 (west and east sides) and met5 (south and north sides), and the block's straps are pins too, as the second table of ``scripts/abstract_lef.py pins`` gives them for R07. Positions are the stripes' left or lower edges in um, and the pitch of a ring is the distance between its two sides.

====  =====  ==========  =====  =====  =====  ========  ========
pin   layer  stripes     width  count  first  last      pitch
====  =====  ==========  =====  =====  =====  ========  ========
VGND  met4   vertical    1.60   77     33.01  2,095.65  27.14
VGND  met4   vertical    5.00   2      13.24  2,112.94  2,099.70
VPWR  met4   vertical    1.60   77     46.58  2,109.22  27.14
VPWR  met4   vertical    5.00   2      6.24   2,119.94  2,113.70
VGND  met5   horizontal  1.60   61     45.44  1,677.44  27.20
VGND  met5   horizontal  5.00   2      25.64  1,707.44  1,681.80
VPWR  met5   horizontal  1.60   61     59.04  1,691.04  27.20
VPWR  met5   horizontal  5.00   2      18.64  1,714.44  1,695.80
====  =====  ==========  =====  =====  =====  ========  ========

The chip feeds the ring on all four sides. The SRAM macros' supplies (vccd1, vssd1) are joined to VPWR and VGND inside the block, so the block has one supply. The supply is 1.8 V nominal, 1.60 V at the slow corner and 1.95 V at the fast one.

The specification's static IR drop limit is 3% of each rail, and in a hierarchy the levels' drops add, so the 3% is shared between the block's grid from its ring inwards and the chip's grid down to the ring. The block's own sign-off judges its drop against the whole 3%. As it stands, the block therefore claims the whole budget and leaves the chip none. Note also that sign-off feeds each net at its pins on their highest layer, which here are the met5 straps across the whole block as well as the ring. The chip can feed the block only at the ring, since it routes nothing over the block, so the drop along the straps from the ring inwards is not in that figure. The block's figure should be measured with feed points on the ring ([power] sources of the sign-off configuration) before the share is agreed. We have no figure of the block's drop yet, because run R07 did not run power or IR (its netlist had split bus ports). The share has to be settled once the first full pass with the mended synthesis measures the block's drop, and until then the chip should not count on any part of the 3%.

SRAM estimates
--------------

The SRAM figures are estimates, for two reasons.

- Power. The macros' Liberty gives the same internal power whether or not a macro is selected, so it can't serve as a power model. The specification assumes 6 mW for each macro, 48 mW for the eight, and the block's sign-off adds that to each instance.
- Timing. The kit has only a typical view of each macro (tt, 1.8 V, 25 C). The flow reads it at every corner and derates it by 10% (late paths 10% slower, early paths 10% faster).

The SRAM paths of R07, worst slack in ns with the extracted parasitics (own checks, run R07):

==============  ==========  =========  ===========  ==========
corner, mode    read setup  read hold  input setup  input hold
==============  ==========  =========  ===========  ==========
slow, func      +4.30       +1.86      +6.30        -0.227
fast, func      +4.72       +5.11      +10.29       -0.228
slow, shift     +23.05      +20.61     +43.80       -0.227
fast, shift     +23.47      +23.86     +47.79       -0.228
==============  ==========  =========  ===========  ==========

No arc of the models passes through a macro, since every port is registered at the pin, so the top's timing of the block does not rest on these estimates. The block's own closure does.

Keep-outs and routing over the block
------------------------------------

The block routes signals on met1 to met5 and its grid on met4 and met5, over its whole outline and over the macros. The rule for the top is therefore that it routes nothing over the block on any layer, and connects to the block only at the signal pins on the edges and at the supply ring. No corridor is left through the block.

The abstract states the rule. It obstructs li1 to met5 over the whole outline, pins excepted. ``scripts/abstract_lef.py check`` fails on an abstract in which obstructions and pins do not cover the outline on every routing layer up to MAX_ROUTING_LAYER (met5) of the flow, or in which a layer above it is obstructed. It also holds every pin to the database's shape and layer, and to exactly one edge. On R07's abstract it passes, with li1 to met5 covered to 100%. With the met5 obstruction removed it fails (met5 covered to 12.40%, by the supply pins alone).

The block's rows end 20.2 um inside its west and east edges, 32.6 um inside its foot and 20.0 um inside its head, where the ring lies. A halo around the block for the top's own rows and taps is the top's choice.

Timing models
-------------

The models are written by ``flow/views.tcl`` with write_timing_model, one corner a session, from the routed database with that corner's SPEF and constraints/func.sdc (test_mode and scan_en held at 0). With several corners loaded, the fast model gets the slow corner's clock-to-output, which would hide hold misses at the top. The models hold setup and hold arcs of each input as scalars, clock-to-output arcs as tables over the output load, the clock pins' insertion delays and the pins' capacitances. They carry no derate, since write_timing_model sets the SDC's derates aside, so the top's own derates apply. The input drivers are left out of the constraints, so the arcs are measured with an ideal transition at the pin.

``scripts/liberty_check.py`` compares, for each interface and corner, the input with the largest setup arc and the output with the latest clock-to-output against the block's own timing of the routed database, in a session of one corner with the same constraints, no derates and no clock uncertainty. An arc may differ by 10 ps or 1% of its value, whichever is larger. On R07's database all 66 arcs pass:

=======  ==========================  ==================================
corner   setup, model less block     clock-to-output, model less block
=======  ==========================  ==================================
slow     under 0.1 ps                +3.1 to +26.1 ps
typical  under 0.1 ps                +3.8 to +16.7 ps
fast     under 0.1 ps                +3.6 to +10.2 ps
=======  ==========================  ==================================

Clock-to-output arcs are read at 10 fF, the SDC's load. The models' clock-to-output reads a little late, which is on the safe side for setup at the top. In a one-off session that loaded the slow and fast corners together and wrote the fast model (write_timing_model -scene fast), that model failed on every clock-to-output arc (m_axi_arvalid 8.06 ns in the model against 2.73 ns in the block's timing). The slow model copied in as the fast one, which ``make views-faults`` plants, fails in the same way.

What the block does not check
-----------------------------

- The GDS against the database. The views copy the GDS that the final stage streamed. R07's GDS has the five flipped macros one macro height too low (found by sign-off's LVS, mended in commit 8be413d and not yet through a full pass), and its DRC run had not finished. Only sign-off's drc and lvs judge the GDS.
- Routing. R07 ends with 191,342 detailed-routing violations and 1,311 antenna violations, so its GDS is not clean.
- Antennas at the top. The abstract carries no antenna data, so the top's antenna check does not see the gates behind the block's inputs. The top must protect its own nets into the block.
- Electrical limits at the pins. The models carry no maximum transition or capacitance, so the top must hold its drivers to the block's design limit of 0.75 ns of slew.
- Every arc of the models. The model check compares two ports of each interface at each corner, setup and clock-to-output only. Hold arcs are not compared, and the models give only the late clock-to-output. Every output comes from one register, so the early arc follows the same path, and the top's early derate stands in for the difference.
- Timing inside the block. The models show R07's port timing, not its internal misses (setup WNS -3.815 ns and hold WNS -1.499 ns at ss in func, run R07).
- Static IR drop and power, which R07 did not measure.
- The top's constraints against a chip netlist. ``flow/top_sdc.py`` reads each SDC back on the block's database and fails on any warning, so every name in it matches a port of the block, but it has not been used on a chip netlist.
