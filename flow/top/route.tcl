# ============================================================================
# route.tcl : rsq_top global route, repair on its wires, detailed route
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)

read_timing_views $::env(VIEWS_DIR)
read_db $results/shift_clock.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer $estimate_layer
set_wire_rc -clock -layer $clock_layer
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# ---- global route ----------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 $band_layer_adjustment
global_route -guide_file $results/route.guide -congestion_report_file $results/route_congestion.rpt

# ---- repair ----------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_setup
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]
join_fences
detailed_placement
global_route -end_incremental
check_placement -verbose
connect_supplies

estimate_parasitics -global_routing
report_stage $results route "global routes, before detailed routing"

# ---- detailed route --------------------------------------------------------
detailed_route -output_drc $results/route.drc -verbose 1

# Timing is repaired once more on the extracted wires, and the changed nets
# are routed again.
unset_dont_use [get_lib_cells $hold_cells]
source $::env(PNR_HOOKS)
repair_routed 2 $setup_margin_routed $hold_margin {} -skip_pin_swap [list -output_drc $results/route.drc]
set_dont_use [get_lib_cells $hold_cells]
connect_supplies

# ---- clean-up ---------------------------------------------------------------
# A violation left by the repair's reroute (a V6 cut beside a probe pin in
# the release band) is mended by routing its nets again from scratch.
# A violation's own nets and those of the partition pins within
# drc_clear_radius of it are routed again, so that the router can take
# the pins in another order.
set drc_clear_radius 3.0

proc drc_boxes {file} {
  if {![file exists $file]} { return {} }
  set stream [open $file r]
  set text [read $stream]
  close $stream
  regexp -all -inline -line {net:(\S+)|bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text
}

proc nets_near {x0 y0 x1 y1 radius} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach inst [concat $::bank_instances $::probe_instance] {
    foreach iterm [[$block findInst $inst] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      set box [$iterm getBBox]
      if {[$box xMax] >= ($x0 - $radius) * $dbu && [$box xMin] <= ($x1 + $radius) * $dbu &&
          [$box yMax] >= ($y0 - $radius) * $dbu && [$box yMin] <= ($y1 + $radius) * $dbu} {
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}

for {set round 0} {$round < 2} {incr round} {
  set names {}
  foreach {match name x0 y0 x1 y1} [drc_boxes $results/route.drc] {
    if {$name ne ""} { lappend names $name } else { lappend names {*}[nets_near $x0 $y0 $x1 $y1 $drc_clear_radius] }
  }
  set names [lsort -unique $names]
  if {![llength $names]} { break }
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/route.drc -verbose 1
}

# ---- report ----------------------------------------------------------------
set violations 0
if {[file exists $results/route.drc]} {
  set stream [open $results/route.drc r]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
set report [open $results/route.rpt a]
puts $report [format "%-34s %10d" "router violations" $violations]
close $report

# A route with violations is kept for a look but does not count as done
if {$violations} {
  write_db $results/route_failed.odb
  error "$violations router violations, see $results/route.drc"
}
write_db $results/route.odb
