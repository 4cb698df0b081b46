source flow/load.tcl

set odb $::env(FLOW_INPUT)
set sdc $::env(FLOW_MODE_SDC)
set out $::env(FLOW_REPORT)
load_design $odb slow
read_sdc $sdc

# PARASITICS
# Placement estimates with the slow corner's layer values, from the max .calibre rules.
estimate_parasitics -placement

# REPORTS
set report [open $out w]
puts $report "design $odb"
puts $report "constraints $sdc"
puts $report "corner ss_100C_1v60, parasitics estimated from placement"
puts $report [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "hold_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $report

report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $out.electrical
puts "electrical violations in $out.electrical"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $out
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $out
