source flow/common.tcl

# slow corner for setup, fast corner for hold, both loaded for repair
read_timing_libraries {SS FF}
read_db $::env(CTS_INPUT)
apply_dont_use
read_constraints func

# Clock wires are estimated on M5, where the tree is routed. The platform's
# default clock RC (51 ohm/um) is about three times that of M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc location {iterm} {
  set box [$iterm getBBox]
  list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]
}

# A trunk buffer is marked as netlist rather than timing, since the tree
# builder will not build below a net that a timing buffer already drives.
proc trunk_buffer {net pins place name} {
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net $net \
    -load_pins $pins -location $place -buffer_name $name -net_name $name]]
  $buffer setSourceType NETLIST
  return $buffer
}

# sinks of the core clock by kind
set flop_pins {}
set gate_pins {}
set bank_clocks {}
foreach pin [get_pins -of_objects [get_nets clk]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend bank_clocks $iterm $pin
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_pins $pin
  } else {
    lappend flop_pins $pin
  }
}

# Each clock gate moves to the centre of the registers that it clocks, and
# gets the drive strength of CTS_GATE_CELL. A gate left where placement put it
# drove up to 40 um of wire to its local tree from an x1 output (80 ps).
set gate_cell [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
foreach pin $gate_pins {
  set gate [[sta::sta_to_db_pin $pin] getInst]
  set points {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [location $iterm]
    }
  }
  lassign [centre $points] x y
  $gate swapMaster $gate_cell
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

# gates in groups of neighbours, each group within CTS_GATE_REACH of its centre
set groups {}
foreach pin $gate_pins {
  set point [location [sta::sta_to_db_pin $pin]]
  set joined 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] members points
    lassign [centre $points] x y
    if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) <= $::env(CTS_GATE_REACH)} {
      lset groups $index [list [concat $members [list $pin]] [concat $points [list $point]]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list [list $pin] [list $point]]
  }
}

# root buffer just north of the index banks, straight above the clock pin
# The pin sits under the index column, so the trunk crosses the banks on M5.
set bank_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
  }
}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {$bank_top / double($dbu) + $::env(MACRO_HALO) + 1.0}]]
set root_buffer [trunk_buffer [get_nets clk] [get_pins -of_objects [get_nets clk] -filter "direction == input"] $root clock_root]
set trunk [[$root_buffer findITerm Y] getNet]

# The banks leave the tree while it is built, since the tree builder would
# give them a tree of their own and clock them early. They rejoin below.
foreach {iterm pin} $bank_clocks {
  $iterm disconnect
}

# Clock gates hang on the trunk, one buffer a group at the centre of its gates.
set tree_nets {}
set gate_buffers {}
set group 0
foreach entry $groups {
  lassign $entry pins points
  foreach pin $pins {
    lappend tree_nets [[[[sta::sta_to_db_pin $pin] getInst] findITerm GCLK] getNet]
  }
  lappend gate_buffers [trunk_buffer [get_nets [$trunk getName]] $pins [centre $points] clock_gates_[incr group]]
}

# the ungated registers get one branch, built by the tree builder
set registers [[[trunk_buffer [get_nets [$trunk getName]] $flop_pins $root clock_registers] findITerm Y] getNet]
lappend tree_nets $registers

set names {}
foreach net $tree_nets {
  lappend names [$net getName]
}
clock_tree_synthesis -clk_nets [join $names] -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -dont_use_dummy_load -repair_clock_nets

# The gate buffers move behind the register branch buffer once the tree is
# built. That delays every gated branch by one stage (30 to 40 ps at SS), which
# lines the gated registers up with the register leaves.
foreach buffer $gate_buffers {
  [$buffer findITerm A] connect $registers
}

# Each bank gets its own buffer, fed from the net above the nearest register
# leaf. A bank clock pin loads 25 fF, as much as a whole leaf of flops, so it
# would slow any leaf that it joined.
set leaves {}
foreach net [$block getNets] {
  if {[regexp "^clknet_leaf_\[0-9\]+_[$registers getName]\$" [$net getName]]} {
    lappend leaves [[$net getFirstOutput] getInst]
  }
}
foreach {iterm pin} $bank_clocks {
  lassign [location $iterm] x y
  set best ""
  foreach leaf $leaves {
    lassign [location [$leaf findITerm Y]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  $iterm connect $parent
  set bank_box [[$iterm getInst] getBBox]
  set side [expr {2 * $x * $dbu < [$bank_box xMin] + [$bank_box xMax] ? -1 : 1}]
  set place [list [expr {$x + $side * ($::env(MACRO_HALO) + 1.0)}] $y]
  insert_buffer -buffer_cell [[$best getMaster] getName] -net [get_nets [$parent getName]] -load_pins $pin \
    -location $place -buffer_name clock_bank -net_name clock_bank
  puts [format "%s clocked beside %s from %s" [[$iterm getInst] getName] [$best getName] [$parent getName]]
}

# legal places for the tree buffers
detailed_placement
estimate_parasitics -placement

# port budgets now follow the built tree
# The SDC is read with placement parasitics in place, so that the reference
# register is chosen from real arrivals. Reading it drops them, hence the
# second estimate.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
estimate_parasitics -placement
report_clock_latency -scenes SS -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup repair, then hold with a margin at both corners
# scan_en is released for hold repair only, so that the shift paths into SI
# pins are repaired too. The scan enable pins themselves are left out: the
# enable is constant in both modes, and its own hold checks would only fill
# its tree with delay cells. Both settings end with the repair.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]
set_false_path -hold -to [get_pins -hierarchical */SE]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
unset_path_exceptions -hold -to [get_pins -hierarchical */SE]
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $level_dir/reports/cts_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $level_dir/reports/cts_hold.rpt
sta::redirect_file_begin $level_dir/reports/cts_clock.rpt
report_clock_latency -scenes SS -digits 1
report_clock_latency -scenes FF -digits 1
report_clock_skew -scenes SS -digits 1
report_clock_skew -scenes FF -digits 1
sta::redirect_file_end

set out [open $level_dir/reports/cts.rpt w]
foreach corner {SS FF} {
  puts $out [format "%s wns %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_scene $corner max]]]
  puts $out [format "%s tns %.1f ps" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]]
  puts $out [format "%s worst hold %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
  puts $out [format "%s mean clock arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
close $out

save_checkpoint cts
