# ============================================================================
# abstract.tcl : abstract and timing view of one level at one corner
# ============================================================================

# ---- partitions' views -----------------------------------------------------
# The top holds the partitions as blocks, which the timer knows only by their
# own timing views. Those of the same corner are read ahead of the session
# that writes the partitions' own views.
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) { read_liberty $lib }
}

source flow/top/abstract.tcl
