# DRIVERS AND LOADS
# The flow's timing views are written without the drivers, which would otherwise count in every arc.
if {![info exists ::flow_views]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# SLEW
# The SRAM address and mask pins carry a 0.04 ns limit in their Liberty that no cell meets, so they are held
# to this design limit instead.
set_max_transition 0.75 [current_design]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only.
set sram_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
