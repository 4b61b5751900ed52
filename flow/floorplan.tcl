source flow/common.tcl

read_physical_libraries
read_timing_libraries $::env(CORNER)
read_verilog $level_dir/synth/$level.v
link_design $level
apply_dont_use

# outline, macros, keep-outs and pins of the level
source flow/$level/floorplan.tcl

# scan flops in place of plain ones, chains stitched after placement
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "DFFHQNx1_ASAP7_75t_L"} {
    continue
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $scan_enable

  # SI takes the flop's own output until stitching, which keeps a tie tree out of placement
  [$flop findITerm SI] connect $output
  incr swapped
}
puts "scan flops: $swapped"

# taps, also closing the rows at the keep-outs
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

report_design_area
save_checkpoint floorplan
