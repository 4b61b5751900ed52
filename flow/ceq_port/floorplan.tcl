# outline
set core_side 145.80
set margin 1.08
set die_side [expr {$core_side + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]]
source $platform/openRoad/make_tracks.tcl
suppress_message PPL 70

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set centre [expr {$die_side / 2}]

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# pool banks in the west and east columns, pins towards the channels
set pool [instances_of fakeram_256x64]
set index [instances_of fakeram_256x128]
if {[llength $pool] != 4 || [llength $index] != 2} {
  error "expected four pool and two index banks, found [llength $pool] and [llength $index]"
}
set bank_width 16.72
set pool_height 42.0

# The upper bank of a column stands one row above the lower one. Its first
# read data pin lies 0.048 um above its bottom edge, and against the lower
# bank's obstruction the router cannot keep the end-of-line spacing there.
set pool_pitch [expr {$pool_height + 0.27}]
place_macro -macro_name [lindex $pool 0] -location [list $core_left $core_bottom] -orientation MY
place_macro -macro_name [lindex $pool 1] -location [list $core_left [expr {$core_bottom + $pool_pitch}]] -orientation MY
place_macro -macro_name [lindex $pool 2] -location [list [expr {$core_right - $bank_width}] $core_bottom] -orientation R0
place_macro -macro_name [lindex $pool 3] -location [list [expr {$core_right - $bank_width}] [expr {$core_bottom + $pool_pitch}]] -orientation R0

# index banks back to back on the centre line
place_macro -macro_name [lindex $index 0] -location [list [expr {$centre - $bank_width}] $core_bottom] -orientation R0
place_macro -macro_name [lindex $index 1] -location [list $centre $core_bottom] -orientation MY

# keep-out ring, so that no cell sits on the pin edge of a bank
set halo $::env(MACRO_HALO)
foreach name [concat $pool $index] {
  set box [[$block findInst $name] getBBox]
  set reach [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
}

# pins in rows along an edge, centred on a point, in the order given
proc place_pin_row {pins edge middle pitch} {
  global die_side
  set y [expr {$edge eq "south" ? 0 : $die_side}]
  set x [expr {$middle - $pitch * ([llength $pins] - 1) / 2.0}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.288} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

proc bus {name width {low 0}} {
  set bits {}
  for {set bit $low} {$bit < $low + $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# south edge, west channel: updates, releases and the low read-return half
set west_channel [expr {($core_left + $centre) / 2}]
set west_pins [concat {scan_in[0] scan_out[0] rst_n upd_valid upd_ready upd_rows} [bus upd_slot 10] [bus upd_key 32] \
  [bus upd_mask 32] {rel_valid rel_ready} [bus rel_slot 10] rd_rsp_valid [bus rd_rsp_data 128]]
place_pin_row $west_pins south $west_channel 0.096

# south edge, east channel: read requests, the high read-return half and the register port
set east_channel [expr {($core_right + $centre) / 2}]
set east_pins [concat {rd_req_valid rd_req_ready rd_req_row rd_req_rows} [bus rd_req_slot 10] [bus rd_rsp_data 128 128] \
  {cfg_req cfg_we cfg_ack} [bus cfg_addr 10] [bus cfg_wdata 32] [bus cfg_rdata 32] {scan_in[1] scan_out[1]}]
place_pin_row $east_pins south $east_channel 0.096

# clock at the middle of the south edge, test controls beside it
place_pin_row {test_mode clk scan_en} south $centre 0.96

# north edge: egress, centred over the egress buffer
set north_pins [concat {eg_valid eg_ready eg_last} [bus eg_queue 5] [bus eg_data 128] [bus eg_pause 32]]
place_pin_row $north_pins north $centre 0.384
