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

source flow/tree_repair.tcl
repair_tree $reports/cts_tree_repair.txt

source flow/clock_branches.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK BRANCHES
# The SRAM clock pins, and port registers that lie more than BRANCH_WINDOW off the mean latency, get branches of
# their own: a chain of clock buffers at most BRANCH_SPAN apart, tapped from the tree net whose arrival plus the
# chain's delay comes nearest the latency wanted. An SRAM wants the mean of the registers at its port's pins less
# SRAM_CLOCK_LEAD, a port register the mean of all registers, since the port budgets count from it. In run R22 each SRAM clock hung
# on a leaf whose driver lay up to 1,000 um away, which set the clock slew (667 ps at the typical corner) and
# clocked WC3 and the line store late enough to miss hold.
branch_context
puts [format "cts: %d tree nets, %.3f ns a stage" [llength $tree] $stage]

# SRAM clock pins, each against the registers at its port's pins less SRAM_CLOCK_LEAD. A chain's buffers are
# faster than the tree's stages, so each branch is measured once built, and one that lands more than 0.1 ns off
# its target is built again for the target less that error.
set latencies [register_latencies]
set all_mean [mean [dict values $latencies]]
set branches {}
foreach iterm $macro_clock_pins {
    lassign [sram_target $iterm $latencies $all_mean] target registers
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [build_branch $x $y $target [list $iterm] 1] count predicted buffers
    lappend branches [list $iterm $x $y $target $registers $count $predicted $buffers]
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
        lassign [build_branch $x $y [expr {2 * $target - $actual}] [list $iterm] 1] count predicted buffers
        append line [format ", built again with %d buffers" $count]
        lappend rebuilt $name
    }
    lappend sram_report $line
}
puts "cts: [llength $branches] SRAM clock branches, [llength $rebuilt] built again"

# Port registers off the mean: those on the ungated tree move to a branch for each leaf, gated ones stay.
set port_cells [port_path_registers]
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
check_row_orientation cts

report_worst_slack -max -digits 3 > $reports/cts_timing.txt
report_worst_slack -min -digits 3 >> $reports/cts_timing.txt
report_tns -digits 3 >> $reports/cts_timing.txt
write_db $output
