source flow/common.tcl
source flow/parasitics.tcl
source flow/steps.tcl

# The typical corner is loaded for the clock slew limit, which sign-off
# applies there.
read_timing_libraries {SS TT FF}
read_db $level_dir/route.odb
apply_dont_use

# SLVT, where a level allows it, for combinational cells only
if {"SL" in $::env(TIMING_VT)} {
  set_dont_use [get_lib_cells {*/*DFF*_ASAP7_75t_SL */DHL*_ASAP7_75t_SL */DLL*_ASAP7_75t_SL */ICG*_ASAP7_75t_SL}]
}
set block [ord::get_db_block]

# An instance that has the name of a net is renamed. The clock tree stage's
# place buffers can take the name of another place buffer's net, and a SPEF
# reader then takes that net's nodes for the instance's pins and drops them.
set net_names [dict create]
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}
foreach inst [$block getInsts] {
  if {[dict exists $net_names [$inst getName]]} {
    puts "eco: instance [$inst getName] renamed, a net has its name"
    $inst rename [$inst getName]_cell
  }
}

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

# register clock pins over the slew limit less the margin, at TT
# Clock gates and banks are left out, since sign-off holds only register pins
# to the limit. In route 5 the buffer of a gate group was resized for its gates'
# pins, and once its net was rerouted the gated registers came 25 ps later,
# which broke hold on their scan links.
set clock_slew_limit [expr {$::env(CLOCK_SLEW_LIMIT) - $::env(CLOCK_SLEW_MARGIN)}]
proc slow_clock_drivers {limit} {
  set drivers {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![sta::is_clock $pin] || [string match ICG* [get_property [$pin instance] ref_name]]} {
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

# Cells that have V1 cuts of their own (every clock gate, a few XOR cells)
# break the deck's V1.S.2 where a routed V1 stands less than 23 nm from one of
# those cuts corner to corner. The router's rules do not hold that spacing,
# and route 5 left one such pair at a clock gate's CLK pin.
proc master_cuts {master} {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set cuts {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "V1"} {
      lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $cuts
}

proc placed_cuts {inst cuts} {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set placed {}
  foreach cut $cuts {
    lassign $cut x0 y0 x1 y1
    switch [$inst getOrient] {
      R0 { set box [list $x0 $y0 $x1 $y1] }
      MX { set box [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
      MY { set box [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] }
      R180 { set box [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] }
    }
    lassign $box x0 y0 x1 y1
    lappend placed [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  return $placed
}

proc routed_cuts {net} {
  set cuts {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_TECH_VIA || $opcode == $::odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "V1"} {
          lassign $point x y
          lappend cuts [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
    }
  }
  return $cuts
}

# cells with a routed V1 too near one of their own cuts, in 1 um bins
proc v1_conflicts {} {
  set block [ord::get_db_block]
  set bins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach cut [routed_cuts $net] {
      dict lappend bins [list [expr {[lindex $cut 0] / 1000}] [expr {[lindex $cut 1] / 1000}]] $cut
    }
  }
  set masters [dict create]
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $masters $master]} {
      dict set masters $master [master_cuts $master]
    }
    foreach own [placed_cuts $inst [dict get $masters $master]] {
      lassign $own x0 y0 x1 y1
      foreach column [list [expr {$x0 / 1000 - 1}] [expr {$x0 / 1000}] [expr {$x0 / 1000 + 1}]] {
        foreach row [list [expr {$y0 / 1000 - 1}] [expr {$y0 / 1000}] [expr {$y0 / 1000 + 1}]] {
          if {![dict exists $bins [list $column $row]]} {
            continue
          }
          foreach cut [dict get $bins [list $column $row]] {
            lassign $cut cx0 cy0 cx1 cy1
            set dx [expr {max($cx0 - $x1, $x0 - $cx1)}]
            set dy [expr {max($cy0 - $y1, $y0 - $cy1)}]
            if {$dx >= 0 && $dy >= 0 && hypot($dx, $dy) < 23} {
              puts "V1 at ([expr {$cx0 / 1000.0}], [expr {$cy0 / 1000.0}]) within [format %.0f [expr {hypot($dx, $dy)}]] nm of a cut of [$inst getName]"
              lappend found [$inst getName]
            }
          }
        }
      }
    }
  }
  lsort -unique $found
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

# A cell in V1 conflict is mirrored in its row, so that the router reaches
# its pins from other tracks, and its nets are routed again below.
set conflicts_before [v1_conflicts]
set mirrored {}
foreach name $conflicts_before {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
  $inst setLocation $x $y
  lappend mirrored $name
}

# Clock leaves over the slew limit get the next larger driver of their kind.
set drivers {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
  ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
}
# A driver that stands far from the registers it clocks is moved to their
# centre instead: its slew grows along the wire, not at its output. On run
# 26's route a BUFx16f of u_ingress.header_clk stood 80 um from its eight
# registers, with 16.4 ps at its output and 72.6 ps at TT at the far pins,
# and the repair's first run made it a BUFx24 to no avail (runs/ceq_run27.rst).
set relocate_distance 20.0
proc load_centre {driver} {
  set x 0.0
  set y 0.0
  set n 0
  foreach iterm [$driver getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] eq $driver} {
        continue
      }
      lassign [[$load getInst] getLocation] lx ly
      set x [expr {$x + $lx}]
      set y [expr {$y + $ly}]
      incr n
    }
  }
  if {$n == 0} {
    return {}
  }
  list [expr {round($x / $n)}] [expr {round($y / $n)}]
}
set relocated {}
set resized_clock 0
foreach round {1 2} {
  set slow [slow_clock_drivers $clock_slew_limit]
  puts "round $round: [llength $slow] clock drivers over [format %.0f $clock_slew_limit] ps at TT"
  foreach name $slow {
    if {$name in $relocated} {
      continue
    }
    set driver [$block findInst $name]
    set master [[$driver getMaster] getName]
    set centre [load_centre $driver]
    if {$centre ne {}} {
      lassign [$driver getLocation] dx dy
      lassign $centre cx cy
      set distance [expr {hypot($cx - $dx, $cy - $dy) / double([$block getDbUnitsPerMicron])}]
      if {$distance > $relocate_distance && [$driver getPlacementStatus] ne "FIRM"} {
        puts [format "clock driver %s (%s) moved %.1f um to the centre of its loads" $name $master $distance]
        $driver setLocation $cx $cy
        lappend relocated $name
        continue
      }
    }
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

# A register whose clock comes more than 45 ps before the mean arrival at SS
# gets delay buffers on its own clock pin, about 20 ps each. Sign-off holds
# registers on port paths to 5% of the period (60 ps) from the mean at every
# corner, and on run 26's route u_reset.core_synced came 60.2 ps early.
proc clock_arrival {pin corner} {
  sta::find_timing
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
set early_limit 45.0
set mean_arrival [mean_clock_arrival clk SS]
set early {}
foreach pin [get_pins -hierarchical */CLK] {
  set ref [get_property [$pin instance] ref_name]
  if {![sta::is_clock $pin] || ![string match {*DFF*} $ref] && ![string match {SDF*} $ref]} {
    continue
  }
  set time [clock_arrival $pin SS]
  if {$time ne "" && $time < $mean_arrival - $early_limit} {
    lappend early [list $pin $time]
  }
}
set clock_delays 0
foreach entry $early {
  lassign $entry pin time
  set count [expr {int(ceil(($mean_arrival - $early_limit - $time) / 20.0))}]
  set register [sta::sta_to_db_inst [$pin instance]]
  lassign [$register getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  puts [format "clock pin %s at %.1f ps, %.1f ps before the mean: %d delay buffers" [get_full_name $pin] $time \
    [expr {$mean_arrival - $time}] $count]
  for {set i 0} {$i < $count} {incr i} {
    set name eco_clock_delay_[incr clock_delays]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $pin] \
      -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${name}_buf -net_name $name]]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
  }
}

# Drivers of data pins over the slew limit less the margin, on the extracted
# parasitics at SS, take the next larger drive of their family. repair_design
# sees no extracted parasitics here (EST-0027), and in route 7 it left a BUFx2
# driving 34 fF at 434 ps, which sign-off's electrical check failed.
proc larger_cell {master} {
  if {![regexp {^(.+?x)(\d+)(p5)?(f?)_ASAP7_75t_(\w+)$} $master -> family whole half fast vt]} {
    return ""
  }
  set drive [expr {$whole + ($half eq "" ? 0 : 0.5)}]
  set best ""
  foreach cell [get_lib_cells */${family}*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp "^${family}(\\d+)(p5)?(f?)_ASAP7_75t_${vt}\$" $name -> size_whole size_half]} {
      continue
    }
    set allowed 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set allowed 0
      }
    }
    set size [expr {$size_whole + ($size_half eq "" ? 0 : 0.5)}]
    if {$allowed && $size > $drive && ($best eq "" || $size < [lindex $best 0])} {
      set best [list $size $name]
    }
  }
  lindex $best 1
}

proc slow_data_drivers {} {
  set drivers {}
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes SS
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [sta::is_clock $pin]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      lappend drivers [[[$net getFirstOutput] getInst] getName]
    }
  }
  lsort -unique $drivers
}

# The Liberty limit of every cell is 320 ps. It is tightened by the margin
# for the search and restored after it.
set data_slew_limit 320
set_max_transition [expr {$data_slew_limit * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}] [current_design]
set resized_data 0
foreach round {1 2 3 4 5} {
  set slow [slow_data_drivers]
  foreach name $slow {
    set driver [$block findInst $name]
    set master [[$driver getMaster] getName]
    set larger [larger_cell $master]
    if {$larger eq ""} {
      puts "data driver $name ($master) has no larger size"
      continue
    }
    puts "round $round: data driver $name, $master to $larger"
    replace_cell [sta::find_instance $name] $larger
    incr resized_data
  }
  if {![llength $slow]} {
    break
  }
}
set_max_transition $data_slew_limit [current_design]

# slew, capacitance and fanout, then setup and hold, unless the level has a
# repair of its own
# scan_en is released for hold repair as in the clock tree stage.
if {![level_step repair]} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  # a level may bound the setup repair (ECO_REPAIR_ITERATIONS, mk/backend.mk)
  set bound {}
  if {$::env(ECO_REPAIR_ITERATIONS) ne ""} {
    set bound [list -max_iterations $::env(ECO_REPAIR_ITERATIONS) -verbose]
  }
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 {*}$bound
  unset_case_analysis [get_ports scan_en]
  set_false_path -hold -to [get_pins -hierarchical */SE]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  unset_path_exceptions -hold -to [get_pins -hierarchical */SE]
  set_case_analysis 0 [get_ports scan_en]
}

# new and resized cells are legalized around the fixed rest
# A cell that only changed its threshold flavour keeps its place and its
# wires: the kit's flavours of a cell differ only in their implant layers,
# with the same outline and pin shapes (the trim stage relies on the same).
# In run 26's repair 367 of the 383 setup resizings were such swaps.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {}
}
set changed {}
set swapped {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
    continue
  }
  set previous [dict get $masters $name]
  if {($previous ne $master && [footprint $previous] ne [footprint $master]) || $name in $relocated} {
    lappend changed $inst
    continue
  }
  if {$previous ne $master} {
    lappend swapped $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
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
puts "eco: [llength $changed] new, resized or moved cells, [llength $swapped] threshold swaps in place, $resized_clock clock drivers resized and [llength $relocated] moved, $clock_delays clock delay buffers, $resized_data data drivers resized, [llength $mirrored] cells mirrored"

# Every net whose pins changed, moved or were resized loses its wires.
set moved $mirrored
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
# net that was not touched. The error names only its message ID, so the
# router's output is captured to find the pin. Then every signal net loses
# its wires and the router routes the level anew on the kept global routes.
# In this session's rebuild the partition's repair met such a pin in three
# runs in a row, each time on another flop, when only the nets of the last
# one lost their wires, and a fourth run stalled at 594 markers beside the
# gated clock nets that had lost theirs (runs/ceq_rebuild.rst).
proc eco_route {} {
  global level_dir
  detailed_route -output_drc $level_dir/reports/eco_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
}
proc access_failure {output} {
  if {![regexp {Pin (\S+)/[^/\s]+ does not have access point} $output -> name]} {
    return {}
  }
  foreach candidate [list $name [string map [list "\\" ""] $name]] {
    set inst [[ord::get_db_block] findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return {}
}
proc destroy_wires {nets} {
  foreach net $nets {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
proc eco_route_retried {} {
  utl::teeStringBegin
  set failed [catch eco_route message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set inst [access_failure $output]
  if {$inst eq {}} {
    error $message
  }
  puts "eco: $message on a pin of [$inst getName], every signal net loses its wires before the router runs again"
  destroy_wires [[ord::get_db_block] getNets]
  eco_route
}
if {[llength $changed] + [llength $mirrored] > 0} {
  eco_route_retried
}

# Markers left by the router are closed in up to two more rounds, in which
# every signal and clock net that a marker names loses its wires. In route
# 10 the full route after a DRT-1231 stopped at 230 markers after 64
# iterations, most of them beside the gated clock nets of u_egress, whose
# drivers the repair had moved (runs/ceq_port_route10.rst).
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
set markers [marker_count $level_dir/reports/eco_drc.rpt]
set marker_rounds 0
while {$markers > 0 && $marker_rounds < 2} {
  incr marker_rounds
  set names {}
  set report [open $level_dir/reports/eco_drc.rpt]
  foreach {-> name} [regexp -all -inline {net:(\S+)} [read $report]] {
    dict set names [string map [list "\\" ""] $name] 1
  }
  close $report
  destroy_wires [lmap name [dict keys $names] {$block findNet $name}]
  puts "eco: marker round $marker_rounds, $markers markers, [dict size $names] nets named"
  file rename -force $level_dir/reports/eco_drc.rpt $level_dir/reports/eco_drc_round$marker_rounds.rpt
  eco_route
  set markers [marker_count $level_dir/reports/eco_drc.rpt]
}
if {$markers > 0} {
  write_db $level_dir/eco_failed.odb
  error "detailed route after the ECO left $markers markers, see $level_dir/reports/eco_drc.rpt"
}

save_checkpoint eco

# The detailed route of the repair can put a V1 next to a cell that had none
# before (route 6: two conflicts mirrored, one new one after the route). Each
# cell still in conflict is mirrored, its nets lose their wires and are routed
# again, for up to two more rounds.
set conflicts_after [v1_conflicts]
set v1_rounds 1
while {[llength $conflicts_after] && $v1_rounds < 3} {
  incr v1_rounds
  puts "eco: V1 round $v1_rounds, [llength $conflicts_after] cells mirrored"
  global_route -start_incremental
  foreach name $conflicts_after {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
    $inst setLocation $x $y
    lappend mirrored $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  global_route -end_incremental
  if {[catch eco_route_retried message]} {
    error "eco: V1 round $v1_rounds: $message"
  }
  set markers 0
  set report [open $level_dir/reports/eco_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $report
  if {$markers > 0} {
    write_db $level_dir/eco_failed.odb
    error "detailed route of V1 round $v1_rounds left $markers markers, see $level_dir/reports/eco_drc.rpt"
  }
  save_checkpoint eco
  set conflicts_after [v1_conflicts]
}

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
puts $out "[llength $changed] new, resized or moved cells, [llength $swapped] threshold swaps in place, $resized_clock clock drivers resized and [llength $relocated] moved, $clock_delays clock delay buffers, $resized_data data drivers resized, $rerouted nets rerouted"
puts $out "clock drivers over [format %.0f $clock_slew_limit] ps at TT after: [llength $slow]"
puts $out "cells in V1 conflict: [llength $conflicts_before] before, [llength $conflicts_after] after $v1_rounds rounds"
close $out
