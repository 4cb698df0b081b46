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

# PINS SPREAD OVER THEIR SPANS
# place_pins counts unplaced cells at the die's centre, so it packs each interface at two tracks' pitch at the
# end of its span nearest that centre: in run R41 m_axi_rdata took 120 um of the AXI span (x 1,348 to 1,468 um),
# and in run R43 the side pins 89 um at the top of the west lower bay. Each input there gets an input buffer and
# hold buffers, which the input's budget (counted from the registers' mean clock arrival) calls for, so the cells
# behind the pins crowd: the strip under the AXI pins held 84% cell area after R41's clock tree and its first
# global route overflowed there (23 of 47 congested gcells), and after R43's hold repair the route was congested
# beside the side pins. The AXI, side and stream pins are placed again in bus order at an even pitch over the span
# that the floorplan gives each interface, less PIN_INSET at each end, so that the cells behind them spread with
# them: the AXI read address first, at the fetch's west end, then the read data.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc spread {interface names layer} {
    global plan block units die
    lassign [dict get $plan pin_spans $interface span] low high
    set edge [dict get $plan pin_spans $interface edge]
    set low [expr {$low + $::env(PIN_INSET)}]
    set high [expr {$high - $::env(PIN_INSET)}]
    set pitch [expr {($high - $low) / ([llength $names] - 1)}]
    set index 0
    foreach name $names {
        set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
        set width [expr {([$box xMax] - [$box xMin]) / double($units)}]
        set height [expr {([$box yMax] - [$box yMin]) / double($units)}]
        set along [expr {$low + $index * $pitch}]
        switch $edge {
            top { set location [list $along [expr {[$die yMax] / double($units) - $height / 2}]] }
            left { set location [list [expr {[$die xMin] / double($units) + $width / 2}] $along] }
            right { set location [list [expr {[$die xMax] / double($units) - $width / 2}] $along] }
            default { error "pins: no spread on the $edge edge" }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height] -force_to_die_boundary
        incr index
    }
    puts [format "pins: %d %s pins at a pitch of %.2f um from %.2f to %.2f um" [llength $names] $interface $pitch $low $high]
}
spread axi [ports m_axi_ar* m_axi_r*] met2
spread side [ports side_*] met3
spread stream [ports m_axis_*] met3
write_db $output
