# CLOCKS
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional use: test mode off, which selects reg_clk at the register port's clock mux.
set_case_analysis 0 [get_ports test_mode]
# Functional use: scan flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# The clock network that check_setup reads ignores case analysis, so the mux's test input is cut by name too;
# otherwise every register-port flop counts as clocked by both clk and reg_clk.
set_disable_timing -from A1 -to X [get_cells u_reg_clock_mux.u_cell]

source [file join [file dirname [info script]] environment.sdc]
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] interfaces.sdc]
source [file join [file dirname [info script]] scan_ports.sdc]
source [file join [file dirname [info script]] resets.sdc]
source [file join [file dirname [info script]] crossings.sdc]
