# times in ps, capacitance in fF
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1200
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 36 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# test controls
if {$mode eq "shift"} {
  # scan shift: every flop takes SI, and test_mode holds the inner reset inactive
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  # functional mode: scan multiplexers and clock gate test enables are off
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# the top drives every input from a buffer and loads every output like one
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets from the mean clock arrival at the partition's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# from and to the top's registers
set top_inputs [get_ports {rst_n upd_valid upd_slot* upd_key* upd_rows upd_mask* rel_ready rd_req_ready
  cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -max [expr {0.55 * $period}] $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs

set top_outputs [get_ports {upd_ready rel_valid rel_slot* rd_req_valid rd_req_slot* rd_req_row rd_req_rows cfg_ack cfg_rdata*}]
set_output_delay {*}$outside -max [expr {0.55 * $period}] $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# The read request feeds the top's bank schedule, which needs about 800 ps
# after the partition pin, so the request leaves the partition within 0.30
# of the cycle.
set read_request [get_ports {rd_req_valid rd_req_slot* rd_req_row rd_req_rows}]
set_output_delay {*}$outside -max [expr {0.70 * $period}] $read_request

# read return, from the top's crossbar registers in the middle of the die
set read_return [get_ports {rd_rsp_valid rd_rsp_data*}]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $read_return
set_input_delay {*}$outside -min 0 $read_return

# egress, wired to the top's ports: the top's budget plus 60 ps of top wiring
set egress_inputs [get_ports {eg_ready eg_pause*}]
set_input_delay {*}$outside -max [expr {0.35 * $period + 60}] $egress_inputs
# The top's registers can lead the partition's by about 60 ps at FF, and the
# egress nets cross the top with no row for a hold cell, so the partition
# takes its egress inputs 70 ps before its own mean arrival.
set_input_delay {*}$outside -min -70 $egress_inputs

set egress_outputs [get_ports {eg_valid eg_data* eg_last eg_queue*}]
set_output_delay {*}$outside -max [expr {0.50 * $period + 60}] $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# test ports, timed in both modes
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
