set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set die [$block getDieArea]
set tech [ord::get_db_tech]

# the kit leaves M8 and M9 without resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# rails and lower straps, cut around the partitions
# M5 runs at half the partition's pitch because the crossbar packs the centre channel densely
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# upper mesh over the whole core, partitions included
# M8 carries no signal, so its straps stand as close as its spacing rule
# allows (1.0 um beside straps of 1 um and more): a pair every 5 um. With a
# pair every 10 um the drop on the placed top of run 27 read 2.04% on VDD,
# with this grid 1.36% (ir probes of runs/ceq_run27.rst).
# the M9 pair pitch divides the bump pitch, so one strap of each supply runs under every bump of that supply
set bump_pitch 50.0
set bump_first 25.0
set m9_pitch 10.0
set m9_width 1.6
set m9_offset [expr {fmod($bump_first - $core_left, $m9_pitch)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# stock via arrays here break the V6 and V8 cut spacing, so the cut pitch is set by hand
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins meet the top's M7 straps
define_pdn_grid -name partitions -macro -cells ceq_port -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# memories: M4 supply rails meet the M5 straps that cross them
# A memory's grid covers the memory and a ring 1 um narrower than the
# placement halo, so that the core straps still cross the rails of the last
# row of cells beside it. With the grid over the whole halo, the rail on
# the row's far edge lost every via under the buffer banks (73 um of bare
# M2 from x 213 to 286 um and 354 to 427 um at y 48.06 um), and its cells
# read 28 mV of drop on VSS at sign-off (sign-off 10, ir probes of
# runs/ceq_run27.rst).
set halo [expr {$::env(MACRO_HALO) - 1.0}]
# Over a buffer bank the M6 straps stand three times as far apart as in the
# core. M6 is the only east-west signal layer there, and nets that cross a
# bank pair found too few tracks and went round it (gr probes of
# runs/ceq_route.rst). One pair of M6 straps every 16.2 um still ties each
# M5 strap to M7 within 8 um of any point of the memory.
define_pdn_grid -name memories -macro -cells {fakeram7_256x256} \
  -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 16.2 -offset 8.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
# A regfile draws 5.6 mW on the workload (its Liberty power and the
# specification's 1 mW) over 8.36 by 33.6 um, about fifteen times the die's
# mean density. Fed from M6 straps 16.2 um apart, its current ran up to 8 um
# along 0.12 um M5 straps, and the regfiles read 18 mV more than the cells
# beside them (29 mV in all, sign-off 10). M6 straps at the core's pitch
# shorten that run to 2.7 um (ir probes of runs/ceq_run27.rst).
define_pdn_grid -name regfiles -macro -cells {fakeregfile_128x64} \
  -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.078

# bump sites, each supply on a 50 um square pitch, VDD and VSS alternating along x
# each site becomes a supply pin on its M9 strap, as long as the 16 um bump pad
set pad 16.0
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set sources [open build/ceq/bumps.toml w]
puts $sources "\[power\]"
foreach supply {VDD VSS} shift {0.0 25.0} {
  set net [$block findNet $supply]
  set bterm [odb::dbBTerm_create $net $supply]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set points {}
  for {set x [expr {$bump_first + $shift}]} {$x < $die_width - $pad / 2} {set x [expr {$x + $bump_pitch}]} {
    for {set y $bump_first} {$y < $die_height - $pad / 2} {set y [expr {$y + $bump_pitch}]} {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer M9] \
        [expr {round(($x - $m9_width / 2) * $dbu)}] [expr {round(($y - $pad / 2) * $dbu)}] \
        [expr {round(($x + $m9_width / 2) * $dbu)}] [expr {round(($y + $pad / 2) * $dbu)}]
      $bpin setPlacementStatus FIRM
      foreach along [list [expr {$y - $pad / 2}] $y [expr {$y + $pad / 2}]] {
        lappend points [format {["M9", %.2f, %.2f]} $x $along]
      }
    }
  }
  puts $sources "sources.$supply = \[[join $points {, }]\]"
}
close $sources
