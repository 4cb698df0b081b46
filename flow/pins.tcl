package require json
source flow/load.tcl

set input $::env(FLOW_INPUT)
set plan_path $::env(FLOW_PLAN)
set output $::env(FLOW_OUTPUT)
read_db $input
set plan_file [open $plan_path]
set plan [json::json2dict [read $plan_file]]
close $plan_file

set core [dict get $plan core]
set east_strip [dict get $plan east_strip]
proc band {name} { return [dict get $::plan bands $name span] }
proc macro_box {key} { return [dict get $::plan macros $key box] }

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

proc span {low high} { return [format "%.2f-%.2f" $low $high] }

# NORTH: AXI read master over the east strip
set_io_pin_constraint -region top:[span {*}$east_strip] -pin_names [ports m_axi_*]
set_io_pin_constraint -group -order -pin_names [ports m_axi_ar*]
set_io_pin_constraint -group -order -pin_names [ports m_axi_r*]

# EAST: output stream above the vector cache
set vc1_top [lindex [macro_box vc1] 3]
set_io_pin_constraint -region right:[span [expr {$vc1_top + $::env(MACRO_HALO)}] [lindex $core 3]] \
    -pin_names [ports m_axis_*]
set_io_pin_constraint -group -order -pin_names [ports m_axis_*]

# WEST: side information at band B, clocks and core reset at band A, register port at the top band and the
# die margin above it
set_io_pin_constraint -region left:[span {*}[band B]] -pin_names [ports side_*]
set_io_pin_constraint -group -order -pin_names [ports side_*]
set_io_pin_constraint -region left:[span {*}[band A]] -pin_names [ports clk rst_n]
set die_top [lindex [dict get $plan die] 3]
set_io_pin_constraint -region left:[span [lindex [band top] 0] $die_top] -pin_names [ports csr_* reg_clk reg_rst_n]
set_io_pin_constraint -group -order -pin_names [ports csr_* reg_clk reg_rst_n]

# SOUTH: test ports east of the line store
set_io_pin_constraint -region bottom:[span [lindex [macro_box ls1] 2] [lindex $core 2]] \
    -pin_names [ports scan_en test_mode scan_in* scan_out*]
set_io_pin_constraint -group -order -pin_names [ports scan_en test_mode scan_in* scan_out*]

place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks
write_db $output
