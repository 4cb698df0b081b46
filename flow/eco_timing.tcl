# Timing repair on the extracted parasitics of both corners, with plain buffers: slew and capacitance, long signal
# wires and clock nets that repair_design leaves over the slew limit on the extraction, then setup at the slow
# corner and hold at both, on what those steps left. The margins are those of the earlier stages less what
# extraction settles.
puts "eco: timing repair"
repair_design -slew_margin 5 -cap_margin 5
source flow/eco_slew.tcl
source flow/eco_clock_slew.tcl
repair_timing -setup -setup_margin 0.02 -repair_tns 100
source flow/hold_repair.tcl
repair_hold_rounds 0.02 2
