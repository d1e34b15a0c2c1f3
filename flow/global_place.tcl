# ============================================================================
# global_place.tcl : timing-driven global placement and repair
# ============================================================================
source flow/load.tcl
source flow/spares.tcl
load_stage [expr {[info exists late_change_instance] ? "late_change" : "scan_swap"}]

# ---- logic columns ---------------------------------------------------------
# Where a level sets column_cells, every cell is given to the rows between
# the first two macro columns (between) or to those east of the last one
# (east), so that few wires, and none on a path twice, cross the east macro
# column, whose rows at its ends hold only a few hundred tracks. The cells
# that match the patterns, the macros among them, and the ports stay on
# their own side, other registers go east, and a gate goes between where all
# that it reads comes from there or all that it drives ends there. The
# columns hold for global placement only, so that buffers and repairs later
# go where they are needed.
set column_regions {}
if {[info exists column_cells]} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set halo  [expr {round($macro_halo_x * $dbu)}]
    set edges {}
    foreach inst [macro_instances] { lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] }
    set edges [lsort -integer -index 0 [lsort -unique $edges]]
    set boxes [dict create \
        between [list [expr {[lindex $edges 0 1] + $halo}] [expr {[lindex [lsort -integer -index 1 $edges] end 0] - $halo}]] \
        east    [list [expr {[lindex [lsort -integer -index 1 $edges] end 1] + $halo}] [$core xMax]]]
    set sides [dict create between A east B]

    # The first column with a matching pattern takes a cell.
    set graph [open $build_dir/partition.graph w]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set found ""
        foreach {column patterns} $column_cells {
            foreach pattern $patterns {
                if {$found eq "" && [string match $pattern $name]} { set found $column }
            }
        }
        if {$found ne ""} {
            puts $graph "[dict get $sides $found] $name"
        } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            puts $graph "R $name"
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                dict for {column span} $boxes {
                    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { puts $graph "[dict get $sides $column] <[$bterm getName]>" }
                }
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set drivers {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [[$iterm getInst] getName] } else { lappend loads [[$iterm getInst] getName] }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { lappend drivers <[$bterm getName]> } else { lappend loads <[$bterm getName]> }
        }
        if {[llength $drivers] != 1 || ![llength $loads]} continue
        puts $graph "N [lindex $drivers 0] [join [lsort -unique $loads]]"
    }
    close $graph
    exec python3 flow/partition.py $build_dir/partition.graph $build_dir/partition.sides >@ stdout 2>@ stderr

    foreach column {between east} {
        lassign [dict get $boxes $column] x0 x1
        set region [odb::dbRegion_create $block column_$column]
        odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
        dict set column_regions [dict get $sides $column] $region
    }
    set counts [dict create A 0 B 0]
    set stream [open $build_dir/partition.sides]
    while {[gets $stream line] >= 0} {
        lassign [split $line " "] name side
        if {[string match <*> $name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "partition names no cell $name" }
        [dict get $column_regions $side] addInst $inst
        dict incr counts $side
    }
    close $stream
    set report [open $build_dir/reports/columns.rpt w]
    puts $report [format "%-8s %6d cells" between [dict get $counts A]]
    puts $report [format "%-8s %6d cells" east [dict get $counts B]]
    close $report
}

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

    # The legal placement check refuses fixed cells under a blockage, so the
    # room moves sideways, by whole microns, off any tap or end cell.
    set fixed {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
        set box [$inst getBBox]
        lappend fixed [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    set shift ""
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
        set a [expr {$x0 + $step}]
        set b [expr {$x1 + $step}]
        if {$a < [$core xMin] / double($dbu) || $b > [$core xMax] / double($dbu)} continue
        set clear 1
        foreach box $fixed {
            lassign $box fx0 fy0 fx1 fy1
            if {$fx0 < $b && $a < $fx1 && $fy0 < $y1 && $y0 < $fy1} { set clear 0; break }
        }
        if {$clear} { set shift $step; break }
    }
    if {$shift eq ""} { error "no room of $width x $height um clear of tap and end cells near $change_cells" }
    set x0 [expr {$x0 + $shift}]
    set x1 [expr {$x1 + $shift}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $density
    global_placement -timing_driven -incremental -density $place_density
    set report [open $build_dir/reports/change_room.rpt w]
    puts $report [format "%d cells of %s, room %.1f %.1f %.1f %.1f at %s %% density" $count $change_cells $x0 $y0 $x1 $y1 $density]
    close $report
}

dict for {side region} $column_regions { odb::dbRegion_destroy $region }

# ---- spare cells -------------------------------------------------------------
# Each pool stands around the mean place of the cells it serves, found by
# their names; legalisation in the detailed placement stage gives them sites.
set spare_counts [place_spare_pools $spare_pools]
set report [open $build_dir/reports/spares.rpt w]
dict for {key count} $spare_counts { puts $report [format "%-24s %5d" $key $count] }
close $report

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
