Integration notes
=================

deint is the motion-compensated deinterlacer of the companion chip. It is closed flat on sky130hd with its eight SRAM macros inside. The frozen outline of 2,130.9 x 1,725.4 um did not route in three floorplans, so the block is laid out in the larger outline of the outline step (block plan, section Outline step), which the chip's floorplan must allow for. These notes give the chip top what it needs to place, connect and time the block. Ports and registers are in the interface note, the design and its budgets in the block plan.

The block is not signed off. The figures below are those of run R39, the database that ``make signoff`` of commit cd9d6bc built on twelve threads, with the placement, clock tree and global route of run R34, the detailed route of run R36 and the first two ECO rounds of run R38 kept by their digests, and the third ECO round, the antenna, final and view stages made anew (record of runs R38 and R39 in the run records). Its views serve the top's floorplan and timing trials, not tape-out: setup, hold, port skew and clock slew pass, and signal slew and one SRAM output's capacitance are open inside the block (open items below).

Where the figures come from
---------------------------

Every table in these notes is printed by ``scripts/integration_figures.py`` from one build folder and stands here as printed. Each table opens with a line that names its run and the files it was read from. The script reads the final database through OpenROAD's Python, and the views, the flow's reports, the own checks and the sign-off run's report.json as files. It stops with a message and a non-zero exit when a file is missing or a section does not parse. It also stops when the views' manifest names another database than the final one, when the abstract's pin map differs from the database's pins, or when the scan chains traced on the final netlist are not those that were stitched.

For another build the tables are printed and then compared with these notes:

.. code-block:: sh

   python3 scripts/integration_figures.py --build build --run NAME > tables.txt
   python3 scripts/integration_figures.py --build build --run NAME --compare doc/integration.rst

A comment line ``.. integration_figures: NAME`` heads each block of the output, and the block replaces the one of the same name here. The comparison passes only when every table stands in the notes as printed. Figures quoted in the text name their run and have to be read again from the new tables. The last section lists what the script does not read.

Outline
-------

.. integration_figures: outline

Figures of run R39, read from flow/final/deint.odb.

================  =========================  ===========================
figure            value                      note
================  =========================  ===========================
die               2,391.40 x 1,913.12 um     4,575,035 um2
die aspect ratio  1.250 : 1                  width over height
core              2,325.76 x 1,860.48 um     4,327,030 um2
core origin       32.66, 32.64 um            from the die's lower left
margins           west 32.66, east 32.98 um  south 32.64, north 20.00 um
SRAM macros       8                          inside the core
================  =========================  ===========================

The chip top places the block by its die, which keeps the core's ratio. The supply ring lies in the margins around the core.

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

The checks of run R39's views and the time that ``make views`` took on that run's twelve threads are these:

.. integration_figures: views

Figures of run R39, read from flow/views/manifest.txt, flow/views/approved_list.txt, flow/views/abstract_check.txt, flow/views/liberty_check.txt, flow/stage_times.txt, flow/final/deint.odb.

================  =============================================================================================================
item              result
================  =============================================================================================================
flow commit       d5dfb72
database sha256   3250ee11f279b375, the same in signoff/deint/report.json
deint.v           PASS, 93,023 instances, 93,015 approved, 8 macros
deint_physical.v  PASS, 291,522 instances, 96,277 approved, 195,237 physical, 8 macros
abstract check    PASS, blocked through met5, li1 100.00%, met1 100.00%, met2 100.00%, met3 100.00%, met4 100.00%, met5 100.00%
liberty check     PASS, 66 arcs
make views        3.9 minutes in 8 stages, as last run
================  =============================================================================================================

The manifest records commit d5dfb72, the head of the run's branch when its views were written, which differs from the run's flow commit cd9d6bc only in the pending rows (signoff/pending). The views and sign-off read the same database (second row).

Pins
----

Signal pins are on met3 on the west and east edges and on met2 on the north and south edges, at a pitch of two routing tracks. Each pin is a rectangle at the die edge. The first table gives each edge's pins and the span of their centres. The second is the pin map, read from the database and checked equal to the one that ``scripts/abstract_lef.py pins`` wrote from the abstract. Positions are pin centres along the edge (y on the west and east edges, x on the north and south edges), and sizes are along the edge by into the die, all in um. Bit 0 of each bus is at the low end.

.. integration_figures: pin edges

Figures of run R39, read from flow/final/deint.odb.

=====  =====  ====  ========  ========
edge   layer  pins  first     last
=====  =====  ====  ========  ========
west   met3   145   544.34    1,357.62
south  met2   18    1,188.41  1,204.05
east   met3   68    462.74    553.86
north  met2   175   1,170.93  1,469.93
=====  =====  ====  ========  ========

.. integration_figures: pins

Figures of run R39, read from flow/final/deint.odb, checked equal to flow/views/pin_map.txt.

==================  =====  =====  ============  ====  ========  ========  =====
port                edge   layer  pin size      pins  low bit   high bit  pitch
==================  =====  =====  ============  ====  ========  ========  =====
side_data[63:0]     west   met3   0.3 x 0.8     64    544.34    630.02    1.36
side_ready          west   met3   0.3 x 0.8     1     631.38    -         -
side_valid          west   met3   0.3 x 0.8     1     632.74    -         -
rst_n               west   met3   0.3 x 0.8     1     1,063.86  -         -
csr_ack             west   met3   0.3 x 0.8     1     1,149.54  -         -
csr_addr[7:0]       west   met3   0.3 x 0.8     8     1,150.90  1,160.42  1.36
csr_rdata[31:0]     west   met3   0.3 x 0.8     32    1,161.78  1,203.94  1.36
csr_req             west   met3   0.3 x 0.8     1     1,205.30  -         -
csr_wdata[31:0]     west   met3   0.3 x 0.8     32    1,206.66  1,248.82  1.36
csr_we              west   met3   0.3 x 0.8     1     1,250.18  -         -
reg_clk             west   met3   0.3 x 0.8     1     1,251.54  -         -
reg_rst_n           west   met3   0.3 x 0.8     1     1,252.90  -         -
clk                 west   met3   0.3 x 0.8     1     1,357.62  -         -
scan_en             south  met2   0.14 x 0.485  1     1,188.41  -         -
test_mode           south  met2   0.14 x 0.485  1     1,189.33  -         -
scan_in[7:0]        south  met2   0.14 x 0.485  8     1,190.25  1,196.69  0.92
scan_out[7:0]       south  met2   0.14 x 0.485  8     1,197.61  1,204.05  0.92
m_axis_tdata[63:0]  east   met3   0.3 x 0.8     64    462.74    548.42    1.36
m_axis_tlast        east   met3   0.3 x 0.8     1     549.78    -         -
m_axis_tready       east   met3   0.3 x 0.8     1     551.14    -         -
m_axis_tuser        east   met3   0.3 x 0.8     1     552.50    -         -
m_axis_tvalid       east   met3   0.3 x 0.8     1     553.86    -         -
m_axi_araddr[31:0]  north  met2   0.14 x 0.485  32    1,170.93  1,199.45  0.92
m_axi_arlen[7:0]    north  met2   0.14 x 0.485  8     1,200.37  1,206.81  0.92
m_axi_arready       north  met2   0.14 x 0.485  1     1,207.73  -         -
m_axi_arvalid       north  met2   0.14 x 0.485  1     1,208.65  -         -
m_axi_rdata[127:0]  north  met2   0.14 x 0.485  128   1,348.49  1,465.33  0.92
m_axi_rlast         north  met2   0.14 x 0.485  1     1,466.25  -         -
m_axi_rready        north  met2   0.14 x 0.485  1     1,467.17  -         -
m_axi_rresp[1:0]    north  met2   0.14 x 0.485  2     1,468.09  1,469.01  0.92
m_axi_rvalid        north  met2   0.14 x 0.485  1     1,469.93  -         -
==================  =====  =====  ============  ====  ========  ========  =====

Run R39's views keep the RTL's bus ports. The abstract names its pins ``m_axi_rdata[5]``, and the netlist and the models declare the bus ``m_axi_rdata``, so a top that instantiates the RTL's ports binds to them. A later layout may move pins along their edges, and the script then reads the new positions.

Clocks and modes
----------------

The clocks and the mode settings are those of the top's constraints that ``make views`` wrote for run R39.

.. integration_figures: clocks

Figures of run R39, read from flow/views/deint_func.sdc, flow/views/deint_shift.sdc.

=====  =======  =======  =========  ===  =============  ============  =======================
mode   clock    port     period ns  MHz  setup unc. ns  hold unc. ns  relation
=====  =======  =======  =========  ===  =============  ============  =======================
func   clk      clk      12.5       80   0.375          0.05          asynchronous to reg_clk
func   reg_clk  reg_clk  40         25   0.375          0.05          asynchronous to clk
shift  clk      clk      50         20   0.375          0.05          only clock
=====  =======  =======  =========  ===  =============  ============  =======================

.. integration_figures: modes

Figures of run R39, read from flow/views/deint_func.sdc, flow/views/deint_shift.sdc.

=====  ==========================  ===============
mode   case analysis               false path from
=====  ==========================  ===============
func   scan_en = 0, test_mode = 0  reg_rst_n rst_n
shift  test_mode = 1               reg_rst_n rst_n
=====  ==========================  ===============

- clk and reg_clk are asynchronous. Every crossing inside the block is synchronized and bounded there, so the top declares the two as asynchronous groups and times no path between them through the block.
- In test mode the register port's clock mux selects clk, so reg_clk is an ordinary input in shift and every flop runs on clk.
- The clk tree starts at a clkbuf_8 beside the clk pin (block plan, section Clocks, resets and test), so the chip's driver sees that buffer's input and the pin's wire alone. The models give the pin capacitance below.

The port budgets count from the clock edge at the block's registers. The top's tree has to reach the block's clk pin early by the block's own latency, so that the top's registers at the block's ports are clocked together with the block's port registers. Three sources give that latency. The models carry the minimum and maximum clock tree paths of each clock pin (insertion delays, in ns), with the pin's capacitance.

.. integration_figures: clock models

Figures of run R39, read from flow/views/deint_slow.lib, flow/views/deint_typical.lib, flow/views/deint_fast.lib.

=======  =======  ======  ========  ========  ========  ========
clock    corner   pin fF  min rise  max rise  min fall  max fall
=======  =======  ======  ========  ========  ========  ========
clk      slow     9.3     4.786     7.109     4.281     6.269
clk      typical  8.9     2.608     3.888     2.337     3.411
clk      fast     8.4     1.679     2.469     1.533     2.225
reg_clk  slow     33.9    1.080     1.133     1.284     1.323
reg_clk  typical  32.7    0.586     0.619     0.667     0.691
reg_clk  fast     30.2    0.387     0.411     0.414     0.431
=======  =======  ======  ========  ========  ========  ========

The own clock report gives the arrival at every register and at the port registers, in ns at the slow corner with the extracted parasitics. Its last column is the port register farthest from the mean of all registers.

.. integration_figures: register arrival

Figures of run R39, read from flow/reports/own_clock.txt.

=======  ======  =========  =====  =====  =====  =========  =====  =====  ========
clock    corner  registers  min    mean   max    port regs  min    max    off mean
=======  ======  =========  =====  =====  =====  =========  =====  =====  ========
clk      slow    17,891     4.890  6.119  7.212  323        5.784  6.486  0.367
reg_clk  slow    196        1.393  1.420  1.445  73         1.393  1.438  0.027
=======  ======  =========  =====  =====  =====  =========  =====  =====  ========

Sign-off gives the mean arrival over the clock pins that each clock reaches, by mode and corner, and the port skew, which is the distance of the port register farthest from that mean, against its limit. In the shift rows sign-off takes every register as a port register, with a limit of 3% of the 50 ns period.

.. integration_figures: sign-off arrival

Figures of run R39, read from signoff/deint/report.json.

=====  =======  ===============  ===============  ===============
mode   clock    ss_100C_1v60 ns  tt_025C_1v80 ns  ff_n40C_1v95 ns
=====  =======  ===============  ===============  ===============
func   clk      6.124            3.330            2.126
func   reg_clk  1.417            0.773            0.508
shift  clk      6.119            3.327            2.124
=====  =======  ===============  ===============  ===============

.. integration_figures: port skew

Figures of run R39, read from signoff/deint/report.json.

=====  =======  ============  =======  =====  ==========  ===================================  ======
mode   clock    corner        skew ns  limit  over        farthest register                    status
=====  =======  ============  =======  =====  ==========  ===================================  ======
func   clk      ss_100C_1v60  0.362    0.5    0 of 323    u_line_store.odd_word[29]            pass
func   reg_clk  ss_100C_1v60  0.027    1.2    0 of 73     u_csr.wdata_pin[15]                  pass
func   clk      tt_025C_1v80  0.205    0.5    0 of 323    u_line_store.odd_word[29]            pass
func   reg_clk  tt_025C_1v80  0.017    1.2    0 of 73     u_csr.wdata_pin[15]                  pass
func   clk      ff_n40C_1v95  0.129    0.5    0 of 323    u_line_store.odd_word[29]            pass
func   reg_clk  ff_n40C_1v95  0.013    1.2    0 of 73     u_csr.wdata_pin[15]                  pass
shift  clk      ss_100C_1v60  1.229    1.5    0 of 17891  u_ref_fetch.u_tracker.entries[1243]  pass
shift  clk      tt_025C_1v80  0.664    1.5    0 of 17891  u_ref_fetch.u_tracker.entries[1243]  pass
shift  clk      ff_n40C_1v95  0.410    1.5    0 of 17891  u_ref_fetch.u_tracker.entries[1243]  pass
=====  =======  ============  =======  =====  ==========  ===================================  ======

The models' setup and clock-to-output arcs include each port register's own latency, so the top's timing of its paths through the models is exact for run R39's tree. The budgets hold for every port within the port skew, which in run R39 is within its limit at every corner: at most 0.362 ns from the mean at the slow corner, at u_line_store.odd_word[29], which the ECO stage put on a clock buffer of its own. The own report takes the port registers as sign-off's port-skew item counts them (323 of clk and 73 of reg_clk), and an own check compares the two. The models' shortest clock paths are shorter than the earliest register arrival of the own report, and these notes do not trace which pin sets them.

Port budgets and the top's constraints
--------------------------------------

Every input has its register at the pin edge and every output comes from a register. The specification splits each period between the chip (the outside delay) and the block (the rest, after the setup uncertainty). The table groups the port delays of both SDC files by clock and direction, with the interfaces they cover and their port bits. Inside is the period less the outside delay and the setup uncertainty, in ns. The reset inputs and the ports held by case analysis are in the modes table above.

.. integration_figures: budgets

Figures of run R39, read from flow/views/deint_func.sdc, flow/views/deint_shift.sdc.

=====  =======  ======  ========================================================================  ====  ===========  ===  ======
mode   clock    dir     interfaces                                                                bits  outside max  min  inside
=====  =======  ======  ========================================================================  ====  ===========  ===  ======
func   clk      input   AXI4 read                                                                 133   6.8          0    5.325
func   clk      input   output stream                                                             1     5.6          0    6.525
func   clk      input   scan, side information                                                    73    5            0    7.125
func   clk      output  AXI4 read                                                                 42    6.8          0    5.325
func   clk      output  output stream                                                             67    5.6          0    6.525
func   clk      output  scan, side information                                                    9     5            0    7.125
func   reg_clk  input   register port                                                             42    16           0    23.625
func   reg_clk  output  register port                                                             33    16           0    23.625
shift  clk      input   register port, AXI4 read, output stream, reg_clk, scan, side information  251   20           0    29.625
shift  clk      output  register port, AXI4 read, output stream, scan, side information           151   20           0    29.625
=====  =======  ======  ========================================================================  ====  ===========  ===  ======

In functional use the scan ports share the side link's budget. The budgets assume a buf_2 driver on each input and 10 fF on each output, as the block's own constraints set them. In shift every functional and scan port, reg_clk included, has the tester's window of 20 ns in the 50 ns period.

deint_func.sdc and deint_shift.sdc hold these budgets as the chip sees them. They are written by ``flow/top_sdc.py`` from the block's own constraints of each mode (constraints/func.sdc, constraints/shift.sdc) as OpenROAD reads them, and hold the clocks with their uncertainty, the mode's case analysis, the port delays grouped by interface, set_clock_groups -asynchronous for clk and reg_clk, and a false path from the reset inputs. Each file is read back on the block's database before it is kept, and a warning while reading fails ``make views``. The block's drivers, loads, derates, slew limit and internal exceptions are left out, since the top has its own. The ports are named as the block's ports, so the top maps them onto its instance's pins.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a two-flop synchronizer inside the block. The top's constraints set both reset inputs false. The models still carry the block's bound on the wire to the synchronizers as a setup arc of rst_n and reg_rst_n, which the false path overrides.

- rst_n resets the core domain on clk, and it is the ARESETn of the AXI port. The fabric's read port must be reset with it, because the block forgets its outstanding bursts in reset. While rst_n is low, side_ready, m_axi_arvalid, m_axi_rready and m_axis_tvalid are low, and they stay low until at least the third rising edge of clk after it rises.
- The decoder's side link restarts at the MB 0 mark. The decoder sets bit 63 of side_data on the beat of MB 0 of each field. After a core reset the block discards side beats until one carries the mark, so the decoder may go on sending the interrupted field.
- reg_rst_n resets the register port alone, on reg_clk. csr_ack stays low while it is low and for four reg_clk cycles after it rises. The descriptor registers keep their values, and the core completes the field that it holds.

Test mode and scan
------------------

scan_en and test_mode must be tied low in functional use, which deint_func.sdc states as case analysis. For test, test_mode high puts the register port's flops on clk and holds both synchronized resets inactive, and scan_en high shifts the eight chains from scan_in[k] to scan_out[k]. rst_n and reg_rst_n must be held high while scan_en shifts, because the raw resets still clear the reset synchronizers' own flops, which are on the chains. The tester applies inputs and strobes outputs 20 ns into each cycle of the shift clock on every pin. A shift leaves every flop at an arbitrary value, so both resets must be asserted after test mode ends.

The chains are stitched after placement in eight vertical strips of equal flop count, chain 0 at the west and chain 7 at the east. Each runs up the west half of its strip and down the east half, so it starts and ends at the south edge, where the scan ports are. The first table sums up run R39's chains and the own checks' shift simulation of the final netlist. The second gives each chain with the wire of its stitching.

.. integration_figures: scan summary

Figures of run R39, read from flow/reports/scan_chains.txt, flow/own_checks/scan_shift/chains.txt, flow/reports/own_scan_shift.txt, flow/views/deint_shift.sdc.

================  ============  ===========================================================
figure            value         note
================  ============  ===========================================================
chains            8             traced from scan_in[k] to scan_out[k] on flow/final/deint.v
scan flops        17,891        2,236 to 2,237 a chain
shift clock       50 ns         20 MHz, clk in deint_shift.sdc
full load         2,237 cycles  111.8 us
shift simulation  PASS          36,053 bits in 6,743 cycles, 0 mismatches
================  ============  ===========================================================

.. integration_figures: scan chains

Figures of run R39, read from flow/reports/scan_chains.txt, flow/own_checks/scan_shift/chains.txt.

.. list-table::
   :header-rows: 1

   * - chain
     - input
     - output
     - flops
     - falling
     - wire (mm)
     - first flop
     - last flop
   * - 0
     - scan_in[0]
     - scan_out[0]
     - 2,236
     - 0
     - 29.7
     - ``u_line_store.ram_even_wdata[19]``
     - ``u_line_store.ram_even_wdata[4]``
   * - 1
     - scan_in[1]
     - scan_out[1]
     - 2,236
     - 0
     - 27.6
     - ``u_mb_sequencer.entry[17]``
     - ``u_ref_fetch.held_token[46]``
   * - 2
     - scan_in[2]
     - scan_out[2]
     - 2,236
     - 0
     - 28.6
     - ``u_side_intake.vc_write_data[1]``
     - ``u_side_intake.vc_write_data[10]``
   * - 3
     - scan_in[3]
     - scan_out[3]
     - 2,236
     - 0
     - 29.2
     - ``u_side_intake.vc_write_data[18]``
     - ``u_side_intake.vc_write_data[26]``
   * - 4
     - scan_in[4]
     - scan_out[4]
     - 2,236
     - 0
     - 27.2
     - ``u_side_intake.data_pin[28]``
     - ``u_interpolator.u_blend.weight_d[0][1]``
   * - 5
     - scan_in[5]
     - scan_out[5]
     - 2,237
     - 0
     - 27.5
     - ``u_interpolator.u_blend.product_e[0][9]``
     - ``u_interpolator.u_blend.product_e[1][9]``
   * - 6
     - scan_in[6]
     - scan_out[6]
     - 2,237
     - 0
     - 29.1
     - ``u_interpolator.u_blend.product_e[3][8]``
     - ``u_interpolator.u_blend.word[25]``
   * - 7
     - scan_in[7]
     - scan_out[7]
     - 2,237
     - 0
     - 28.5
     - ``u_line_store.odd_word[29]``
     - ``u_out_stream.m_axis_tdata[8]``

Flop names are given without the cell suffix that synthesis appends (``$_DFF_P_``, ``$_DFFE_PP_``). The falling column counts falling-edge flops, which the stitching puts first in a chain.

Power
-----

The supply pins are VPWR and VGND. Each is a ring of 5 um on met4 (west and east sides) and met5 (south and north sides), and the block's straps are pins too. Positions are the stripes' left or lower edges in um, and the pitch of a ring is the distance between its two sides.

.. integration_figures: supply pins

Figures of run R39, read from flow/final/deint.odb, checked equal to flow/views/pin_map.txt.

====  =====  ==========  =====  =====  =====  ========  ========
pin   layer  stripes     width  count  first  last      pitch
====  =====  ==========  =====  =====  =====  ========  ========
VGND  met4   vertical    1.60   43     59.00  2,338.76  54.28
VGND  met4   vertical    5.00   2      25.66  2,360.42  2,334.76
VPWR  met4   vertical    1.60   42     86.14  2,311.62  54.28
VPWR  met4   vertical    5.00   2      18.66  2,367.42  2,348.76
VGND  met5   horizontal  1.60   34     59.04  1,854.24  54.40
VGND  met5   horizontal  5.00   2      25.64  1,895.12  1,869.48
VPWR  met5   horizontal  1.60   34     86.24  1,881.44  54.40
VPWR  met5   horizontal  5.00   2      18.64  1,902.12  1,883.48
====  =====  ==========  =====  =====  =====  ========  ========

The chip feeds the ring on all four sides. The SRAM macros' supplies (vccd1, vssd1) are joined to VPWR and VGND inside the block, so the block has one supply. The supply is 1.8 V nominal, 1.60 V at the slow corner and 1.95 V at the fast one.

Sign-off's IR check feeds each supply at the points of [power] sources in the sign-off configuration, every 200 um along the ring on all four sides, which ``scripts/power_sources.py`` derives from the floorplan. The sign-off report does not record the points, so the script reads the repository's configuration, checks it against the build's floorplan with ``scripts/power_sources.py --check``, and finds each point on a pin shape of its net and layer in the database. Side and position give the ring, and first, last and pitch the points along it, in um.

.. integration_figures: feed points

Figures of run R39, read from signoff/deint.toml of the repository, flow/final/deint.odb.
The points are on this build's ring by scripts/power_sources.py --check on flow/floorplan/floorplan.json.

====  =====  =====  ========  ======  ======  ========  =====  ==============
net   layer  side   at um     points  first   last      pitch  on a pin shape
====  =====  =====  ========  ======  ======  ========  =====  ==============
VPWR  met4   west   21.16     10      100.00  1,900.00  200    10 of 10
VPWR  met5   south  21.14     12      100.00  2,300.00  200    12 of 12
VPWR  met4   east   2,369.92  10      100.00  1,900.00  200    10 of 10
VPWR  met5   north  1,904.62  12      100.00  2,300.00  200    12 of 12
VGND  met4   west   28.16     10      100.00  1,900.00  200    10 of 10
VGND  met5   south  28.14     12      100.00  2,300.00  200    12 of 12
VGND  met4   east   2,362.92  10      100.00  1,900.00  200    10 of 10
VGND  met5   north  1,897.62  12      100.00  2,300.00  200    12 of 12
====  =====  =====  ========  ======  ======  ========  =====  ==============

.. integration_figures: power and ir

Figures of run R39, read from signoff/deint/report.json, signoff/deint/ir.

=================  ======  =================  ===============================================================
figure             status  value              detail
=================  ======  =================  ===============================================================
power              pass    177.43 mW          on the run test=workload, mode func, corner tt_025C_1v80
SRAM power         -       80.88 mW           the macros, from their Liberty and power.macro_mw of the limits
static drop, VPWR  pass    10 mV, 0.55733%    limit 3%, worst at clkbuf_0_clk_regs (1188.41, 1068.96)
static drop, VGND  pass    10.2 mV, 0.56867%  limit 3%, worst at clkbuf_0_clk (1183.35, 1066.24)
ir folder          -       10 files           VGND.current.csv, VGND.log, VGND.log.cmd, VGND.tcl
=================  ======  =================  ===============================================================

Run R39's grid is in one piece and sign-off's static analysis ran with ideal supplies at the 44 feed points of each rail: 0.569% on VGND and 0.557% on VPWR at 177.4 mW (the workload at the typical corner), against 0.549% at 168.2 mW in run R22.

The specification's static IR drop limit is 3% of each rail, and in a hierarchy the levels' drops add, so the 3% is shared between the block's grid from its ring inwards and the chip's grid down to the ring. The block's own sign-off judges its drop from the ring inwards against the whole 3%, and so claims the whole budget and leaves the chip none. The block's own drop is about 0.57%, which leaves the chip about 2.4% of the 3% from the ring outwards, if the chip and the block agree to split it so; until that split is settled the chip should not count on more.

SRAM estimates
--------------

The SRAM figures are estimates, for two reasons.

- Power. The macros' Liberty gives the same internal power whether or not a macro is selected, so it can't serve as a power model. The specification assumes 6 mW for each macro, 48 mW for the eight, and the block's sign-off adds that to each instance.
- Timing. The kit has only a typical view of each macro (tt, 1.8 V, 25 C). The flow reads it at every corner and derates it by 10% (late paths 10% slower, early paths 10% faster).

The own checks time the SRAM paths at the slow and fast corners in both modes with the extracted parasitics. The table gives the worst slack in ns of the macros' read data into their capture registers and of the registers into the macros' inputs.

.. integration_figures: sram

Figures of run R39, read from flow/reports/sram_paths_slow_func.txt, sram_paths_slow_shift.txt, sram_paths_fast_func.txt, sram_paths_fast_shift.txt.

======  =====  ==========  =========  ===========  ==========
corner  mode   read setup  read hold  input setup  input hold
======  =====  ==========  =========  ===========  ==========
slow    func   +4.504      +4.380     +5.940       +0.081
slow    shift  +23.254     +23.130    +43.440      +0.081
fast    func   +5.113      +5.825     +9.903       +0.043
fast    shift  +23.863     +24.575    +47.403      +0.043
======  =====  ==========  =========  ===========  ==========

No arc of the models passes through a macro, since every port is registered at the pin, so the top's timing of the block does not rest on these estimates. The block's own closure does. The smallest margins are in the SRAM tables above.

Keep-outs and routing over the block
------------------------------------

The block routes signals on met1 to met5 and its grid on met4 and met5, over its whole outline and over the macros. The rule for the top is therefore that it routes nothing over the block on any layer, and connects to the block only at the signal pins on the edges and at the supply ring. No corridor is left through the block.

The abstract states the rule. It obstructs li1 to met5 over the whole outline, pins excepted. ``scripts/abstract_lef.py check`` fails on an abstract in which obstructions and pins do not cover the outline on every routing layer up to MAX_ROUTING_LAYER (met5) of the flow, or in which a layer above it is obstructed. It also holds every pin to the database's shape and layer, and to exactly one edge. On run R39's abstract it passes, with every layer covered in full (views table). ``make views-faults`` removes the met5 obstruction from a copy of the abstract and passes only if the check then fails.

The block's rows end at the core, inside the margins of the outline table, where the ring lies. A halo around the block for the top's own rows and taps is the top's choice.

Timing models
-------------

The models are written by ``flow/views.tcl`` with write_timing_model, one corner a session, from the routed database with that corner's SPEF and constraints/func.sdc (test_mode and scan_en held at 0). With several corners loaded, the fast model gets the slow corner's clock-to-output, which would hide hold misses at the top. The models hold setup and hold arcs of each input as scalars, clock-to-output arcs as tables over the output load, the clock pins' insertion delays and the pins' capacitances. They carry no derate, since write_timing_model sets the SDC's derates aside, so the top's own derates apply. The input drivers are left out of the constraints, so the arcs are measured with an ideal transition at the pin.

``scripts/liberty_check.py`` compares, for each interface and corner, the input with the largest setup arc and the output with the latest clock-to-output against the block's own timing of the routed database, in a session of one corner with the same constraints, no derates and no clock uncertainty. An arc may differ by 10 ps or 1% of its value, whichever is larger. The table gives the differences of the release's arcs, with clock-to-output read at 10 fF, the SDC's load.

.. integration_figures: liberty check

Figures of run R39, read from flow/views/liberty_check.txt.

=======  =======================  =================================  ====
corner   setup, model less block  clock-to-output, model less block  arcs
=======  =======================  =================================  ====
slow     +0.0 to +0.0 ps          +4.4 to +22.5 ps                   22
typical  +0.0 to +0.0 ps          +3.7 to +13.6 ps                   22
fast     +0.0 to +0.0 ps          +3.6 to +10.6 ps                   22
=======  =======================  =================================  ====

The models' clock-to-output reads a little late, which is on the safe side for setup at the top. A fast model written in a session with the slow corner loaded as well carries the slow clock-to-output. ``make views-faults`` plants such a model and passes only if the check fails on it.

What is not signed off
----------------------

Sign-off judges run R39 by class. The first table gives the classes by status, and the second every item that did not pass, with sign-off's own figure and the row of the pending list (signoff/pending) that covers it.

.. integration_figures: sign-off classes

Figures of run R39, read from signoff/deint/report.json.
Sign-off 1.6d gives the verdict FAIL, not a release, with every class run.

======  =======  ==================================================================================================================================================================================================================
status  classes  names
======  =======  ==================================================================================================================================================================================================================
fail    1        slack
n/a     5        frozen, rebuilt, levels, faults, record
open    2        electrical, goals
pass    26       lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions
======  =======  ==================================================================================================================================================================================================================

.. integration_figures: open items

Figures of run R39, read from signoff/deint/report.json, signoff/pending of the repository.

.. list-table::
   :header-rows: 1

   * - class
     - status
     - item
     - sign-off's figure
     - pending row
   * - slack
     - fail
     - pending/*
     - nothing fails under the pending row deint:slack: remove the row
     - none
   * - electrical
     - open
     - slew/func/ss_100C_1v60, slew/shift/ss_100C_1v60
     - 84 pins over; worst wire819/A 1.237 ns (at most 0.75), ANTENNA_550/DIODE 1.237 ns (at most 0.75)
     - deint:electrical
   * - electrical
     - open
     - capacitance/func/ss_100C_1v60, capacitance/shift/ss_100C_1v60
     - 1 pins over; worst u_line_store.u_ls0.u_macro/dout0[3] 27.69 fF (at most 27.56)
     - deint:electrical
   * - electrical
     - open
     - slew/func/tt_025C_1v80, slew/shift/tt_025C_1v80
     - 2 pins over; worst wire819/A 0.7535 ns (at most 0.75), ANTENNA_550/DIODE 0.7535 ns (at most 0.75)
     - deint:electrical
   * - goals
     - open
     - die_area_um2
     - 4.575e+06 (at most 3.677e+06)
     - deint:goals:die_area_um2

Slack, clocks, grid, routing, IR, DRC, LVS and antennas pass (setup +0.089 ns and hold +0.010 ns at worst, port skew 0.362 ns, clock slew 130.32 ps, 0 pins cut off, 0 routing violations, 0.569% drop, 0 DRC hits, 0 opens and 0 shorts in LVS, 0 nets over an antenna ratio); the slack class failed only on a pending row that the run made needless, and signoff/pending no longer lists it. Signal slew is open for the causes that the electrical row gives: 84 pins at the slow corner and 2 at the typical, 51 of them clock-tree pins on upper levels of the tree whose trunks run round the SRAMs, the rest antenna diodes and long signal nets round the macros; one SRAM output, u_line_store.u_ls0's dout0[3], is 0.13 fF over its capacitance limit. The die area misses the frozen outline's target, as the opening of these notes says.

For the top, the open items mean the following.

- Setup and hold pass inside the block at every corner in both modes. The models show run R39's port timing.
- The pins over the slew limit are inside the block. The models carry no maximum transition or capacitance, so the top must hold its drivers to the block's design limit of 0.75 ns of slew.
- The GDS passes sign-off's DRC and LVS, with the SRAM macros as the kit's black boxes and density not checked.

Besides, the chip top must see to these.

- Antennas at the top. The abstract carries no antenna data, so the top's antenna check does not see the gates behind the block's inputs. The top must protect its own nets into the block.
- Every arc of the models. The model check compares two ports of each interface at each corner, setup and clock-to-output only. Hold arcs are not compared, and the models give only the late clock-to-output. Every output comes from one register, so the early arc follows the same path, and the top's early derate stands in for the difference.
- The top's constraints against a chip netlist. ``flow/top_sdc.py`` reads each SDC back on the block's database and fails on any warning, so every name in it matches a port of the block, but it has not been used on a chip netlist.

What the notes do not read
--------------------------

The script reads the files that the tables name and nothing else. In particular it does not read the following.

- The GDS. The views copy the GDS that the final stage streamed, and only sign-off's drc and lvs judge it.
- The SPEF files, the final DEF and the final netlist. The models, the SRAM reports and the own checks were made from them.
- The feed points that sign-off was given. Its report does not record them, so the repository's configuration stands in for them, checked against the build's ring.
- The SRAM paths at the typical corner, which the own checks do not time, and the register arrival of the own report at the typical and fast corners, which it does not give. Sign-off's mean arrival covers all three corners.
- The sign-off run's timing folder and logs. Its verdicts, items and figures come from report.json alone.
- The pin that sets each of the models' shortest clock tree paths.
