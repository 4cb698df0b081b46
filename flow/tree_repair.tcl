# TREE REPAIR
# Two corrections to the tree that clock_tree_synthesis builds, made before the branches are measured.
#
# Buffers beyond a macro. Where a branch point of the H-tree falls inside an SRAM, the tree builder puts the
# buffer on the macro's edge that faces the parent branch point, which may be the far side from the loads. In run
# R32 the level-7 buffers of the register tree that serve the rows between LS1 and WC3 stood on WC3's upper edge,
# 440 to 930 um from their leaf buffers below it; those nets carried 0.76 ns of slew at the typical corner into
# the leaf buffers and put 678 ps on the clock pin of a register that hung on one of them. A tree buffer whose
# loads lie in a box smaller than its distance from them, and more than TREE_MOVE_DISTANCE um away, moves to the
# middle of that box, outside the macros and their halos. The wire that it leaves behind becomes part of its
# parent's net. On release 1.0's placement this moved 22 buffers (14 of the last level above the leaves, 4 of
# levels 2 and 3, 4 delay buffers); limited to the last level (10 moved), the latencies' spread and the hold
# buffers came out worse (flow/README.md, clock tree).
#
# A net whose loads lie on both sides of a macro stays as built (run R32: clknet_7_5_0_clk_regs, with the leaf of
# u_side_intake.vc_write_data[15] to [18] below VC0 and seven more above it). Giving such far groups a clock
# buffer of their own beside the driver was tried on release 1.0's placement and left out: it cleared the long
# nets but widened the register latencies at the slow corner on the placement estimate from 5.00-6.63 to
# 4.71-6.78 ns, put sign-off's port registers up to 0.77 ns off the mean and raised the hold buffers' share
# from 3.0 to 5.2% (flow/README.md, clock tree).
#
# Registers on upper tree nets (done first). The tree builder left 8 registers on level-7 nets of the register
# tree (run R32: u_line_store.ram_odd_wdata[5], 752 um from its driver); each moves to the nearest leaf buffer on the same net,
# which puts it one leaf stage deep like its neighbours, or gets a leaf buffer of its own beside it where that
# leaf buffer is more than half TREE_MOVE_DISTANCE away.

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

# A point outside every macro outline grown by the halo and a site row: moved to the nearest edge if inside.
proc outside_macros {x y} {
    global block units
    set margin [expr {int(($::env(MACRO_HALO) + 3.0) * $units)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set left [expr {[$box xMin] - $margin}]
        set right [expr {[$box xMax] + $margin}]
        set bottom [expr {[$box yMin] - $margin}]
        set top [expr {[$box yMax] + $margin}]
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set options [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                          [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
        lassign [lindex [lsort -real -index 0 $options] 0] -> x y
    }
    return [list $x $y]
}

set ::tree_leaf_index 0
proc leaf_net {net} {
    if {$net eq "NULL"} { return 0 }
    return [expr {[string match "clknet_leaf_*" [$net getName]] || [string match "tree_leaf_net_*" [$net getName]]}]
}

# Registers on upper tree nets, first, so that the nets below are left with leaf buffers alone.
proc rehang_registers {report limit} {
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
            if {$best ne "" && $best_distance <= $limit / 2} {
                $iterm disconnect
                $iterm connect $best
                incr rehung
                puts $report [format "register %s moved from %s to %s, %.0f um away" [$inst getName] [$net getName] \
                    [$best getName] [expr {$best_distance / double($units)}]]
                continue
            }
            # No leaf buffer near: a leaf buffer of its own beside it.
            set index [incr ::tree_leaf_index]
            insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -load_pins [list [sta::find_pin "[$inst getName]/CLK"]] \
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
    set limit [expr {$::env(TREE_MOVE_DISTANCE) * $units}]
    set report [open $report_file w]
    set moved 0
    set rehung [rehang_registers $report $limit]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        lassign [tree_net_parts $net] driver buffers others
        if {$driver eq "" || ![tree_buffer [$driver getInst]]} continue
        set inst [$driver getInst]
        if {[string match "clk_root_buffer*" [$inst getName]]} continue
        if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED}} continue
        set loads [concat $buffers $others]
        if {![llength $loads]} continue
        set xs {}
        set ys {}
        foreach iterm $loads { lassign [iterm_xy $iterm] x y; lappend xs $x; lappend ys $y }
        set low_x [tcl::mathfunc::min {*}$xs]
        set high_x [tcl::mathfunc::max {*}$xs]
        set low_y [tcl::mathfunc::min {*}$ys]
        set high_y [tcl::mathfunc::max {*}$ys]
        set x [expr {($low_x + $high_x) / 2}]
        set y [expr {($low_y + $high_y) / 2}]
        set spread [expr {$high_x - $low_x + $high_y - $low_y}]
        lassign [iterm_xy $driver] driver_x driver_y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance <= $limit || $distance <= $spread} continue
        lassign [outside_macros $x $y] want_x want_y
        set master [$inst getMaster]
        $inst setLocation [expr {$want_x - [$master getWidth] / 2}] [expr {$want_y - [$master getHeight] / 2}]
        incr moved
        puts $report [format "moved %s (%s, %d loads) %.0f um to (%.0f, %.0f), loads within %.0f um" [$inst getName] \
            [$net getName] [llength $loads] [expr {$distance / double($units)}] [expr {$want_x / double($units)}] \
            [expr {$want_y / double($units)}] [expr {$spread / double($units)}]]
    }
    puts $report "tree buffers moved: $moved; registers moved to a leaf: $rehung"
    close $report
    puts "tree repair: $moved buffers moved, $rehung registers moved to a leaf"
}
