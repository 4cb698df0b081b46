source flow/load.tcl
set reports $::env(REPORT_DIR)
load_design $::env(FLOW_INPUT) slow

# PARASITICS
# At the three corners that sign-off times: run R34's only hold miss (-0.004 ns) was at the typical corner, which
# the round did not load.
foreach {corner rules} [list slow $::env(RULES_DIR)/rules.openrcx.sky130A.max.calibre \
                             typical $::env(RULES_DIR)/rules.openrcx.sky130A.nom.calibre \
                             fast $::env(RULES_DIR)/rules.openrcx.sky130A.min.calibre] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $reports/eco_$corner.spef
}
