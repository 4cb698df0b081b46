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
write_db $output

# ANTENNAS AFTER ROUTING
# Checked here and repaired by the antenna stage after the ECO stage, each round in a session of its own: in this
# session the router's run after diode insertion routed every net again (72,454 violations after its first pass in
# run R24, as many as the first route's), while a later session routes only the nets whose wires are removed.
set violations [check_antennas -report_file $reports/antenna.rpt]
puts "detail-route: $violations nets over the antenna ratio"
