# ============================================================================
# finish.tcl : fill, extraction and final reports
# ============================================================================
source flow/load.tcl
# The port budgets count from the registers' mean clock arrival once the tree
# is marked built.
set ::clock_tree_built 1
load_stage route $timing_corners
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer

# ---- fill ------------------------------------------------------------------
filler_placement $fill_cells
connect_supplies
check_supplies finish
check_placement -verbose

save_stage final
write_layout final
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build_dir/final.v

# ---- stream out ------------------------------------------------------------
# The macros have no drawn layout of their own and stay empty cells.
set lefs [concat [list $tech_lef] [cell_lefs $layout_vts] [lmap cell $macro_cells { macro_lef $cell }]]
exec python3 flow/stream_gds.py $build_dir/final.def $build_dir/final.gds \
    --lef {*}$lefs --gds {*}[cell_gds $layout_vts] --empty "^([join $macro_cells |])\$" >@ stdout 2>@ stderr

# ---- parasitics ------------------------------------------------------------
# The layout is written first, since extraction drops the router's patches
# from the database.
extract_parasitics
write_spef $build_dir/final.spef
foreach corner $timing_corners { read_spef -corner $corner $build_dir/final.spef }

# ---- reports ---------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_cells} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set report [open $build_dir/reports/final.rpt w]
puts $report [format "%-28s %10d" "standard cells" $cells]
puts $report [format "%-28s %10.1f um2" "standard cell area" $cell_area]
puts $report [format "%-28s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-28s %10.1f ps" "worst setup slack" [sta::worst_slack -max]]
puts $report [format "%-28s %10.1f ps" "total negative slack" [sta::total_negative_slack -max]]
puts $report [format "%-28s %10.1f ps" "worst hold slack" [sta::worst_slack -min]]
close $report
foreach corner $timing_corners {
    report_checks -corner $corner -path_delay max -group_path_count 10 -digits 1 > $build_dir/reports/final.setup.$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $build_dir/reports/final.hold.$corner.rpt
}
report_clock_skew -digits 1 > $build_dir/reports/final.skew.rpt
report_clock_latency -digits 1 > $build_dir/reports/final.latency.rpt
