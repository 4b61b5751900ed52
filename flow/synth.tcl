yosys -import

set level $::env(LEVEL)
set out build/$level/synth
file mkdir $out

# libraries at the slow corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set cell_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend cell_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]] 0]
  }
}
set flop_vt [lindex $::env(SYNTH_VT) 0]
set seq_lib [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_${flop_vt}VT_SS_nldm_*.lib]] 0]

foreach lib [concat $cell_libs $seq_lib] {
  read_liberty -lib $lib
}
foreach macro [concat $::env(MACROS) $::env(INNER_MACROS)] {
  read_liberty -lib $lib_dir/$macro.lib
}

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# elaboration
set slang_args [list --top $level --keep-hierarchy --ignore-assertions --no-implicit-memories]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $level

# the units of a level stay apart for reports and placement, wrappers dissolve
foreach pattern $::env(KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 $pattern
}

# generic synthesis
synth -top $level -flatten -noabc -run :fine
synth -top $level -noabc -run fine:check
opt -purge

# register names survive mapping so that equivalence finds them
splitnets
yosys rename -wire t:*DFF*

# flops and gates
dfflibmap -liberty $seq_lib {*}$dont_use
opt
setundef -zero
set abc_libs {}
foreach lib $cell_libs {
  lappend abc_libs -liberty $lib
}
# The partitions' outputs reach the top late in the cycle, after the
# partition's clock latency and its wire to the pin, so the logic they drive
# is mapped for delay ahead of the rest.
if {[info exists ::env(LATE_CELLS)] && $::env(LATE_CELLS) ne ""} {
  select -set late_cone c:$::env(LATE_CELLS) %co1 %coe* c:$::env(LATE_CELLS) %d
  tee -o $out/late_cone.rpt select -list @late_cone
  abc -D $::env(LATE_DELAY) {*}$abc_libs {*}$dont_use @late_cone
}
abc -D $::env(CLOCK_PERIOD) {*}$abc_libs {*}$dont_use
splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$flop_vt H -locell TIELOx1_ASAP7_75t_$flop_vt L
insbuf -buf BUFx2_ASAP7_75t_$flop_vt A Y

# reports and netlist
tee -o $out/check.rpt check -mapped
set stat_libs {}
foreach lib [concat $cell_libs $seq_lib] {
  lappend stat_libs -liberty $lib
}
foreach macro $::env(MACROS) {
  lappend stat_libs -liberty $lib_dir/$macro.lib
}
tee -o $out/cells.rpt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out/$level.v
