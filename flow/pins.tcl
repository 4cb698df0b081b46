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

# AXI PINS SPREAD OVER THEIR SPAN
# place_pins counts unplaced cells at the die's centre, so it packed the AXI pins at two tracks' pitch round the
# die's centre line: m_axi_rdata took 120 um (x 1,348 to 1,468 um in run R41). Each read-data bit there gets an
# input buffer and about four hold buffers at the clock-tree stage (the input's budget counts from the registers'
# mean clock arrival), so the strip under those pins held 84% cell area after the tree, and the first global
# route of run R41 overflowed there on met3 (23 of its 47 congested gcells). The pins are placed again in bus
# order (read address first, at the fetch's west end, then read data) at an even pitch over the span that the
# floorplan gives the interface, less AXI_PIN_INSET at each end, so that the cells behind them spread with them.
set axi_pins [ports m_axi_ar* m_axi_r*]
lassign [dict get $plan pin_spans axi span] low high
set low [expr {$low + $::env(AXI_PIN_INSET)}]
set high [expr {$high - $::env(AXI_PIN_INSET)}]
set pitch [expr {($high - $low) / ([llength $axi_pins] - 1)}]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die_top [expr {[[$block getDieArea] yMax] / double($units)}]
set index 0
foreach name $axi_pins {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set width [expr {([$box xMax] - [$box xMin]) / double($units)}]
    set height [expr {([$box yMax] - [$box yMin]) / double($units)}]
    place_pin -pin_name $name -layer met2 -location [list [expr {$low + $index * $pitch}] [expr {$die_top - $height / 2}]] \
        -pin_size [list $width $height] -force_to_die_boundary
    incr index
}
puts [format "pins: %d AXI pins at a pitch of %.2f um from x %.2f to %.2f um" [llength $axi_pins] $pitch $low $high]
write_db $output
