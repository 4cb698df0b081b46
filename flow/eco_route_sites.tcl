# LONG WIRES ROUND A MACRO
# flow/eco_slew.tcl puts its buffer on the straight line or an L between a net's driver and its far loads. For a net
# whose driver and loads face each other across an SRAM, every such point lies inside the macro, and the net is
# left as it is: 6 nets in every round of runs R36 and R37, among them R37's worst slew pin at sign-off,
# wire3340/A at 1.61 ns, whose net (net3332) the router laid 2,016 um round WC1 for a span of 368 um. Here each
# signal net still over the slew limit on the extraction gets a buf_12 at the middle of its own route between the
# driver and its farthest load, found by a shortest path over the route's segments, or at the nearest point of
# that path clear of the macros. Nets without a route (new in this round) are left to the next extraction.
set route_shares {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7}

# {node {neighbour length ...}} over the routed segments of a net, each node an "x y" point in database units.
proc route_graph {wire} {
    set graph {}
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        set point [$path cget -point]
        set from [list [$point getX] [$point getY]]
        if {![dict exists $graph $from]} { dict set graph $from {} }
        while {[$itr getNextShape $shape]} {
            set point [$shape cget -point]
            set to [list [$point getX] [$point getY]]
            set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
            if {$to ne $from} {
                dict lappend graph $from $to $length
                dict lappend graph $to $from $length
            }
            set from $to
        }
    }
    return $graph
}
proc route_length {graph} {
    set total 0
    dict for {node edges} $graph { foreach {next length} $edges { incr total $length } }
    expr {$total / 2}
}
proc nearest_node {graph x y} {
    set best ""
    foreach node [dict keys $graph] {
        lassign $node nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $node $distance] }
    }
    lindex $best 0
}
# The nodes of the shortest path from one node to another, or an empty list when the route does not join them.
proc route_path {graph source target} {
    set distance [dict create $source 0]
    set previous {}
    set open [list $source]
    while {[llength $open]} {
        set best_index 0
        for {set index 1} {$index < [llength $open]} {incr index} {
            if {[dict get $distance [lindex $open $index]] < [dict get $distance [lindex $open $best_index]]} {
                set best_index $index
            }
        }
        set node [lindex $open $best_index]
        set open [lreplace $open $best_index $best_index]
        if {$node eq $target} break
        foreach {next length} [dict get $graph $node] {
            set through [expr {[dict get $distance $node] + $length}]
            if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
                if {![dict exists $distance $next]} { lappend open $next }
                dict set distance $next $through
                dict set previous $next $node
            }
        }
    }
    if {![dict exists $distance $target]} { return {} }
    set nodes [list $target]
    while {[lindex $nodes 0] ne $source} { set nodes [linsert $nodes 0 [dict get $previous [lindex $nodes 0]]] }
    return $nodes
}
# The point at the given share of the path's length.
proc point_along {nodes share} {
    set total 0
    foreach a [lrange $nodes 0 end-1] b [lrange $nodes 1 end] {
        set total [expr {$total + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set left [expr {$share * $total}]
    foreach a [lrange $nodes 0 end-1] b [lrange $nodes 1 end] {
        set length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
        if {$length >= $left && $length > 0} {
            set t [expr {double($left) / $length}]
            return [list [expr {round([lindex $a 0] + $t * ([lindex $b 0] - [lindex $a 0]))}] \
                [expr {round([lindex $a 1] + $t * ([lindex $b 1] - [lindex $a 1]))}]]
        }
        set left [expr {$left - $length}]
    }
    return [lindex $nodes end]
}

with_output_to_variable text { report_check_types -max_slew -violators }
set route_nets {}
foreach line [split $text "\n"] {
    if {![regexp {^(\S+/\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+} $line -> pin]} continue
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $sta_pin]]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    # A net that this round's edits already changed has a route that no longer matches its pins.
    set changed 0
    foreach iterm [$net getITerms] { if {![dict exists $before [[$iterm getInst] getName]]} { set changed 1 } }
    if {!$changed} { dict set route_nets [$net getName] $net }
}
set route_inserted 0
set route_left 0
set route_report [open $::env(REPORT_DIR)/eco_route_sites_$::env(ECO_ROUND).txt w]
dict for {name net} $route_nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || ![llength $loads]} { incr route_left; continue }
    lassign [iterm_center $driver] x0 y0
    set far ""
    foreach iterm $loads {
        lassign [iterm_center $iterm] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$far eq "" || $distance > [lindex $far 1]} { set far [list $iterm $distance] }
    }
    lassign $far far_load far_distance
    # The loads beyond half the driver's distance to the farthest load go to the new buffer, as in flow/eco_slew.tcl.
    set pins {}
    foreach iterm $loads {
        lassign [iterm_center $iterm] x y
        if {abs($x - $x0) + abs($y - $y0) < $far_distance / 2} continue
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set graph [route_graph [$net getWire]]
    lassign [iterm_center $far_load] x1 y1
    set nodes [route_path $graph [nearest_node $graph $x0 $y0] [nearest_node $graph $x1 $y1]]
    set site ""
    if {[llength $nodes] > 1} {
        foreach share $route_shares {
            lassign [point_along $nodes $share] x y
            if {[clear_of_macros $x $y]} { set site [list $x $y]; break }
        }
    }
    if {$site eq ""} {
        set why [expr {[llength $nodes] > 1 ? "no point of its route clear of the macros" :
            "its route not followed from the driver to the farthest load"}]
        puts $route_report [format "%-16s %5.0f um routed, %s, left" $name \
            [expr {[route_length $graph] / double($units)}] $why]
        incr route_left
        continue
    }
    puts $route_report [format "%-16s %5.0f um routed, %d loads, buffer at (%.1f, %.1f) um" $name \
        [expr {[route_length $graph] / double($units)}] [llength $pins] \
        [expr {[lindex $site 0] / double($units)}] [expr {[lindex $site 1] / double($units)}]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -load_pins $pins \
        -location [lmap value $site { expr {double($value) / $units} }] \
        -buffer_name eco_route_$::env(ECO_ROUND)_$route_inserted
    incr route_inserted
}
close $route_report
puts "eco: [dict size $route_nets] routed signal nets still over the slew limit, $route_inserted buffers at the middle of\
    their route, $route_left left"
