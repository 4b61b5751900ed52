source constraints/ceq.sdc

# The clock buffer behind the clock pin of u_port0 is given 300 ps of delay,
# as if that partition's tree were longer than the others.
set port_clock_pins [get_pins -of_objects [get_nets u_port0/clk] -filter "direction == input && is_hierarchical == 0"]
set root [[lindex $port_clock_pins 0] instance]
set root_output [get_pins -of_objects $root -filter "direction == output"]
set_assigned_delay -cell -from [lindex $port_clock_pins 0] -to $root_output 300
