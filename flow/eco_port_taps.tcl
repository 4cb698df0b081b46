# PORT REGISTERS MOVED TO A LEAF NEAR THE MEAN
# Sign-off holds the registers on port paths within 500 ps of the mean clock arrival at every corner. In run R34
# two of the 323 were late by 0.692 and 0.66 ns at the slow corner (u_side_intake.vc_write_data[18] and
# u_line_store.odd_word[29], the first registers of scan chains 3 and 7), behind level-7 nets that the router took
# round VC0: the tree's port branches are built on the placement estimate, which draws those nets across the
# macro. Here, on the extraction of the previous round's route, each port register further than PORT_TAP_WINDOW
# from the mean at the slow corner has its clock pin moved to the leaf net, within TREE_LEAF_REACH of it and on the
# same branch of the tree (the same clock gate or root above it), whose registers arrive nearest the mean, if that
# brings it within the window. The old and new leaf nets are routed again by the round. The step runs in the
# first round, so that the second repairs hold at the moved registers on the extraction of their new leaf nets,
# and in the second for what the first round's clock nets moved.
source flow/port_registers.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tap_window $::env(PORT_TAP_WINDOW)
set tap_reach [expr {$::env(TREE_LEAF_REACH) * $units}]

# The first cell above a clock net that is not a buffer: its clock gate, mux or the clock port.
proc tap_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "port" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {__(clk)?buf_\d+$} $master]} { return [$inst getName] }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [$inst getName] }
        set net [$input getNet]
    }
    error "eco: no root found above [$net getName]"
}
proc tap_xy {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set port_cells [signoff_port_registers]
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
# Slow-corner latency of each register of clk, by instance.
set arrival {}
dict for {pin corners} $latencies {
    if {![dict exists $corners slow]} { error "eco: no slow-corner latency at [get_full_name $pin]" }
    dict set arrival [[sta::sta_to_db_inst [$pin instance]] getName] [sta::time_sta_ui [dict get $corners slow]]
}
set values [dict values $arrival]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

# Leaf nets: clock nets driven by a clock buffer whose loads are register clock pins only, with their registers'
# mean latency and their root.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver ""
    set times {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm; continue }
        set name [[$iterm getInst] getName]
        if {![[[$iterm getInst] getMaster] isSequential] || ![dict exists $arrival $name]} {
            if {![string match "*diode*" [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
            continue
        }
        lappend times [dict get $arrival $name]
    }
    if {!$leaf || $driver eq "" || ![llength $times]} continue
    if {![regexp {__clkbuf_\d+$} [[[$driver getInst] getMaster] getName]]} continue
    dict set leaves [$net getName] [list $net [tap_xy [$driver getInst]] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tap_root $net]]
}

set moved 0
set kept 0
set report [open $::env(REPORT_DIR)/eco_port_taps_$::env(ECO_ROUND).txt w]
puts $report [format "clk at the slow corner: %d registers, mean latency %.3f ns; %d leaf nets; window %.3f ns" \
    [dict size $arrival] $mean [dict size $leaves] $tap_window]
dict for {name clocks} $port_cells {
    if {"clk" ni $clocks || ![dict exists $arrival $name]} continue
    set off [expr {[dict get $arrival $name] - $mean}]
    if {abs($off) <= $tap_window} continue
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} { error "eco: port register $name has no CLK pin" }
    set old [$clock_pin getNet]
    set root [tap_root $old]
    lassign [tap_xy $inst] x y
    set best ""
    dict for {leaf state} $leaves {
        lassign $state net xy time leaf_root
        if {$leaf eq [$old getName] || $leaf_root ne $root} continue
        lassign $xy lx ly
        if {abs($lx - $x) + abs($ly - $y) > $tap_reach} continue
        set new_off [expr {$time - $mean}]
        if {$best eq "" || abs($new_off) < abs([lindex $best 1])} { set best [list $net $new_off] }
    }
    if {$best eq "" || abs([lindex $best 1]) > $tap_window} {
        puts $report [format "%-50s %+.3f ns on %s, no leaf within reach brings it within the window, kept" \
            $name $off [$old getName]]
        incr kept
        continue
    }
    lassign $best net new_off
    $clock_pin disconnect
    $clock_pin connect $net
    puts $report [format "%-50s %+.3f ns on %s, moved to %s (its registers %+.3f ns)" \
        $name $off [$old getName] [$net getName] $new_off]
    incr moved
}
close $report
puts "eco: $moved port registers moved to a leaf nearer the mean, $kept left out of the window"
