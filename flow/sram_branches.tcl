# Sourced by flow/global_route.tcl after the design is loaded. The stage's first route: its overflow table is
# printed for the route gate, and the SRAM branches are corrected on it with incremental routes.
# Every route of the flow assigns layers by their resistance, since met1 and met2 carry about six times the
# resistance per um of met3 and met4. On run R45's clock-tree database a route without it read hold -0.885 ns and
# setup TNS -1,162 ns on its estimate, and one with it -0.304 ns and -381 ns; the worst detour of a clock net, 3,263 um
# over the burst tracker, was gone, and the second, 2,216 um near (1,819, 767) um, halved.
global_route_over_macros -congestion_iterations 30 -allow_congestion -resistance_aware \
    -congestion_report_file $reports/congestion_branches.rpt -verbose

# SRAM CLOCK BRANCHES ON THE ROUTE
# The branches were built on the placement estimate, and global routing added 0.3 to 0.5 ns to every SRAM clock
# in run R24 (1.8 ns to WC3's clk0), which set the hold misses at the SRAM inputs. Each SRAM clock pin is measured
# on the route. A late one misses hold at its inputs, while an early one costs only their setup, which has about
# 9 ns to spare, so a branch is corrected when it lands more than BRANCH_TOLERANCE late or BRANCH_EARLY early.
# Its first buffer moves to a tree net near it whose arrival makes up the error. Chains built again from other
# taps in run R25 routed 0.3 to 1.4 ns off their prediction and did not settle in three rounds.
source flow/clock_branches.tcl
estimate_parasitics -global_routing
branch_context
set latencies [register_latencies]
set all_mean [mean [dict values $latencies]]
set branch_report [open $reports/grt_branches.txt w]
puts $branch_report [format "register mean %.3f ns on the global route" $all_mean]
proc off_target {actual target} {
    expr {$actual - $target > $::env(BRANCH_TOLERANCE) || $target - $actual > $::env(BRANCH_EARLY)}
}
set corrections {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {clk0 clk1} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lassign [sram_target $iterm $latencies $all_mean] target registers
        set actual [latency $inst $name]
        puts $branch_report [format "%s/%s: %d port registers, target %.3f ns, routed %.3f ns" [$inst getName] $name \
            $registers $target $actual]
        if {[off_target $actual $target]} { lappend corrections [list $iterm $target $actual] }
    }
}
for {set round 1} {$round <= 3 && [llength $corrections]} {incr round} {
    global_route_over_macros -start_incremental
    set moved {}
    foreach correction $corrections {
        lassign $correction iterm target actual
        set buffers [branch_buffers $iterm]
        set tap [[[lindex $buffers end] findITerm A] getNet]
        set wanted [expr {[dict get $arrivals [$tap getName]] + $target - $actual}]
        set swap [swap_tap $buffers $wanted $::env(BRANCH_SPAN)]
        if {$swap eq "" || [lindex $swap 0] eq [$tap getName]} continue
        lappend moved [list $iterm $target [lindex $swap 0]]
    }
    global_route_over_macros -end_incremental -allow_congestion -resistance_aware \
        -congestion_report_file $reports/congestion_branches_$round.rpt
    if {![llength $moved]} break
    estimate_parasitics -global_routing
    sta::worst_slack_cmd max
    puts $branch_report "round $round: [llength $moved] taps moved"
    set corrections {}
    foreach branch $moved {
        lassign $branch iterm target tap
        set actual [latency [$iterm getInst] [[$iterm getMTerm] getName]]
        puts $branch_report [format "%s/%s: target %.3f ns, tap %s, routed %.3f ns" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] $target $tap $actual]
        if {[off_target $actual $target]} { lappend corrections [list $iterm $target $actual] }
    }
}
puts $branch_report "[llength $corrections] branches left off their target"
close $branch_report
puts "sram-branches: SRAM clock branches measured on the route, [llength $corrections] left off their target"
