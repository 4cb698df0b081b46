source flow/load.tcl
set input $::env(FLOW_INPUT)
set output $::env(FLOW_OUTPUT)
set reports $::env(REPORT_DIR)
file delete -force {*}[glob -nocomplain $reports/congestion*.rpt]
load_design $input {slow fast}
# conb_1 beside some cells breaks npc.2: keep a site free on each side at every legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

source flow/route_setup.tcl
# One session from the first route to the stage's database, so that repair and every incremental route work on
# the router's own route. Up to release 1.0's third start a second session repaired on the first session's route
# read back from the database's guides, and its incremental routes moved the rerouted nets down a layer: summed
# over the guides, met3 to met5 lost 0.44 m and met1 gained 0.38 m (0.26 m of it in the incremental route after
# repair, the rest in antenna repair), with no overflow reported, and detailed routing was still at 1,213
# violations after 15 passes and 4.3 hours, against 17 passes and 51 minutes on a route of the router's own. An
# incremental route with no change at all, on the read-back route, rewrote the guides of 13,473 nets. A fresh
# route in a second session detours clock nets away from what the branches were measured on (release 1.0's second
# start: WC3's clk0 branch net took 2,712 um of guides for a 220 um box), so the session keeps its first route.
source flow/sram_branches.tcl

proc report_stage_slack {label} {
    puts [format "global-route: %s, setup %.3f ns, hold %.3f ns" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# PORT BUDGETS ON THE ROUTE
# The port budgets count from the register nearest the mean clock arrival (at_mean_arrival), as sign-off counts
# them on its extraction, so the SDC is read again on the route's estimate. On run R43's first route the
# global-routing estimate put the ungated register tree 0.65 ns later than the placement estimate at the slow
# corner and the gated trees 0.27 to 0.33 ns later, so the reference chosen before the route, a register on a
# gated tree, left the ungated port registers' inputs short of hold (a third of the 1,531 endpoints that missed
# hold there were data pins, most of them port registers).
read_sdc $::env(FLOW_SDC)

# REPAIR WITH ROUTED PARASITICS
# The branch rounds' edits stay in the estimator's set of invalid nets, which a global-routing estimate leaves
# and a placement estimate clears: with the first alone, repair_design stopped here with EST-0104 (inconsistent
# parasitics state), as in run R25. The global-routing estimate then replaces every net's parasitics.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# HOLD ON THE ROUTE'S PARASITICS
# On the global-routing estimate every hold buffer reroutes its nets at once, and each such reroute scans the
# whole routing grid (FastRouteCore::getOverflow2Dmaze): about 1.6 seconds a buffer, 78 minutes for 2,871 buffers
# in run R43. The route's estimate is therefore written at both corners and read back as parasitics, with the
# placement estimate as the source for the nets that repair changes: hold is repaired on the route's clock
# arrivals, which differ from the placement estimate's by up to 1.4 ns at the slow corner (R43), while each new
# buffer's nets are estimated from placement. On R43's clock-tree database hold read -0.771 ns on the route's
# estimate and -0.789 ns with its parasitics read back, and repair took 26 seconds there. The incremental route
# starts before repair and legalization, so that it routes again the nets of every cell that they add or move.
# Started after legalization, as up to run R24, it kept the guides of repair's buffers where repair had put
# them, over WC3, and 10 nets reached detailed routing with guides over the macro. The placement and routing
# estimates after the incremental route clear the estimator's set of invalid nets, as before the first repair.
proc repair_hold_on_route {label report} {
    set estimate [file rootname $::env(FLOW_OUTPUT)]_estimate
    estimate_parasitics -global_routing -spef_file $estimate.spef
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner ${estimate}_$corner.spef
        file delete ${estimate}_$corner.spef
    }
    global_route_over_macros -start_incremental
    repair_hold_rounds $::env(HOLD_MARGIN) 20
    report_stage_slack "$label, hold repaired on the route's parasitics read back"
    detailed_placement
    check_placement
    check_row_orientation global-route
    global_route_over_macros -end_incremental -allow_congestion -resistance_aware -congestion_report_file $report
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    report_stage_slack "$label, after its incremental route"
}
source flow/hold_repair.tcl
repair_hold_on_route "first repair" $reports/congestion_repaired.rpt

# SECOND REPAIR
# The incremental route reroutes the nets of every cell that hold repair and legalization add or move, through what
# room the route has left, and in trial R46 it cost 1.66 ns of setup against the repair's own figure. Setup is
# repaired again on that route's estimate, which routes each change as it is made, and hold once more on its
# parasitics read back.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold_on_route "second repair" $reports/congestion_setup.rpt

# ANTENNAS
# Repaired only on a route without congestion. On a congested route the installed OpenROAD's reroute after diode
# insertion stalls in FastRoute's search for the nets near each overflow (getCongestionNets): over 40 minutes
# after 4,889 diodes in run R07, GRT-0232 (routing congestion too high) in run R42, and in runs R35 and R43 the
# stage then stopped at its last estimate with EST-0005 (no global route), R43's after 105.5 minutes with 32
# congested gcells after its hold repair. The route gate refuses a congested route anyway. The incremental
# routes write their congestion into the report that the stage's first route named, so every report is counted.
# The SRAM inputs carry a gate area in the flow's copy of their LEF, so their nets are repaired too.
# Jumpers and diodes, as the installed repair chooses. In run R25 the jumpers existed only as guides: the detailed
# router left 208 of 813 jumper nets on the lower layer and 78 of those broke the rule after detailed routing,
# which the antenna stage then repaired (230 nets to 0). Diodes only (-diode_only) were tried in release 1.0's
# first start: 4,503 diodes against 2,554, and on the same route before repair the estimate went from setup
# -0.861 and hold +0.011 ns to setup -1.259 and hold -1.009 ns, so the route gate refused it (on a rerun of that
# route the worst hold ends were scan inputs of the WC3 and line-store write registers, clocked near 7.1 ns).
set congested 0
foreach name {congestion_branches.rpt congestion_branches_1.rpt congestion_branches_2.rpt congestion_branches_3.rpt
        congestion_repaired.rpt congestion_setup.rpt} {
    if {![file exists $reports/$name]} continue
    set file [open $reports/$name]
    incr congested [regexp -all -line {^violation type:} [read $file]]
    close $file
}
if {$congested == 0} {
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement
    check_row_orientation global-route
} else {
    puts "global-route: $congested congested gcells, antenna repair left to the detailed routes"
}

estimate_parasitics -global_routing
# SRAM CLOCK PINS ON THIS ROUTE
# Measured after repair only: STA queries between the estimate and repair_design were followed by EST-0104
# (inconsistent parasitics state) in run R25.
set latencies [register_latencies]
set all_mean [mean [dict values $latencies]]
set branch_report [open $reports/grt_branches.txt a]
puts $branch_report [format "on the stage's route, register mean %.3f ns" $all_mean]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {clk0 clk1} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        puts $branch_report [format "%s/%s: target %.3f ns, routed %.3f ns" [$inst getName] $name \
            [lindex [sram_target $iterm $latencies $all_mean] 0] [latency $inst $name]]
    }
}
close $branch_report

report_worst_slack -max -digits 3 > $reports/grt_timing.txt
report_worst_slack -min -digits 3 >> $reports/grt_timing.txt
report_tns -digits 3 >> $reports/grt_timing.txt
write_db $output
