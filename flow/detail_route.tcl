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
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log -save_guide_updates -verbose 1 \
    -droute_end_iter $::env(DRT_END_ITER)

# ANTENNAS AFTER ROUTING
# A remaining violation gets one more round of diodes and a rerouting of the touched nets.
if {[check_antennas -report_file $reports/antenna.rpt]} {
    repair_antennas -iterations 3 -ratio_margin 30
    detailed_placement
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter $::env(DRT_END_ITER)
    check_antennas -report_file $reports/antenna.rpt
}
write_db $output
