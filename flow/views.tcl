source flow/load.tcl
set final $::env(FINAL_DIR)
set corner $::env(VIEW_CORNER)

# One corner a session: with several loaded, every view gets the slow corner's clock-to-output.
load_design $final/deint.odb $corner
read_spef $final/deint_$corner.spef

# The views' SDC leaves out the port drivers, which write_timing_model would count into every arc.
set ::flow_views 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name deint_$corner -cell_name deint $final/deint_$corner.lib
write_sdc $final/deint_$corner.sdc
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $final/deint.lef
}
