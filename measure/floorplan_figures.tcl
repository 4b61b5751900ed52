source measure/common.tcl

set figure $::env(FIGURE)
set database $::env(ODB)

measure "floorplan-figures $figure" {
  if {[require $database]} {
    read_db $database
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    puts "input $database"

    if {$figure eq "utilization"} {
      # standard cells (taps included, fill not) and macros over the core
      set cell_area 0.0
      set macro_area 0.0
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
          set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
          set cell_area [expr {$cell_area + $area}]
        }
      }
      set core [$block getCoreArea]
      set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
      if {$core_area <= 0} {
        error "$database has no core area"
      }
      set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
      puts [format "cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]
      set target $::env(TARGET_UTILIZATION)
      set tolerance $::env(UTILIZATION_TOLERANCE)
      check [expr {abs($utilization - $target) <= $tolerance}] utilization \
        [format "%.1f %% against %s +/- %s %%" $utilization $target $tolerance]
    } else {
      # partitions by master, west to east
      set partitions {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
          lappend partitions [list [[$inst getBBox] xMin] $inst]
        }
      }
      set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]
      set count $::env(PARTITIONS)
      check [expr {[llength $partitions] == $count}] partitions "[llength $partitions] of $count placed"

      set die [$block getDieArea]
      foreach inst $partitions {
        set box [$inst getBBox]
        puts [format "%s at (%.3f, %.3f) to (%.3f, %.3f), %.3f um below the north edge" [$inst getName] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
          [expr {([$die yMax] - [$box yMax]) / double($dbu)}]]
      }

      # A channel is the gap between facing edges of neighbours in the row.
      # Neighbours that do not share a row, or overlap, fail.
      set limit $::env(MAX_CHANNEL)
      foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        set name "[$west getName]-[$east getName]"
        set width [expr {([$east_box xMin] - [$west_box xMax]) / double($dbu)}]
        set shared [expr {min([$west_box yMax], [$east_box yMax]) - max([$west_box yMin], [$east_box yMin])}]
        if {$shared <= 0} {
          check 0 channel/$name "not in one row"
        } else {
          check [expr {$width >= 0 && $width <= $limit}] channel/$name [format "%.3f um, limit %s um" $width $limit]
        }
      }
    }
  }
}
