source flow/load.tcl
set input $::env(FLOW_INPUT)
set output $::env(FLOW_OUTPUT)
set reports $::env(REPORT_DIR)
load_design $input {slow typical fast}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# PARASITICS
# Extracted by flow/eco_extract.tcl in a session of its own: extraction in this session left wires that the
# router then refused to read (DRT-1010, non-orthogonal wire).
# The placement estimate first, for the nets that repair makes. Without it the resizer sized them on wire-load
# models (EST-0027): run R25's ECO round drove 608 x 452 um of the beat clock gate's enable net from a clkbuf_1.
# The extraction read after it overrides the estimate on every routed net (same slack, release 1.0's route).
estimate_parasitics -placement
read_spef -corner slow $reports/eco_slow.spef
read_spef -corner typical $reports/eco_typical.spef
read_spef -corner fast $reports/eco_fast.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# STARTING POINT
# Every cell's master, place and pin nets are kept to find the nets to reroute, whatever its placement status:
# up to release 1.0 only cells with the status PLACED were kept, so the SRAMs and the fixed SRAM clock-pin
# buffers counted as new cells and all 983 of their nets (the SRAM clock branches among them) were routed again
# in every round, even one with no edit. Every placed cell is locked, so that only new and resized cells move.
remove_fillers
set before {}
proc pin_nets {inst} {
    lmap iterm [$inst getITerms] { set net [$iterm getNet]; expr {$net eq "NULL" ? "" : [$net getName]} }
}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst] \
        [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route_over_macros -start_incremental

set round $::env(ECO_ROUND)
# Each round writes its own part of eco_timing.txt, which flow/eco.sh joins, so that a round kept by its digest
# keeps its lines.
set timing $reports/eco_timing_$round.txt
set file [open $timing a]
puts $file "round $round ([file tail $::env(ECO_TCL)]) on [file tail $input], before its edits:"
close $file
report_worst_slack -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -violators >> $timing

set touched {}

# EDITS
# Each round legalizes right after repair_design, and again here after its other edits (flow/eco_legalize.tcl).
source flow/eco_legalize.tcl
source $::env(ECO_TCL)
# New cells, and the resizes of setup and hold repair (flow/eco_legalize.tcl).
legalize_resized
# The round's own figures after its edits, on the extraction and the placement estimate of the new nets.
set file [open $timing a]
puts $file "round $round, after its edits:"
close $file
report_worst_slack -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
check_placement

# NETS TO REROUTE
# A net is routed again when a cell on it is new, resized, moved or removed. A cell that kept its master and
# place but has some pins on other nets, as after a hold buffer at one of its inputs, a pin swap or a split
# load, has only those pins' old and new nets routed again: up to release 1.0 every net of such a cell was,
# so a hold buffer at a register's scan input rerouted the register's clock leaf net and its output net too
# (release 1.0's timing round: 4,688 nets for 997 hold buffers and 25 other edits, over ECO_MAX_NETS).
set names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set names $name 1
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    set now [pin_nets $inst]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location nets
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
            if {$nets eq $now} continue
            set changed {}
            foreach old $nets new $now {
                if {$old ne $new} { lappend changed $old $new }
            }
            set nets {}
            set now $changed
        }
    } else {
        set nets {}
    }
    foreach net_name [concat $nets $now] {
        set net [$block findNet $net_name]
        if {$net_name ne "" && $net ne "NULL" && ![$net isSpecial]} { dict set touched $net_name $net }
    }
}
dict for {name state} $before {
    if {[dict exists $names $name]} continue
    foreach net_name [lindex $state 2] {
        set net [$block findNet $net_name]
        if {$net_name ne "" && $net ne "NULL" && ![$net isSpecial]} { dict set touched $net_name $net }
    }
}
# Signal nets that detailed routing, or the round before, left with a violation are routed again from a new guide.
# In run R22 one buffer net crossed LS1 and ended in met5 shorts with the supply straps over it.
set marked 0
set report [open $::env(ECO_DRC_INPUT)]
set lines [split [read $report] "\n"]
close $report
foreach line $lines {
    foreach name [regexp -all -inline {net:\S+} $line] {
        set net [$block findNet [string map {"\\" ""} [string range $name 4 end]]]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] $net
            incr marked
        }
    }
}
# Nets at pins that the router found without an access point in an earlier try of this round (flow/eco.sh).
if {[file exists $reports/eco_access_pins.txt]} {
    set file [open $reports/eco_access_pins.txt]
    foreach name [split [string trim [read $file]] "\n"] {
        set split [string last / $name]
        set inst_name [string range $name 0 [expr {$split - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {"\\" ""} $inst_name]] }
        if {$inst eq "NULL"} { error "eco: no instance for the pin $name" }
        set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
    close $file
}
# Incremental global routing stalled for over 38 minutes with 14,365 nets to reroute in run R22. A round with
# more than ECO_MAX_NETS stops here without writing, and the stage repeats it with layout repair alone.
if {[dict size $touched] > $::env(ECO_MAX_NETS)} {
    puts "eco: [dict size $touched] nets to reroute, over ECO_MAX_NETS ($::env(ECO_MAX_NETS)): round stopped"
    exit 3
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets to reroute, $marked of them for routing violations"
global_route_over_macros -end_incremental -allow_congestion -resistance_aware

# ROUTING
# Fill goes in at the final stage, and antennas are repaired by the antenna stage in sessions of their own.
# The router's schedule is cut at ECO_DRT_END_ITER passes: in run R25 the round's reroute reached 2 violations at
# pass 16 and kept them through pass 64, 35 minutes later.
detailed_route -output_drc $reports/eco_drc_$round.rpt -verbose 1 -droute_end_iter $::env(ECO_DRT_END_ITER)
set violations [check_antennas -report_file $reports/eco_antenna_$round.rpt]
puts "eco: $violations nets over the antenna ratio"
global_connect
check_placement
write_db $output
