Integration notes
=================

These notes are for the chip top. The block is deint, closed flat on sky130hd with its eight SRAM macros inside. Ports and registers are in the interface note, the design and its budgets in the block plan.

Hand-off views
--------------

``make flow-views`` writes them under build/flow/views from the routed database:

==========================  ================================================================
view                        content
==========================  ================================================================
deint.gds                   layout with the kit's cells and macros streamed in, fill included
deint.lef                   abstract with pins, obstructions on met1 to met5 and the supply ring pins
deint_<corner>.lib          timing model per corner (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95), each written in a session of its own
deint.v                     routed netlist, with power pins in a second copy (deint_pg.v)
deint_<corner>.spef         extracted parasitics per corner
func.sdc, shift.sdc         the sign-off constraints of the two modes
approved_list.txt           the approved-list proof of the routed netlist
==========================  ================================================================

Clocks and modes
----------------

- clk is 80 MHz and reg_clk 25 MHz. The two are unrelated, and every crossing inside the block is synchronized. No path between them needs a constraint at the top.
- scan_en and test_mode must be tied low in functional use. In test mode the register port runs on clk, and the eight chains shift at 20 MHz from scan_in[7:0] to scan_out[7:0] on the south edge.
- Each input has its register at the pin and each output comes from a register. The top must meet the specification's outside delays: 6.8 ns on the AXI port (north), 5.0 ns on the side link and 16 ns on the register port (west), and 5.6 ns on the output stream (east), with a buf_2 driver and 10 fF of load.

Resets
------

- rst_n is the AXI port's ARESETn. The fabric's read port must be reset with it, because the block forgets its outstanding bursts in reset. A beat of an old burst after the reset is dropped and flagged, not used.
- The decoder must set bit 63 of the side data on the beat of MB 0 of each field. After a core reset the block discards beats until such a beat, so the decoder may keep sending the interrupted field.
- reg_rst_n resets the register port alone. The core completes the field that it holds.

Power
-----

The supply pins are the met4 and met5 ring (VPWR and VGND), which the chip feeds on all four sides. The specification's static IR limit of 3% per rail covers the block's own grid from the ring inwards, with 6 mW assumed for each SRAM because the macros carry no power data. The chip top's grid drop to the ring adds to it, so the top must budget its own share of the chip's total drop on top of the block's.

Estimates and limits
--------------------

- The SRAM macros have typical timing views only. Their read and setup paths are timed with that view and a 10% derate, so those figures are estimates.
- The block sustains one MB per 128 cycles only for zero and smooth vectors. Scattered vectors, where successive MBs point at unrelated areas, need up to 216 beats per MB and run at about 45 fields a second (review item SR3).
