# CLOCK NETS OVER THE SLEW LIMIT ON THE EXTRACTION
# Release 1.0's extraction at the slow corner had 96 clock-tree pins over the 0.75 ns slew limit, a third of the
# electrical class's 253 pins: level-7 nets of the register tree whose clkbuf_8 drives leaf buffers 440 to 600 um
# away (clkbuf_7_80_0_clk_regs at (1909, 1066) um, its leaves at y = 466 to 630 um, 0.331 pF of wire, 1.01 ns of
# slew), as the tree builder placed them. Where registers hang on such a net, or on a long gated leaf (run R34: nine
# interpolator registers at 157 ps behind one clkbuf_8 with 309 um of wire), their clock pins also break the clock
# slew limit of 150 ps at the typical corner. Each clock net with a load over its limit gets its loads split by
# location into groups no wider than CLOCK_GROUP_SPAN, and each group a clkbuf_8 at its centre, so the driver keeps
# the trunk and each new buffer a group. The limits are taken at the slow corner: 0.75 ns less a tenth for every
# clock pin, and for a register's clock pin 150 ps at the typical corner times 1.6, the ratio of the slow to the
# typical slew at u_line_store.ram_odd_wdata[5] on release 1.0 (1.101 against 0.678 ns), less a tenth.
# In run R31 this step, with setup and hold repaired in the same round, cleared the clock slew limit but left hold
# misses of up to 0.256 ns: the edited nets had lost their extraction, and the round timed them on the placement
# estimate, which knows nothing of the trunks' routed wire. The step is therefore the first round's (flow/eco_clock.tcl),
# and setup and hold are repaired by the next round on the extraction of its route.
set clock_slew_limit 0.675
set register_clock_slew_limit 0.216
set clock_group_span 150.0

source flow/eco_sites.tcl
set clock_buffer sky130_fd_sc_hd__clkbuf_8
# Loads split at the median of the longer side of their box until each group spans at most the given width.
proc clock_groups {loads span} {
    set xs [lmap iterm $loads { lindex [iterm_center $iterm] 0 }]
    set ys [lmap iterm $loads { lindex [iterm_center $iterm] 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] < 2 || $width + $height <= $span} { return [list $loads] }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap iterm $loads { list $iterm [lindex [iterm_center $iterm] $axis] }]]
    set half [expr {[llength $sorted] / 2}]
    set low [lmap pair [lrange $sorted 0 [expr {$half - 1}]] { lindex $pair 0 }]
    set high [lmap pair [lrange $sorted $half end] { lindex $pair 0 }]
    concat [clock_groups $low $span] [clock_groups $high $span]
}

# Only the two lowest levels of a tree are split: nets whose loads are registers (leaf nets) or buffers that drive
# registers alone (the level above). In run R36 the step also split the root net, clk_root8166, whose two loads
# head the register tree and the rest of the clock: every register then came 0.55 ns later behind one of two new
# buffers, launch and capture paths parted at the root buffer and lost the pessimism credit of the stage they had
# shared, and sign-off's worst setup path went from -0.129 to -0.254 ns.
proc clock_drives_registers_only {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set master [[$load getInst] getMaster]
            if {[$master isSequential] || [$master isBlock] || [string match "*diode*" [$master getName]]} continue
            return 0
        }
    }
    return 1
}
proc clock_low_level {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [string match "*diode*" [$master getName]]} continue
        if {![clock_drives_registers_only $inst]} { return 0 }
    }
    return 1
}

# Loads over their limit, by net.
set over_nets {}
set over_pins 0
set upper_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    if {![clock_low_level $net]} { incr upper_nets; continue }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} continue
        set slew [get_property $pin slew_max]
        set limit [expr {[get_property $pin is_register_clock] ? $register_clock_slew_limit : $clock_slew_limit}]
        if {$slew > $limit} {
            incr over_pins
            dict set over_nets [$net getName] $net
        }
    }
}

set clock_inserted 0
dict for {name net} $over_nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm; continue }
        if {[string match "*diode*" [[[$iterm getInst] getMaster] getName]]} continue
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || ![llength $loads]} continue
    set groups [clock_groups $loads [expr {$clock_group_span * $units}]]
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [iterm_center $iterm] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        if {![clear_of_macros $x $y]} {
            # The load nearest the centre, which stands outside every halo.
            set best ""
            foreach iterm $group {
                lassign [iterm_center $iterm] lx ly
                set distance [expr {abs($lx - $x) + abs($ly - $y)}]
                if {$best eq "" || $distance < $best} { lassign [list $distance $lx $ly] best bx by }
            }
            lassign [list $bx $by] x y
        }
        set buffer_name eco_clock_$::env(ECO_ROUND)_$clock_inserted
        insert_buffer -buffer_cell $clock_buffer \
            -load_pins [lmap iterm $group { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }] \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name $buffer_name
        # The installed insert_buffer may append a number to the name given, so the new net is found from a load.
        [[lindex $group 0] getNet] setSigType CLOCK
        incr clock_inserted
    }
}
puts "eco: [dict size $over_nets] clock nets with $over_pins pins over the slew limit on the extraction,\
    $clock_inserted clock buffers added; $upper_nets clock nets above the two lowest levels left as they are"
