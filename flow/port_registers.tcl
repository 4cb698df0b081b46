# PORT REGISTERS AS SIGN-OFF COUNTS THEM
# Registers on the port paths, each with the clocks of its port paths: the ends of the timing paths from the data
# and scan inputs and the start points of those to every output. Sign-off's port-skew item counts this set (323
# port registers of clk in release 1.0). The scan ports carry budgets in functional use too, so their registers
# count. An output path's start point is taken, not its first pin, which with propagated clocks is the clock port.
# Needs the SDC with the port delays. Used by the own clock report only: the tree's port branches keep their own
# set (port_path_registers in flow/clock_branches.tcl), since in trials R26 and R28 the tree built on this set
# left the global route with worse setup and hold (runs: trials R26, R27 and R28).
proc signoff_port_registers {} {
    set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] \
        {^(clk|reg_clk|rst_n|reg_rst_n|scan_en|test_mode)$}]
    set port_cells {}
    foreach path_end [find_timing_paths -from [get_ports $inputs] -group_path_count 100000 -endpoint_path_count 1 \
                          -unique_paths_to_endpoint] {
        set pin [get_property $path_end endpoint]
        if {![$pin is_top_level_port]} {
            add_port_cell port_cells $pin [get_property $path_end endpoint_clock]
        }
    }
    foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1000 \
                          -unique_paths_to_endpoint] {
        set pin [get_property $path_end startpoint]
        if {![$pin is_top_level_port]} {
            add_port_cell port_cells $pin [get_property $path_end startpoint_clock]
        }
    }
    return $port_cells
}

proc add_port_cell {cells_name pin clock} {
    upvar $cells_name cells
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    set clock [get_full_name $clock]
    if {![dict exists $cells $name] || $clock ni [dict get $cells $name]} { dict lappend cells $name $clock }
}
