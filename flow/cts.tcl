source flow/load.tcl
set input $::env(FLOW_INPUT)
set output $::env(FLOW_OUTPUT)
set reports $::env(REPORT_DIR)
load_design $input {slow fast}
read_sdc $::env(FLOW_SDC)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement

set block [ord::get_db_block]
detailed_placement

# MACRO CLOCK PINS
# Left out of the tree builder, which gave the SRAMs a tree of their own: in run R07 its last nets joined four
# macros (1.4 ns of slew) and clocked them 1.2 ns after the registers that write them, so their inputs missed
# hold. Each SRAM clock pin gets a buffer of its own from the nearest leaf of the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {clk0 clk1} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend macro_clock_pins $iterm
        $iterm disconnect
    }
}

# CLOCK TREE
# clk and reg_clk are built through the clock gates and the register port's clock mux. The tree builder takes
# the clock gates for macro sinks; clustering them within 150 um cut the register latency spread from 2.3 to
# 1.8 ns.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf [lindex $::env(CTS_BUFFERS) end] \
    -sink_clustering_enable -dont_use_dummy_load -apply_ndr none \
    -macro_clustering_max_diameter 150 -macro_clustering_size 8

# ROOT BUFFER
# The tree builder puts its root buffers at the middle of their sinks and leaves the wire from the clk pin to
# them to the port's driver: 511 fF and 3.8 ns of slew at the port in run R07. A buffer beside the pin drives
# that wire instead. It goes in once the tree is built, since the tree builder skips a net that already has a
# clock buffer (CTS-0105).
set units [$block getDbUnitsPerMicron]
set clock_port [[$block findBTerm clk] getBBox]
insert_buffer -net clk -buffer_cell [lindex $::env(CTS_BUFFERS) end] \
    -location [list [expr {([$clock_port xMin] + [$clock_port xMax]) / 2.0 / $units}] \
                    [expr {([$clock_port yMin] + [$clock_port yMax]) / 2.0 / $units}]] \
    -buffer_name clk_root_buffer -net_name clk_root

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
set tree {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [clock_root $net] eq "clk"} { lappend tree $net }
}
if {![llength $tree]} { error "cts: no net of the clk register tree found" }

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latency at the slow corner, in ns, of an instance pin, and of every register.
proc latency {inst pin} {
    set vertex [lindex [[sta::find_pin "[$inst getName]/$pin"] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $times clk slow]} { error "cts: no clk arrival at [$inst getName]/$pin" }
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

# CLOCK BRANCHES
# The SRAM clock pins, and port registers that lie more than BRANCH_WINDOW off the mean latency, get branches of
# their own: a chain of clock buffers at most BRANCH_SPAN apart, tapped from the tree net whose arrival plus the
# chain's delay comes nearest the latency wanted. An SRAM wants the mean of the registers at its port's pins, a
# port register the mean of all registers, since the port budgets count from it. In run R22 each SRAM clock hung
# on a leaf whose driver lay up to 1,000 um away, which set the clock slew (667 ps at the typical corner) and
# clocked WC3 and the line store late enough to miss hold.
set span [expr {$::env(BRANCH_SPAN) * $units}]
set chain_buffer [lindex $::env(CTS_BUFFERS) end]
set pin_buffer [lindex $::env(CTS_BUFFERS) 0]
set stage_delays {}
set arrivals {}
sta::worst_slack_cmd max
foreach net $tree {
    set out [driver $net]
    set inst [$out getInst]
    set arrival [latency $inst X]
    dict set arrivals [$net getName] $arrival
    set parent [driver [[$inst findITerm A] getNet]]
    if {$parent ne "" && [string match "*clkbuf*" [[[$parent getInst] getMaster] getName]]} {
        lappend stage_delays [expr {$arrival - [latency [$parent getInst] X]}]
    }
}
set stage [mean $stage_delays]
puts [format "cts: %d tree nets, %.3f ns a stage" [llength $tree] $stage]

# Buffers, nearest the tap first, for a branch of the given length in dbu.
proc chain_length {distance} {
    upvar span span
    if {$distance <= $span / 3} { return 1 }
    return [expr {1 + int(ceil(double($distance) / $span))}]
}

# Macro outlines. A branch follows an L-shaped path that crosses none of them: in run R24 a chain drawn straight
# from its tap to WC0's pin put a buffer over the macro's corner, and global routing took that clock net 2,746 um
# round the macro for 141 um of distance.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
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

set branch_index 0
proc build_branch {x y target sinks} {
    upvar block block tree tree arrivals arrivals stage stage span span units units branch_index index \
        chain_buffer chain_buffer pin_buffer pin_buffer macro_boxes macro_boxes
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
    if {$best eq ""} { error "cts: no tree net reaches ([expr {$x / $units}], [expr {$y / $units}]) clear of the macros" }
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
        set next [odb::dbNet_create $block clock_branch_${index}_$step]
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

# SRAM clock pins, each against the registers at its port's pins. A chain's buffers are faster than the tree's
# stages, so each branch is measured once built, and one that lands more than 0.1 ns off its target is built
# again for the target less that error.
set latencies [register_latencies]
set all_mean [mean [dict values $latencies]]
set branches {}
foreach iterm $macro_clock_pins {
    set macro [$iterm getInst]
    set port [string index [[$iterm getMTerm] getName] end]
    set times {}
    foreach register [port_registers $macro $port] {
        if {[dict exists $latencies [$register getName]]} { lappend times [dict get $latencies [$register getName]] }
    }
    set target [expr {[llength $times] ? [mean $times] : $all_mean}]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [build_branch $x $y $target [list $iterm]] count predicted buffers
    lappend branches [list $iterm $x $y $target [llength $times] $count $predicted $buffers]
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set sram_report {}
set rebuilt {}
foreach branch $branches {
    lassign $branch iterm x y target registers count predicted buffers
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set actual [latency [$iterm getInst] [[$iterm getMTerm] getName]]
    set line [format "%s: %d port registers at %.3f ns, branch of %d buffers, predicted %.3f ns, built %.3f ns" \
        $name $registers $target $count $predicted $actual]
    if {abs($actual - $target) > 0.1} {
        remove_branch $buffers [list $iterm]
        lassign [build_branch $x $y [expr {2 * $target - $actual}] [list $iterm]] count predicted buffers
        append line [format ", built again with %d buffers" $count]
        lappend rebuilt $name
    }
    lappend sram_report $line
}
puts "cts: [llength $branches] SRAM clock branches, [llength $rebuilt] built again"

# Port registers, found the way the port budgets reach them: the timing paths from the data ports, and those to
# the outputs. Those on the ungated tree that lie off the mean move to a branch for each leaf; gated ones stay.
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
set window $::env(BRANCH_WINDOW)
set groups {}
set gated 0
set off 0
dict for {name time} $latencies {
    if {![dict exists $port_cells $name] || abs($time - $all_mean) <= $window} continue
    incr off
    set clock [[[$block findInst $name] findITerm CLK] getNet]
    if {[lsearch -exact $tree $clock] < 0} { incr gated; continue }
    dict lappend groups [$clock getName] $name
}
set port_branches {}
dict for {leaf names} $groups {
    set sinks {}
    set xs {}
    set ys {}
    foreach name $names {
        set inst [$block findInst $name]
        lappend sinks [$inst findITerm CLK]
        lappend xs [lindex [$inst getLocation] 0]
        lappend ys [lindex [$inst getLocation] 1]
    }
    set x [expr {int([mean $xs])}]
    set y [expr {int([mean $ys])}]
    lassign [build_branch $x $y $all_mean $sinks] count predicted buffers
    lappend port_branches [list $leaf $names $sinks $x $y $count $predicted $buffers]
}

# Each port branch is measured and built again for its error, as the SRAM branches are.
estimate_parasitics -placement
sta::worst_slack_cmd max
set port_report {}
set port_rebuilt 0
set built [register_latencies]
foreach branch $port_branches {
    lassign $branch leaf names sinks x y count predicted buffers
    set actual [mean [lmap name $names { dict get $built $name }]]
    set line [format "%s: %d port registers, branch of %d buffers, predicted %.3f ns, built %.3f ns" $leaf \
        [llength $names] $count $predicted $actual]
    if {abs($actual - $all_mean) > 0.1} {
        remove_branch $buffers $sinks
        lassign [build_branch $x $y [expr {2 * $all_mean - $actual}] $sinks] count predicted buffers
        append line [format ", built again with %d buffers" $count]
        incr port_rebuilt
    }
    lappend port_report $line
}
puts [format "cts: %d of %d port registers beyond %.2f ns of the mean %.3f ns, %d of them gated and left, %d branches, %d built again" \
    $off [dict size $port_cells] $window $all_mean $gated [llength $port_branches] $port_rebuilt]
detailed_placement

# Branch figures with the branches in place.
estimate_parasitics -placement
sta::worst_slack_cmd max
set report [open $reports/cts_branches.txt w]
puts $report [format "stage delay %.3f ns, register mean %.3f ns before the branches" $stage $all_mean]
foreach line $sram_report { puts $report $line }
foreach line $port_report { puts $report $line }
foreach iterm $macro_clock_pins {
    puts $report [format "%s/%s: latency %.3f ns" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [latency [$iterm getInst] [[$iterm getMTerm] getName]]]
}
set latencies [register_latencies]
set all_mean [mean [dict values $latencies]]
set times {}
dict for {name time} $latencies { if {[dict exists $port_cells $name]} { lappend times $time } }
set times [lsort -real $times]
puts $report [format "registers %d, mean %.3f ns; port registers %d, %.3f to %.3f ns" [dict size $latencies] \
    $all_mean [llength $times] [lindex $times 0] [lindex $times end]]
close $report

# PORT BUDGETS AFTER THE TREE
# The budgets count from the registers' mean clock arrival, which only now exists, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt

# TIMING REPAIR
# Setup at the slow corner, hold at both, with plain buffers only: the delay cells are off the approved list.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
detailed_placement
check_placement

report_worst_slack -max -digits 3 > $reports/cts_timing.txt
report_worst_slack -min -digits 3 >> $reports/cts_timing.txt
report_tns -digits 3 >> $reports/cts_timing.txt
write_db $output
