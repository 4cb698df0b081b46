source flow/load.tcl
set reports $::env(REPORT_DIR)
set round $::env(ANTENNA_ROUND)
load_design $::env(FLOW_INPUT) slow
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# DIODE MODEL
# The kit's LEF gives the DIODE pin of diode_2 an ANTENNAGATEAREA equal to its diffusion, and check_antennas adds
# it to the gate area of the net, so every diode lowered the ratio as if the gate had grown. A diode has no gate:
# the pin of each antenna cell keeps its diffusion area only, and a diode raises only the allowed ratio.
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE_ANTENNACELL"} continue
        foreach mterm [$master getMTerms] {
            if {[$mterm hasDefaultAntennaModel]} { $mterm createDefaultAntennaModel }
        }
    }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set violations [check_antennas -report_file $reports/antenna_round_$round.rpt]
set summary [open $reports/antenna_rounds.txt a]
puts $summary "round $round: $violations nets over the ratio"
close $summary
puts "antenna: round $round, $violations nets"
# ROUTING VIOLATIONS LEFT BY THE ROUTE BEFORE
# Read from the report of the route that wrote this round's input: the ECO stage's last round for the first round,
# the round before for the others. In run R36 both ECO rounds left one met1 short at the output pin of hold9304, a
# buf_2 abutting a cell on each side (24 passes each, its net routed again from a new guide in the second); R34's
# detailed routing had cleared the same spot only at pass 49, in a whole-design rip-up. Each standard cell whose
# outline holds a violation gets a site of padding on each side and is legalized again with every other cell
# locked, and its nets are routed again with the diodes' nets.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set boxes {}
set file [open $::env(ANTENNA_DRC_INPUT)]
foreach line [split [read $file] "\n"] {
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend boxes [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $units)} }]
    }
}
close $file
set padded {}
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ni {PLACED LOCKED}} continue
        set outline [$inst getBBox]
        if {[$outline xMin] > $x1 || [$outline xMax] < $x0 || [$outline yMin] > $y1 || [$outline yMax] < $y0} continue
        dict set padded [$inst getName] $inst
    }
}
puts "antenna: [llength $boxes] routing violations left by the route before, [dict size $padded] cells at them\
    legalized again with a site of padding: [dict keys $padded]"
if {($violations == 0 && ![dict size $padded]) || $::env(ANTENNA_REPAIR) == 0} {
    write_db $::env(FLOW_OUTPUT)
    exit
}

# DIODES
# Diodes go beside the gates on the detailed routes, and every net that gets one is routed again from a new guide:
# a net that repair had edited in place stopped the router at once (DRT-0310, wiring NONE).
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
global_route_over_macros -start_incremental
dict for {name inst} $padded {
    set_placement_padding -instances [sta::find_instance $name] -left 1 -right 1
    $inst setPlacementStatus PLACED
}
if {$violations > 0} { repair_antennas -iterations 1 -ratio_margin 30 -diode_only }
# Diodes are put beside the gates without the padding of conb_1, which broke the placement check in run R25's
# first round, so they are legalized with every other cell locked. Legalization alone left that diode in place
# in R25's second start, so the new diodes are first made movable.
foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]]} { $inst setPlacementStatus PLACED }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
set diodes {}
foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] && ![dict exists $padded [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set diodes [$net getName] $net }
    }
}
foreach net [dict values $diodes] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "antenna: [dict size $diodes] nets with new diodes or at the moved cells to reroute"
global_route_over_macros -end_incremental -allow_congestion -resistance_aware

# ROUTING OF THE REPAIRED NETS
detailed_route -output_drc $reports/antenna_drc_$round.rpt -verbose 1
global_connect
check_placement
write_db $::env(FLOW_OUTPUT)
