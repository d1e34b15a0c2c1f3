# ============================================================================
# global_place.tcl : timing-driven global placement and repair
# ============================================================================
source flow/load.tcl
load_stage scan_swap

global_placement -timing_driven -density $place_density

# ---- room for a late change ------------------------------------------------
# Where a level names the cells of a unit that a later functional change will
# rework, a box around them is held to a lower density and the cells are
# placed again, so that the change finds free sites beside its logic.
if {[info exists change_cells]} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $change_cells [$inst getName]]} continue
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr count
    }
    if {!$count} { error "no cell matches $change_cells" }
    set core [$block getCoreArea]
    lassign $change_room width height density
    set x0 [expr {max([$core xMin] / double($dbu), $sum_x / $count - $width / 2)}]
    set y0 [expr {max([$core yMin] / double($dbu), $sum_y / $count - $height / 2)}]
    set x1 [expr {min([$core xMax] / double($dbu), $x0 + $width)}]
    set y1 [expr {min([$core yMax] / double($dbu), $y0 + $height)}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $density
    global_placement -timing_driven -incremental -density $place_density
    set report [open $build_dir/reports/change_room.rpt w]
    puts $report [format "%d cells of %s, room %.1f %.1f %.1f %.1f at %s %% density" $count $change_cells $x0 $y0 $x1 $y1 $density]
    close $report
}

# ---- repair ----------------------------------------------------------------
# The scan enable is under case analysis in the functional constraints, and
# its net reaches every scan flip-flop, so it is buffered by name.
estimate_parasitics -placement
repair_design -case_ports

# ---- checks ----------------------------------------------------------------
connect_supplies
check_supplies global_place
check_macros global_place
# The scan inputs stay open until the chains are stitched.
check_constraints global_place {*/SI}

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $build_dir/reports/global_place.slack.rpt

save_stage global_place
write_layout global_place
