set_thread_count $::env(FLOW_THREADS)

proc read_corner_libraries {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        set cell_lib $::env([string toupper $corner]_LIB)
        read_liberty -corner $corner $cell_lib
        foreach lib $::env(MACRO_LIBS) {
            if {$corner ne "slow"} { set lib [file rootname $lib]_$corner.lib }
            read_liberty -corner $corner $lib
        }
        source $::env(LIB_DIR)/rc_$corner.tcl
        set_wire_rc -corner $corner -signal -layers {met2 met3}
        set_wire_rc -corner $corner -clock -layers {met4 met5}
    }
}

proc dont_use_cells {} {
    set cells {}
    set file [open $::env(DONT_USE)]
    foreach line [split [read $file] "\n"] {
        if {[string trim $line] ne "" && ![string match "#*" $line]} { lappend cells [lindex $line 0] }
    }
    close $file
    return $cells
}

proc load_design {odb corners} {
    read_db $odb
    read_corner_libraries $corners
    set_dont_use [dont_use_cells]
}

# Extracted parasitics where FLOW_SPEF names them, else the placement estimate; gives which.
proc load_parasitics {} {
    if {[info exists ::env(FLOW_SPEF)]} {
        read_spef $::env(FLOW_SPEF)
        return "extracted parasitics $::env(FLOW_SPEF)"
    }
    estimate_parasitics -placement
    return "placement parasitics"
}
