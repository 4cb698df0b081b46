# ECO round after the antenna stage (flow/antenna_eco.sh), on the extraction of the antenna stage's last route. The
# antenna stage reroutes every net that gets a diode, and repairs no timing: in run R50 its 2,834 diodes and their
# reroutes took hold from +0.021 ns after the ECO stage to -0.013 ns at sign-off (u_refine_search.block_slot[975] to
# block_slot[47]), whose capture clock came later behind clknet_4_1__leaf_clk, a net that went from 5 pins and no
# diode to 29 pins with 24 diodes. This round repairs slew, setup and hold on the route as the diodes left it, and
# takes the SRAM input nets that the stage could not bring under the ratio out of its hands.

# SRAM INPUT NETS LEFT OVER THE ANTENNA RATIO
# The SRAM LEF copies give each input pin 0.06 um2 of gate (flow/macro_views.py), so a long wire into such a pin
# needs many diodes, and each round of the antenna stage reroutes the net from a new guide, which changes the wire:
# R50's five rounds put 55 diodes on net5936 (u_line_store.u_ls0.u_macro/web0, 470 um from its buf_12 driver) and
# left it at 16041.6 against 13232.6, on 0.96 um2 of met5 side area. Each net that the stage's last check names at an
# SRAM pin loses its diodes, and the pin gets a buf_8 of its own beside it, clear of the macro's halo: the long wire
# then ends at the buf_8's 0.7425 um2 of gate (about 1,300 for that net, against 2,609 or more with any diffusion of
# its driver), and the new short net at the pin carries no long wire. The stage's rounds after this one check both.
set macro_masters $::env(MACROS)
set pin_buffer sky130_fd_sc_hd__buf_8
set report_name $::env(ANTENNA_REPORT)
if {![file exists $report_name]} { error "eco: no antenna report $report_name" }
set file [open $report_name]
set net_name ""
set pin_name ""
set pin_master ""
set macro_pins {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
        set pin_name ""
        set pin_master ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin_name pin_master]} {
    } elseif {[string match "*(VIOLATED)*" $line] && $pin_master in $macro_masters} {
        dict set macro_pins [string map {"\\" ""} $pin_name] [string map {"\\" ""} $net_name]
    }
}
close $file
source flow/eco_sites.tcl
set pin_count 0
dict for {pin_name net_name} $macro_pins {
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { error "eco: no instance for the SRAM pin $pin_name" }
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} { error "eco: $pin_name is not on $net_name" }
    # Beside the pin, out of the macro through its nearest edge, past the halo.
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set box [$inst getBBox]
    set step [expr {($::env(MACRO_HALO) + 4) * $units}]
    set site ""
    set sides {}
    foreach {distance point} [list \
            [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $step}] $y] \
            [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $step}] $y] \
            [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $step}]] \
            [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $step}]]] {
        lappend sides [list $distance $point]
    }
    foreach side [lsort -real -index 0 $sides] {
        lassign [lindex $side 1] px py
        if {[clear_of_macros $px $py]} { set site [list $px $py]; break }
    }
    if {$site eq ""} { error "eco: no site clear of the macros beside $pin_name" }
    insert_buffer -buffer_cell $pin_buffer -load_pins [sta::find_pin $pin_name] \
        -location [lmap value $site { expr {double($value) / $units} }] \
        -buffer_name eco_antenna_pin_$::env(ECO_ROUND)_$pin_count
    puts "eco: $pin_name on $net_name over the antenna ratio: a $pin_buffer of its own at\
        ([join [lmap value $site { format %.2f [expr {double($value) / $units}] }] {, }]) um"
    incr pin_count
}
puts "eco: [dict size $macro_pins] SRAM pins over the antenna ratio in [file tail $report_name], $pin_count buffered"

# SLEW, SETUP AND HOLD
# As in the ECO stage's second round (flow/eco_timing.tcl), without its port-register moves, which edit clock nets
# that this round would then time on the placement estimate. The hold margin is twice the ECO stage's, for the
# antenna rounds that follow this one and reroute the nets that they give diodes.
puts "eco: timing repair after the antenna stage"
repair_design -slew_margin 5 -cap_margin 5
legalize_resized
source flow/eco_slew.tcl
repair_timing -setup -setup_margin 0.02 -repair_tns 100
source flow/hold_repair.tcl
repair_hold_rounds 0.04 2
# Hold at the register port's inputs as in mode shift, as in the ECO stage's last round (flow/eco_touch.tcl).
source flow/eco_shift_hold.tcl
set shift_report $::env(REPORT_DIR)/eco_shift_hold_$::env(ECO_ROUND).txt
file delete $shift_report
shift_hold_constraints $shift_hold_extra
shift_hold_report $shift_report "round $::env(ECO_ROUND) after the antenna stage, register port's inputs on clk as in\
    mode shift, before repair:" $shift_hold_extra
repair_hold_rounds 0.04 2
shift_hold_report $shift_report "after repair, with $shift_hold_extra ns taken off their minimum input delay:" \
    $shift_hold_extra
shift_hold_restore

# The diodes of the buffered SRAM nets go last: a cell removed while the extraction is read leaves the estimator's
# parasitics invalid, and every repair command after it stopped (EST-0104, inconsistent parasitics state). The
# repairs above timed those nets with their diodes on.
set diodes_removed 0
foreach net_name [lsort -unique [dict values $macro_pins]] {
    foreach iterm [[$block findNet $net_name] getITerms] {
        set cell [$iterm getInst]
        if {[[$cell getMaster] getType] eq "CORE_ANTENNACELL"} {
            odb::dbInst_destroy $cell
            incr diodes_removed
        }
    }
}
puts "eco: $diodes_removed diodes removed from the nets of the buffered SRAM pins"
