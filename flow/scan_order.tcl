# The chains are stitched again on the built tree, so that few shift links
# run from an early clock to a late one. Hold analysis at FF charges a link
# with its skew plus the 5% derates of both clock paths below the net where
# they part. Links inside one leaf net are therefore free, while links between
# branches that part near the root took most of the hold buffers when the
# chains followed location alone. Each chain keeps its flops, its ports and
# its synchronizer pairs.

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc port_centre {name} {
  set box [[$::block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# A chain runs from its scan_in port to its scan_out port. A core chain of
# the top enters its partition first, and its own flops start at the
# partition's scan_out pin.
if {![info exists scan_chains]} {
  set scan_chains {0 1}
}

# scan loads of a net through buffers, and the buffers passed
proc scan_loads {net} {
  set loads {}
  set buffers {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
        lappend loads $iterm
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $iterm
      } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  list $loads $buffers
}

proc leaf_links {order} {
  set count 0
  set previous {}
  foreach inst $order {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq $previous} {
      incr count
    }
    set previous $clock
  }
  return $count
}

# present chains, from scan_in to scan_out
set old_orders [dict create]
set chain_ends [dict create]
set stitch_buffers [dict create]
set wire_before 0.0
set chain_starts [dict create]
foreach chain $scan_chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set last [port_centre "scan_in\[$chain\]"]
  set loads [lindex [scan_loads $net] 0]
  if {[llength $loads] == 1 && ![string match *dbBTerm* [lindex $loads 0]]
      && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    set pin [lindex $loads 0]
    set return_pin [[$pin getInst] findITerm [string map {scan_in scan_out} [[$pin getMTerm] getName]]]
    set net [$return_pin getNet]
    set box [$return_pin getBBox]
    set last [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  dict set chain_starts $chain $last
  set order {}
  while {1} {
    lassign [scan_loads $net] loads buffers
    foreach buffer $buffers {
      dict set stitch_buffers $buffer 1
    }
    if {[llength $loads] != 1} {
      error "chain $chain: [llength $loads] scan loads on [$net getName]"
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      dict set chain_ends $chain $load
      break
    }
    if {[[[$load getInst] getMaster] isBlock]} {
      error "chain $chain: enters [[$load getInst] getName] after its first flop"
    }
    set inst [$load getInst]
    lappend order $inst
    set wire_before [expr {$wire_before + [distance $last [inst_centre $inst]]}]
    set last [inst_centre $inst]
    set net [[$inst findITerm QN] getNet]
  }
  dict set old_orders $chain $order
}

# clock net above a net, through the buffer or gate that drives it
proc clock_parent {net} {
  set driver [$net getFirstOutput]
  if {[llength [$net getBTerms]] > 0 || $driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  foreach name {A CLK} {
    set input [$inst findITerm $name]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      return [$input getNet]
    }
  }
  return {}
}

# clock arrivals at FF, of the flops and of the tree nets above them
set flop_times [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  dict set flop_times [[sta::sta_to_db_pin $pin] getInst] [expr {[dict get $corners FF] * 1e12}]
}
set net_times [dict create]
set ancestry [dict create]
proc ancestors {net} {
  if {![dict exists $::ancestry $net]} {
    set nets {}
    for {set walk $net} {$walk ne {}} {set walk [clock_parent $walk]} {
      set driver [$walk getFirstOutput]
      set time 0.0
      if {$driver ne "NULL"} {
        set time [expr {[dict get [::clock_arrival::at_vertex [lindex [[sta_pin $driver] vertices] 0] rise] clk FF] * 1e12}]
      }
      dict set ::net_times $walk $time
      lappend nets $walk
    }
    dict set ::ancestry $net $nets
  }
  dict get $::ancestry $net
}

# arrival at the net where the clock paths of two leaf nets part
set partings [dict create]
proc parting {from to} {
  if {![dict exists $::partings $from $to]} {
    set others [ancestors $to]
    set time 0.0
    foreach net [ancestors $from] {
      if {$net in $others} {
        set time [dict get $::net_times $net]
        break
      }
    }
    dict set ::partings $from $to $time
  }
  dict get $::partings $from $to
}

# Each chain grows from its scan_in pin. The next flop is the one near the
# last that costs least: the link's length, plus 1 um for every ps of derated
# skew over 3 ps, which still leaves the hold margin. A heavier weight saves
# more hold buffers, but the longer stitch wiring lands in the crowded
# channels beside the index banks.
set skew_weight 1.0
set skew_allowance 3.0
set derate 0.05

# candidates within three 5 um cells of the last flop
set grid_pitch 5.0
set reach 3

set orders [dict create]
dict for {chain old_order} $old_orders {
  set grid [dict create]
  set places [dict create]
  set leaves [dict create]
  set first_stages [dict create]
  for {set index 0} {$index < [llength $old_order]} {incr index} {
    set inst [lindex $old_order $index]
    # a synchronizer's first stage stays straight before its second
    if {[string match *sync*stage1* [$inst getName]]} {
      dict set first_stages [lindex $old_order [expr {$index + 1}]] $inst
      continue
    }
    set place [inst_centre $inst]
    dict set places $inst $place
    dict set leaves $inst [[$inst findITerm CLK] getNet]
    lassign $place x y
    dict lappend grid [list [expr {int($x / $grid_pitch)}] [expr {int($y / $grid_pitch)}]] $inst
  }

  set order {}
  set position [dict get $chain_starts $chain]
  set previous {}
  while {[dict size $grid] > 0} {
    lassign $position x y
    set column [expr {int($x / $grid_pitch)}]
    set row [expr {int($y / $grid_pitch)}]
    set cells {}
    for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
      for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
        if {[dict exists $grid [list $i $j]]} {
          lappend cells [list $i $j]
        }
      }
    }
    if {[llength $cells] == 0} {
      set cells [dict keys $grid]
    }
    if {$previous ne {}} {
      set launch_time [dict get $flop_times $previous]
      set launch_leaf [dict get $leaves $previous]
    }
    set best {}
    foreach cell $cells {
      foreach inst [dict get $grid $cell] {
        lassign [dict get $places $inst] flop_x flop_y
        set cost [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$previous ne {}} {
          set time [dict get $flop_times $inst]
          set parted [parting $launch_leaf [dict get $leaves $inst]]
          set skew [expr {$time - $launch_time + $derate * ($time + $launch_time - 2 * $parted)}]
          set cost [expr {$cost + $skew_weight * max($skew - $skew_allowance, 0.0)}]
        }
        if {$best eq {} || $cost < $best_cost} {
          set best $inst
          set best_cell $cell
          set best_cost $cost
        }
      }
    }
    set rest [lsearch -all -inline -not -exact [dict get $grid $best_cell] $best]
    if {[llength $rest] > 0} {
      dict set grid $best_cell $rest
    } else {
      dict unset grid $best_cell
    }
    if {[dict exists $first_stages $best]} {
      lappend order [dict get $first_stages $best]
    }
    lappend order $best
    set position [dict get $places $best]
    set previous $best
  }
  if {[llength $order] != [llength $old_order]} {
    error "chain $chain: [llength $order] flops ordered of [llength $old_order]"
  }
  dict set orders $chain $order
}

# stitching
# The first flop takes the net that reached the old first one, behind any
# input buffer of the port or the partition's scan_out pin.
set wire_after 0.0
dict for {chain order} $orders {
  set net [[[lindex [dict get $old_orders $chain] 0] findITerm SI] getNet]
  set last [dict get $chain_starts $chain]
  foreach inst $order {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $net
    set net [[$inst findITerm QN] getNet]
    set wire_after [expr {$wire_after + [distance $last [inst_centre $inst]]}]
    set last [inst_centre $inst]
  }

  # the buffer before the chain's end, or the end itself, moves to the new last flop
  set end [dict get $chain_ends $chain]
  set driver [[$end getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $net
  } else {
    $end disconnect
    $end connect $net
  }
  puts [format "chain %d: %d flops, %d of %d links within a leaf, before %d" $chain [llength $order] \
    [leaf_links $order] [expr {[llength $order] - 1}] [leaf_links [dict get $old_orders $chain]]]
}

# buffers of the old links that are left without a load
set removed 0
set again 1
while {$again} {
  set again 0
  dict for {buffer flag} $stitch_buffers {
    set net [[$buffer findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      odb::dbInst_destroy $buffer
      dict unset stitch_buffers $buffer
      incr removed
      set again 1
    }
  }
}
puts [format "stitch wiring %.0f um before, %.0f um after, %d buffers removed" $wire_before $wire_after $removed]

# electrical repair of the new links, with the test inputs free as in the scan stage
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement
