source flow/load.tcl
set input $::env(FLOW_INPUT)
set output $::env(FLOW_OUTPUT)
set reports $::env(REPORT_DIR)
load_design $input {slow fast}
read_sdc $::env(FLOW_SDC)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement

# CLOCK TREE
# clk and reg_clk are built through the clock gates and the register port's clock mux, with the SRAM clock
# pins as sinks. The tree builder takes the clock gates for macro sinks; clustering them within 150 um cut the
# register latency spread from 2.3 to 1.8 ns.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf [lindex $::env(CTS_BUFFERS) end] \
    -sink_clustering_enable -dont_use_dummy_load -apply_ndr none \
    -macro_clustering_max_diameter 150 -macro_clustering_size 8
set_propagated_clock [all_clocks]
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The budgets count from the registers' mean clock arrival, which only now exists, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt

# TIMING REPAIR
# Setup at the slow corner, hold at both, with plain buffers only: the delay cells are off the approved list.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
detailed_placement
check_placement

report_worst_slack -max -digits 3 > $reports/cts_timing.txt
report_worst_slack -min -digits 3 >> $reports/cts_timing.txt
report_tns -digits 3 >> $reports/cts_timing.txt
write_db $output
