source measure/common.tcl

set session_corner $::env(CORNER)
set limit_latency $::env(MAX_LATENCY)
set limit_skew $::env(MAX_SKEW)

measure "clock-tree $session_corner" {
  set inputs [list $::env(TOP_NETLIST) $::env(PORT_NETLIST) $::env(TOP_SPEF) $::env(PORT_SPEF) $::env(SDC)]
  if {[require $inputs]} {
    set partitions [read_flat_design $session_corner]
    read_mode_constraints func
    set_propagated_clock [all_clocks]

    # The on-chip variation derate is not part of the skew budget, so the
    # latencies are the corner's own delays without it.
    unset_timing_derate

    # groups of registers: the top's own, then each partition
    set groups [list top {}]
    foreach partition $partitions {
      lappend groups [get_full_name $partition] [get_full_name $partition]/
    }

    foreach clock {clk reg_clk} {
      set latencies {}
      set group_latencies [dict create]
      set memory_latencies {}
      foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [[[$pin instance] liberty_cell] name]
        set latency [get_property $pin arrival_max_rise]
        if {$cell in $memory_macros} {
          lappend memory_latencies $latency
          continue
        }
        lappend latencies $latency

        set name [get_full_name $pin]
        set owner top
        foreach {group prefix} $groups {
          if {$prefix ne "" && [string first $prefix $name] == 0} {
            set owner $group
          }
        }
        dict lappend group_latencies $owner $latency
      }

      if {[llength $latencies] == 0} {
        check 0 $clock "no register is clocked"
        continue
      }

      # figures by level, so that a miss can be placed in the budget
      foreach {group prefix} $groups {
        if {[dict exists $group_latencies $group]} {
          set values [dict get $group_latencies $group]
          puts [format "%s %s: %d registers, latency %.1f to %.1f ps" $clock $group [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
      }
      if {[llength $memory_latencies]} {
        puts [format "%s memories: %d clock pins, latency %.1f to %.1f ps" $clock [llength $memory_latencies] \
          [tcl::mathfunc::min {*}$memory_latencies] [tcl::mathfunc::max {*}$memory_latencies]]
      }

      set longest [tcl::mathfunc::max {*}$latencies]
      set shortest [tcl::mathfunc::min {*}$latencies]
      check [expr {$longest <= $limit_latency}] $clock/insertion \
        [format "%.1f ps over %d registers, limit %s ps" $longest [llength $latencies] $limit_latency]
      check [expr {$longest - $shortest <= $limit_skew}] $clock/skew \
        [format "%.1f ps (%.1f to %.1f ps), limit %s ps" [expr {$longest - $shortest}] $shortest $longest $limit_skew]
    }
  }
}
