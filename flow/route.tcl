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

# ---- hold trim -------------------------------------------------------------
# Where a level sets hold_trim_margin, hold cells that the routed paths do not
# need are removed or cut down. The routed repair then runs once more and
# mends any path that the trim's estimate left short.
if {[info exists hold_trim_margin]} {
    source flow/hold_trim.tcl
    unset_dont_use [get_lib_cells $hold_cells]
    trim_hold_cells $hold_trim_margin [lindex $hold_cells 0] $build_dir/reports/hold_trim.rpt
    detailed_route -output_drc $build_dir/reports/route.drc -verbose 1
    # The routed repair's rounds aim at the setup margin and pad hold on the
    # way. Where the trim left setup met, the rounds aim at the setup that the
    # trim left (at most the margin), so that they pad only the paths that the
    # trim left short of the hold margin and take no setup from the rest. Aimed
    # at 0 ps, the padding took a probe laid out at 888.888 ps from +5.5 to
    # +0.5 ps, and sign-off read -0.7 ps on a scan input.
    extract_parasitics -for_timing
    set trim_setup [sta::worst_slack -max]
    set trim_hold [sta::worst_slack -min]
    if {$trim_setup < 0.0 || $trim_hold < $routed_hold} {
        set aim [expr {$trim_setup < 0.0 ? $routed_setup : min($trim_setup, $routed_setup)}]
        repair_routed 6 $aim $routed_hold [concat -case_ports $slew_option] {} \
            [list -output_drc $build_dir/reports/route.drc]
    }
    set report [open $build_dir/reports/hold_trim.rpt a]
    puts $report [format "%-28s %10.1f ps" "routed setup after trim" $trim_setup]
    puts $report [format "%-28s %10.1f ps" "routed hold after trim" $trim_hold]
    close $report
    set_dont_use [get_lib_cells $hold_cells]
}

# ---- port buffers ----------------------------------------------------------------
# A port whose only buffer a repair took out gets one again, and its nets are
# routed anew. At 888.888 ps the global-route repair left release_data[354]
# of the probe on four registers' inputs with no buffer between.
set restored_port_buffer BUFx12f_ASAP7_75t_R
source flow/port_buffers.tcl
set bare [bare_ports [concat $clock_ports $scan_enable_port]]
if {[llength $bare]} {
    global_route -start_incremental
    set port_nets [restore_port_buffers $bare $restored_port_buffer]
    # Only the new buffers move into rows; every other cell stays put
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [string match port_buffer* [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    foreach name $port_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/route.drc -verbose 1
    if {[llength [bare_ports [concat $clock_ports $scan_enable_port]]]} { error "ports still meet logic unbuffered: [bare_ports [concat $clock_ports $scan_enable_port]]" }
}

# ---- late change folded into spares -------------------------------------------
# Where the late change stays applied through routing, its cells become spares
# here, on their sites, and the nets whose pins changed are routed again.
if {[info exists late_change_instance] && $late_change_fold eq "route"} {
    source flow/spares.tcl
    extract_parasitics -for_timing
    set late_setup [sta::worst_slack -max]
    set late_hold [sta::worst_slack -min]
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    global_route -start_incremental
    lassign [fold_late_change $build_dir/late] restored folded
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement -verbose
    foreach name [dict keys $::fold_touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/route.drc -verbose 1
    extract_parasitics -for_timing
    set report [open $build_dir/reports/late_change.fold.rpt w]
    puts $report [format "%-36s %10.1f %10.1f ps" "setup, hold with the late change" $late_setup $late_hold]
    puts $report [format "%-36s %10.1f %10.1f ps" "setup, hold of this revision" [sta::worst_slack -max] [sta::worst_slack -min]]
    puts $report [format "%-36s %10d" "pins restored" $restored]
    puts $report [format "%-36s %10d" "cells folded into spares" $folded]
    close $report
}

# ---- last hold misses ----------------------------------------------------------
# Sign-off's extraction read up to 1.5 ps less hold than this one on the
# probe's scan and release inputs, where the routed repair had stopped short
# of its hold margin to keep its setup aim. Cells on those paths take a slower
# flavour in place, up to the routed margins.
if {[info exists routed_margins]} {
    source flow/hold_swap.tcl
    extract_parasitics -for_timing
    hold_swap $routed_hold $routed_setup $build_dir/reports/hold_swap.rpt
}

connect_supplies
check_supplies route
check_macros route

save_stage route
