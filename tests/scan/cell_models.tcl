yosys -import

# behavioural models of the kit's cells from their Liberty functions, one corner of each flavour
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty -ignore_miss_func [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*]] 0]
  }
}
write_verilog -noattr $::env(MODELS)
