# times in ps, capacitance in fF
if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode func
}

# clocks
if {$mode eq "shift"} {
  set core_period 10000
  set register_period 10000
} else {
  set core_period 1200
  set register_period 8000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
set memories [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# test controls
if {$mode eq "shift"} {
  # scan shift: every flop takes SI, clock gates are open and both synchronized resets are held off
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  # functional mode: scan multiplexers, clock gate test enables and the reset bypass are off
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# every port sees a buffer outside
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# ingress
set ingress_inputs [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core -max 480 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 540 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# egress, four ports
set egress_inputs [get_ports {eg*_ready eg*_pause[*]}]
set_input_delay {*}$core -max 420 $egress_inputs
set_input_delay {*}$core -min 0 $egress_inputs
set egress_outputs [get_ports {eg*_valid eg*_data[*] eg*_last eg*_queue[*]}]
set_output_delay {*}$core -max 600 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -max 3600 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -max 3600 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# scan chains 0 to 7 in clk, chain 8 in reg_clk
# The scan ports carry no data in the functional mode, and the chains end in
# partitions up to 700 um from their pins, so the outside takes a tenth of the
# cycle there and four tenths in shift.
set scan_share [expr {$mode eq "shift" ? 0.4 : 0.1}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {$scan_share * $core_period}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max [expr {$scan_share * $core_period}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$register -max [expr {$scan_share * $register_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register -max [expr {$scan_share * $register_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[8]}]

# test controls, timed only where the flow leaves them live
# The delay is kept short because a clk launch can meet a reg_clk edge 400 ps later.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 100 $test_controls
set_input_delay {*}$core -min 0 $test_controls

# asynchronous resets
# rst_n and reg_rst_n have no clock outside, so their paths into the first synchronizer stages
# are bounded to one core period and carry no hold check.
set_max_delay 1200 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_reset.u_core_sync.stage1*/D]
# an unclocked input has no hold relation
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_reset.u_core_sync.stage1*/D]
# the same bound for the register port reset
set_max_delay 1200 -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_pins u_reset.u_reg_sync.stage1*/D]
# an unclocked input has no hold relation
set_false_path -hold -from [get_ports reg_rst_n] -to [get_pins u_reset.u_reg_sync.stage1*/D]

# register port request into clk
# The request enters a two-flop synchronizer, so its path only needs a bound, not a clock relation.
set request_sync [get_pins u_reg_port.u_request_sync.stage1*/D]
set_max_delay 1200 -ignore_clock_latency -from [get_clocks reg_clk] -to $request_sync
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync
# Address, write data and direction are loaded with the request and held until the acknowledge
# returns. The core takes them one clk cycle after the synchronized request, so one core period
# bounds them.
set request_fields [get_cells {request_we* request_address* request_wdata*}]
set_max_delay 1200 -ignore_clock_latency -from $request_fields -to [get_clocks clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from $request_fields -to [get_clocks clk]

# acknowledge and read data back into reg_clk
# The acknowledge enters a two-flop synchronizer in reg_clk.
set ack_sync [get_pins u_reg_port.u_ack_sync.stage1*/D]
set_max_delay 1200 -ignore_clock_latency -from [get_clocks clk] -to $ack_sync
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to $ack_sync
# Read data are loaded no later than the acknowledge and held until the next request. The register
# port takes them after the synchronized acknowledge, so one core period bounds them.
set read_data [get_cells {core_rdata*}]
set_max_delay 1200 -ignore_clock_latency -from $read_data -to [get_clocks reg_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from $read_data -to [get_clocks reg_clk]
