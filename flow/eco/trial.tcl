# ============================================================================
# trial.tcl : eco patch placed on the base and timed at SS
# ============================================================================
source flow/load.tcl
set base_dir [setting ECO_BASE_DIR [file join [setting BUILD build] $level base]]
set base_stage [setting ECO_BASE_STAGE detail_place]
read_timing_views
read_db $base_dir/$base_stage.odb
read_constraints
set_routing_layers -signal $signal_layers
source $build_dir/eco/patch.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source flow/eco/edits.tcl

# ---- base ------------------------------------------------------------------
estimate_parasitics -placement
set base_setup [sta::worst_slack -max]
set base_tns   [sta::total_negative_slack -max]

# ---- patch -----------------------------------------------------------------
# The patch's gates stand where the mean of their pins puts them, legalised
# beside the locked base cells: the places that spares must offer.
if {[llength $eco_flops]} { error "the trial takes no new flip-flop" }
lassign [cells_centre $change_cells] hit_x hit_y
set base_cells {}
foreach inst [$block getInsts] { dict set base_cells [$inst getName] 1 }
set new_cells [create_patch_cells]
rewire_patch_pins
remove_swept_cells
place_new_cells $new_cells $hit_x $hit_y

set held {}
foreach inst [$block getInsts] {
    if {![dict exists $base_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# ---- timing ----------------------------------------------------------------
estimate_parasitics -placement
set report [open $build_dir/reports/trial.rpt w]
puts $report [format "%-34s %10s %10s" "" "base" "patched"]
puts $report [format "%-34s %10.1f %10.1f ps" "worst setup slack (SS)" $base_setup [sta::worst_slack -max]]
puts $report [format "%-34s %10.1f %10.1f ps" "total negative slack" $base_tns [sta::total_negative_slack -max]]
puts $report ""

# Each gate with its place, the units of the base cells it connects to, and
# the worst setup slack through it
proc unit_of {name} {
    regsub {[./].*$} $name {} unit
    regsub {\[\d+\]$} $unit {} unit
    return $unit
}
set by_type {}
set by_unit {}
puts $report [format "%-16s %-24s %9s %9s %8s  %s" cell master x y slack units]
foreach inst $new_cells {
    set master [[$inst getMaster] getName]
    dict incr by_type $master
    lassign [centre $inst] x y
    set units {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
            set name [[$other getInst] getName]
            if {[dict exists $base_cells $name]} { dict incr units [unit_of $name] }
        }
    }
    set output_pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output_pin [$inst getName]/[[$iterm getMTerm] getName] }
    }
    set slack [get_property [get_pins $output_pin] slack_max]
    set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
    dict incr by_unit $main
    puts $report [format "%-16s %-24s %9.3f %9.3f %8.1f  %s" [$inst getName] $master \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $slack $units]
}
puts $report ""
puts $report "gates by type"
foreach {master count} [lsort -stride 2 -index 0 $by_type] { puts $report [format "  %-28s %4d" $master $count] }
puts $report "gates by the unit that most of their pins reach"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] { puts $report [format "  %-28s %4d" $unit $count] }
close $report

report_checks -path_delay max -group_path_count 20 -through [get_cells [lmap inst $new_cells { $inst getName }]] \
    -fields {slew cap fanout} -digits 1 > $build_dir/reports/trial.paths.rpt
write_def $build_dir/trial.def
