source measure/common.tcl

set level $::env(LEVEL)
set input $::env(INPUT)
set limit $::env(MAX_SLVT_PCT)

measure "slvt-share $level" {
  if {[require [concat $input $::env(VIEW_LEFS)]]} {
    read_cell_libraries SS
    if {[file extension $input] eq ".odb"} {
      read_db $input
    } else {
      read_lef $lef_dir/asap7_tech_1x_201209.lef
      foreach vt {L R SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
      }
      foreach memory $memory_macros {
        read_lef $lef_dir/$memory.lef
      }
      foreach view $::env(VIEW_LEFS) {
        read_lef $view
      }
      read_verilog $input
      link_design $level
    }
    puts "input $input"

    # cells by threshold voltage, leaving out memories, partitions and cells
    # without a signal pin (taps, fill, decap)
    set counts [dict create L 0 R 0 SL 0 other 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        continue
      }
      if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        set vt other
      }
      dict incr counts $vt
      incr total
    }
    if {$total == 0} {
      error "no standard cell in $input"
    }
    dict for {vt count} $counts {
      puts [format "%-5s %6d cells %5.1f %%" $vt $count [expr {100.0 * $count / $total}]]
    }
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    check [expr {$share <= $limit}] share [format "%.1f %% SLVT of %d cells, limit %s %%" $share $total $limit]

    # registers
    set flops {}
    foreach cell [all_registers -cells] {
      if {[string match *_SL [get_property $cell ref_name]]} {
        lappend flops [get_full_name $cell]
      }
    }
    check [expr {[llength $flops] == 0}] flops "[llength $flops] SLVT registers [lrange $flops 0 4]"

    # The clock network is traced from the clock ports through every cell
    # whose output the timer marks as clock, and ends at register clock pins.
    set clock_ports {}
    foreach port $::env(CLOCK_PORTS) {
      if {[get_ports -quiet $port] ne ""} {
        create_clock -name $port -period 1000 [get_ports $port]
        lappend clock_ports $port
      }
    }
    if {[llength $clock_ports] == 0} {
      error "none of the clock ports $::env(CLOCK_PORTS) exists"
    }
    sta::worst_slack_cmd max
    set registers [dict create]
    foreach cell [all_registers -cells] {
      dict set registers [get_full_name $cell] 1
    }
    set nets [lmap port $clock_ports { [[sta::find_pin $port] term] net }]
    set seen [dict create]
    set clock_cells {}
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set cell [$load instance]
          set name [get_full_name $cell]
          if {[dict exists $seen $name] || [dict exists $registers $name]} {
            continue
          }
          dict set seen $name 1
          foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
              lappend clock_cells $cell
              lappend next [get_nets -of_objects $output]
              break
            }
          }
        }
      }
      set nets $next
    }
    set slvt_clock {}
    foreach cell $clock_cells {
      if {[string match *_SL [get_property $cell ref_name]]} {
        lappend slvt_clock [get_full_name $cell]
      }
    }
    puts "clock network: [llength $clock_cells] cells"
    check [expr {[llength $clock_cells] > 0 && [llength $slvt_clock] == 0}] clock_cells \
      "[llength $slvt_clock] SLVT of [llength $clock_cells] clock cells [lrange $slvt_clock 0 4]"
  }
}
