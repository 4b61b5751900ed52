source flow/common.tcl
source flow/parasitics.tcl

# The typical corner is loaded for the clock slew limit, which sign-off
# applies there.
read_timing_libraries {SS TT FF}
read_db $level_dir/route.odb
apply_dont_use
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints_extracted func $level_dir/route.spef {SS TT FF}

proc slack_figures {} {
  set figures {}
  foreach corner {SS FF} {
    lappend figures [format "%s wns %.1f ps, worst hold %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
  }
  join $figures "; "
}

# clock pins over the slew limit less the margin, at TT
set clock_slew_limit [expr {$::env(CLOCK_SLEW_LIMIT) - $::env(CLOCK_SLEW_MARGIN)}]
proc slow_clock_drivers {limit} {
  set drivers {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    if {![sta::is_clock $pin]} {
      continue
    }
    sta::redirect_string_begin
    report_slews -scenes TT $pin
    set line [sta::redirect_string_end]
    set worst 0.0
    foreach {-> value} [regexp -all -inline {:([0-9.]+)} $line] {
      set worst [expr {max($worst, $value)}]
    }
    if {$worst <= $limit} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      lappend drivers [[[$net getFirstOutput] getInst] getName]
    }
  }
  lsort -unique $drivers
}

# snapshot of masters, places and connections before the edits
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
proc connections {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set wiring [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wiring [$net getName] [connections $net]
  }
}

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set before [slack_figures]
puts "before: $before"
global_route -start_incremental

# Clock leaves over the slew limit get the next larger driver of their kind.
set drivers {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
  ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
}
set resized_clock 0
foreach round {1 2} {
  set slow [slow_clock_drivers $clock_slew_limit]
  puts "round $round: [llength $slow] clock drivers over [format %.0f $clock_slew_limit] ps at TT"
  foreach name $slow {
    set driver [$block findInst $name]
    set master [[$driver getMaster] getName]
    if {![dict exists $drivers $master]} {
      puts "clock driver $name ($master) has no larger size"
      continue
    }
    replace_cell [sta::find_instance $name] [dict get $drivers $master]
    incr resized_clock
  }
  if {![llength $slow]} {
    break
  }
}

# slew, capacitance and fanout, then setup and hold
# scan_en is released for hold repair as in the clock tree stage.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
unset_case_analysis [get_ports scan_en]
set_false_path -hold -to [get_pins -hierarchical */SE]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
unset_path_exceptions -hold -to [get_pins -hierarchical */SE]
set_case_analysis 0 [get_ports scan_en]

# new and resized cells are legalized around the fixed rest
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
# A site of padding on each side of a new cell keeps the pins of its
# neighbours reachable. Abutted, a hold buffer left a flop's SI pin without
# an access point (DRT-1231).
if {[llength $changed]} {
  set_placement_padding -instances [lmap inst $changed {sta::find_instance [$inst getName]}] -left 1 -right 1
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [llength $changed] new or resized cells, $resized_clock clock drivers resized"

# Every net whose pins changed, moved or were resized loses its wires.
set moved {}
foreach inst $changed {
  lappend moved [$inst getName]
}
dict for {name location} $places {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $location} {
    lappend moved $name
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![dict exists $wiring $name] || [dict get $wiring $name] ne [connections $net]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] in $moved} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $level_dir/reports/eco_congestion.rpt

# The detailed router reroutes the whole level, so it runs only when the
# repair changed something.
# A pin that loses its access point stops the router (DRT-1231), also on a
# net that was not touched. The nets of its instance then lose their wires
# too, and the router runs once more.
proc eco_route {} {
  global level_dir
  detailed_route -output_drc $level_dir/reports/eco_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
}
if {[llength $changed] && [catch eco_route message]} {
  if {![regexp {Pin (\S+)/[^/\s]+ does not have access point} $message -> name]} {
    error $message
  }
  puts "eco: $message, rerouting the nets of $name"
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  eco_route
}

set markers 0
if {[file exists $level_dir/reports/eco_drc.rpt]} {
  set report [open $level_dir/reports/eco_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $report
}
if {$markers > 0} {
  write_db $level_dir/eco_failed.odb
  error "detailed route after the ECO left $markers markers, see $level_dir/reports/eco_drc.rpt"
}

save_checkpoint eco

# parasitics of the patched layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/eco.spef
foreach corner {SS TT FF} {
  read_spef -corner $corner $level_dir/eco.spef
}
set after [slack_figures]
set slow [slow_clock_drivers $clock_slew_limit]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/reports/eco_electrical.rpt

set out [open $level_dir/reports/eco.rpt w]
puts $out "before: $before"
puts $out "after: $after"
puts $out "[llength $changed] new or resized cells, $resized_clock clock drivers resized, $rerouted nets rerouted"
puts $out "clock drivers over [format %.0f $clock_slew_limit] ps at TT after: [llength $slow]"
close $out
