# A level may add steps of its own to the shared stage scripts: procs named
# step_POINT in flow/LEVEL/steps.tcl, which a stage calls at its POINTs. A
# level without that file runs the shared scripts unchanged.
if {[file exists flow/$level/steps.tcl]} {
  source flow/$level/steps.tcl
}

# 1 where the level has the step, which then stands in for the shared
# script's own commands at that point where the script says so
proc level_step {point} {
  if {[llength [info procs ::step_$point]] == 0} {
    return 0
  }
  ::step_$point
  return 1
}
