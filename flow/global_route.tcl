source flow/load.tcl
set input $::env(FLOW_INPUT)
set output $::env(FLOW_OUTPUT)
set reports $::env(REPORT_DIR)
file delete -force $reports/congestion.rpt $reports/congestion_repaired.rpt
load_design $input {slow fast}
# conb_1 beside some cells breaks npc.2: keep a site free on each side at every legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# GLOBAL ROUTING
# Signal routing stays on met1 to met5. Lower layers lose more of their tracks to pins and rails, which
# halved detailed routing time on similar blocks.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
# Met1 and met2 keep 0.35 and 0.25 of their tracks for pin access. At 0.45 and 0.35 run R21 left 443 overflow
# in single gcells over the lower bays, and at these 87 (run R21b).
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3-met5 0.10
# Over an SRAM only met5 is free, between the supply straps, so a guide that jogs or turns there cannot be
# routed: net620 of run R22 ended in met5 shorts over LS1 after 64 passes. met5 over every macro, its edge row
# included, is closed to the global router, which in run R23 used it for two nets only
# (scripts/macro_guides.py counts such guides after this stage).
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        { expr {double($value) / $units} }] -layer met5 -adjustment 1.0
}
# Overflow that is left is reported and passed on to detailed routing, whose violations then show where it lies.
# On the clock-tree database of run R07, fifty congestion iterations gave 55,968 overflow and 7.55 m of wire
# against 44,699 and 6.57 m for ten, since the later iterations detour round the macros. With the overflow left in
# single gcells (run R21b) the detours are short, so thirty are run.
global_route_over_macros -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR WITH ROUTED PARASITICS
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
# The incremental route starts before legalization, so that it routes again the nets of every cell that
# detailed placement moves. Started after it, as up to run R24, it kept the guides of repair's buffers where
# repair had put them, over WC3, and 10 nets reached detailed routing with guides over the macro.
global_route_over_macros -start_incremental
detailed_placement
check_placement
global_route_over_macros -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repaired.rpt

# ANTENNAS
# Repaired unless the route overflows in more than 50 gcells. With wide overflow the installed OpenROAD's reroute
# after diode insertion stalls in FastRoute's search for the nets near each overflow (getCongestionNets): over
# 40 minutes after 4,889 diodes in run R07, and detailed routing does not start on such a route anyway. In run
# R24 the repair's incremental route left 11 gcells over by one track and wrote a congestion report, the stage
# skipped repair for that alone, and the detailed routes then broke the rule on 1,019 nets. The SRAM inputs
# carry a gate area in the flow's copy of their LEF, so their nets are repaired too.
set congested 0
foreach name {congestion.rpt congestion_repaired.rpt} {
    if {![file exists $reports/$name]} continue
    set file [open $reports/$name]
    incr congested [regexp -all -line {^violation type:} [read $file]]
    close $file
}
if {$congested <= 50} {
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement
} else {
    puts "global-route: $congested congested gcells, antenna repair left to the detailed routes"
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/grt_timing.txt
report_worst_slack -min -digits 3 >> $reports/grt_timing.txt
report_tns -digits 3 >> $reports/grt_timing.txt
write_db $output
