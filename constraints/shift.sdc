# CLOCKS
# In test mode the register port's clock mux selects clk, so every flop is on clk.
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Test mode on: reg_clk is deselected at the clock mux and both synchronized resets are held inactive.
# scan_en stays free, so that shift and capture paths are both timed.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] environment.sdc]
source /opt/signoff/sdc.tcl

set tester [at_mean_arrival clk]

# FUNCTIONAL PORTS
# The tester applies inputs and strobes outputs 20 ns into the 50 ns cycle, the same window on every pin.
set functional_inputs [get_ports {m_axi_* side_* csr_* m_axis_*} -filter "direction == input"]
set functional_outputs [get_ports {m_axi_* side_* csr_* m_axis_*} -filter "direction == output"]
set_input_delay {*}$tester -max 20.0 $functional_inputs
set_input_delay {*}$tester -min 0.0 $functional_inputs
set_output_delay {*}$tester -max 20.0 $functional_outputs
set_output_delay {*}$tester -min 0.0 $functional_outputs

# SCAN PORTS
# scan_in, scan_out and scan_en share the tester's 20 ns window. The chain ends are placed beside their south
# pins, so the 30 ns left is mostly margin, and scan_en has it for its buffer tree to every flop.
set_input_delay {*}$tester -max 20.0 [get_ports {scan_in* scan_en}]
set_input_delay {*}$tester -min 0.0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$tester -max 20.0 [get_ports {scan_out*}]
set_output_delay {*}$tester -min 0.0 [get_ports {scan_out*}]

# reg_clk is deselected at the clock mux in test mode, so it is an ordinary tester input here.
set_input_delay {*}$tester -max 20.0 [get_ports reg_clk]
set_input_delay {*}$tester -min 0.0 [get_ports reg_clk]

source [file join [file dirname [info script]] resets.sdc]
