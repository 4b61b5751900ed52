# The extracted parasitics go in before the constraints, as at sign-off, so
# that the port budgets take their reference register from the routed clock
# arrivals, and again after them, since a load set by the constraints is
# timed wrongly until the parasitics are read again.
proc read_constraints_extracted {mode spef corners} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  read_constraints $mode
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
