# DIODE NAMES WITHOUT GAPS
# repair_antennas names its diodes ANTENNA_<n> upward from the lowest free number and does not check the numbers
# after it: where a number is taken, the installed OpenROAD crashes (SIGSEGV in RepairAntennas::setDiodeLoc). The
# ECO round after the antenna stage removes the diodes of the SRAM nets that it buffers (flow/eco_after_antenna.tcl),
# which leaves gaps: in run R51 the first antenna round after it crashed so. The highest-numbered diodes take the
# free numbers, so that the names run from ANTENNA_1 without a gap. Names only: no cell, net or wire changes.
source flow/load.tcl
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set numbered {}
foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} { dict set numbered [scan $number %d] $inst }
}
set numbers [lsort -integer [dict keys $numbered]]
set count [llength $numbers]
set free {}
set taken 0
for {set number 1} {$number <= $count} {incr number} {
    if {[dict exists $numbered $number]} { incr taken } else { lappend free $number }
}
set moved 0
foreach number [lreverse $numbers] {
    if {$moved == [llength $free]} break
    if {$number <= $count} { error "diode names: ANTENNA_$number has no higher diode to give its place" }
    [dict get $numbered $number] rename ANTENNA_[lindex $free $moved]
    incr moved
}
puts "diode names: $count diodes, $moved renamed into the free numbers below ANTENNA_[expr {$count + 1}]"
write_db $::env(FLOW_OUTPUT)
