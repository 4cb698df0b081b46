# CLOCKS
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

source [file join [file dirname [info script]] environment.sdc]
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] interfaces.sdc]

source [file join [file dirname [info script]] scan_ports.sdc]

# TEST CONTROLS
# test_mode and scan_en stay free here, unlike in func.sdc and shift.sdc, so that one set of repairs covers both
# modes, each timed at the func periods. They get the scan ports' budget.
set_input_delay {*}$core_clock -max 5.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] resets.sdc]
source [file join [file dirname [info script]] crossings.sdc]
