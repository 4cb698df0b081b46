package require json
source flow/load.tcl

set input $::env(FLOW_INPUT)
set plan_path $::env(FLOW_PLAN)
set output $::env(FLOW_OUTPUT)
read_db $input
set plan_file [open $plan_path]
set plan [json::json2dict [read $plan_file]]
close $plan_file

# Ports whose names match, in bus order, or an error when none does.
proc ports {args} {
    set names {}
    foreach pattern $args {
        set found [lsort -dictionary [lmap port [get_ports -quiet $pattern] { get_full_name $port }]]
        if {![llength $found]} { error "pins: no port matches $pattern" }
        lappend names {*}$found
    }
    return $names
}

# Region of an interface on its edge, as the floorplan planned it beside the logic that it feeds.
proc region {interface} {
    set spec [dict get $::plan pin_spans $interface]
    lassign [dict get $spec span] low high
    return [dict get $spec edge]:[format "%.2f-%.2f" $low $high]
}

# NORTH: AXI read master over the fetch, at the head of the spine
set_io_pin_constraint -region [region axi] -pin_names [ports m_axi_*]
set_io_pin_constraint -group -order -pin_names [ports m_axi_ar*]
set_io_pin_constraint -group -order -pin_names [ports m_axi_r*]

# EAST: output stream at the east lower bay
set_io_pin_constraint -region [region stream] -pin_names [ports m_axis_*]
set_io_pin_constraint -group -order -pin_names [ports m_axis_*]

# WEST: side information at the west lower bay, register port, clocks and core reset at the read bay
set_io_pin_constraint -region [region "register port"] -pin_names [ports csr_* reg_clk reg_rst_n]
set_io_pin_constraint -group -order -pin_names [ports csr_* reg_clk reg_rst_n]
set_io_pin_constraint -region [region side] -pin_names [ports side_*]
set_io_pin_constraint -group -order -pin_names [ports side_*]
set_io_pin_constraint -region [region clocks] -pin_names [ports clk rst_n]

# SOUTH: test ports under the vector cache
set_io_pin_constraint -region [region test] -pin_names [ports scan_en test_mode scan_in* scan_out*]
set_io_pin_constraint -group -order -pin_names [ports scan_en test_mode scan_in* scan_out*]

place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks
write_db $output
