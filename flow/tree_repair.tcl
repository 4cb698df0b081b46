# TREE REPAIR
# Registers on upper tree nets. The tree builder leaves a few registers on nets above the leaves, beside the leaf
# buffers that those nets drive: on release 1.0's placement 8 registers hung on level-7 nets of the register
# tree, and in run R32 one of them (u_line_store.ram_odd_wdata[5], 752 um from its level-7 buffer, whose net
# runs round WC3) had the typical corner's clock slew of 678 ps against sign-off's 150. Each such register moves
# to the nearest leaf buffer of its net within TREE_LEAF_REACH um, which puts it one leaf stage deep like its
# neighbours, or else gets a leaf buffer of its own beside it. Clock gates stay: they are sinks of the upper tree
# by design.
#
# Moving the tree's buffers to their loads was tried and left out (run R33, flow/README.md, clock tree): it
# halved the clock-pin slew on the placement estimate, but global routing keeps every net off the macros, so a
# buffer moved past an SRAM took the detour into its parent's net, and the global-route estimate before repair
# had 13,311 setup endpoints failing against 2,448 on the tree as built.

proc tree_buffer {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match "*clkbuf*" $name] || [string match "*clkinv*" $name]}]
}

proc tree_net_parts {net} {
    set driver ""
    set buffers {}
    set others {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm; continue }
        if {[string match "*diode*" [[[$iterm getInst] getMaster] getName]]} continue
        if {[tree_buffer [$iterm getInst]]} { lappend buffers $iterm } else { lappend others $iterm }
    }
    return [list $driver $buffers $others]
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
    return [list $x $y]
}

set ::tree_leaf_index 0
proc leaf_net {net} {
    if {$net eq "NULL"} { return 0 }
    return [expr {[string match "clknet_leaf_*" [$net getName]] || [string match "tree_leaf_net_*" [$net getName]]}]
}

proc rehang_registers {report reach} {
    global block units
    set rehung 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        lassign [tree_net_parts $net] driver buffers others
        if {$driver eq "" || ![tree_buffer [$driver getInst]] || ![llength $buffers]} continue
        foreach iterm $others {
            set inst [$iterm getInst]
            # Clock gates are sinks of the upper tree by design and stay.
            if {![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} continue
            if {[string match "*dlclkp*" [[$inst getMaster] getName]]} continue
            lassign [iterm_xy $iterm] x y
            set best ""
            foreach buffer $buffers {
                set leaf [[$buffer getInst] findITerm X]
                if {$leaf eq "NULL" || [$leaf getNet] eq "NULL"} continue
                if {![leaf_net [$leaf getNet]]} continue
                lassign [iterm_xy $buffer] bx by
                set d [expr {abs($bx - $x) + abs($by - $y)}]
                if {$best eq "" || $d < $best_distance} { set best [$leaf getNet]; set best_distance $d }
            }
            if {$best ne "" && $best_distance <= $reach} {
                $iterm disconnect
                $iterm connect $best
                incr rehung
                puts $report [format "register %s moved from %s to %s, %.0f um away" [$inst getName] [$net getName] \
                    [$best getName] [expr {$best_distance / double($units)}]]
                continue
            }
            # No leaf buffer near: a leaf buffer of its own beside it.
            set index [incr ::tree_leaf_index]
            insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] \
                -load_pins [list [sta::find_pin "[$inst getName]/CLK"]] \
                -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
                -buffer_name tree_leaf_${index}_ -net_name tree_leaf_net_${index}_
            [$iterm getNet] setSigType CLOCK
            incr rehung
            puts $report [format "register %s given a leaf buffer of its own on %s" [$inst getName] [$net getName]]
        }
    }
    return $rehung
}

proc repair_tree {report_file} {
    global block units
    set report [open $report_file w]
    set rehung [rehang_registers $report [expr {$::env(TREE_LEAF_REACH) * $units}]]
    puts $report "registers moved to a leaf: $rehung"
    close $report
    puts "tree repair: $rehung registers moved to a leaf"
}
