source flow/load.tcl
set reports $::env(REPORT_DIR)
load_design $::env(FLOW_INPUT) slow

# PARASITICS
foreach {corner rules} [list slow $::env(RULES_DIR)/rules.openrcx.sky130A.max.calibre \
                             fast $::env(RULES_DIR)/rules.openrcx.sky130A.min.calibre] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $reports/eco_$corner.spef
}
