# ============================================================================
# detail_place.tcl : port buffers, repair and legal placement
# ============================================================================
source flow/load.tcl
source flow/spares.tcl
load_stage scan_stitch

# ---- repair ----------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin

# ---- legal placement -------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ---- checks ----------------------------------------------------------------
connect_supplies
check_supplies detail_place
check_macros detail_place
check_constraints detail_place

# ---- reports ---------------------------------------------------------------
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set slvt_cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt_cells }
        set cell_area [expr {$cell_area + $area}]
    }
}
set report [open $build_dir/reports/detail_place.rpt w]
puts $report [format "%-28s %10d" "standard cells" $cells]
puts $report [format "%-28s %10.1f um2" "standard cell area" $cell_area]
puts $report [format "%-28s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-28s %10.1f %%" "SLVT cells" [expr {100.0 * $slvt_cells / $cells}]]
puts $report [format "%-28s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-28s %10.1f ps" "worst setup slack" [sta::worst_slack -max]]
puts $report [format "%-28s %10.1f ps" "total negative slack" [sta::total_negative_slack -max]]
close $report
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $build_dir/reports/detail_place.paths.rpt
report_cell_usage > $build_dir/reports/detail_place.cells.rpt

# ---- late change folded into spares -------------------------------------------
# Placement and repair above saw the late change. Its cells now become spares
# where they stand, and this revision's netlist returns.
if {[info exists late_change_instance] && $late_change_fold eq "detail_place"} {
    set late_setup [sta::worst_slack -max]
    lassign [fold_late_change $build_dir/late] restored folded
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    set report [open $build_dir/reports/late_change.fold.rpt w]
    puts $report [format "%-36s %10.1f ps" "worst setup slack, late change" $late_setup]
    puts $report [format "%-36s %10.1f ps" "worst setup slack, this revision" [sta::worst_slack -max]]
    puts $report [format "%-36s %10d" "pins restored" $restored]
    puts $report [format "%-36s %10d" "cells folded into spares" $folded]
    close $report
    check_constraints detail_place
}

save_stage detail_place
write_layout detail_place
write_verilog -remove_cells [list $tap_cell] $build_dir/detail_place.v
