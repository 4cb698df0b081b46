# Query of a final database with the procs of flow/eco_shift_hold.tcl: hold at the register port's inputs as in
# mode shift, on the flow's constraints. Generator of runs/r49/shift_hold_query.txt. Run from the checkout with the
# flow's environment (flow/flow.mk's exports) and Q_ODB, Q_SPEF (prefix of the three corners' SPEF) and Q_OUT.
source flow/load.tcl
source flow/hold_repair.tcl
source flow/eco_shift_hold.tcl
load_design $::env(Q_ODB) {slow typical fast}
foreach corner {slow typical fast} { read_spef -corner $corner $::env(Q_SPEF)_$corner.spef }
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set out $::env(Q_OUT)
file delete $out
catch {shift_hold_report $out "flow constraints alone (must fail):" 0} msg
puts $msg
shift_hold_constraints $shift_hold_extra
shift_hold_report $out "as in shift:" $shift_hold_extra
shift_hold_report $out "with extra:" 0
shift_hold_restore
report_worst_slack -min -digits 3 >> $out
