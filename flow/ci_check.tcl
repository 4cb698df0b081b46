source flow/load.tcl

set odb $::env(FLOW_INPUT)
set sdc $::env(FLOW_MODE_SDC)
load_design $odb slow

# CONSTRAINTS
puts "CHECK sdc begin"
read_sdc $sdc
puts "CHECK sdc end"
puts "CHECK setup begin"
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops \
    -generated_clocks -multiple_clock
puts "CHECK setup end"

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "CHECK macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
        [$box yMax] > [$core yMax]} {
        puts "CHECK macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "CHECK macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "CHECK macro [$first getName] overlaps [$second getName]"
        }
    }
}
puts "CHECK macros [llength $macros]"

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 20} { puts "CHECK supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
        }
    }
}
puts "CHECK supply pins open $open"
foreach net {VPWR VGND} {
    # Cells are not legalized yet, so only the grid's own shapes are judged here.
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "CHECK supply net $net fails: $message"
    }
}
puts "CHECK done"
