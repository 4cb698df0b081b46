source flow/load.tcl
set input $::env(FLOW_INPUT)
set output $::env(FLOW_OUTPUT)
load_design $input slow
read_sdc $::env(FLOW_SDC)

# The capture registers were held beside their macros for global placement only.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
# Gain-based buffering first: without it, the scan enable and reset nets of some 10,000 pins took repair_design
# 40 minutes instead of 6. Nets of more than FANOUT_LIMIT loads already have their trees by location
# (flow/fanout_tree.py), since gain-based buffering groups loads without regard to where they lie.
set options {}
if {$::env(RESIZE_BUFFER_GAIN) > 0} { lappend options -buffer_gain $::env(RESIZE_BUFFER_GAIN) }
repair_design -slew_margin 20 -cap_margin 20 {*}$options
report_design_area

write_db $output
