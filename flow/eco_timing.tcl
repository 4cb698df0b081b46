# Timing repair on the extracted parasitics of both corners, with plain buffers: slew and capacitance, long signal
# wires that repair_design leaves over the slew limit on the extraction, then setup at the slow corner and hold at
# both, on what those steps left. Clock nets are left as the tree stage built them: run R31's clock step
# (runs/r29_r31_eco.rst) cleared the clock slew limit but, since an edited net loses its extraction and the round
# then times it on the placement estimate, it left hold misses of up to 0.256 ns behind the edited nets. The margins are those of the earlier stages less what
# extraction settles.
puts "eco: timing repair"
repair_design -slew_margin 5 -cap_margin 5
source flow/eco_slew.tcl
repair_timing -setup -setup_margin 0.02 -repair_tns 100
source flow/hold_repair.tcl
repair_hold_rounds 0.02 2
