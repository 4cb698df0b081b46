# RESETS
# rst_n and reg_rst_n assert asynchronously and are released through the reset synchronizers. The input delays
# only mark them as driven from outside; the bound below replaces their timing.
set register_domain [expr {[llength [get_clocks -quiet reg_clk]] ? "reg_clk" : "clk"}]
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock $register_domain [get_ports reg_rst_n]
# Each reset wire to its synchronizer flops is bounded to one core period, clock latencies left out.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# No hold check on an asynchronous reset input, for the reason above.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
