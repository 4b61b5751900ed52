set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
  format %.3f [expr {round($value / $grid) * $grid}]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]
}

# die and rows, sized around the partition row and the bands below it
set partitions [instances_of ceq_port]
lassign [master_size ceq_port] partition_width partition_height
lassign [master_size fakeram7_256x256] bank_width bank_height
lassign [master_size fakeregfile_128x64] regfile_width regfile_height
set partition_gap 10.0
set end_margin 8.0
set north_margin 4.0
# The strip between banks and partitions is the east-west channel for the
# read-return buses. At 24 um the top's global route needed 14 extra rounds
# and read -179.1 ps, at 34 um 4 rounds and -93.5 ps, with 4% less wire
# (top run 25's probes).
set strip 34.0
set regfile_y 12.0
set row_width [expr {4 * $partition_width + 3 * $partition_gap}]
set die_width [expr {ceil(($row_width + 2 * $end_margin) / 10.0) * 10.0}]
set south_band [expr {$regfile_y + $regfile_height + 2 * $::env(MACRO_HALO)}]
set die_height [expr {ceil(($north_margin + $partition_height + $strip + $bank_height + $south_band) / 10.0) * 10.0}]
set core_margin 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# partitions in one row on the north edge, u_port0 in the west
# x stays on the M5 track pitch so that the partition pins land on the top's tracks
set partition_pitch [snap [expr {$partition_width + $partition_gap}] 0.048]
set partition_x [snap [expr {($die_width - $row_width) / 2}] 0.048]
set partition_y [snap [expr {$die_height - $north_margin - $partition_height}] 0.064]
set index 0
foreach name $partitions {
  set x [expr {$partition_x + $index * $partition_pitch}]
  place_macro -macro_name $name -location [list $x $partition_y] -orientation R0 -exact
  incr index
}

# buffer banks in back-to-back pairs, pins facing the columns between pairs
# Each pair turns its west bank MX (pins west) and its east bank R180 (pins
# east). Upside down, a bank has its read data pins in its upper half, next to
# the strip and the partitions, and its write data pins next to the write buffer.
set banks [instances_of fakeram7_256x256]
set pair_width [expr {2 * ceil($bank_width / 0.054) * 0.054}]
set bank_column [expr {($die_width - 4 * $pair_width) / 5}]
set bank_top [expr {$partition_y - $strip}]
set bank_y [snap [expr {$bank_top - $bank_height}] 0.048]
set index 0
foreach name $banks {
  set pair [expr {$index / 2}]
  set x [snap [expr {$bank_column + $pair * ($pair_width + $bank_column)}] 0.054]
  set orientation MX
  if {$index % 2 == 1} {
    set x [expr {$x + ceil($bank_width / 0.054) * 0.054}]
    set orientation R180
  }
  # Without -exact, place_macro moves the bank so that its pins stand on the M4
  # tracks. Placed exactly, every pin of the flipped banks lay off the tracks,
  # and the detailed router found no path to them (DRT-0255).
  place_macro -macro_name $name -location [list $x $bank_y] -orientation $orientation
  incr index
}

# slot manager regfiles in the south centre, back-to-back pairs as well
set regfiles [instances_of fakeregfile_128x64]
set regfile_gap 12.0
set regfile_span [expr {4 * 2 * $regfile_width + 3 * $regfile_gap}]
set index 0
foreach name $regfiles {
  set pair [expr {$index / 2}]
  set x [snap [expr {($die_width - $regfile_span) / 2 + $pair * (2 * $regfile_width + $regfile_gap)}] 0.054]
  set orientation R0
  if {$index % 2 == 1} {
    set x [expr {$x + ceil($regfile_width / 0.054) * 0.054}]
    set orientation MY
  }
  place_macro -macro_name $name -location [list $x $regfile_y] -orientation $orientation -exact
  incr index
}

# pins
proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}

# spread pins evenly over a stretch of one edge, on the layer's tracks
proc place_along {names edge from to} {
  global die_width die_height
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    switch $edge {
      south {
        place_pin -pin_name $name -layer M5 -pin_size {0.024 0.2} \
          -location [list [expr {0.012 + [snap [expr {$along - 0.012}] 0.048]}] 0.1]
      }
      west {
        place_pin -pin_name $name -layer M4 -pin_size {0.2 0.024} \
          -location [list 0.1 [expr {0.012 + [snap [expr {$along - 0.012}] 0.048]}]]
      }
    }
    incr index
  }
}

# egress pins straight above the partition pins that drive or take them
set index 0
foreach name $partitions {
  set inst [$block findInst $name]
  foreach port [port_names "eg${index}_*"] {
    set pin [regsub "^eg${index}_" $port "eg_"]
    set box [[$inst findITerm $pin] getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    place_pin -pin_name $port -layer M5 -pin_size {0.024 0.2} -location [list $x [expr {$die_height - 0.1}]]
  }
  incr index
}

# The egress nets run 4 um straight down to the partition pins through a strip without rows,
# and the partition's own port cells drive and take them, so the top leaves them unbuffered.
foreach bterm [$block getBTerms] {
  if {[regexp {^eg[0-9]_} [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 1
  }
}

# ingress under the slot manager, handshake in the middle of the data
set ingress_data [port_names in_data*]
place_along [concat [lrange $ingress_data 0 127] in_valid in_ready [lrange $ingress_data 128 end]] south \
  [expr {$die_width / 2 - 130}] [expr {$die_width / 2 + 130}]

# clock and core reset at the southwest corner, test ports beside them
place_along {clk} south 4 4
place_along {rst_n} south 8 8
place_along [concat test_mode scan_en [port_names scan_in*] [port_names scan_out*]] south 14 60

# register port on the west edge
place_along [concat reg_clk reg_rst_n reg_req reg_we [port_names reg_addr*] [port_names reg_wdata*] \
  reg_ack [port_names reg_rdata*]] west 40 150
