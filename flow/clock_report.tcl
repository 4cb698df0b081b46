source flow/load.tcl
set input $::env(FLOW_INPUT)
set out $::env(FLOW_REPORT)
load_design $input slow
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set parasitics [load_parasitics]

# PORT REGISTERS
# The registers on the port paths with their paths' clocks, as sign-off's port-skew item counts them
# (flow/port_registers.tcl). A design or SDC in which no port path reaches a register is refused, since the spread
# below would then be read from nothing. The tree's port branches take a smaller set, whose count is given too.
source flow/clock_branches.tcl
source flow/port_registers.tcl
set port_cells [signoff_port_registers]
if {[dict size $port_cells] == 0} { error "clock report: no register on a port path in $input" }
set tree_cells [port_path_registers]

# REGISTER LATENCIES
# Taken from the measure that the port budgets count from, so the port spread is the one sign-off judges.
set report [open $out w]
puts $report "design $input, slow corner, $parasitics"
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set all {}
    set ports {}
    dict for {pin corners} $pins {
        set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
        lappend all $time
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        if {[dict exists $port_cells $name] && $clock in [dict get $port_cells $name]} { lappend ports $time }
    }
    set all [lsort -real $all]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    puts $report [format "%-8s registers %6d latency min %.3f mean %.3f max %.3f ns" $clock \
        [llength $all] [lindex $all 0] $mean [lindex $all end]]
    if {[llength $ports]} {
        set ports [lsort -real $ports]
        set off [expr {max($mean - [lindex $ports 0], [lindex $ports end] - $mean)}]
        puts $report [format "%-8s port registers %4d latency min %.3f max %.3f, farthest %.3f ns from the mean" \
            $clock [llength $ports] [lindex $ports 0] [lindex $ports end] $off]
    }
}

# SRAM CLOCK PINS
# Each macro clock pin against the mean of the registers at its port's pins, at the rising edge that the macro's
# setup and hold checks use. The active edge of the latency list is the falling one, where the read data starts.
set latencies [::clock_arrival::latencies]
dict for {clock pins} $latencies {
    set arrival {}
    dict for {pin corners} $pins {
        set key "[[sta::sta_to_db_inst [$pin instance]] getName]/[get_property $pin lib_pin_name]"
        dict set arrival $key [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach port {0 1} {
            set name "[$inst getName]/clk$port"
            if {![dict exists $arrival $name]} continue
            set rising [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise 1]
            set latency [sta::time_sta_ui [lindex [dict values [dict get $rising $clock]] 0]]
            set times {}
            foreach register [port_registers $inst $port] {
                set pin "[$register getName]/CLK"
                if {[dict exists $arrival $pin]} { lappend times [dict get $arrival $pin] }
            }
            if {![llength $times]} {
                puts $report [format "%-8s %s latency %.3f ns, no port register found" $clock $name $latency]
                continue
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $report [format "%-8s %s latency %.3f ns, its %d port registers %.3f ns, difference %+.3f ns" \
                $clock $name $latency [llength $times] $mean [expr {$latency - $mean}]]
        }
    }
}

# REPAIR BUFFERS
set hold 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [string match "*tap*" [[$inst getMaster] getName]]} continue
    incr cells
    if {[string match "hold*" [$inst getName]]} { incr hold }
}
puts $report [format "hold buffers %d of %d cells (%.1f%%)" $hold $cells [expr {100.0 * $hold / $cells}]]

# PORT REGISTER NAMES
puts $report "tree's port-branch registers [dict size $tree_cells]"
puts $report "port registers [dict size $port_cells]:"
foreach name [lsort [dict keys $port_cells]] { puts $report "  $name [dict get $port_cells $name]" }
close $report
