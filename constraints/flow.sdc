# Constraints for placement, clock tree and repair. test_mode and scan_en stay free, so one set of repairs covers
# the func and shift modes, both timed here at the func periods.

# CLOCKS
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

source [file join [file dirname [info script]] environment.sdc]
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] interfaces.sdc]

# TEST PORTS
# Scan ports get 40% of the core period, the share that they have of the shift period in shift.sdc.
set_input_delay {*}$core_clock -max 5.0 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$core_clock -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

source [file join [file dirname [info script]] resets.sdc]
source [file join [file dirname [info script]] crossings.sdc]
