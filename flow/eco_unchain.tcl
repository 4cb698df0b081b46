# BUFFER CHAINS THAT WANDER
# R38's worst setup path (u_interpolator.step[1] to beat_data[28], -0.055 ns on the extraction of its ECO stage's
# database) spends over 5 of its 10.8 ns in a chain of some 20 single-fanout buffers, wire11991 to wire1471, that
# repair_design laid along an early route of the net: from the driver at (1647, 452) um it runs down to the core's
# bottom edge and back, east to x = 2353 and back west to 1786 before it reaches the register at about (2200, 480),
# some 3,300 um of buffered wire for a distance of about 600. Timing repair only resizes or adds buffers on such a chain. Here, on the
# worst setup paths (up to 50 with less than 0.1 ns of slack), a run of at least six single-fanout buffers whose hops
# add up to more than twice the distance from its driver to its load is removed, so that its load hangs on the
# driver's net again, and repair_design then buffers that net afresh. On R38's third-round database this took 20
# buffers (3,022 um of hops for 684 um) off that path, repair_design put 4 back, and the path's slack on the
# estimate went from -0.055 to +4.358 ns.
set unchain_length 6
set unchain_ratio 2.0
set unchain_paths 50

proc unchain_xy {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc unchain_hop {a b} {
    lassign [unchain_xy $a] ax ay
    lassign [unchain_xy $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
# A plain buffer whose output drives exactly one input pin.
proc unchain_single_buffer {inst} {
    if {![regexp {__buf_\d+$} [[$inst getMaster] getName]]} { return 0 }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
    set loads 0
    foreach iterm [[$output getNet] getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    expr {$loads == 1 && [llength [[$output getNet] getBTerms]] == 0}
}

set unchain_removed {}
set unchain_report [open $::env(REPORT_DIR)/eco_unchain_$::env(ECO_ROUND).txt w]
foreach path_end [find_timing_paths -path_delay max -group_path_count $unchain_paths -endpoint_path_count 1 \
        -slack_max 0.1] {
    # The path's cells in order, each once.
    set cells {}
    foreach pin [lreverse [[$path_end path] pins]] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || $inst eq ""} continue
        if {![llength $cells] || [lindex $cells end] ne $inst} { lappend cells $inst }
    }
    set index 0
    while {$index < [llength $cells]} {
        set start $index
        while {$index < [llength $cells] && [unchain_single_buffer [lindex $cells $index]]} { incr index }
        set run [lrange $cells $start [expr {$index - 1}]]
        if {[llength $run] >= $unchain_length && $start > 0 && $index < [llength $cells]} {
            set driver [lindex $cells [expr {$start - 1}]]
            set load [lindex $cells $index]
            set hops 0
            foreach a [concat [list $driver] $run] b [concat $run [list $load]] { incr hops [unchain_hop $a $b] }
            set direct [expr {max([unchain_hop $driver $load], 1)}]
            set names [lmap inst $run { $inst getName }]
            set seen 0
            foreach name $names { if {[dict exists $unchain_removed $name]} { incr seen } }
            if {$hops > $unchain_ratio * $direct && !$seen} {
                puts $unchain_report [format "%s: %d buffers from %s to %s, %.0f um of hops for %.0f um, removed" \
                    [get_full_name [$path_end pin]] [llength $run] [$driver getName] [$load getName] \
                    [expr {$hops / 1000.0}] [expr {$direct / 1000.0}]]
                foreach name $names { dict set unchain_removed $name 1 }
            }
        }
        incr index
    }
}
close $unchain_report
# remove_buffers moves each load onto its driver's routed net, whose global route does not reach the load's pin, and
# incremental global routing would stop there (GRT-0703); it runs between two incremental sessions. The round routes
# the changed nets with the rest of its changes.
if {[dict size $unchain_removed]} {
    foreach name [dict keys $unchain_removed] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    global_route_over_macros -end_incremental -allow_congestion -resistance_aware
    # remove_buffers with no argument strips every buffer, the clock tree's too: it is called only with names.
    remove_buffers {*}[dict keys $unchain_removed]
    global_route_over_macros -start_incremental
}
puts "eco: [dict size $unchain_removed] buffers of wandering chains removed"
