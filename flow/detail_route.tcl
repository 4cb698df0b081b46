source flow/load.tcl
set input $::env(FLOW_INPUT)
set output $::env(FLOW_OUTPUT)
set reports $::env(REPORT_DIR)
load_design $input slow
# conb_1 beside some cells breaks npc.2: keep a site free on each side at every legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# DETAILED ROUTING
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set options [list -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log -save_guide_updates -verbose 1 \
    -droute_end_iter $::env(DRT_END_ITER)]
detailed_route {*}$options
# The route before antenna repair is kept, since the router's run after diode insertion routes every net again
# (72,454 violations after its first pass in run R24) and takes as long as the first.
write_db [file rootname $output]_before_antennas.odb

# ANTENNAS AFTER ROUTING
# The routes break the antenna rule on more nets than the guides that repair saw after global routing (246 nets
# against 2 in run R22), so diodes go in on the routes too. The router then takes its whole schedule again in
# this session, as the flow's stock script does: in a later session, after jumpers, it stopped on the edited
# nets (DRT-0310). Repair after global routing keeps these rounds rare.
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $reports/antenna_$round.rpt]
    puts "detail-route: antenna round $round, $violations nets"
    if {$violations == 0} break
    repair_antennas -iterations 1 -ratio_margin 10 -diode_only
    detailed_route {*}$options
}
check_antennas -report_file $reports/antenna.rpt
write_db $output
