source flow/common.tcl
source flow/steps.tcl

read_timing_libraries {SS FF}
read_db $level_dir/cts.odb
apply_dont_use

# SLVT, where a level allows it in this stage, for combinational cells only
# (as in the repair stage)
if {"SL" in $::env(TIMING_VT)} {
  set_dont_use [get_lib_cells {*/*DFF*_ASAP7_75t_SL */DHL*_ASAP7_75t_SL */DLL*_ASAP7_75t_SL */ICG*_ASAP7_75t_SL}]
}

# layers and their capacity
# M2 and M3 hold back more than the upper layers. With 25% on every layer
# they carried most of the global routes, and 90% of the detailed router's
# first markers lay on them, while M4 to M6 were below 15% used.
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# tracks held back from the global router over a band of a macro's pins,
# or over a band given as yLO-HI in um from the macro's lower edge
# (top only): over each buffer bank M6 is the only east-west layer, and the
# resistance-aware routes filled it in the band of the read-data pins (about
# 8.4 nets a 0.57 um row against 2 to 6 below it), where the detailed
# router's last markers stayed (runs/ceq_rebuild.rst). The global router
# sees one track in every N over the band as blocked (N the last field), so it sends part of the
# nets that cross a bank through the band of the write-data pins. The
# blockages are removed once the global routes are made, so the detailed
# router keeps every track.
proc grt_pin_band_blockages {spec} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set made {}
  foreach {master pattern layer_name every} $spec {
    set layer [$tech findLayer $layer_name]
    set ys [[$block findTrackGrid $layer] getGridY]
    set width [$layer getWidth]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      set lo {}
      set hi {}
      if {[regexp {^y([0-9.]+)-([0-9.]+)$} $pattern -> from to]} {
        set bottom [[$inst getBBox] yMin]
        set lo [expr {$bottom + round($from * 1000)}]
        set hi [expr {$bottom + round($to * 1000)}]
      }
      foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        if {$lo eq "" || [$box yMin] < $lo} { set lo [$box yMin] }
        if {$hi eq "" || [$box yMax] > $hi} { set hi [$box yMax] }
      }
      if {$lo eq ""} {
        error "no pin $pattern on [$inst getName]"
      }
      set box [$inst getBBox]
      set n 0
      foreach y $ys {
        if {$y < $lo || $y > $hi} continue
        if {[incr n] % $every != 0} continue
        lappend made [odb::dbObstruction_create $block $layer [$box xMin] [expr {$y - $width / 2}] \
          [$box xMax] [expr {$y + $width / 2}]]
      }
      puts [format "global route: %s %s band %.2f to %.2f um, %d of %d %s tracks held back" [$inst getName] \
        $pattern [expr {$lo / 1000.0}] [expr {$hi / 1000.0}] [expr {$n / $every}] $n $layer_name]
    }
  }
  return $made
}
set held_back [grt_pin_band_blockages $::env(GRT_PIN_BAND_BLOCKAGES)]

# global route
# The constraints are read first, so that the global router knows the clock
# nets: it routes them first, on the clock layers, and keeps them out of its
# rounds of detours. Without them it found no clock net (GRT-0019), and the
# top's 28 rounds of detours left its route stage at -914.5 ps of setup and
# -465.1 ps of hold (run 18, runs/ceq_route.rst).
# A level may give the global router options of its own (GLOBAL_ROUTE_ARGS,
# mk/backend.mk): the top's routes are resistance-aware.
set ::clock_tree_built 1
read_constraints func
global_route -congestion_report_file $level_dir/reports/route_congestion.rpt -verbose {*}$::env(GLOBAL_ROUTE_ARGS)
foreach obstruction $held_back {
  odb::dbObstruction_destroy $obstruction
}

# timing on the global routes
# The constraints are read again once the global routes are estimated, so
# that the port budgets take their reference register from routed clock
# arrivals. Read before any parasitics, they took it from bare arrivals, and
# hold repair then buffered about 70 input paths that met hold (upd_key,
# cfg_wdata), at the cost of setup on the same paths.
estimate_parasitics -global_routing
read_sdc constraints/$level.sdc
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
level_step global_routes

# incremental repair, then the moved cells rerouted
# scan_en is released for hold repair as in the clock tree stage.
# A level may bound the setup repair (ROUTE_REPAIR_ITERATIONS) and ask for
# more rounds while setup or hold is still missed on the new routes
# (ROUTE_REPAIR_ROUNDS, mk/backend.mk).
if {$::env(ROUTE_REPAIR)} {
  set bound {}
  if {[info exists ::env(ROUTE_REPAIR_ITERATIONS)]} {
    set bound [list -max_iterations $::env(ROUTE_REPAIR_ITERATIONS)]
  }
  set rounds 1
  if {[info exists ::env(ROUTE_REPAIR_ROUNDS)]} {
    set rounds $::env(ROUTE_REPAIR_ROUNDS)
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose {*}$bound
    unset_case_analysis [get_ports scan_en]
    set_false_path -hold -to [get_pins -hierarchical */SE]
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
    unset_path_exceptions -hold -to [get_pins -hierarchical */SE]
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $level_dir/reports/route_congestion_repair.rpt

    estimate_parasitics -global_routing
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    set setup [sta::time_sta_ui [sta::worst_slack_scene SS max]]
    set hold [sta::time_sta_ui [expr {min([sta::worst_slack_scene SS min], [sta::worst_slack_scene FF min])}]]
    puts [format "global route repair round %d: setup %.1f ps, hold %.1f ps" $round $setup $hold]
    if {$setup >= 0 && $hold >= 0} {
      break
    }
  }
}

# antennas, which the ASAP7 technology file does not rule; the check stays
# so that a kit with rules is caught
if {[check_antennas]} {
  repair_antennas -iterations 5
  check_placement -verbose
}

level_step before_detailed_route

# The global routes are kept in the database, so the detailed route can be
# run again without them being redone.
save_checkpoint grt
