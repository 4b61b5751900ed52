source flow/common.tcl
source flow/steps.tcl

read_timing_libraries $::env(CORNER)
read_db $level_dir/pdn.odb
apply_dont_use
read_constraints func

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.25

# tie cells, one a load
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# port buffers and electrical repair
# scan_en and test_mode are released from case analysis here only, because
# repair skips constant nets and scan_en reaches every flop
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
level_step port_buffers
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# setup repair by sizing and buffering, LVT and RVT only
estimate_parasitics -placement
set wns_before_repair [sta::time_sta_ui [sta::worst_slack_cmd max]]
repair_timing -setup

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the ties and buffers added since the grid
global_connect

# timing at the slow corner with placement parasitics
estimate_parasitics -placement
set report $level_dir/reports/place.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $level_dir/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $level_dir/reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/reports/place_electrical.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0
set macro_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

set out [open $report w]
puts $out [format "wns %.1f ps (%.1f ps before setup repair)" [sta::time_sta_ui [sta::worst_slack_cmd max]] $wns_before_repair]
puts $out [format "tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "worst hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out [format "utilization %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "design area %.0f um2 in cells, %.0f um2 in macros, %.0f um2 of core, %d cells" \
  $cell_area $macro_area $core_area $cells]
close $out

save_checkpoint place
