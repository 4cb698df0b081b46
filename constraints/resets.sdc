# RESETS
# rst_n and reg_rst_n assert asynchronously and are released through the reset synchronizers, so each gets a
# bound of one core period on its wire to the synchronizer flops and no hold check.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# No hold check on an asynchronous reset input, for the reason above.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
