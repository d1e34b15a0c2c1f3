# ============================================================================
# hold_trim.tcl : rsq_top hold cells trimmed on the routed wires
# ============================================================================
# Hold is repaired after the tree on placement estimates, where the
# partitions' registers are clocked ahead of the top's, so that the partition
# outputs to the top's ports take chains of delay cells that the routed
# layout does not need. Cells that shift mode needs are kept.
source [file join [file dirname [info script]] settings.tcl]
source flow/hold_trim.tcl
set results $::env(RESULTS_DIR)

read_timing_views $::env(VIEWS_DIR)
read_db $results/route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer $estimate_layer
set_wire_rc -clock -layer $clock_layer
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -for_timing

set stream [open $results/hold_keep.txt r]
set keep [split [string trim [read $stream]] \n]
close $stream

# ---- trim ------------------------------------------------------------------
unset_dont_use [get_lib_cells $hold_cells]
# Cells on paths short of setup go too: here they stand on the partitions'
# outputs to the ports, where taking one out only shortens the path.
trim_hold_cells $hold_trim_margin [lindex $hold_cells 0] $results/hold_trim.rpt $keep -1e9
detailed_route -output_drc $results/route.drc -verbose 1

# The routed repair mends any path that the trim left short, in both corners
extract_parasitics -for_timing
source $::env(PNR_HOOKS)
repair_routed 2 $setup_margin_routed $hold_margin {} -skip_pin_swap [list -output_drc $results/route.drc]
set_dont_use [get_lib_cells $hold_cells]
connect_supplies
clear_violations $results/route.drc

# ---- report ----------------------------------------------------------------
extract_parasitics -for_timing
set report [open $results/hold_trim.rpt a]
puts $report [format "%-28s %10.1f ps" "routed setup after trim" [sta::worst_slack -max]]
puts $report [format "%-28s %10.1f ps" "routed hold after trim" [sta::worst_slack -min]]
close $report
check_violations $results hold_trim
write_db $results/trim.odb
