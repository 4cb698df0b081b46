# HOLD REPAIR IN ROUNDS
# The installed repair_timing -hold sets its count of inserted buffers back to zero whenever it backs one out, and
# stops when that count has not grown over a pass (RSZ-0064). In run R24 it stopped at -0.439 ns after 1,358
# buffers, of which it reported 13. It is called again while the worst hold slack improves.
proc hold_buffer_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] { if {[string match "hold*" [$inst getName]]} { incr count } }
    return $count
}
proc repair_hold_rounds {margin buffer_percent} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
    for {set round 1} {$round <= 4 && $slack < $margin} {incr round} {
        set before [hold_buffer_count]
        repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
        set previous $slack
        set slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
        puts [format "hold repair round %d: %d hold buffers added, worst hold %.3f ns" $round \
            [expr {[hold_buffer_count] - $before}] $slack]
        if {$slack < $previous + 0.001} break
    }
}
