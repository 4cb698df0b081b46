# First ECO round: the electrical edits and the port registers, with no setup or hold repair. Slew and capacitance,
# long signal wires that repair_design leaves over the slew limit on the extraction, port registers furthest from
# the mean clock arrival (flow/eco_port_taps.tcl), and clock nets of the two lowest levels with a pin over the slew
# limit. The next round (flow/eco_timing.tcl) times these edits on the extraction of this round's route and
# repairs setup and hold on it: in run R36 the port registers were moved in the second round, which repaired hold
# at their paths on the placement estimate of their new leaf nets, and sign-off found hold 0.057 ns short at tt
# between two of them (u_side_intake.data_pin[16] to data_pin[21]).
puts "eco: electrical repair, port registers and clock nets"
repair_design -slew_margin 5 -cap_margin 5
legalize_resized
source flow/eco_slew.tcl
source flow/eco_port_taps.tcl
source flow/eco_clock_slew.tcl
