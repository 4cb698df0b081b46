source flow/load.tcl
set prefix $::env(FLOW_REPORT)
set ::clock_tree_built 1
set block ""

proc open_design {odb} {
    global block
    load_design $odb slow
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]
}

# ROUTED DATABASE
# Extraction with the sign-off rules, and the nets to compare: those of the worst 200 setup paths on it and the
# clock nets. scripts/route_lengths.py adds the 500 longest routed nets.
proc routed_phase {odb} {
    global prefix block
    open_design $odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RULES_DIR)/rules.openrcx.sky130A.max.calibre
    write_spef ${prefix}_extract.spef
    write_def ${prefix}_routed.def

    set chosen {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
        foreach pin [[$path_end path] pins] {
            set net [$pin net]
            if {$net ne "NULL"} { dict set chosen [[sta::sta_to_db_net $net] getName] path }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && ![dict exists $chosen [$net getName]]} {
            dict set chosen [$net getName] clock
        }
    }
    set file [open ${prefix}_nets.txt w]
    dict for {name kind} $chosen { puts $file "$kind $name" }
    close $file
}

# GLOBAL-ROUTE DATABASE
# The estimate that repair used at the global-route stage.
proc global_phase {odb} {
    global prefix block
    open_design $odb
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
    estimate_parasitics -global_routing -spef_file ${prefix}_estimate.spef
}

$::env(FLOW_PHASE)_phase $::env(FLOW_INPUT)
