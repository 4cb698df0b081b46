# SCAN PORTS
# Outside shift mode the scan ports get 40% of the core period, the share that they have of the shift period in
# shift.sdc.
set_input_delay {*}$core_clock -max 5.0 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 5.0 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]
