# Own check of the top ports that meet only partition pins, standing in for
# sign-off's port-buffer rule at the top, which takes each partition as an
# opaque macro (signoff/pending). Such a port must be wired to one pin of one
# partition, within REACH um of it, and inside the partition that pin's port
# must have a buffer as its only driver or load, unless it is an input that
# the partition leaves unread.
#
# Two passes, one database each:
#   PASS=partition ODB=<partition>  RECORD=<file>  writes each port's cells
#   PASS=top       ODB=<top>        RECORD=<file>  REPORT=<file>  checks the top
# Each miss prints a line 'FAIL item: ...', the items being pins, record,
# buffer and reach.
source flow/common.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc signal_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return {}
  }
  return $net
}

if {$::env(PASS) eq "partition"} {
  set out [open $::env(RECORD) w]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      # a port that nothing inside reads or drives
      puts $out "[$bterm getName] [$bterm getIoType] none"
      continue
    }
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set masters [lsort [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]]
    if {[llength $masters] == 0} {
      set masters none
    }
    puts $out "[$bterm getName] [$bterm getIoType] [join $masters ,]"
  }
  close $out
  exit 0
}

set cells_of [dict create]
set file [open $::env(RECORD)]
foreach line [split [read $file] \n] {
  if {[llength $line] == 3} {
    dict set cells_of [lindex $line 0] [split [lindex $line 2] ,]
  }
}
close $file
if {[dict size $cells_of] == 0} {
  puts "FAIL record: no partition ports in $::env(RECORD)"
  exit 1
}

set reach $::env(REACH)
set failures {}
set checked 0
set unread 0
set longest 0.0
foreach bterm [$block getBTerms] {
  set net [signal_net $bterm]
  if {$net eq {}} {
    continue
  }
  set cells 0
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    } else {
      incr cells
    }
  }
  if {$cells > 0 || [llength $pins] == 0} {
    continue
  }
  incr checked
  set name [$bterm getName]
  if {[llength $pins] != 1} {
    lappend failures "pins: $name meets [llength $pins] partition pins"
    continue
  }
  set pin [lindex $pins 0]
  set pin_name [[$pin getMTerm] getName]
  set where "[[$pin getInst] getName]/$pin_name"
  if {![dict exists $cells_of $pin_name]} {
    lappend failures "record: $name: $where is not a port of the partition record"
    continue
  }
  set inner [dict get $cells_of $pin_name]
  if {$inner eq "none" && [$bterm getIoType] eq "INPUT"} {
    # an input that the partition leaves unread switches nothing
    incr unread
  } elseif {[llength $inner] != 1 || ![string match BUF* [lindex $inner 0]]} {
    lappend failures "buffer: $name: $where has [join $inner {, }] inside, not one buffer"
  }
  set port_box [$bterm getBBox]
  set pin_box [$pin getBBox]
  set distance [expr {(abs([$port_box xCenter] - [$pin_box xCenter]) + abs([$port_box yCenter] - [$pin_box yCenter])) / double($dbu)}]
  set longest [expr {max($longest, $distance)}]
  if {$distance > $reach} {
    lappend failures [format "reach: %s: %.2f um from %s, more than %s" $name $distance $where $reach]
  }
}

set out [open $::env(REPORT) w]
puts $out "top ports that meet only partition pins: $checked, $unread of them inputs that the partition leaves unread"
puts $out [format "longest wire from port to partition pin: %.2f um (at most %s)" $longest $reach]
foreach failure $failures {
  puts $out "FAIL $failure"
  puts "FAIL $failure"
}
if {$checked == 0} {
  puts "FAIL ports: no top port meets only partition pins"
}
puts $out [expr {[llength $failures] == 0 && $checked > 0 ? "PASS partition ports" : "FAIL partition ports"}]
close $out
puts "partition ports: $checked checked, [llength $failures] failures"
exit [expr {[llength $failures] == 0 && $checked > 0 ? 0 : 1}]
