source flow/common.tcl

# slow corner for setup, fast corner for hold, both loaded for repair
read_timing_libraries {SS FF}
read_db $::env(CTS_INPUT)
apply_dont_use
# SLVT for combinational cells only (mk/backend.mk, ceq_LATE_VT)
if {"SL" in $::env(TIMING_VT)} {
  set_dont_use [get_lib_cells {*/*DFF*_ASAP7_75t_SL */DHL*_ASAP7_75t_SL */DLL*_ASAP7_75t_SL */ICG*_ASAP7_75t_SL}]
}
read_constraints func

# Clock wires are estimated on M5, as in the partition. The estimate takes
# every clock wire at single width, so it does not see the wider trunk.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)
set spacing $::env(CTS_TRUNK_SPACING)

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

# xmin ymin xmax ymax of every instance of the masters, in um
proc outline {masters} {
  set box {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set inst_box [$inst getBBox]
    set edges [lmap value [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]] {
      expr {$value / double($::dbu)}
    }]
    if {$box eq {}} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
        [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
  return $box
}

# Clock buffers of the flow are marked as netlist rather than timing, since
# the tree builder will not build below a net that a timing buffer drives.
proc clock_buffer {cell net pins place name} {
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location $place \
    -buffer_name ${name}_buf -net_name $name]]
  $buffer setSourceType NETLIST
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  return $buffer
}

proc output_net {buffer} {
  [$buffer findITerm Y] getNet
}

# Buffers at equal steps no longer than the spacing along a path of
# horizontal and vertical legs, the last one at its end. Each takes over the
# loads of the one before. The nets driven along the way are returned.
proc buffered_wire {net pins points name} {
  global spacing
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set steps [expr {max(1, int(ceil($length / $spacing - 1e-6)))}]
  set nets {}
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {$length * $step / $steps}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      lassign $from x0 y0
      lassign $to x1 y1
      set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$along <= $leg + 1e-6} {
        set share [expr {$leg > 0 ? $along / $leg : 0}]
        set place [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        break
      }
      set along [expr {$along - $leg}]
    }
    set buffer [clock_buffer $::env(CTS_ROOT_BUFFER) [get_nets [$net getName]] $pins $place ${name}_$step]
    set net [output_net $buffer]
    lappend nets $net
  }
  return $nets
}

# arrival of the rising edge of clk at a pin, midway between early and late, in ps
proc arrival {pin corner} {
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

# The partition's latency from its clock pin to its registers, as the mean of
# its earliest and latest register in the view. A view written before the
# partition's tree has no early latency, and PORT_CLOCK_LATENCY stands in.
proc port_latency {corner} {
  set view [lindex $::env(VIEWS) 0]
  set file [open build/$view/views/${view}_$corner.lib]
  set text [read $file]
  close $file
  set times {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $kind]
    if {[regexp $pattern $text -> value]} {
      lappend times $value
    }
  }
  if {[llength $times] == 2 && [lindex $times 0] > 0} {
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
  }
  return [dict get $::env(PORT_CLOCK_LATENCY) $corner]
}

# sinks of the core clock by kind
set port_pins {}
set bank_clocks {}
set gate_pins {}
set flop_pins {}
foreach pin [get_pins -of_objects [get_nets clk]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {[$master getName] in $::env(VIEWS)} {
    lappend port_pins $pin
  } elseif {[$master isBlock]} {
    lappend bank_clocks $iterm $pin
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_pins $pin
  } else {
    lappend flop_pins $pin
  }
}

# Each clock gate moves to the centre of the registers that it clocks, and
# gets the drive strength of CTS_GATE_CELL, as in the partition.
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

# Sinks in groups of neighbours, each group within reach of its centre. A
# sink joins the first group whose centre is close enough.
proc neighbours {pins reach} {
  set groups {}
  foreach pin $pins {
    lassign [location [sta::sta_to_db_pin $pin]] x y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] members sum_x sum_y
      set count [llength $members]
      if {abs($sum_x / $count - $x) + abs($sum_y / $count - $y) <= $reach} {
        lset groups $index [list [concat $members [list $pin]] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list [list $pin] $x $y]
    }
  }
  lmap group $groups {
    lassign $group members sum_x sum_y
    list $members [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
}

# The banks and regfiles leave the tree while it is built, since the tree
# builder would give them a tree of their own and clock them early. They
# rejoin below. A bank with no register within CTS_BANK_REACH of its clock
# pin would have no tree net near it, and gets a branch of its own instead.
set sink_points {}
foreach pin $flop_pins {
  lappend sink_points [location [sta::sta_to_db_pin $pin]]
}
foreach pin $gate_pins {
  foreach iterm [[[[[sta::sta_to_db_pin $pin] getInst] findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sink_points [location $iterm]
    }
  }
}
set near_banks {}
set far_bank_pins {}
foreach {iterm pin} $bank_clocks {
  lassign [location $iterm] x y
  set closest [tcl::mathfunc::min {*}[lmap point $sink_points {
    expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}
  }]]
  if {$closest > $::env(CTS_BANK_REACH)} {
    lappend far_bank_pins $pin
  } else {
    lappend near_banks $iterm $pin
    $iterm disconnect
  }
}

# trunk from the clock pin to the H-tree root
# The root is in the middle of the strip between banks and partitions, above
# the centre of the partition pins. The trunk runs under the regfiles, halfway
# between the die edge and their south edge, and turns north at the root's x
# through the channel between the middle regfile pairs and the centre bank
# channel.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_pin [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yCenter] / double($dbu)}]]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set partition_box [outline $::env(VIEWS)]
set bank_box [outline fakeram7_256x256]
set regfile_box [outline fakeregfile_128x64]
set port_points [lmap pin $port_pins {location [sta::sta_to_db_pin $pin]}]
set root_x [lindex [centre $port_points] 0]
set root_y [expr {([lindex $bank_box 3] + [lindex $partition_box 1]) / 2}]
set trunk_y [expr {[lindex $regfile_box 1] / 2}]

set trunk_nets [list [[$block findBTerm clk] getNet]]
set first [clock_buffer $::env(CTS_ROOT_BUFFER) [get_nets clk] [get_pins -of_objects [get_nets clk] -filter "direction == input"] \
  [list [lindex $clock_pin 0] [expr {max([lindex $clock_pin 1], $core_bottom)}]] clock_trunk_0]
lappend trunk_nets [output_net $first]
set trunk_points [list [list [lindex $clock_pin 0] $core_bottom] [list [lindex $clock_pin 0] $trunk_y] \
  [list $root_x $trunk_y] [list $root_x $root_y]]
set root_net [get_nets [[output_net $first] getName]]
foreach net [buffered_wire [output_net $first] [get_pins -of_objects $root_net -filter "direction == input"] \
    $trunk_points clock_trunk] {
  lappend trunk_nets $net
}
set root [lindex $trunk_nets end]

# two-level H-tree to the partition clock pins
# The first level runs from the root along the strip to the midpoint of each
# pair of pins, the second from there to a buffer just below each pin.
set htree_nets {}
set ordered [lsort -real -index 1 [lmap pin $port_pins point $port_points {list $pin [lindex $point 0] [lindex $point 1]}]]
set half [expr {[llength $ordered] / 2}]
foreach pair [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]] side {west east} {
  set pins [lmap entry $pair {lindex $entry 0}]
  set tap_x [lindex [centre [lmap entry $pair {lrange $entry 1 2}]] 0]
  set branch [buffered_wire $root $pins [list [list $root_x $root_y] [list $tap_x $root_y]] clock_htree_$side]
  set htree_nets [concat $htree_nets $branch]
  set tap [lindex $branch end]
  foreach entry $pair {
    lassign $entry pin x y
    set below [expr {[lindex $partition_box 1] - $halo - 1.0}]
    set points [list [list $tap_x $root_y] [list $x $root_y] [list $x $below]]
    set name clock_[[[sta::sta_to_db_pin $pin] getInst] getName]
    set htree_nets [concat $htree_nets [buffered_wire $tap $pin $points $name]]
  }
}

# double spacing on the clock layers for trunk and H-tree
# The wires keep the minimum width. The kit's width tables allow only 1, 5, 9
# and more times the minimum width, and double-width clock wires left 156
# Rect Only markers at their turns that the detailed router could not clear
# (run 22).
set tech [ord::get_db_tech]
set widths {}
set spacings {}
set clock_layers 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq $::env(MIN_CLOCK_LAYER)} {
    set clock_layers 1
  }
  set factor [expr {$clock_layers ? 2 : 1}]
  lappend widths [$layer getName] [expr {[$layer getWidth] / double($dbu)}]
  lappend spacings [$layer getName] [expr {$factor * [$layer getSpacing] / double($dbu)}]
  if {[$layer getName] eq $::env(MAX_LAYER)} {
    set clock_layers 0
  }
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net [concat $trunk_nets $htree_nets] {
  $net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# leaf trees of the top's registers
# A second buffer at the root, beside the H-tree's, drives the leaf trees, so
# the H-tree root carries the same load whatever the leaves get. The ungated
# registers are taken in groups of neighbours, and so are the clock gates.
# Each group is a branch: a buffer at the root, then a wire buffered at the
# trunk spacing along the strip and up or down to a buffer at the centre of
# the group. A register group gets its tree from the tree builder, and so
# does each gate of a gate group. A bank branch ends in a buffer beside the
# bank's clock pin and is balanced to CTS_BANK_LEAD ahead of the registers.
set root_point [list $root_x $root_y]
set leaf_root [clock_buffer $::env(CTS_ROOT_BUFFER) [get_nets [$root getName]] \
  [concat $flop_pins $gate_pins $far_bank_pins] $root_point clock_leaves]
[$leaf_root findITerm A] connect [[[[$root getFirstOutput] getInst] findITerm A] getNet]
set leaves_net [output_net $leaf_root]
estimate_parasitics -placement

set branches {}
set tree_nets {}
foreach kind {registers gates banks} pins [list $flop_pins $gate_pins $far_bank_pins] \
    reach [list $::env(CTS_REGISTER_REACH) $::env(CTS_GATE_REACH) $::env(CTS_BANK_REACH)] {
  set group 0
  foreach entry [neighbours $pins $reach] {
    lassign $entry members point
    set name clock_${kind}_[incr group]
    set branch_buffer [clock_buffer $::env(CTS_ROOT_BUFFER) [get_nets [$leaves_net getName]] $members $root_point \
      ${name}_root]
    set path [list $root_point [list [lindex $point 0] $root_y] $point]
    set group_net [lindex [buffered_wire [output_net $branch_buffer] $members $path $name] end]
    if {$kind eq "registers"} {
      lappend tree_nets $group_net
      lappend branches [list $branch_buffer $members 0 [$group_net getName] $point]
    } elseif {$kind eq "banks"} {
      lappend branches [list $branch_buffer $members -$::env(CTS_BANK_LEAD) [$group_net getName] $point]
    } else {
      set gated {}
      foreach pin $members {
        set gclk [get_pins -of_objects [$pin instance] -filter "direction == output"]
        lappend tree_nets [[sta::sta_to_db_pin $gclk] getNet]
        set gated [concat $gated [get_pins -of_objects [get_nets -of_objects $gclk] -filter "direction == input"]]
      }
      lappend branches [list $branch_buffer $gated 0 [$group_net getName] $point]
    }
  }
}

# the register port clock gets a plain tree
lappend tree_nets [[$block findBTerm reg_clk] getNet]

# No long-wire repair here: it would buffer one side of the root and not the
# other. The trunk and H-tree are buffered already.
set names {}
foreach net $tree_nets {
  lappend names [$net getName]
}
clock_tree_synthesis -clk_nets [join $names] -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -dont_use_dummy_load
estimate_parasitics -placement

# balance the top's registers to the partitions' registers
# The partitions' registers lie the partition latency behind their clock
# pins, far later than a branch from the root alone reaches the top's
# registers. Delay buffers at the root bring the mean arrival of each
# branch's registers to that time: a chain behind the leaf root for the delay
# that all branches need, and one in front of each branch buffer for the
# rest. The delay of one buffer is measured on the branch that needs most.
# Long wires in the H-tree speed up less from SS to FF than buffer chains do,
# so a branch balanced at SS is early at FF. Each branch therefore gets the
# count that leaves it as late at SS as it is early at FF. The count is
# corrected once the buffers have legal places.
detailed_placement
estimate_parasitics -placement

proc mean_arrival {pins corner} {
  set times [lmap pin $pins {arrival $pin $corner}]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc branch_gaps {corner} {
  global branches port_pins
  set target [expr {[mean_arrival $port_pins $corner] + [port_latency $corner]}]
  lmap branch $branches {expr {$target + [lindex $branch 2] - [mean_arrival [lindex $branch 1] $corner]}}
}

# buffers that leave a branch as early at one corner as it is late at the other
proc buffers_wanted {steps} {
  lmap slow [branch_gaps SS] fast [branch_gaps FF] {
    expr {($slow + $fast) / ([dict get $steps SS] + [dict get $steps FF])}
  }
}

# A branch's delay buffers go at its far end, ahead of its leaf tree or
# gates. Placed at the root, the 371 buffers of run 16 and their nets asked
# for 2,000 tracks where 20 were free, and the global route did not converge.
set delay_cell [lindex $::env(CTS_BUFFERS) 0]
set trims [lmap branch $branches {expr 0}]
proc add_delay {index count} {
  global branches trims delay_cell
  lassign [lindex $branches $index] buffer pins lead end point
  for {set added 0} {$added < $count} {incr added} {
    set net [get_nets $end]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set delay [clock_buffer $delay_cell $net $loads $point clock_delay_${index}_[lindex $trims $index]]
    set end [[output_net $delay] getName]
    lset trims $index [expr {[lindex $trims $index] + 1}]
  }
  lset branches $index 3 $end
}

set gaps [branch_gaps SS]
set widest [lindex [lsort -real -decreasing -indices $gaps] 0]
set shared 0
if {[lindex $gaps $widest] > 0} {
  set pins [lindex $branches $widest 1]
  set before [dict create SS [mean_arrival $pins SS] FF [mean_arrival $pins FF]]
  add_delay $widest 1
  estimate_parasitics -placement
  set steps [dict map {corner time} $before {expr {[mean_arrival $pins $corner] - $time}}]

  # the delay that every branch needs, as a chain behind the leaf root
  # One fewer than fits is taken, so that no branch is pushed past the target.
  # The chain grows from the leaf root, so its first buffer ends up driving
  # every branch and is a root buffer.
  set shared [expr {int([tcl::mathfunc::min {*}[buffers_wanted $steps]]) - 1}]
  for {set index 0} {$index < $shared} {incr index} {
    set net [get_nets [[output_net $leaf_root] getName]]
    set cell [expr {$index == 0 ? $::env(CTS_ROOT_BUFFER) : $delay_cell}]
    clock_buffer $cell $net [get_pins -of_objects $net -filter "direction == input"] $root_point clock_leaves_delay_$index
  }
  estimate_parasitics -placement

  for {set pass 0} {$pass < 3} {incr pass} {
    set counts [lmap wanted [buffers_wanted $steps] {expr {max(0, int(round($wanted)))}}]
    if {[tcl::mathop::+ {*}$counts] == 0} {
      break
    }
    foreach index [lsearch -all -not -exact $counts 0] {
      add_delay $index [lindex $counts $index]
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# Each bank and regfile clock gets its own buffer, fed from the tree net
# whose arrival lets the pin clock CTS_BANK_LEAD ahead of the top's
# registers, as in the partition. The SRAM inputs then get the hold time that
# they ask for without delay cells. The trunk, the H-tree and the register
# port's tree feed no bank. Where no tree net lies within reach, the buffer
# stands beside the tap and drives the long wire.
# The buffers are made in the database alone, since the timer's incremental
# parasitics do not follow a pin that was moved by hand, and each tap is
# chosen again from the delay that its buffer really has.
proc sta_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A tap must lie on the free-running tree. A net below a clock gate pulses
# only while the gate is enabled, and an SRAM clocked from one misses its
# accesses.
proc free_running {inst} {
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [[$input getNet] getBTerms]] > 0}]
    }
    set inst [$driver getInst]
  }
}

set fixed [lmap net [concat $trunk_nets $htree_nets] {$net getName}]
set taps {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[[$output getNet] getName] ni $fixed && [sta::is_clock [sta_pin $output]] \
      && [arrival [sta_pin $output] SS] ne "" && [free_running $inst]} {
    lappend taps $output
  }
}

# the tap for a bank clock pin, and whether it lies beyond reach
proc bank_tap {iterm wanted} {
  global taps
  lassign [location $iterm] x y
  set distances [lmap tap $taps {
    lassign [location $tap] tap_x tap_y
    expr {abs($tap_x - $x) + abs($tap_y - $y)}
  }]
  set reach $::env(CTS_BANK_REACH)
  set closest [tcl::mathfunc::min {*}$distances]
  set remote [expr {$closest > $reach}]
  set limit [expr {$remote ? $closest + $reach : $reach}]
  set best ""
  foreach tap $taps distance $distances {
    if {$distance > $limit} {
      continue
    }
    set miss [expr {abs([arrival [sta_pin $tap] SS] - $wanted)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $tap
      set best_miss $miss
    }
  }
  list $best $remote
}

proc place_bank_buffer {buffer iterm tap remote} {
  global dbu halo
  if {$remote} {
    lassign [location $tap] x y
  } else {
    lassign [location $iterm] x y
    set macro_box [[$iterm getInst] getBBox]
    set side [expr {2 * $x * $dbu < [$macro_box xMin] + [$macro_box xMax] ? -1 : 1}]
    set x [expr {$x + $side * ($halo + 1.0)}]
  }
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
}

set registers_time [mean_clock_arrival clk SS]
set bank_master [[ord::get_db] findMaster $::env(CTS_BANK_BUFFER)]
set banks {}
set index 0
foreach {iterm pin} $near_banks {
  lassign [bank_tap $iterm [expr {$registers_time - $::env(CTS_BANK_LEAD) - $::env(CTS_BANK_BUFFER_DELAY)}]] tap remote
  set buffer [odb::dbInst_create $block $bank_master clock_bank_buffer_[incr index]]
  set net [odb::dbNet_create $block clock_bank_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$tap getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  place_bank_buffer $buffer $iterm $tap $remote
  lappend banks $buffer $iterm
}
global_connect
foreach round {1 2} {
  detailed_placement
  estimate_parasitics -placement
  foreach {buffer iterm} $banks {
    set input [$buffer findITerm A]
    set delay [expr {[arrival [sta_pin [$buffer findITerm Y]] SS] - [arrival [sta_pin $input] SS]}]
    lassign [bank_tap $iterm [expr {$registers_time - $::env(CTS_BANK_LEAD) - $delay}]] tap remote
    if {[$tap getNet] ne [$input getNet]} {
      $input disconnect
      $input connect [$tap getNet]
      if {$remote} {
        place_bank_buffer $buffer $iterm $tap $remote
      }
    }
  }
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

# the eight core chains stitched again by clock arrival, as in the partition
# Chain 8 runs in reg_clk and keeps its order.
set scan_chains {0 1 2 3 4 5 6 7}
source flow/scan_order.tcl

# hold endpoints before repair
report_checks -path_delay min -scenes FF -group_path_count 400 -endpoint_path_count 1 -format end -digits 1 \
  > $level_dir/reports/cts_hold_unrepaired.rpt

# setup repair, then hold with a margin at both corners
# The setup repair is bounded (CTS_REPAIR_ITERATIONS, see mk/backend.mk).
# scan_en is released for hold repair only, so that the shift paths into SI
# pins are repaired too. The scan enable pins themselves are left out: the
# enable is constant in both modes, and its own hold checks would only fill
# its tree with delay cells. Both settings end with the repair.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 \
  -max_iterations $::env(CTS_REPAIR_ITERATIONS) -verbose
set cells_before_hold [llength [$block getInsts]]
unset_case_analysis [get_ports scan_en]
set_false_path -hold -to [get_pins -hierarchical */SE]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
unset_path_exceptions -hold -to [get_pins -hierarchical */SE]
set_case_analysis 0 [get_ports scan_en]
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]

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

# insertion delay to the root, to each partition pin and to the registers
set out [open $level_dir/reports/cts.rpt w]
foreach corner {SS FF} {
  puts $out [format "%s wns %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_scene $corner max]]]
  puts $out [format "%s tns %.1f ps" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]]
  puts $out [format "%s worst hold %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
  puts $out [format "%s mean clock arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
foreach corner {SS FF} {
  set root_arrival [arrival [sta_pin [$root getFirstOutput]] $corner]
  set times {}
  foreach pin $port_pins {
    set time [arrival $pin $corner]
    lappend times $time
    puts $out [format "%s %s %.1f ps (trunk %.1f, H-tree %.1f)" $corner [get_full_name $pin] $time $root_arrival \
      [expr {$time - $root_arrival}]]
  }
  set ports [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $out [format "%s partition pin spread %.1f ps" $corner \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  puts $out [format "%s partition registers %.1f ps (pins %.1f and latency %.1f), top registers %.1f ps" $corner \
    [expr {$ports + [port_latency $corner]}] $ports [port_latency $corner] [mean_clock_arrival clk $corner]]
}
puts $out "delay buffers $shared shared, [tcl::mathop::+ {*}$trims] in front of branches"
puts $out "hold buffers $hold_buffers"
close $out

# each branch of the top's registers
set out [open $level_dir/reports/cts_clock.rpt a]
foreach corner {SS FF} {
  foreach branch $branches trim $trims {
    lassign $branch buffer pins
    puts $out [format "%s branch %s: %d sinks, mean arrival %.1f ps, %d delay buffers" $corner [$buffer getName] \
      [llength $pins] [mean_arrival $pins $corner] $trim]
  }
}
foreach {buffer iterm} $banks {
  puts $out [format "SS %s clocked at %.1f ps" [[$iterm getInst] getName] [arrival [sta_pin $iterm] SS]]
}
close $out

save_checkpoint cts
