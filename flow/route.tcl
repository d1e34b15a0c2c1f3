# ============================================================================
# route.tcl : global route, repair on its wires, detailed route
# ============================================================================
source flow/load.tcl
# The port budgets count from the registers' mean clock arrival once the tree
# is marked built.
set ::clock_tree_built 1
load_stage cts $timing_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer

# ---- global route ----------------------------------------------------------
global_route -guide_file $build_dir/route.guide \
    -congestion_report_file $build_dir/reports/congestion.rpt

# ---- repair ----------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
# Where a level sets slew_margin, repairs keep that share of each slew limit
# in hand, in percent, for what the routed wires add.
set slew_option [expr {[info exists slew_margin] ? [list -slew_margin $slew_margin] : {}}]
repair_design -case_ports {*}$slew_option

# The functional constraints hold the scan enable at 0, which leaves the
# slews of its tree untimed. Where a level sets slew_margin, the tree is
# repaired once more with the enable free, as shift mode sees it.
if {[info exists slew_margin]} {
    unset_case_analysis [get_ports $scan_enable_port]
    repair_design -case_ports {*}$slew_option
    set_case_analysis 0 [get_ports $scan_enable_port]
}

repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
set report [open $build_dir/reports/groute.rpt w]
puts $report [format "%-28s %10.1f ps" "worst setup slack" [sta::worst_slack -max]]
puts $report [format "%-28s %10.1f ps" "total negative slack" [sta::total_negative_slack -max]]
puts $report [format "%-28s %10.1f ps" "worst hold slack" [sta::worst_slack -min]]
close $report

# ---- detailed route --------------------------------------------------------
detailed_route -output_drc $build_dir/reports/route.drc -verbose 1

# Where a level sets routed_margins (setup, hold), timing is repaired once
# more on the extracted wires, and the changed nets are routed again.
if {[info exists routed_margins]} {
    lassign $routed_margins routed_setup routed_hold
    unset_dont_use [get_lib_cells $hold_cells]
    source $::env(PNR_HOOKS)
    repair_routed 6 $routed_setup $routed_hold [concat -case_ports $slew_option] {} \
        [list -output_drc $build_dir/reports/route.drc]
    set_dont_use [get_lib_cells $hold_cells]
}

connect_supplies
check_supplies route
check_macros route

save_stage route
