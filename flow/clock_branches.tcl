# Nets of the ungated register tree of clk: nets that a buffer drives and that reach the root buffer through
# buffers alone.
proc clock_root {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match "clk_root_buffer*" [$inst getName]]} { return clk }
        if {![string match "*clkbuf*" [[$inst getMaster] getName]]} { return "" }
        return [clock_root [[$inst findITerm A] getNet]]
    }
    return ""
}
proc driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

# Latency at the slow corner, in ns, of an instance pin, and of every register.
proc latency {inst pin} {
    set vertex [lindex [[sta::find_pin "[$inst getName]/$pin"] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $times clk slow]} { error "clock branch: no clk arrival at [$inst getName]/$pin" }
    return [sta::time_sta_ui [dict get $times clk slow]]
}
proc register_latencies {} {
    set found {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        dict set found [[sta::sta_to_db_inst [$pin instance]] getName] [sta::time_sta_ui [dict get $corners slow]]
    }
    return $found
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# BRANCH CONTEXT
# The globals that build_branch reads: the tree nets that can take a branch (branch nets are no taps), their
# arrivals at the slow corner, the mean stage delay, the macro outlines and the next free branch number.
proc branch_context {} {
    global block units tree arrivals stage span chain_buffer pin_buffer macro_boxes branch_index
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set tree {}
    foreach net [$block getNets] {
        if {[string match "clock_branch_*" [$net getName]]} continue
        if {[$net getSigType] eq "CLOCK" && [clock_root $net] eq "clk"} { lappend tree $net }
    }
    if {![llength $tree]} { error "clock branch: no net of the clk register tree found" }
    set span [expr {$::env(BRANCH_SPAN) * $units}]
    set chain_buffer [lindex $::env(CTS_BUFFERS) end]
    set pin_buffer [lindex $::env(CTS_BUFFERS) 0]

    set stage_delays {}
    set arrivals {}
    sta::worst_slack_cmd max
    foreach net $tree {
        set inst [[driver $net] getInst]
        set arrival [latency $inst X]
        dict set arrivals [$net getName] $arrival
        set parent [driver [[$inst findITerm A] getNet]]
        if {$parent ne "" && [string match "*clkbuf*" [[[$parent getInst] getMaster] getName]]} {
            lappend stage_delays [expr {$arrival - [latency [$parent getInst] X]}]
        }
    }
    set stage [mean $stage_delays]

    set macro_boxes {}
    set branch_index 0
    foreach inst [$block getInsts] {
        if {[regexp {^clock_branch_(\d+)_} [$inst getName] -> number]} {
            set branch_index [expr {max($branch_index, $number + 1)}]
        }
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Buffers, nearest the tap first, for a branch of the given length in dbu.
proc chain_length {distance} {
    upvar span span
    if {$distance <= $span / 3} { return 1 }
    return [expr {1 + int(ceil(double($distance) / $span))}]
}

# A branch follows an L-shaped path that crosses no macro outline: in run R24 a chain drawn straight from its tap
# to WC0's pin put a buffer over the macro's corner, and global routing took that clock net 2,746 um round the
# macro for 141 um of distance.
# Whether an upright or level segment stays off the inside of every macro outline, to within a micron, since
# an SRAM's pin lies on its edge.
proc segment_clear {x0 y0 x1 y1} {
    global macro_boxes units
    set end $units
    foreach box $macro_boxes {
        lassign $box left bottom right top
        set low_x [expr {min($x0, $x1)}]
        set high_x [expr {max($x0, $x1)}]
        set low_y [expr {min($y0, $y1)}]
        set high_y [expr {max($y0, $y1)}]
        if {$low_x < $right - $end && $high_x > $left + $end && $low_y < $top - $end && $high_y > $bottom + $end} {
            return 0
        }
    }
    return 1
}
# Corner of a clear L path from the tap to the point, level leg first or upright leg first, or "" for none.
proc clear_corner {tap_x tap_y x y} {
    foreach corner [list [list $x $tap_y] [list $tap_x $y]] {
        lassign $corner corner_x corner_y
        if {[segment_clear $tap_x $tap_y $corner_x $corner_y] && [segment_clear $corner_x $corner_y $x $y]} {
            return $corner
        }
    }
    return ""
}


# Whether a box is clear of hard placement blockages and of fixed or firm cells other than the one given.
proc site_free {box self} {
    global block
    lassign $box left bottom right top
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set other [$blockage getBBox]
        if {$left < [$other xMax] && $right > [$other xMin] && $bottom < [$other yMax] && $top > [$other yMin]} { return 0 }
    }
    foreach inst [$block getInsts] {
        if {$inst eq $self || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} continue
        set other [$inst getBBox]
        if {$left < [$other xMax] && $right > [$other xMin] && $bottom < [$other yMax] && $top > [$other yMin]} { return 0 }
    }
    return 1
}

# PIN BUFFER SITE
# The buffer at an SRAM clock pin goes on the first row site beyond the halo, on the side of the macro that the
# pin lies on, and is held FIRM there so that legalization moves other cells instead. Left to the legalizer,
# LS1's pin buffer of run R24 landed 426 um away. A pin that faces the core's edge keeps the legalizer's choice.
proc keep_pin_site {buffer x y} {
    global block units
    set halo [expr {int(($::env(MACRO_HALO) + 1.0) * $units)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        set sides [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $halo - [[$buffer getMaster] getWidth]}] $y] \
                        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $halo}] $y] \
                        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $halo - [[$buffer getMaster] getHeight]}]] \
                        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $halo}]]]
        lassign [lindex [lsort -real -index 0 $sides] 0] -> want_x want_y
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {$want_y < [$row_box yMin] || $want_y >= [$row_box yMax]} continue
            if {$want_x < [$row_box xMin] || $want_x > [$row_box xMax] - [[$buffer getMaster] getWidth]} continue
            set site [[$row getSite] getWidth]
            set site_x [expr {[$row_box xMin] + (($want_x - [$row_box xMin]) / $site) * $site}]
            set site_box [list $site_x [$row_box yMin] [expr {$site_x + [[$buffer getMaster] getWidth]}] [$row_box yMax]]
            if {![site_free $site_box $buffer]} { return 0 }
            # Orientation first: OpenDB's setOrient keeps the origin, so set after the location it dropped the
            # pin buffers in MX rows by one row into the R0 row below, mirrored (run R25: clock_branch_20_5 and
            # clock_branch_26_3, whose supply pins then met the other rail: one short, two opens, DRC).
            $buffer setOrient [$row getOrient]
            $buffer setLocation $site_x [$row_box yMin]
            $buffer setPlacementStatus FIRM
            return 1
        }
        return 0
    }
    return 0
}

proc build_branch {x y target sinks {keep 0}} {
    global block tree arrivals stage span units chain_buffer pin_buffer macro_boxes
    upvar #0 branch_index index
    set best ""
    foreach net $tree {
        set box [[[driver $net] getInst] getBBox]
        set corner [clear_corner [$box xMin] [$box yMin] $x $y]
        if {$corner eq ""} continue
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        set count [chain_length $distance]
        set predicted [expr {[dict get $arrivals [$net getName]] + $count * $stage}]
        set cost [expr {abs($predicted - $target) + 0.1 * $distance / $units / 1000.0}]
        if {$best eq "" || $cost < $best_cost} {
            lassign [list $net $cost $predicted $count [$box xMin] [$box yMin] $corner] \
                best best_cost best_predicted best_count tap_x tap_y best_corner
        }
    }
    if {$best eq ""} { error "clock branch: no tree net reaches ([expr {$x / $units}], [expr {$y / $units}]) clear of the macros" }
    lassign $best_corner corner_x corner_y
    set first [expr {abs($corner_x - $tap_x) + abs($corner_y - $tap_y)}]
    set length [expr {$first + abs($x - $corner_x) + abs($y - $corner_y)}]
    set net $best
    set buffers {}
    for {set step 1} {$step <= $best_count} {incr step} {
        if {$best_count == 1} {
            lassign [list $x $y] buffer_x buffer_y
        } else {
            # Equal steps along the L path.
            set along [expr {double($step - 1) / ($best_count - 1) * $length}]
            if {$along <= $first && $first > 0} {
                set share [expr {$along / $first}]
                set buffer_x [expr {int($tap_x + $share * ($corner_x - $tap_x))}]
                set buffer_y [expr {int($tap_y + $share * ($corner_y - $tap_y))}]
            } else {
                set rest [expr {$length - $first}]
                set share [expr {$rest > 0 ? ($along - $first) / $rest : 1.0}]
                set buffer_x [expr {int($corner_x + $share * ($x - $corner_x))}]
                set buffer_y [expr {int($corner_y + $share * ($y - $corner_y))}]
            }
        }
        set master [expr {$step == $best_count ? $pin_buffer : $chain_buffer}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_branch_${index}_$step]
        $buffer setLocation $buffer_x $buffer_y
        $buffer setPlacementStatus PLACED
        if {$step == $best_count && $keep} { keep_pin_site $buffer $x $y }
        # The net takes a name of its own: named as its driver, as up to run R25, it made the netlist illegal
        # (a wire and an instance of one name) and the parasitics of 165 branch nets unreadable.
        set next [odb::dbNet_create $block clock_branch_net_${index}_$step]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $next
        lappend buffers $buffer
        set net $next
    }
    foreach sink $sinks {
        $sink disconnect
        $sink connect $net
    }
    incr index
    return [list $best_count $best_predicted $buffers]
}

# Takes a branch out again and gives its sinks back to no net.
proc remove_branch {buffers sinks} {
    foreach sink $sinks { $sink disconnect }
    foreach buffer $buffers {
        set net [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

# Buffers of the branch that drives an SRAM clock pin, from the pin back to its tap.
proc branch_buffers {iterm} {
    set buffers {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set out [driver $net]
        if {$out eq "" || ![string match "clock_branch_*" [[$out getInst] getName]]} break
        lappend buffers [$out getInst]
        set net [[[$out getInst] findITerm A] getNet]
    }
    return $buffers
}

# Registers on the port paths, the way the port budgets reach them: the ends of the timing paths from the data
# inputs and the starts of those to the data outputs. Needs the SDC with the port delays.
proc port_path_registers {} {
    set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] \
        {^(clk|reg_clk|rst_n|reg_rst_n|scan_en|test_mode|scan_in.*)$}]
    set data_outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] { get_full_name $port }] scan_out*]
    set port_cells {}
    foreach path_end [find_timing_paths -from [get_ports $data_inputs] -group_path_count 50000 -endpoint_path_count 1 \
                          -unique_paths_to_endpoint] {
        set pin [[$path_end path] pin]
        if {![$pin is_top_level_port]} { dict set port_cells [[sta::sta_to_db_inst [$pin instance]] getName] 1 }
    }
    foreach path_end [find_timing_paths -to [get_ports $data_outputs] -group_path_count 50000 -endpoint_path_count 50 \
                          -unique_paths_to_endpoint] {
        set pin [lindex [[$path_end path] pins] 0]
        if {![$pin is_top_level_port]} { dict set port_cells [[sta::sta_to_db_inst [$pin instance]] getName] 1 }
    }
    return $port_cells
}

# Latency wanted at an SRAM clock pin, and the number of registers it follows: the mean of the registers at the
# port's pins less SRAM_CLOCK_LEAD, else the mean of all registers.
proc sram_target {iterm latencies all_mean} {
    set port [string index [[$iterm getMTerm] getName] end]
    set times {}
    foreach register [port_registers [$iterm getInst] $port] {
        if {[dict exists $latencies [$register getName]]} { lappend times [dict get $latencies [$register getName]] }
    }
    if {![llength $times]} { return [list $all_mean 0] }
    return [list [expr {[mean $times] - $::env(SRAM_CLOCK_LEAD)}] [llength $times]]
}

# Moves a branch's first buffer onto the tree net, within reach um of it, whose arrival comes nearest the one
# wanted, and gives the net's name and arrival. The chain itself stays, so its delay is kept.
proc swap_tap {buffers wanted reach} {
    global tree arrivals units
    set first [lindex $buffers end]
    set input [$first findITerm A]
    lassign [$first getLocation] x y
    set best ""
    foreach net $tree {
        set box [[[driver $net] getInst] getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$distance > $reach * $units} continue
        set cost [expr {abs([dict get $arrivals [$net getName]] - $wanted) + 0.2 * $distance / $units / 1000.0}]
        if {$best eq "" || $cost < $best_cost} { lassign [list $net $cost] best best_cost }
    }
    if {$best eq ""} { return "" }
    $input disconnect
    $input connect $best
    return [list [$best getName] [dict get $arrivals [$best getName]]]
}

# ROW ORIENTATION
# Standard cells whose orientation disagrees with their row's (R0 or MY in an R0 row, MX or R180 in an MX row),
# or which sit on no row. The placement check does not test orientation; run R25's two mirrored pin buffers
# passed it and shorted the rails.
proc row_orientation_misses {} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] { dict set rows [[$row getBBox] yMin] [$row getOrient] }
    set misses {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set y [lindex [$inst getLocation] 1]
        set orient [$inst getOrient]
        if {![dict exists $rows $y]} {
            lappend misses "[$inst getName] (no row at [expr {$y / double([$block getDbUnitsPerMicron])}] um)"
            continue
        }
        set allowed [expr {[dict get $rows $y] eq "R0" ? {R0 MY} : {MX R180}}]
        if {$orient ni $allowed} { lappend misses "[$inst getName] ($orient in a [dict get $rows $y] row)" }
    }
    return $misses
}
proc check_row_orientation {stage} {
    set misses [row_orientation_misses]
    if {[llength $misses]} {
        error "$stage: [llength $misses] cells disagree with their row's orientation: [join [lrange $misses 0 9] {, }]"
    }
    puts "$stage: every cell in its row's orientation"
}
