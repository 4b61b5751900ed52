source flow/common.tcl
source flow/parasitics.tcl

# Clock balance of the port registers on the repaired layout.
# Sign-off holds every register on a port path to 5% of the period (60 ps)
# from the mean clock arrival at each corner. The routed wires of a gated
# branch can make its registers much later than the tree stage saw them: on
# route 10 the 128 egress output registers below u_egress/u_beat_gate came
# 52 to 97 ps after the mean at SS, though the tree stage had balanced that
# gate's branch (runs/ceq_port_route10.rst). A clock gate whose port
# registers come more than BALANCE_AIM after the mean takes its clock from
# the net further up its branch that centres them best. Clock pins of
# registers over the slew limit less the margin at TT get a larger driver.
# Setup and hold are then repaired, the changed cells legalized and the
# changed nets routed again.

read_timing_libraries {SS TT FF}
read_db $level_dir/eco.odb
apply_dont_use
if {"SL" in $::env(TIMING_VT)} {
  set_dont_use [get_lib_cells {*/*DFF*_ASAP7_75t_SL */DHL*_ASAP7_75t_SL */DLL*_ASAP7_75t_SL */ICG*_ASAP7_75t_SL}]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_constraints_extracted func $level_dir/eco.spef {SS TT FF}

proc slack_figures {} {
  set figures {}
  foreach corner {SS FF} {
    lappend figures [format "%s wns %.1f ps, worst hold %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
  }
  join $figures "; "
}

# arrival of the rising clock edge at a pin in one corner, the mean of its
# earliest and latest propagated arrival, in ps
proc rise_arrival {pin corner} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) .*\(clock prop\)} [$path tag] -> scene clock] && $scene eq $corner \
          && $clock eq "clk"} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"}
}

# Port registers: those that an input port reaches, or that reach an output
# port, through logic alone. Ports held by case analysis (scan_en,
# test_mode) and the clock are left out.
proc port_registers {} {
  set block [ord::get_db_block]
  set held {clk scan_en test_mode}
  set found [dict create]
  set seen [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $held || [$bterm getNet] eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend queue [list [$bterm getNet] [$bterm getIoType]]
  }
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net direction
    if {[dict exists $seen [list [$net getName] $direction]]} {
      continue
    }
    dict set seen [list [$net getName] $direction] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "INPUT" && [$iterm isInputSignal]} {
        if {[is_register $inst]} {
          dict set found [$inst getName] 1
          continue
        }
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend queue [list [$other getNet] INPUT]
          }
        }
      } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
        if {[is_register $inst]} {
          dict set found [$inst getName] 1
          continue
        }
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
            lappend queue [list [$other getNet] OUTPUT]
          }
        }
      }
    }
  }
  dict keys $found
}

# registers below a clock gate, through the buffers of its tree
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend registers $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $registers
}

# clock nets up a gate's branch, nearest first, to the clock port's net
proc branch_nets {gate} {
  set nets {}
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      break
    }
    lappend nets $net
  }
  return $nets
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [rise_arrival $pin SS]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  expr {$count ? $sum / $count : 0.0}
}

# the port registers' spread from the mean, as {earliest latest} in ps
proc port_spread {pins mean} {
  set times {}
  foreach pin $pins {
    set time [rise_arrival $pin SS]
    if {$time ne ""} {
      lappend times [expr {$time - $mean}]
    }
  }
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# nets that have pins to join and no wires
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}
set unrouted_before [unrouted_nets]

set before [slack_figures]
puts "before: $before"

set register_pins {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    lappend register_pins [sta::find_pin [$inst getName]/CLK]
  }
}
set ports [port_registers]
puts "balance: [llength $ports] port registers of [llength $register_pins] registers"

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

sta::find_timing
set mean [mean_arrival $register_pins]
set aim $::env(BALANCE_AIM)
set retapped {}
set retapped_nets {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set pins {}
  foreach inst [gated_registers $gate] {
    if {[$inst getName] in $ports} {
      lappend pins [sta::find_pin [$inst getName]/CLK]
    }
  }
  if {![llength $pins]} {
    continue
  }
  lassign [port_spread $pins $mean] early late
  if {$late <= $aim} {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set original [$clock_pin getNet]
  set best [list [expr {max(-$early, $late)}] $original $early $late]
  foreach net [branch_nets $gate] {
    $clock_pin disconnect
    $clock_pin connect $net
    sta::find_timing
    lassign [port_spread $pins [mean_arrival $register_pins]] net_early net_late
    puts [format "balance: %s on %s, port registers %+.1f to %+.1f ps" [$gate getName] [$net getName] $net_early $net_late]
    if {max(-$net_early, $net_late) < [lindex $best 0]} {
      set best [list [expr {max(-$net_early, $net_late)}] $net $net_early $net_late]
    }
  }
  $clock_pin disconnect
  $clock_pin connect [lindex $best 1]
  puts [format "balance: %s, %d port registers %+.1f to %+.1f ps from the mean, fed from %s: %+.1f to %+.1f ps" \
    [$gate getName] [llength $pins] $early $late [[lindex $best 1] getName] [lindex $best 2] [lindex $best 3]]
  if {[lindex $best 1] ne $original} {
    lappend retapped [$gate getName]
    lappend retapped_nets $original [lindex $best 1]
  }
}
# Each trial dropped the extracted parasitics of the nets it changed; they
# are read again, and the fed nets are timed without their new branch until
# they are routed.
foreach corner {SS TT FF} {
  read_spef -corner $corner $level_dir/eco.spef
}
sta::find_timing

# snapshot before the resizing and the repairs, for the legalization and
# the reroute
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

# register clock pins over the slew limit less the margin at TT get the next
# larger driver
set clock_slew_limit [expr {$::env(CLOCK_SLEW_LIMIT) - $::env(CLOCK_SLEW_MARGIN)}]
set larger {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
set resized_clock {}
foreach pin $register_pins {
  sta::redirect_string_begin
  report_slews -scenes TT $pin
  set line [sta::redirect_string_end]
  set worst 0.0
  foreach {-> value} [regexp -all -inline {:([0-9.]+)} $line] {
    set worst [expr {max($worst, $value)}]
  }
  if {$worst <= $clock_slew_limit} {
    continue
  }
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set name [[$driver getInst] getName]
  set master [[[$driver getInst] getMaster] getName]
  if {$name in $resized_clock} {
    continue
  }
  if {![dict exists $larger $master]} {
    puts "balance: clock driver $name ($master) has no larger size"
    continue
  }
  puts [format "balance: clock pin %s at %.1f ps at TT, driver %s from %s to %s" [get_full_name $pin] $worst $name \
    $master [dict get $larger $master]]
  replace_cell [sta::find_instance $name] [dict get $larger $master]
  lappend resized_clock $name
}

# The repairs build the parasitics of each net they buffer from the global
# routes, which this stage loads from the guides kept in the database. On
# the top's repaired layout of run 28 the routes of some nets did not form a
# tree that reaches all their pins, and the setup repair stopped with
# RSZ-0074, which names the net and its driver pin (runs/ceq_run28.rst). A
# new incremental global route of the net did not help (the repair stopped
# on the same net once more), nor did keeping the net alone, or the net and
# its driver, from the repair (dont_touch). Each net that RSZ-0074 names is
# therefore kept from the repairs together with its driver, and they run
# again from where they stopped (the moves made before the error stand). A
# net that RSZ-0074 names again makes the setup repair go on without
# buffering, then also without gate cloning, then also without buffer
# removal. Should it still name that net, or should the hold repair name a
# net twice, that repair stops there, its moves so far stand, and the
# stage's report says so; the stage goes on. At most max_held nets are kept
# in the stage; the marks are taken off after the repairs. A level whose
# repairs meet no RSZ-0074 (the partition's) keeps every move, cell and net
# open to them.
set max_held 100
set held_nets {}
set held_drivers {}
set skipped {}
set stopped {}
proc repair_holding {args} {
  global held_nets held_drivers max_held skipped stopped
  set block [ord::get_db_block]
  while 1 {
    utl::teeStringBegin
    set failed [catch {repair_timing {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {RSZ-0074[^\n]* for pin '([^']+)' and net '([^']+)'} $output -> pin name]} {
      error $message
    }
    set net "NULL"
    foreach candidate [list $name [string map [list "\\" ""] $name]] {
      set net [$block findNet $candidate]
      if {$net ne "NULL"} {
        break
      }
    }
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL"} {
      error "balance: RSZ-0074 names net $name, which is not found or has no driving cell (pin $pin)"
    }
    if {$name in $held_nets} {
      set fallback [lindex {-skip_buffering -skip_gate_cloning -skip_buffer_removal} [llength $skipped]]
      if {"-setup" ni $args || $fallback eq ""} {
        set message "RSZ-0074 on net $name again while it and its driver are kept from the repair\
          ([join $args { }]); the repair stops here and its moves so far stand"
        puts "balance: $message"
        lappend stopped $message
        return
      }
      lappend skipped $fallback
      lappend args $fallback
      puts "balance: RSZ-0074 on net $name again, the setup repair goes on with $fallback"
      continue
    }
    lappend held_nets $name
    if {[llength $held_nets] > $max_held} {
      error "balance: RSZ-0074 on more than $max_held nets"
    }
    $net setDoNotTouch 1
    set inst [$driver getInst]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_drivers [$inst getName]
    }
    puts "balance: RSZ-0074 on net $name, kept from the repair with its driver [$inst getName]\
      ([llength $held_nets] so far)"
  }
}

# setup, then hold with scan_en released, as in the repair stage
repair_holding -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
unset_case_analysis [get_ports scan_en]
set_false_path -hold -to [get_pins -hierarchical */SE]
repair_holding -hold -hold_margin $::env(ECO_HOLD_MARGIN)
foreach name $held_nets {
  [$block findNet $name] setDoNotTouch 0
}
foreach name $held_drivers {
  [$block findInst $name] setDoNotTouch 0
}
unset_path_exceptions -hold -to [get_pins -hierarchical */SE]
set_case_analysis 0 [get_ports scan_en]

# New and resized cells are legalized around the fixed rest, with a site of
# padding on each side (see the repair stage).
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
if {[llength $changed]} {
  set_placement_padding -instances [lmap inst $changed {sta::find_instance [$inst getName]}] -left 1 -right 1
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net whose pins changed or moved loses its wires. The setup repair,
# with the incremental global routes open, already takes them from the nets
# that it changes.
set touched [dict create]
foreach inst $changed {
  dict set touched [$inst getName] 1
}
dict for {name location} $places {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $location} {
    dict set touched $name 1
  }
}
foreach net $retapped_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $touched [[$iterm getInst] getName]]} {
      odb::dbWire_destroy [$net getWire]
      break
    }
  }
}
set rerouted [expr {[unrouted_nets] - $unrouted_before}]
puts "balance: [llength $retapped] gates fed anew, [llength $resized_clock] clock drivers resized,\
  [llength $changed] new or resized cells, $rerouted nets to route"
global_route -end_incremental -congestion_report_file $level_dir/reports/balance_congestion.rpt

proc marker_count {report} {
  set count 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[string match "violation type*" $line]} {
        incr count
      }
    }
    close $file
  }
  return $count
}
# Markers are closed in up to two more rounds, in which every net that a
# marker names loses its wires. A pin without an access point (DRT-1231)
# ends the stage: this stage changes few cells, so such a pin asks for a
# look at the legalization, not for a new route of the whole level.
set report $level_dir/reports/balance_drc.rpt
detailed_route -output_drc $report -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
set markers [marker_count $report]
set rounds 0
while {$markers > 0 && $rounds < 2} {
  incr rounds
  set names {}
  set file [open $report]
  foreach {-> name} [regexp -all -inline {net:(\S+)} [read $file]] {
    dict set names [string map [list "\\" ""] $name] 1
  }
  close $file
  global_route -start_incremental
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "balance: marker round $rounds, $markers markers, [dict size $names] nets named"
  file rename -force $report $level_dir/reports/balance_drc_round$rounds.rpt
  detailed_route -output_drc $report -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
  set markers [marker_count $report]
}
if {$markers > 0} {
  write_db $level_dir/balance_failed.odb
  error "detailed route of the balance left $markers markers, see $report"
}
save_checkpoint balance

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/balance.spef
foreach corner {SS TT FF} {
  read_spef -corner $corner $level_dir/balance.spef
}
sta::find_timing
set mean [mean_arrival $register_pins]
set port_pins [lmap name $ports {sta::find_pin $name/CLK}]
lassign [port_spread $port_pins $mean] early late

set out [open $level_dir/reports/balance.rpt w]
puts $out "before: $before"
puts $out "after: [slack_figures]"
puts $out [format "port registers at SS, extracted: %+.1f to %+.1f ps from the mean of %.1f ps" $early $late $mean]
puts $out "[llength $retapped] gates fed anew ([join $retapped {, }]), [llength $resized_clock] clock drivers resized,\
  [llength $changed] new or resized cells, $rerouted nets routed again, $rounds marker rounds"
puts $out "nets kept from the repairs with their drivers after RSZ-0074: [llength $held_nets][expr {[llength $held_nets] ? " ([join $held_nets {, }])" : ""}];\
  setup repair moves left out after a repeated RSZ-0074: [expr {[llength $skipped] ? [join $skipped {, }] : "none"}]"
foreach message $stopped {
  puts $out "repair stopped: $message"
}
close $out
