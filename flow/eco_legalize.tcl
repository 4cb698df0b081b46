# LEGALIZATION OF RESIZED CELLS
# A cell that repair resized in place must be free to move, or it overlaps its neighbours: run R25's first timing
# round left 20 overlaps (DPL-0033) after the router's whole schedule. With its neighbours locked, a resized cell
# goes to the nearest free site, and in run R29 the legalizer took u_ref_fetch.bank_write_data[40] 78 um and
# wire11906 13 um away, whose nets the router then laid 580 and 490 um long for spans under 70 um: 2.01 ns of slew
# at sign-off, and the worst setup path. A resize that moves its cell more than ECO_MAX_MOVE um is taken back, and
# the cell locked in its old place.
# Up to run R37 that was done once, after all of a round's edits, and it took back every resize of every round (11
# to 13), after setup repair had counted on them: in R37's second round repair_design resized 11 cells, among them
# buffers on the interpolator path, setup repair took that path for met at +0.041 ns, and with the resizes taken
# back the extraction of the round's route gave -0.330 ns. So each round legalizes right after repair_design too,
# before it times anything else, and the locked cells within ECO_NEIGHBOUR_REACH um of a resized cell in its row
# are free to move as well, so that legalization can shift them aside. A neighbour moved more than ECO_MAX_MOVE is
# put back and locked, and the pass is repeated, at most three times; after the third, the resizes around what still
# moved too far are taken back with their neighbours. New cells are legalized with them.
# Original outline of a cell, from its place and master before the round.
proc before_box {name} {
    global before
    lassign [dict get $before $name] master location
    lassign $location x y
    set cell [[ord::get_db] findMaster $master]
    list $x $y [expr {$x + [$cell getWidth]}] [expr {$y + [$cell getHeight]}]
}
proc boxes_touch {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax1 > $bx0 && $ax0 < $bx1 && $ay1 > $by0 && $ay0 < $by1}
}
# Back to the master, orientation and place that the cell had before the round, and locked there.
proc put_back {inst} {
    global before
    lassign [dict get $before [$inst getName]] master location nets orient
    # Orientation first, as the legalizer may have flipped the cell into a row of the other orientation: run R31 put
    # the cells back in their old places in the orientation of their new rows, and sign-off found their supply pins
    # cut off from the rails.
    set resized [expr {$master ne [[$inst getMaster] getName]}]
    if {$resized} { $inst swapMaster [[ord::get_db] findMaster $master] }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus LOCKED
    return $resized
}
proc legalize_resized {} {
    global before block
    set units [$block getDbUnitsPerMicron]
    set reach [expr {$::env(ECO_NEIGHBOUR_REACH) * $units}]
    set limit [expr {$::env(ECO_MAX_MOVE) * $units}]
    set reverted 0
    set restored 0
    for {set pass 1} {$pass <= 3} {incr pass} {
        # Resized cells with their reach, and the locked cells inside it.
        set resized {}
        set free {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $before $name]} continue
            if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
            if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
            lassign [before_box $name] x0 y0 x1 y1
            dict set resized $name [list [expr {$x0 - $reach}] $y0 [expr {$x1 + $reach}] $y1]
            dict set free $name $inst
        }
        if {[dict size $resized]} {
            foreach inst [$block getInsts] {
                if {[$inst getPlacementStatus] ne "LOCKED" || [[$inst getMaster] getType] ne "CORE"} continue
                set box [$inst getBBox]
                set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                foreach area [dict values $resized] {
                    if {![boxes_touch $outline $area]} continue
                    $inst setPlacementStatus PLACED
                    dict set free [$inst getName] $inst
                    break
                }
            }
        }
        detailed_placement
        set moved {}
        dict for {name inst} $free {
            lassign [lindex [dict get $before $name] 1] x0 y0
            lassign [$inst getLocation] x1 y1
            if {abs($x1 - $x0) + abs($y1 - $y0) > $limit} { lappend moved $name }
        }
        puts "eco: legalization pass $pass, [dict size $resized] resized cells and\
            [expr {[dict size $free] - [dict size $resized]}] neighbours free to move, [llength $moved] moved over\
            $::env(ECO_MAX_MOVE) um"
        if {![llength $moved]} break
        if {$pass < 3} {
            foreach name $moved {
                if {[put_back [dict get $free $name]]} { incr reverted } else { incr restored }
            }
            continue
        }
        # Last pass: every resize whose reach holds the old place of a cell that moved too far is taken back with
        # the cells in its reach, until no kept resize reaches a cell put back; then those cells are where they were.
        set back {}
        foreach name $moved { dict set back $name 1 }
        set grown 1
        while {$grown} {
            set grown 0
            dict for {name area} $resized {
                if {[dict exists $back $name]} continue
                foreach other [dict keys $back] {
                    if {![boxes_touch [before_box $other] $area]} continue
                    dict set back $name 1
                    dict for {near inst} $free {
                        if {![dict exists $back $near] && [boxes_touch [before_box $near] $area]} {
                            dict set back $near 1
                        }
                    }
                    set grown 1
                    break
                }
            }
        }
        foreach name [dict keys $back] {
            if {[put_back [dict get $free $name]]} { incr reverted } else { incr restored }
        }
        detailed_placement
    }
    set far 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        lassign [lindex [dict get $before $name] 1] x0 y0
        lassign [$inst getLocation] x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) > $limit} { incr far }
    }
    puts "eco: $reverted resizes taken back, $restored neighbours put back, $far cells of the round's start now over\
        $::env(ECO_MAX_MOVE) um from their place"
    # Kept resizes and their neighbours stay where they are for the rest of the round's edits.
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
}
