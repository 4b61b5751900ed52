source flow/common.tcl
source flow/steps.tcl

read_timing_libraries {SS FF}
read_db $level_dir/grt.odb
apply_dont_use
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set ::clock_tree_built 1
read_constraints func

# detailed route
# a marker report after every iteration, so a run that does not converge
# shows where it is stuck
detailed_route -output_drc $level_dir/reports/route_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
  -drc_report_iter_step 1 -verbose 1
check_antennas -report_file $level_dir/reports/route_antennas.rpt

set markers 0
if {[file exists $level_dir/reports/route_drc.rpt]} {
  set report [open $level_dir/reports/route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $report
}
if {$markers > 0} {
  write_db $level_dir/route_failed.odb
  error "detailed route left $markers markers, see $level_dir/reports/route_drc.rpt"
}

save_checkpoint route

# parasitics of the routed layout, after the checkpoint because extraction
# drops the router's patches from the database in memory
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $level_dir/route.spef
}
read_sdc constraints/$level.sdc
foreach corner {SS FF} {
  read_spef -corner $corner $level_dir/route.spef
}

report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $level_dir/reports/route_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $level_dir/reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/reports/route_electrical.rpt

set out [open $level_dir/reports/route.rpt w]
puts $out "router markers $markers"
foreach corner {SS FF} {
  puts $out [format "%s wns %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_scene $corner max]]]
  puts $out [format "%s tns %.1f ps" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]]
  puts $out [format "%s worst hold %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
  puts $out [format "%s mean clock arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
close $out
