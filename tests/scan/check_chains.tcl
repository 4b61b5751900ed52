source flow/common.tcl

# every flavour, so that a flop resized by a later stage still counts
set ::env(TIMING_VT) {L R SL}
read_timing_libraries $::env(CORNER)
read_db $::env(ODB)

set block [ord::get_db_block]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# port behind a net, through buffers and, for clocks, clock gates
proc source_port {net} {
  if {$net eq "NULL"} {
    return "no net"
  }
  while {[llength [$net getBTerms]] == 0} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return $master
    }
  }
  [lindex [$net getBTerms] 0] getName
}

# scan loads of a net, through buffers: SI pins, partition scan inputs and scan output ports
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found $iterm
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found $iterm
      } elseif {[string match BUF* [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# chain lengths of the partition, for the totals at the top
set partition_lengths [dict create]
if {[info exists ::env(PORT_REPORT)]} {
  set file [open $::env(PORT_REPORT)]
  foreach line [split [read $file] \n] {
    if {[regexp {^([0-9]+)\s} $line -> chain]} {
      dict set partition_lengths $chain [lindex $line end]
    }
  }
  close $file
}

# trace from each scan input
set rows {}
set member_of [dict create]
set clock_of [dict create]
set inputs {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend inputs [$bterm getName]
  }
}
foreach bterm [lsort -dictionary $inputs] {
  regexp {\[([0-9]+)\]} $bterm -> chain
  set net [[$block findBTerm $bterm] getNet]
  set flops 0
  set clocks {}
  set hop -
  set flops_before_hop 0
  set length {}
  set last {}
  set output -
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain: [llength $loads] scan loads on net [$net getName] after $flops flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set output [$load getName]
      break
    }
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      set pin [[$load getMTerm] getName]
      set hop "[$inst getName]/$pin"
      set flops_before_hop $flops
      regexp {\[([0-9]+)\]} $pin -> inner
      if {[dict exists $partition_lengths $inner]} {
        set length [dict get $partition_lengths $inner]
      } else {
        fail "chain $chain: no length known for partition chain $inner"
      }
      set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
      continue
    }
    if {[dict exists $member_of $inst]} {
      fail "chain $chain: [$inst getName] is already in chain [dict get $member_of $inst]"
      break
    }
    dict set member_of $inst $chain
    set clock [source_port [[$inst findITerm CLK] getNet]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    incr flops
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }

  if {$output ne "scan_out\[$chain\]"} {
    fail "chain $chain: ends at $output"
  }
  set partition_pin -
  if {$level eq "ceq" && $chain < 8} {
    set partition_pin "u_port[expr {$chain / 2}]/scan_in\[[expr {$chain % 2}]\]"
  }
  if {$hop ne $partition_pin} {
    fail "chain $chain: enters partition pin $hop in place of $partition_pin"
  }
  # a core chain enters its partition first, so that the partition's scan_in
  # pin stays on the top's scan_in port as in the RTL
  if {$hop ne "-" && $flops_before_hop > 0} {
    fail "chain $chain: enters $hop after $flops_before_hop top flops, not first"
  }
  if {[llength $clocks] > 1} {
    fail "chain $chain: crosses clocks [join $clocks {, }] without a lockup latch"
  }
  if {$last ne {} && [string match *sync*stage1* [$last getName]]} {
    fail "chain $chain: ends on the synchronizer stage [$last getName]"
  }
  set total [expr {$length eq {} ? $flops : $flops + $length}]
  lappend rows [list $chain $bterm $output [join $clocks ,] $flops $hop $total]
}

# every flop in a chain, every scan enable on scan_en
set flops {}
set memories 0
foreach cell [get_cells -quiet [all_registers -cells -edge_triggered]] {
  set inst [sta::sta_to_db_inst $cell]
  # memories, and at the top the partitions, are macros with registers of their own
  if {[[$inst getMaster] isBlock]} {
    incr memories
  } else {
    lappend flops $inst
  }
}
set exceptions {}
set outside 0
foreach inst $flops {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} {
    lappend exceptions "[$inst getName] ($master) is not a scan flop"
  } elseif {![dict exists $member_of $inst]} {
    incr outside
    if {$outside <= 10} {
      fail "[$inst getName] is in no chain"
    }
  }
  if {[string match SDFH* $master] && [source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    fail "[$inst getName] takes SE from [source_port [[$inst findITerm SE] getNet]]"
  }
}
if {$outside > 10} {
  fail "[expr {$outside - 10}] more flops are in no chain"
}

set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      fail "clock gate [$inst getName] takes SE from [source_port [[$inst findITerm SE] getNet]]"
    }
  }
}
set latches [llength [get_cells -quiet [all_registers -cells -level_sensitive]]]
if {$latches > 0} {
  fail "$latches latches outside the clock gates"
}
foreach exception $exceptions {
  fail $exception
}

# report
set out [open $::env(REPORT) w]
puts $out "scan chains of $level in $::env(ODB)\n"
puts $out [format "%-5s  %-11s  %-11s  %-7s  %9s  %-22s  %6s" chain input output clock flops "partition chain" length]
foreach row $rows {
  puts $out [format "%-5s  %-11s  %-11s  %-7s  %9s  %-22s  %6s" {*}$row]
}
puts $out ""
puts $out "flops: [llength $flops], in chains: [dict size $member_of], not scan flops: [llength $exceptions]"
puts $out "clock gates: $gates, macros outside these chains: $memories"
puts $out ""
if {[llength $failures] == 0} {
  puts $out "PASS scan chains"
} else {
  foreach failure $failures {
    puts $out "FAIL $failure"
  }
}
close $out
puts "scan check: [dict size $member_of] of [llength $flops] flops in [llength $rows] chains, [llength $failures] failures"
if {[llength $failures] > 0} {
  exit 1
}
