set level $::env(LEVEL)
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {check message} {
  global failures
  puts "FAIL $check: $message"
  incr failures
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# utilization: cells, taps and macros over the core
set utilization [expr {100 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
set target $::env(UTILIZATION)
set tolerance $::env(UTILIZATION_TOLERANCE)
if {$target ne "" && abs($utilization - $target) > $tolerance} {
  fail utilization [format "%.1f%% against %s%% +/- %s" $utilization $target $tolerance]
} else {
  puts [format "utilization %.1f%%" $utilization]
}

# keep-outs: a blockage over each macro's halo, and no cell inside it
set reach [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
    if {[$keepout xMin] <= $x0 && [$keepout yMin] <= $y0 && [$keepout xMax] >= $x1 && [$keepout yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail keepout "[$macro getName] has no keep-out blockage"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      fail keepout "[$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}

# macro pins face the logic: the pin edge neither touches the core edge nor another macro
foreach macro $macros {
  set box [$macro getBBox]
  set orient [$macro getOrient]
  set pin_x [expr {$orient in {R0 MX} ? [$box xMin] : [$box xMax]}]
  if {$orient ni {R0 MX MY R180}} {
    fail orientation "[$macro getName] is turned $orient"
    continue
  }
  if {abs($pin_x - [$core xMin]) < $dbu || abs($pin_x - [$core xMax]) < $dbu} {
    fail orientation "[$macro getName] ($orient) has its pins on the core edge"
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set next [$other getBBox]
    set beside [expr {[$next yMin] < [$box yMax] && [$next yMax] > [$box yMin]}]
    if {$beside && ([$next xMin] == $pin_x || [$next xMax] == $pin_x)} {
      fail orientation "[$macro getName] ($orient) has its pins against [$other getName]"
    }
  }
}

# pin sides
if {$level eq "ceq_port"} {
  set sides {
    north {eg_*}
    south {upd_* rel_* rd_* cfg_* rst_n clk test_mode scan_*}
  }
} else {
  set sides {
    north {eg*}
    south {in_* clk rst_n test_mode scan_*}
    west {reg_*}
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set box [$bterm getBBox]
  set found ""
  if {[$box yMax] == [$die yMax]} {
    set found north
  } elseif {[$box yMin] == [$die yMin]} {
    set found south
  } elseif {[$box xMin] == [$die xMin]} {
    set found west
  } elseif {[$box xMax] == [$die xMax]} {
    set found east
  }
  if {$wanted eq "" || $found ne $wanted} {
    fail pins "$name is on the [expr {$found eq {} ? {inside} : $found}] edge, expected [expr {$wanted eq {} ? {no pin} : $wanted}]"
  }
}
if {$level eq "ceq_port"} {
  set clock [[$block findBTerm clk] getBBox]
  set offset [expr {abs([um [expr {[$clock xMin] + [$clock xMax]}]] / 2 - [um [$die xMax]] / 2)}]
  if {$offset > 2.0} {
    fail pins [format "clk is %.1f um from the middle of the south edge" $offset]
  }
}

# routing layers: signals up to the level's top layer, M8 and M9 for power only
set top_layer [[$tech findLayer $::env(MAX_LAYER)] getRoutingLevel]
set wanted_top [expr {$level eq "ceq_port" ? "M6" : "M7"}]
if {$::env(MAX_LAYER) ne $wanted_top} {
  fail layers "the flow routes $level up to $::env(MAX_LAYER), expected $wanted_top"
}
foreach bterm [$block getBTerms] {
  set power [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$power && $level eq "ceq_port" && [$layer getName] ne "M6"} {
        fail layers "supply pin [$bterm getName] on [$layer getName], expected M6"
      }
      if {!$power && [$layer getRoutingLevel] > $top_layer} {
        fail layers "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  set power [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set level_of [$layer getRoutingLevel]
      if {$level_of > 7 && !$power} {
        fail layers "signal net [$net getName] has a special wire on [$layer getName]"
      }
      if {$level eq "ceq_port" && $level_of > 6} {
        fail layers "net [$net getName] has a wire on [$layer getName] in the partition"
      }
    }
  }
}

# the instance that drives a net, looking back through buffers and inverters
proc source_of {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [source_of [$input getNet]]
        }
      }
    }
    return $inst
  }
  return ""
}

# scan: every flop a scan flop; chains traced once stitched
set plain 0
set scan 0
set stitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain
    fail scan "$master [$inst getName] is not a scan flop"
  } elseif {[string match SDF* $master]} {
    incr scan
    set si [[$inst findITerm SI] getNet]
    if {$si eq "NULL" || [[$inst findITerm SE] getNet] eq "NULL"} {
      fail scan "[$inst getName] has SI or SE open"
    } elseif {[source_of $si] ne $inst} {
      incr stitched
    }
  }
}
if {$scan == 0} {
  fail scan "no scan flops"
}
puts "scan flops $scan, plain flops $plain, stitched $stitched"

# the scan flop whose SI a net reaches, through buffers and inverters
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|INV|HB)} $master] && [$iterm isInputSignal]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [scan_load [$output getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

if {$stitched > 0 && $level eq "ceq_port"} {
  set chained 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    set length 0
    set flop [scan_load [$bterm getNet]]
    while {$flop ne "" && $length <= $scan} {
      incr length
      set flop [scan_load [[$flop findITerm QN] getNet]]
    }
    puts "chain from [$bterm getName]: $length flops"
    incr chained $length
  }
  if {$chained != $scan} {
    fail scan "chains hold $chained of $scan scan flops"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
