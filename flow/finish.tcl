source flow/common.tcl
source flow/parasitics.tcl

read_timing_libraries {SS FF}
read_db $level_dir/trim.odb
set final_dir $level_dir/final
file mkdir $final_dir

# filler in every gap of every row; the taps stay where they are
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# database, DEF and netlist, all written before any extraction
write_db $final_dir/$level.odb
write_def $final_dir/$level.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_L] $final_dir/$level.v

# GDS from the DEF with the kit's cell layouts kept as instances
# The layer map is the platform's own, taken from its KLayout technology. The
# banks have no layout, so they stay empty cells that the checks treat as
# black boxes. Each partition takes its own finished GDS, since sign-off's
# LVS holds the cell to that layout (sign-off 7). Every LEF is named with its
# full path, because the technology's own paths count from the folder of the
# DEF.
set technology [open $platform/KLayout/asap7.lyt]
regexp {<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>} [read $technology] -> layer_map
close $technology
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set layouts {}
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend layouts $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach macro $::env(MACROS) {
  lappend lefs $platform/lef/$macro.lef
}
foreach view $::env(VIEWS) {
  lappend lefs [file normalize build/$view/views/$view.lef]
  lappend layouts [file normalize build/$view/final/$view.gds]
}
exec strm2gds $final_dir/$level.def $final_dir/$level.gds.tmp \
  --lefdef-no-implicit-lef --lefdef-lefs [join $lefs ,] \
  --lefdef-macro-resolution-mode 2 --lefdef-lef-layouts [join $layouts ,] \
  -im [string map {' {}} $layer_map] --lefdef-cell-outline-layer DIEAREA \
  --lefdef-dont-produce-obstructions --lefdef-dont-produce-blockages \
  --lefdef-dont-produce-placement-blockages --lefdef-dont-produce-regions
file rename -force $final_dir/$level.gds.tmp $final_dir/$level.gds

# picture of the routed level, with the supply rails and straps hidden
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $final_dir/$level.png

# timing and size with extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$level.spef
set ::clock_tree_built 1
read_constraints_extracted func $final_dir/$level.spef {SS FF}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0
set macro_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

set out [open $level_dir/reports/final.rpt w]
foreach corner {SS FF} {
  puts $out [format "%s wns %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_scene $corner max]]]
  puts $out [format "%s tns %.1f ps" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]]
  puts $out [format "%s worst hold %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
  puts $out [format "%s mean clock arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
puts $out [format "design area %.0f um2 in cells, %.0f um2 in macros, %.0f um2 of core, %d cells" \
  $cell_area $macro_area $core_area $cells]
puts $out [format "utilization %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $out
