# Second ECO round, on the extraction of the first round's route (flow/eco_clock.tcl): slew and capacitance, long
# signal wires that repair_design leaves over the slew limit on the extraction, any port register still further
# than the window from the mean clock arrival (flow/eco_port_taps.tcl), then setup at the slow corner and hold at
# all three, on what those steps left. The clock nets that the first round edited are timed here on their routes: in run R31, with
# the clock step and hold repair in one round, the edited nets were timed on the placement estimate and hold
# misses of up to 0.256 ns were left behind them (runs/r29_r32_eco.rst). The margins are those of the earlier
# stages less what extraction settles.
puts "eco: timing repair"
repair_design -slew_margin 5 -cap_margin 5
legalize_resized
source flow/eco_slew.tcl
source flow/eco_port_taps.tcl
repair_timing -setup -setup_margin 0.02 -repair_tns 100
source flow/hold_repair.tcl
repair_hold_rounds 0.02 2
