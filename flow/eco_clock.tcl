# First ECO round: the electrical edits, with no setup or hold repair. Slew and capacitance, long signal wires that
# repair_design leaves over the slew limit on the extraction, and clock nets with a pin over the slew limit. The
# next round (flow/eco_timing.tcl) times these edits on the extraction of this round's route and repairs setup and
# hold on it.
puts "eco: electrical repair and clock nets"
repair_design -slew_margin 5 -cap_margin 5
source flow/eco_slew.tcl
source flow/eco_clock_slew.tcl
