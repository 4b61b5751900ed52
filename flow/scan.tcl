source flow/common.tcl

read_timing_libraries $::env(CORNER)
read_db $level_dir/place.odb
apply_dont_use
read_constraints func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

proc centre {box} {
  global dbu
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc port_centre {name} {
  centre [[[ord::get_db_block] findBTerm $name] getBBox]
}

# clock port behind a flop, through buffers and clock gates
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      error "clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master"
    }
  }
  [lindex [$net getBTerms] 0] getName
}

# scan flops by clock port, each as {instance x y}
set flops [dict create]
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [centre [$inst getBBox]] x y
  dict lappend flops [clock_port [[$inst findITerm CLK] getNet]] [list $inst $x $y]
  incr scan_flops
}
dict for {clock members} $flops {
  puts "scan flops on $clock: [llength $members]"
}

# functional timing before stitching, for the stage report
estimate_parasitics -placement
set setup_before [sta::worst_slack_cmd max]
set cells_before [llength [$block getInsts]]

# Flops are taken in horizontal bands, the direction turning at each band. For n flops
# spread evenly over an area A, a band height of sqrt(3 A / n) keeps the stitch wiring
# shortest.
proc serpentine {members upward entry} {
  global row_height
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  set area [expr {max(($right - $left) * ($top - $bottom), 1.0)}]
  set band [expr {max(sqrt(3.0 * $area / [llength $members]), $row_height)}]

  set bands [dict create]
  foreach member $members {
    set y [lindex $member 2]
    set index [expr {int($upward ? ($y - $bottom) / $band : ($top - $y) / $band)}]
    dict lappend bands $index $member
  }

  set entry_x [lindex $entry 0]
  set eastward [expr {abs($entry_x - $left) <= abs($entry_x - $right)}]
  set order {}
  foreach index [lsort -integer [dict keys $bands]] {
    set sorted [lsort -real -index 1 [dict get $bands $index]]
    if {!$eastward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Up one column and down the other, so that a chain starts and ends on the same edge. The
# chain goes up the column whose middle is nearer its entry.
proc u_turn {members entry} {
  set sorted [lsort -real -index 1 $members]
  set half [expr {([llength $sorted] + 1) / 2}]
  set near [lrange $sorted 0 [expr {$half - 1}]]
  set far [lrange $sorted $half end]
  set entry_x [lindex $entry 0]
  set near_middle [expr {([lindex $near 0 1] + [lindex $near end 1]) / 2}]
  set far_middle [expr {([lindex $far 0 1] + [lindex $far end 1]) / 2}]
  if {abs($entry_x - $near_middle) > abs($entry_x - $far_middle)} {
    lassign [list $far $near] near far
  }
  set up [serpentine $near 1 $entry]
  concat $up [serpentine $far 0 [lrange [lindex $up end] 1 2]]
}

# equal shares by x, the west share to the westmost chain
proc split_by_x {members anchors} {
  set sorted [lsort -real -index 1 $members]
  set count [expr {[llength $anchors] / 2}]
  set shares [dict create]
  set rank 0
  foreach {chain x} [lsort -real -stride 2 -index 1 $anchors] {
    set first [expr {$rank * [llength $sorted] / $count}]
    set last [expr {($rank + 1) * [llength $sorted] / $count - 1}]
    dict set shares $chain [lrange $sorted $first $last]
    incr rank
  }
  return $shares
}

# flop whose D takes the given flop's output, through inverters and buffers
proc next_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $load
      }
      if {[regexp {^(INV|BUF)} $master] && [$iterm isInputSignal]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  error "[$inst getName] feeds no second stage"
}

# A synchronizer's first stage goes straight before its second, in the second stage's
# chain, so it feeds only that flop and never ends a chain, as the crossing check requires.
proc pair_synchronizers {orders} {
  dict for {chain order} $orders {
    foreach member $order {
      set inst [lindex $member 0]
      if {![string match *sync*stage1* [$inst getName]]} {
        continue
      }
      set second [next_stage $inst]
      dict set orders $chain [lsearch -all -inline -not -exact [dict get $orders $chain] $member]
      dict for {other other_order} $orders {
        set place [lsearch -exact -index 0 $other_order $second]
        if {$place >= 0} {
          dict set orders $other [linsert $other_order $place $member]
          break
        }
      }
      if {$place < 0} {
        error "[$second getName] after [$inst getName] is in no chain of its clock"
      }
    }
  }
  return $orders
}

# a partition's scan_out pin beside the given scan_in pin
proc return_pin {end_pin} {
  set partition [$end_pin getInst]
  $partition findITerm [string map {scan_in scan_out} [[$end_pin getMTerm] getName]]
}

# ordered flops and ends of each chain
set orders [dict create]
set ends [dict create]
if {$level eq "ceq_port"} {
  set anchors {}
  foreach chain {0 1} {
    lappend anchors $chain [lindex [port_centre "scan_in\[$chain\]"] 0]
  }
  set shares [split_by_x [dict get $flops clk] $anchors]
  foreach chain {0 1} {
    dict set orders $chain [u_turn [dict get $shares $chain] [port_centre "scan_in\[$chain\]"]]
    dict set ends $chain {}
  }
} else {
  # Chain i enters chain i mod 2 of partition i / 2 first and then runs through top flops
  # to its output port, so that the partition's scan_in pin stays on the top's scan_in
  # port as the RTL connects it.
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ceq_port"} {
      lappend partitions [$inst getName]
    }
  }
  set partitions [lsort -dictionary $partitions]
  set anchors {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set partition [$block findInst [lindex $partitions [expr {$chain / 2}]]]
    set pin [$partition findITerm "scan_in\[[expr {$chain % 2}]\]"]
    dict set ends $chain $pin
    lappend anchors $chain [lindex [centre [$pin getBBox]] 0]
  }
  set shares [split_by_x [dict get $flops clk] $anchors]
  for {set chain 0} {$chain < 8} {incr chain} {
    set return_pin [return_pin [dict get $ends $chain]]
    dict set orders $chain [serpentine [dict get $shares $chain] 0 [centre [$return_pin getBBox]]]
  }

  # the reg_clk domain has a chain of its own, so no chain changes clock
  dict set orders 8 [u_turn [dict get $flops reg_clk] [port_centre "scan_in\[8\]"]]
  dict set ends 8 {}
}
set orders [pair_synchronizers $orders]

# chains as {index, ordered flops, partition pin or none, output port}
set chains {}
dict for {chain order} $orders {
  lappend chains [list $chain $order [dict get $ends $chain] "scan_out\[$chain\]"]
}

set chained [tcl::mathop::+ {*}[lmap chain $chains {llength [lindex $chain 1]}]]
if {$chained != $scan_flops} {
  error "$chained of $scan_flops scan flops are in a chain, every clock domain needs a chain"
}

# The chain's first net is the one that reaches the old load of scan_in, an input buffer
# where the placer added one, else the port's own net. A chain that enters a partition
# starts at the partition's scan_out pin instead, and its scan_in pin keeps its net.
proc chain_input {chain end_pin} {
  set block [ord::get_db_block]
  if {$end_pin ne {}} {
    set return_pin [return_pin $end_pin]
    if {[$return_pin getNet] eq "NULL"} {
      $return_pin connect [odb::dbNet_create $block "[[$end_pin getInst] getName]_scan_out$chain"]
    }
    return [$return_pin getNet]
  }
  [$block findBTerm "scan_in\[$chain\]"] getNet
}

proc flop_output {inst} {
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  $output getNet
}

# The RTL ties scan_out low. The chain end takes over the loads of the tie cell, behind any
# buffer that synthesis put at the port, and where the tie drove the port itself a buffer
# goes in its place next to the pin.
proc replace_tie {port source_net} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      error "$port has no tie cell"
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      break
    }
    if {![string match BUF* $master]} {
      error "$port is driven by $master"
    }
    set net [[$driver findITerm A] getNet]
  }

  lassign [$driver getLocation] x y
  odb::dbInst_destroy $driver
  if {[llength [$net getBTerms]] > 0} {
    set name [string map {[ "" ] ""} $port]_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  } else {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $source_net
    }
    odb::dbNet_destroy $net
  }
}

# stitching
set wire_length 0.0
foreach chain $chains {
  lassign $chain index order end_pin port
  set net [chain_input $index $end_pin]
  if {$end_pin ne {}} {
    lassign [centre [[return_pin $end_pin] getBBox]] last_x last_y
  } else {
    lassign [port_centre "scan_in\[$index\]"] last_x last_y
  }
  foreach member $order {
    lassign $member inst x y
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [flop_output $inst]
    set wire_length [expr {$wire_length + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }

  replace_tie $port $net
  puts [format "chain %d: %s, %d flops to %s" $index \
    [expr {$end_pin eq {} ? "from its port" : "from [[$end_pin getInst] getName]/[[$end_pin getMTerm] getName]"}] \
    [llength $order] $port]
}
puts [format "stitch wiring %.0f um, %.2f um a flop" $wire_length [expr {$wire_length / $chained}]]

# Buffers that only carried a flop's output back to its own SI are left without a load.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
}
puts "unloaded buffers removed: $removed"

# The new stitch nets and the long top-level returns need slew and capacitance repair.
# scan_en and test_mode leave case analysis for it, as in placement.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/reports/scan_electrical.rpt
report_design_area

set out [open $level_dir/reports/scan.rpt w]
puts $out [format "wns %.1f ps before stitching, %.1f ps after" [sta::time_sta_ui $setup_before] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "worst hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out [format "stitch wiring %.0f um, %.2f um a flop" $wire_length [expr {$wire_length / $chained}]]
puts $out "cells [llength [$block getInsts]], [expr {[llength [$block getInsts]] - $cells_before}] added"
close $out

save_checkpoint scan
file mkdir $level_dir/scan
write_verilog $level_dir/scan/$level.v
