# CLOCK CROSSINGS
# clk and reg_clk are asynchronous. Each crossing is a synchronizer or data held stable under a synchronized
# handshake, so its wire is bounded to one core period with the clock latencies left out.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Same bound in the other direction.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# An asynchronous crossing has no meaningful hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Same in the other direction.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
