source flow/load.tcl
set input $::env(FLOW_INPUT)
set final $::env(FINAL_DIR)
load_design $input slow

# FILL
# Only the plain fill cells: decap placed after routing can break spacing to the wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# NAMES
# A net named as an instance makes the netlist illegal Verilog (a wire and a cell of one name) and its SPEF
# ambiguous. The clock branches of runs R24 and R25 named their nets so; the clock-tree stage no longer does, and
# any such net is renamed here, with its count in the log.
set instances {}
foreach inst [[ord::get_db_block] getInsts] { dict set instances [$inst getName] 1 }
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $instances [$net getName]]} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "final: $renamed nets named as an instance renamed"

# DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches.
write_db $final/deint.odb
write_def $final/deint.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tap*} $final/deint.v
write_verilog -include_pwr_gnd -remove_cells {sky130_fd_sc_hd__fill_*} $final/deint_pg.v

# PARASITICS
# One extraction a corner, with the kit's .calibre rules, each written as its own SPEF.
foreach {corner rules} [list slow $::env(RULES_DIR)/rules.openrcx.sky130A.max.calibre \
                             typical $::env(RULES_DIR)/rules.openrcx.sky130A.nom.calibre \
                             fast $::env(RULES_DIR)/rules.openrcx.sky130A.min.calibre] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $final/deint_$corner.spef
}
