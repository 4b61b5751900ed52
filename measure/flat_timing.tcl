source measure/common.tcl

set session_mode $::env(MODE)
set session_corner $::env(CORNER)
set report_dir $::env(OUT)
file mkdir $report_dir

measure "flat-timing $session_mode $session_corner" {
  set inputs [list $::env(TOP_NETLIST) $::env(PORT_NETLIST) $::env(TOP_SPEF) $::env(PORT_SPEF) $::env(SDC)]
  if {[require $inputs]} {
    read_flat_design $session_corner
    read_mode_constraints $session_mode

    # worst paths for the record
    set prefix $report_dir/${session_mode}_$session_corner
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${prefix}_setup.rpt
    report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${prefix}_hold.rpt

    foreach {kind side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
      check [expr {$worst >= 0}] $kind [format "wns %.1f ps, tns %.1f ps" $worst $total]
    }
  }
}
