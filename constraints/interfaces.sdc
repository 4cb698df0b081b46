set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

proc port_budget {clock pattern min max} {
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {![llength $inputs] || ![llength $outputs]} {
        error "port_budget: $pattern matches no input or no output"
    }
    set_input_delay {*}$clock -max $max $inputs
    set_input_delay {*}$clock -min $min $inputs
    set_output_delay {*}$clock -max $max $outputs
    set_output_delay {*}$clock -min $min $outputs
}

# AXI READ MASTER
port_budget $core_clock m_axi_* 0.0 6.8

# SIDE INFORMATION
port_budget $core_clock side_* 0.0 5.0

# OUTPUT STREAM
port_budget $core_clock m_axis_* 0.0 5.6

# REGISTER PORT
port_budget $register_clock csr_* 0.0 16.0
