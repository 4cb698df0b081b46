# Third ECO round, on the extraction of the second round's route: wandering buffer chains on the worst setup paths
# taken out (flow/eco_unchain.tcl), then the same repairs as the second round (flow/eco_timing.tcl) on what its
# reroute changed, signal nets still over the slew limit buffered at the middle of
# their own route (flow/eco_route_sites.tcl), port registers that no leaf can bring near the mean put on a clock
# buffer of their own or behind buffers of their own (flow/eco_port_buffers.tcl), and, after hold repair, hold
# repaired again with the register port's inputs timed as in mode shift (flow/eco_shift_hold.tcl). In run R37 the second round's edits were timed on the
# placement estimate of their new nets and rerouted 1,321 nets: its own figure for setup was +0.041 ns, the
# extraction of its route gave -0.330 ns (u_interpolator.beat_data[28]), and sign-off -0.374 after the antenna stage;
# the same extraction of sign-off's database gives sign-off's figure to the picosecond. The setup margin is 0.05 ns
# above the second round's for the new nets of this round, which are few.
puts "eco: last timing round"
source flow/eco_unchain.tcl
repair_design -slew_margin 5 -cap_margin 5
legalize_resized
source flow/eco_slew.tcl
source flow/eco_route_sites.tcl
source flow/eco_port_taps.tcl
source flow/eco_port_buffers.tcl
repair_timing -setup -setup_margin 0.07 -repair_tns 100
source flow/hold_repair.tcl
repair_hold_rounds 0.02 2
source flow/eco_shift_hold.tcl
set shift_report $::env(REPORT_DIR)/eco_shift_hold_$::env(ECO_ROUND).txt
file delete $shift_report
shift_hold_constraints $shift_hold_extra
shift_hold_report $shift_report "round $::env(ECO_ROUND), register port's inputs on clk as in mode shift, before repair:" \
    $shift_hold_extra
repair_hold_rounds 0.02 2
shift_hold_report $shift_report "after repair, with $shift_hold_extra ns taken off their minimum input delay:" \
    $shift_hold_extra
shift_hold_restore
