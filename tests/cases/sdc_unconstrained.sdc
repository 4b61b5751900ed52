source constraints/ceq_port.sdc
unset_output_delay -clock clk [get_ports eg_last]
