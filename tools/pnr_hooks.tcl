# ============================================================================
# pnr_hooks.tcl : layout steps that use the router's own commands
# ============================================================================
# The layout scripts call these procedures by the project's names; a
# change of layout tool replaces this file.

# ---- repair on the routed wires ---------------------------------------------
# Timing is repaired on extracted parasitics and the changed nets are routed
# again, up to rounds times. The argument lists are OpenROAD options of
# repair_design, repair_timing and detailed_route.
proc repair_routed {rounds setup_margin hold_margin design_args repair_args route_args} {
  set options [list -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin -route_args $route_args]
  if {[llength $design_args]} { lappend options -design_args $design_args }
  if {[llength $repair_args]} { lappend options -repair_args $repair_args }
  repair_routed_timing {*}$options
}

# ---- crosstalk ----------------------------------------------------------------
# The router's repairs buffer long parallel wires against crosstalk unless
# told not to; the setting stays in the database for later stages.
proc skip_crosstalk_repair {} {
  set_signoff_parts -noise_cures 0
}
