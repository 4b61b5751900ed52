source constraints/ceq_port.sdc
set_input_delay -clock clk 100 [get_ports eg_resume]
