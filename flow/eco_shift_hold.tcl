# HOLD AT THE REGISTER PORT'S INPUTS IN MODE SHIFT
# The flow times one set of constraints (constraints/flow.sdc), which cuts the register port's inputs (csr_*) from
# clk: in mode func those flops run on reg_clk. In mode shift they run on clk through the clock mux, and the
# tester's window gives their inputs a minimum delay of 0 from the mean clock arrival (constraints/shift.sdc), so
# no stage had repaired the hold of those paths: run R48 signed off hold in mode shift at -0.035 ns at the fast
# corner (27 endpoints) and -0.024 ns at the typical one, csr_wdata[1] to u_csr.wdata_pin[1]. A hold check compares
# a clock edge with the same edge, so it does not depend on the period, and the flops' clock path through the mux
# is the same in both sets of constraints. Here the cut is taken back for hold only, the inputs get mode shift's
# minimum input delay on clk, hold is repaired with those paths in view, and the cut is put back. On R48's final
# database and parasitics this gives -0.038 ns (30 endpoints) at the fast corner and -0.025 ns (6) at the typical.
# The repair takes shift_hold_extra more off the inputs' minimum delay, for those paths alone: in R48 the worst of
# them went from -0.016 ns at the fast corner on the third ECO round's input to -0.038 ns on the final database,
# through that round, the antenna stage and fill.

proc shift_hold_inputs {} {
    get_ports csr_* -filter "direction == input"
}

set shift_hold_extra 0.05

# Mode shift's minimum input delay on the register port's inputs, less extra ns, for hold only. Once a session:
# the signoff command's port budgets give an input delay a reference pin, which OpenSTA can neither replace nor
# unset.
proc shift_hold_constraints {extra} {
    set inputs [shift_hold_inputs]
    unset_path_exceptions -from $inputs -to [get_clocks clk]
    set_false_path -setup -from $inputs -to [get_clocks clk]
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$extra}] -add_delay $inputs
}

# The cut of the flow's constraints, as before.
proc shift_hold_restore {} {
    set_false_path -from [shift_hold_inputs] -to [get_clocks clk]
}

# Worst hold slack from the register port's inputs to clk at each corner as in mode shift (the slack found plus the
# extra taken off the minimum input delay), and the number of endpoints below zero; written to the file named. A
# corner with no such path is an error: the constraints did not take.
proc shift_hold_report {file_name title extra} {
    set file [open $file_name a]
    puts $file $title
    foreach corner {slow typical fast} {
        set ends [find_timing_paths -path_delay min -corner $corner -from [shift_hold_inputs] -to [get_clocks clk] \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {![llength $ends]} {
            close $file
            error "eco: no hold path from the register port's inputs to clk at the $corner corner"
        }
        set worst ""
        set failing 0
        foreach path_end $ends {
            set slack [expr {[get_property $path_end slack] + $extra}]
            if {$slack < 0} { incr failing }
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
                    [get_full_name [get_property $path_end endpoint]]]
            }
        }
        puts $file [format "  %-8s worst hold %+.3f ns (%s to %s), %d of %d endpoints below zero" $corner \
            [lindex $worst 0] [lindex $worst 1] [lindex $worst 2] $failing [llength $ends]]
    }
    close $file
}
