# LONG WIRES ON THE EXTRACTION
# repair_design judges slew on its own estimate of each net, so a net that is over the limit only on the
# extraction stays as it is. In release 1.0's second start, 61 of the 88 signal and clock nets over the limit were
# repair_design's own long-wire nets, buf_12 driving 800 to 1,240 um at up to 1.31 ns. Each signal net with a load
# over the limit on the extraction gets a buf_12 halfway to its far loads, on a site clear of the macros.
source flow/eco_sites.tcl

with_output_to_variable text { report_check_types -max_slew -violators }
set slow_nets {}
foreach line [split $text "\n"] {
    if {![regexp {^(\S+/\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+} $line -> pin]} continue
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $sta_pin]]
    if {$net eq "NULL"} continue
    dict set slow_nets [$net getName] $net
}
set inserted 0
set clock_nets 0
set skipped 0
dict for {name net} $slow_nets {
    if {[$net getSigType] eq "CLOCK"} { incr clock_nets; continue }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || ![llength $loads]} { incr skipped; continue }
    lassign [iterm_center $driver] x0 y0
    set far 0
    foreach iterm $loads {
        lassign [iterm_center $iterm] x y
        set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
    }
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [iterm_center $iterm] x y
        if {abs($x - $x0) + abs($y - $y0) < $far / 2} continue
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        incr sum_x $x
        incr sum_y $y
    }
    set x1 [expr {$sum_x / [llength $pins]}]
    set y1 [expr {$sum_y / [llength $pins]}]
    # Halfway along the straight line or either L between the driver and the far loads, or nearer either end.
    set site ""
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set length [expr {abs($dx) + abs($dy)}]
    foreach share {0.5 0.4 0.6 0.3 0.7 0.2 0.8} {
        set along [expr {$share * $length}]
        set straight [list [expr {$x0 + $share * $dx}] [expr {$y0 + $share * $dy}]]
        if {$along <= abs($dx)} {
            set x_first [list [expr {$x0 + ($dx < 0 ? -$along : $along)}] $y0]
        } else {
            set x_first [list $x1 [expr {$y0 + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]]
        }
        if {$along <= abs($dy)} {
            set y_first [list $x0 [expr {$y0 + ($dy < 0 ? -$along : $along)}]]
        } else {
            set y_first [list [expr {$x0 + ($dx < 0 ? -1 : 1) * ($along - abs($dy))}] $y1]
        }
        foreach point [list $straight $x_first $y_first] {
            lassign $point x y
            if {[clear_of_macros $x $y]} { set site [list $x $y]; break }
        }
        if {$site ne ""} break
    }
    if {$site eq ""} { incr skipped; continue }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -load_pins [lmap pin $pins { sta::find_pin $pin }] \
        -location [lmap value $site { expr {double($value) / $units} }] -buffer_name eco_slew_$::env(ECO_ROUND)_$inserted
    incr inserted
}
puts "eco: [dict size $slow_nets] nets over the slew limit on the extraction, $inserted long-wire buffers added,\
    $clock_nets clock nets left to the tree, $skipped left with no site clear of the macros"
