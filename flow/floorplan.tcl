# ============================================================================
# floorplan.tcl : die, rows and tracks from the netlist
# ============================================================================
source flow/load.tcl

read_physical_views
read_timing_views
read_verilog $build_dir/synth.v
link_design $top_module
read_constraints
check_constraints floorplan

# ---- die -------------------------------------------------------------------
# The die is the core: a partition abuts the top's channels with no margin.
set width  [expr {$core_sites * $site_width}]
set height [expr {$core_rows * $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $track_script
set_routing_layers -signal $signal_layers

# ---- report ----------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {$width * $height}]
set report [open $build_dir/reports/floorplan.rpt w]
puts $report [format "%-24s %10.3f x %.3f um" core $width $height]
puts $report [format "%-24s %10.1f um2" "standard cells" $cell_area]
puts $report [format "%-24s %10.1f um2" macros $macro_area]
puts $report [format "%-24s %10.1f %%" "utilization (netlist)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report

save_stage floorplan
