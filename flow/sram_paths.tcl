# SRAM READ AND WRITE PATHS (deinterlacer design review, item DR9)
# One corner and one mode a session, so that each corner's delays come from its own Liberty and parasitics and
# no mode's constraints stay behind in the other's. The figures are estimates: the SRAM Liberty views are typical
# only, and the mode's SDC derates them at the slow and fast corners.
source flow/load.tcl
set input $::env(FLOW_INPUT)
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set out $::env(FLOW_REPORT)

load_design $input $corner
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set parasitics [load_parasitics]

set macros [get_cells -filter "ref_name =~ sky130_sram_*" *]
if {[llength $macros] == 0} { error "sram_paths: no SRAM instance found in $input" }
set dout [get_pins -of_objects $macros -filter "direction == output"]
set inputs {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {![get_property $pin is_clock]} { lappend inputs $pin }
}
if {[llength $dout] == 0 || [llength $inputs] == 0} { error "sram_paths: SRAM pins not found" }

set report [open $out w]
puts $report "design $input, corner $corner, mode $mode, $parasitics"
puts $report "ESTIMATES: the SRAM Liberty views are typical only, derated by the mode's SDC"
puts $report "SRAM instances [llength $macros], data outputs [llength $dout], inputs [llength $inputs]"
close $report

# READ PATHS: dout, given after the macro clock's falling edge, to the capture registers.
# WRITE AND ADDRESS PATHS: registers to the macro's address, enable, mask and data inputs.
foreach {label through kind} [list "dout to capture register, setup" dout max "dout to capture register, hold" dout min \
                                   "register to macro input, setup" inputs max "register to macro input, hold" inputs min] {
    set report [open $out a]
    puts $report "\n$label"
    close $report
    if {$through eq "dout"} {
        report_checks -through $dout -path_delay $kind -group_path_count 5 -endpoint_path_count 1 -format end \
            -digits 3 >> $out
    } else {
        report_checks -to $inputs -path_delay $kind -group_path_count 5 -endpoint_path_count 1 -format end \
            -digits 3 >> $out
    }
}
set report [open $out a]
foreach {label kind} {setup max hold min} {
    set paths [find_timing_paths -through $dout -path_delay $kind -group_path_count 1]
    set read_slack [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none"}]
    set paths [find_timing_paths -to $inputs -path_delay $kind -group_path_count 1]
    set write_slack [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none"}]
    puts $report "worst_${label}_read_ns $read_slack"
    puts $report "worst_${label}_input_ns $write_slack"
}
close $report
