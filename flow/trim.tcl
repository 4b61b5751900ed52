source flow/common.tcl
source flow/parasitics.tcl

# Last timing misses of the repaired layout, fixed by threshold swaps alone.
# A low-threshold cell on a path that misses hold at FF takes its
# regular-threshold twin, which is slower, as long as every path through it
# keeps its setup slack at SS. The twins have the same pins and
# obstructions, which is checked cell by cell, so no wire changes and the
# balance stage's extracted parasitics stay valid. Nothing is routed here.
# The repair and balance stages repair on the routes that they start from;
# when the repair stage has to route the whole level again (DRT-1231), the
# new routes can leave a hold miss of a fraction of a picosecond (route 8:
# -0.4 ps at FF on one bank input, runs/ceq_rebuild.rst). Setup misses are
# reported, not repaired.

read_timing_libraries {SS FF}
read_db $level_dir/balance.odb
apply_dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_constraints_extracted func $level_dir/balance.spef {SS FF}

set hold_margin [expr {$::env(TRIM_HOLD_MARGIN) * 1e-12}]
set setup_floor [expr {$::env(TRIM_SETUP_FLOOR) * 1e-12}]

# the shapes of a master's pins and obstructions on metal and cut layers,
# relative to its origin; the implant layers, which tell the thresholds
# apart, are left out
proc master_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} {
      continue
    }
    lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lsort $shapes
}

# the regular-threshold twin of a low-threshold master, if it has the same
# size, pins and obstructions
proc slower_twin {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} twin_name]} {
    return NULL
  }
  set twin [$::db findMaster $twin_name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return NULL
  }
  if {[master_shapes $twin] ne [master_shapes $master]} {
    puts "trim: $twin_name differs from $name in its pins or obstructions, not used"
    return NULL
  }
  return $twin
}

proc worst {kind} {
  sta::worst_slack_cmd $kind
}

# a pin's worst slack in seconds (the property is in the libraries' ps)
proc pin_slack {pin kind} {
  expr {[get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]] * 1e-12}
}

# instances of a path's data part, from its end back to its launching
# register; the walk stops at the register's clock pin, so no clock tree cell
# is ever taken
proc path_instances {path_end} {
  set names {}
  foreach pin [[$path_end path] pins] {
    if {[sta::is_clock $pin]} {
      break
    }
    set inst [$pin instance]
    if {$inst ne "NULL" && $inst ne "" && [get_full_name $inst] ni $names} {
      lappend names [get_full_name $inst]
    }
  }
  return $names
}

set before_setup [worst max]
set before_hold [worst min]
set swaps {}
set unfixed {}
# A path end found by the timer is read at once: any later timing query can
# free it (reading its slack after a pin's slack property crashed).
for {set round 0} {$round < $::env(TRIM_ROUNDS)} {incr round} {
  set found {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
      -slack_max [expr {$hold_margin * 1e12 - 1e-6}] -sort_by_slack] {
    set name [get_full_name [$path_end pin]]
    if {$name ni $unfixed} {
      lappend found [list $name [$path_end slack] [path_instances $path_end]]
    }
  }
  if {![llength $found]} {
    break
  }
  lassign [lindex $found 0] endpoint_name path_slack instances
  set endpoint [get_pins $endpoint_name]
  if {abs([pin_slack $endpoint min] - $path_slack) > 1e-15} {
    error "trim: the pin's hold slack and its path's disagree at $endpoint_name"
  }
  set fixed 0
  foreach name $instances {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [$inst getMaster]
    set twin [slower_twin $master]
    if {$twin eq "NULL"} {
      continue
    }
    set hold_before [pin_slack $endpoint min]
    set setup_before [worst max]
    replace_cell [get_cells $name] [lindex [get_lib_cells */[$twin getName]] 0]
    set hold_after [pin_slack $endpoint min]
    set setup_after [worst max]
    # kept if hold improved and setup stays above the floor or where it was
    if {$hold_after > $hold_before && $setup_after >= min($setup_floor, $setup_before)} {
      lappend swaps [format "%s %s -> %s: hold at %s %.2f -> %.2f ps" $name [$master getName] [$twin getName] \
        $endpoint_name [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}]]
      puts "trim: [lindex $swaps end]"
      if {$hold_after >= $hold_margin} {
        set fixed 1
        break
      }
    } else {
      replace_cell [get_cells $name] [lindex [get_lib_cells */[$master getName]] 0]
    }
  }
  if {!$fixed} {
    lappend unfixed $endpoint_name
    puts "trim: hold at $endpoint_name not met by threshold swaps"
  }
}

set out [open $level_dir/reports/trim.rpt w]
puts $out [format "before: SS/FF worst setup %.2f ps, worst hold %.2f ps" [expr {$before_setup * 1e12}] [expr {$before_hold * 1e12}]]
puts $out [format "after: SS/FF worst setup %.2f ps, worst hold %.2f ps" [expr {[worst max] * 1e12}] [expr {[worst min] * 1e12}]]
puts $out "[llength $swaps] threshold swaps"
foreach swap $swaps {
  puts $out "  $swap"
}
puts $out "[llength $unfixed] hold endpoints not met by swaps"
foreach name $unfixed {
  puts $out "  $name"
}
close $out

write_db $level_dir/trim.odb
