# PORT REGISTERS ON A CLOCK BUFFER OF THEIR OWN
# A port register that is still further than PORT_TAP_WINDOW from the mean clock arrival at the slow corner after
# the tap step (flow/eco_port_taps.tcl), because no leaf of its branch within reach arrives near the mean, gets a
# clock buffer of its own, fed from a clock net one to three levels above its leaf on its own clock path.
# Run R37 left u_line_store.odd_word[29] 0.693 ns late at sign-off: its leaf, clknet_leaf_1182_clk_regs, hangs
# behind a clock buffer that the first round's clock step had put under clkbuf_7_84_0_clk_regs (+0.67 ns at the
# slow corner), and no leaf of its branch lies within 150 um. The new latency is taken as the arrival at the load
# pin of the upper net on the register's path plus the delay of its present leaf stage (leaf buffer and wire), and
# the level nearest the mean within the window is chosen. The buffer's input is joined to that net, whose nearest
# pin must lie within twice TREE_LEAF_REACH of the register, and the round reroutes both new nets. No clock net is
# split. The buffer stands at that nearest pin and drives the way to the register itself: in a trial on R37's second
# round, with a clkbuf_4 beside the register, the upper net's wire to it made odd_word[29] +0.479 ns against the
# +0.202 expected.
# A port register that arrives earlier than the window instead gets clock buffers of its own in series between its
# leaf net and its clock pin, each adding its delay, until it is within the window: no net above the leaf arrives
# later. Run R48 signed off u_interpolator.u_blend.weight_d[1][4] 0.513 ns early at the slow corner, on a leaf of a
# clock gate's tree (clknet_4_4_0_u_interpolator.u_blend.stage_clk_1) that arrives early as a whole, with no leaf
# of its branch within reach nearer the mean; four more registers of that gate's trees were 0.397 to 0.496 ns early.
set port_buffer_cell sky130_fd_sc_hd__clkbuf_8
set port_buffer_levels 3
set port_delay_cell sky130_fd_sc_hd__clkbuf_1
set port_delay_stages 3
set port_buffer_reach [expr {2 * $::env(TREE_LEAF_REACH) * $units}]

# Mean of the latencies at the slow corner, with the taps that the step before made.
proc slow_arrivals {} {
    set arrival {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        dict set arrival [[sta::sta_to_db_inst [$pin instance]] getName] [sta::time_sta_ui [dict get $corners slow]]
    }
    return $arrival
}
proc slow_latency {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk slow]} { error "eco: no slow-corner clk arrival at [$pin path_name]" }
    sta::time_sta_ui [dict get $times clk slow]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

set arrival [slow_arrivals]
set values [dict values $arrival]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set report [open $::env(REPORT_DIR)/eco_port_buffers_$::env(ECO_ROUND).txt w]
puts $report [format "clk at the slow corner: mean latency %.3f ns; window %.3f ns; levels 1 to %d above the leaf" \
    $mean $tap_window $port_buffer_levels]
set buffered 0
set delayed 0
set left 0
dict for {name clocks} $port_cells {
    if {"clk" ni $clocks || ![dict exists $arrival $name]} continue
    set off [expr {[dict get $arrival $name] - $mean}]
    if {abs($off) <= $tap_window} continue
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    lassign [tap_xy $inst] x y
    if {$off < -$tap_window} {
        set leaf [[$clock_pin getNet] getName]
        set now $off
        set stages {}
        while {$now < -$tap_window && [llength $stages] < $port_delay_stages} {
            insert_buffer -buffer_cell $port_delay_cell -load_pins [list [sta::find_pin "$name/CLK"]] \
                -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                -buffer_name eco_port_delay_$::env(ECO_ROUND)_${delayed}_[llength $stages]
            set new_net [$clock_pin getNet]
            $new_net setSigType CLOCK
            lappend stages [[[net_driver $new_net] getInst] getName]
            sta::worst_slack_cmd max
            set now [expr {[slow_latency $clock_pin] - $mean}]
        }
        puts $report [format "%-50s %+.3f ns on %s, %d %s of its own in series (%s): %+.3f ns on the estimate" \
            $name $off $leaf [llength $stages] $port_delay_cell [join $stages " "] $now]
        if {abs($now) <= $tap_window} { incr delayed } else { incr left }
        continue
    }
    # The leaf stage: the register's clock pin, the leaf buffer's input, and the delay between them.
    set net [$clock_pin getNet]
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {__clkbuf_\d+$} [[[$driver getInst] getMaster] getName]]} {
        puts $report [format "%-50s %+.3f ns on %s, not driven by a clock buffer, kept" $name $off [$net getName]]
        incr left
        continue
    }
    set leaf_input [[$driver getInst] findITerm A]
    set stage [expr {[slow_latency $clock_pin] - [slow_latency $leaf_input]}]
    set best ""
    set input $leaf_input
    for {set level 1} {$level <= $port_buffer_levels} {incr level} {
        set upper [$input getNet]
        if {$upper eq "NULL"} break
        set nearest ""
        foreach iterm [$upper getITerms] {
            lassign [iterm_center $iterm] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$nearest eq "" || $distance < $nearest} { lassign [list $distance $px $py] nearest near_x near_y }
        }
        set new_off [expr {[slow_latency $input] + $stage - $mean}]
        if {$nearest <= $port_buffer_reach && abs($new_off) <= $tap_window &&
            ($best eq "" || abs($new_off) < abs([lindex $best 1]))} {
            set best [list $upper $new_off $level $near_x $near_y]
        }
        set above [net_driver $upper]
        if {$above eq "" || ![regexp {__clkbuf_\d+$} [[[$above getInst] getMaster] getName]]} break
        set input [[$above getInst] findITerm A]
    }
    if {$best eq ""} {
        puts $report [format "%-50s %+.3f ns on %s, no upper net within reach brings it within the window, kept" \
            $name $off [$net getName]]
        incr left
        continue
    }
    lassign $best upper new_off level near_x near_y
    if {![clear_of_macros $near_x $near_y]} { lassign [list $x $y] near_x near_y }
    set buffer_name eco_port_clock_$::env(ECO_ROUND)_$buffered
    insert_buffer -buffer_cell $port_buffer_cell -load_pins [list [sta::find_pin "[$inst getName]/CLK"]] \
        -location [list [expr {double($near_x) / $units}] [expr {double($near_y) / $units}]] \
        -buffer_name $buffer_name
    # The installed insert_buffer may append a number to the name given, so the buffer is found from the register.
    set new_net [$clock_pin getNet]
    $new_net setSigType CLOCK
    set buffer_input [[[net_driver $new_net] getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $upper
    # Arrivals are brought up to date before the register's new latency is read.
    sta::worst_slack_cmd max
    set now [expr {[slow_latency $clock_pin] - $mean}]
    puts $report [format "%-50s %+.3f ns on %s, own %s on %s (%d above the leaf): %+.3f ns expected, %+.3f ns on\
        the estimate" $name $off [$net getName] $port_buffer_cell [$upper getName] $level $new_off $now]
    incr buffered
}
close $report
puts "eco: $buffered late port registers on a clock buffer of their own, $delayed early ones behind buffers of\
    their own, $left left out of the window"
