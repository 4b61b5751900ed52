set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
set memory_macros {fakeram7_256x256 fakeregfile_128x64 fakeram_256x64 fakeram_256x128}
set passed 0
set failed 0

proc check {ok item text} {
  global passed failed
  if {$ok} {
    puts "PASS $item: $text"
    incr passed
  } else {
    puts "FAIL $item: $text"
    incr failed
  }
}

proc finish {name} {
  global passed failed
  puts "$name: $passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

# A missing input is a failure of its own, reported before any tool error.
proc require {paths} {
  set missing 0
  foreach path $paths {
    if {![file readable $path]} {
      check 0 input "$path is missing"
      incr missing
    }
  }
  return [expr {$missing == 0}]
}

# The body runs once. An error inside it, such as an input that a tool
# cannot parse, becomes a failure instead of ending the session silently.
proc measure {name body} {
  if {[catch {uplevel 1 $body} message]} {
    check 0 error [lindex [split $message "\n"] 0]
  }
  finish $name
}

# Liberty of one corner for every threshold voltage that repair or an ECO
# can pick. The memories have one typical view, used at every corner.
proc read_cell_libraries {corner} {
  global lib_dir memory_macros
  foreach vt {L R SL} {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]] 0]
  }
  foreach memory $memory_macros {
    read_liberty $lib_dir/$memory.lib
  }
}

# Drivers without parasitics, or with some loads outside them. The memories'
# unused read bits and unloaded ports have no load to time and are left out.
# A name that cannot be found again counts as unannotated.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set drivers {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name] || [string match "  *" $line]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} {
      set net [$pin net]
      if {$net eq "NULL" && [$pin term] ne "NULL"} {
        set net [[$pin term] net]
      }
      if {$net eq "NULL"} {
        continue
      }
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      if {$loads == 0} {
        continue
      }
    }
    lappend drivers $name
  }
  return $drivers
}

# the top linked with its partitions flat, and the parasitics of each level
proc read_flat_design {corner} {
  read_cell_libraries $corner
  read_verilog $::env(PORT_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design -no_black_boxes $::env(TOP)
  read_spef $::env(TOP_SPEF)

  set partitions [get_cells -quiet -filter "ref_name == $::env(PARTITION)"]
  if {[llength $partitions] == 0} {
    error "the top holds no instance of $::env(PARTITION)"
  }
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(PORT_SPEF)
  }

  set loose [unannotated_drivers]
  check [expr {[llength $loose] == 0}] parasitics \
    "[llength $loose] loaded drivers without parasitics [lrange $loose 0 4]"
  return $partitions
}

# constraints of one mode, as signoff reads them once the tree is built
proc read_mode_constraints {mode} {
  global memory_macros
  set ::env(MODE) $mode
  set ::MODE $mode
  set ::clock_tree_built 1
  # The constraints take their port budgets from at_mean_arrival, the
  # register nearest the mean clock arrival. Sign-off reads each partition
  # as a macro, so its mean counts the top's own registers alone; read flat,
  # the partitions' registers would count too, and on sign-off 10's data the
  # reference at SS then came 43.6 ps earlier (runs/ceq_run27.rst). While the
  # flat session reads the constraints, each file that they source and that
  # defines at_mean_arrival has it replaced by top_mean_arrival.
  set ::top_reference_calls 0
  rename ::source ::measure_source
  proc ::source {args} {
    set result [uplevel 1 [list ::measure_source {*}$args]]
    if {[llength [info procs ::at_mean_arrival]]} {
      rename ::at_mean_arrival {}
      proc ::at_mean_arrival {clock} {
        incr ::top_reference_calls
        top_mean_arrival $clock
      }
    }
    return $result
  }
  set failed [catch {read_sdc $::env(SDC)} message]
  rename ::source {}
  rename ::measure_source ::source
  if {$failed} {
    error $message
  }
  if {$::top_reference_calls == 0} {
    error "the constraints took no reference from at_mean_arrival"
  }

  # The derates are set again after the constraints so that every session
  # has them. The partitions' memories get the 10% of a typical-only view
  # here too, because the top's constraints name only the top's own memories.
  set_timing_derate -cell_delay -early 0.95
  set_timing_derate -cell_delay -late 1.05
  set_timing_derate -net_delay -early 0.95
  set_timing_derate -net_delay -late 1.05
  set memory_views [get_lib_cells [lmap memory $memory_macros { string cat */ $memory }]]
  set_timing_derate -cell_delay -early 0.90 $memory_views
  set_timing_derate -cell_delay -late 1.10 $memory_views

  # OpenSTA passes no rising edge through a clock gate whose test enable is
  # held at 1, which would leave every gated register untimed in shift. The
  # constant is moved from the scan_en port to the registers' scan enables,
  # so the gates see a free test enable and pass the clock. The port stays
  # constant in shift, so no path starts at it.
  if {$mode eq "shift"} {
    set scan_enables {}
    foreach register [all_registers -edge_triggered -cells] {
      set pin [get_pins -quiet -of_objects $register -filter "lib_pin_name == SE"]
      if {$pin ne ""} {
        lappend scan_enables $pin
      }
    }
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $scan_enables
    set_false_path -from [get_ports scan_en]
  }
}

# The words '-clock CLOCK -reference_pin PIN' for the top's own register
# nearest the mean arrival of the top's own registers at every corner, as
# sign-off chooses it with the partitions read as macros. The partitions'
# registers are those under an instance of PARTITION.
proc top_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    error "top_mean_arrival: $clock has no propagated arrival"
  }
  set prefixes [lmap partition [get_cells -quiet -filter "ref_name == $::env(PARTITION)"] {
    string cat [get_full_name $partition] /
  }]
  set own [dict create]
  dict for {pin corners} $pins {
    set label [get_full_name $pin]
    set inside 0
    foreach prefix $prefixes {
      if {[string first $prefix $label] == 0} {
        set inside 1
      }
    }
    if {!$inside} {
      dict set own $pin $corners
    }
  }
  if {![dict size $own]} {
    error "top_mean_arrival: $clock reaches no register of the top"
  }
  set sums [dict create]
  dict for {pin corners} $own {
    dict for {corner time} $corners {
      dict lappend sums $corner $time
    }
  }
  set top_means [dict map {corner values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranked {}
  dict for {pin corners} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $top_means $corner]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "top_mean_arrival: $clock reaches every register of the top inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  dict for {corner time} $top_means {
    puts [format "reference %s %s: %s; mean over the top's %d registers %.1f ps, over all %d registers %.1f ps" \
      $name $corner $label [dict size $own] [sta::time_sta_ui $time] [dict size $pins] \
      [sta::time_sta_ui [dict get $means $corner]]]
  }
  list -clock $name -reference_pin $pin
}
