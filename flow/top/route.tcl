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
hold_port_buffers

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
clear_violations $results/route.drc

# ---- report ----------------------------------------------------------------
check_violations $results route
write_db $results/route.odb
