# ============================================================================
# hold_trim.tcl : removes hold cells that routed timing does not need
# ============================================================================
# Hold cells are sized on estimated wires and clock arrivals, and many paths
# come out of routing with more delay than the estimate gave them. Each hold
# cell is removed where its path keeps the margin without it, or else cut to
# the smallest delay cell where hold keeps the margin. A cell on a path with
# less setup slack than setup_guard is left alone, and so is each cell named
# in keep.
# The touched nets lose their wires, ready for an incremental route.

proc signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] eq $direction} { return $iterm }
    }
    error "[$inst getName] has no $direction pin"
}

proc hold_cell_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]] && [regexp {^(HB|BUF)} [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

proc trim_hold_cells {margin smallest report_path {keep {}} {setup_guard 20.0}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set smallest_area [expr {[[$db findMaster $smallest] getWidth] * [[$db findMaster $smallest] getHeight]}]
    set kept {}
    foreach name $keep { dict set kept $name 1 }
    global_route -start_incremental

    # ---- removal ---------------------------------------------------------------
    set hold_names [hold_cell_names]
    set touched {}
    set removed 0
    set removed_area 0
    set cells_before [llength [$block getInsts]]
    foreach name $hold_names {
        if {[dict exists $kept $name]} continue
        set inst [$block findInst $name]
        set input [signal_pin $inst INPUT]
        set output [signal_pin $inst OUTPUT]
        set input_pin [get_pins $name/[[$input getMTerm] getName]]
        set output_pin [get_pins $name/[[$output getMTerm] getName]]
        # A cell on a port's net may be the port's only buffer, which sign-off
        # wants between each port and the logic: it stays.
        if {[llength [[$input getNet] getBTerms]] || [llength [[$output getNet] getBTerms]]} continue
        set delay [expr {[get_property $output_pin arrival_min] - [get_property $input_pin arrival_min]}]
        if {[get_property $output_pin slack_min] - $delay < $margin} continue
        if {[get_property $output_pin slack_max] < $setup_guard} continue

        # One of the two nets survives, with its wires cut short
        set nets [list [[$input getNet] getName] [[$output getNet] getName]]
        set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
        remove_buffers $name
        if {[$block findInst $name] ne "NULL"} { error "hold trim: $name was not removed" }
        foreach net $nets { dict set touched $net 1 }
        incr removed
        incr removed_area $area
    }

    # An unmatched name would make remove_buffers take every buffer
    set cells_after [llength [$block getInsts]]
    if {$cells_after != $cells_before - $removed} {
        error "hold trim: [expr {$cells_before - $cells_after}] cells removed for $removed hold cells"
    }

    # ---- cut to the smallest delay cell ------------------------------------------
    set resized 0
    set resized_area 0
    foreach name [hold_cell_names] {
        if {[dict exists $kept $name]} continue
        set inst [$block findInst $name]
        set master [$inst getMaster]
        if {[$master getName] eq $smallest} continue
        set output [signal_pin $inst OUTPUT]
        set output_pin [get_pins $name/[[$output getMTerm] getName]]
        set setup_before [get_property $output_pin slack_max]
        replace_cell [get_cells $name] $smallest
        if {[get_property $output_pin slack_min] < $margin
            || [get_property $output_pin slack_max] < min($setup_before, 20.0)} {
            replace_cell [get_cells $name] [$master getName]
            continue
        }
        dict set touched [[[signal_pin $inst INPUT] getNet] getName] 1
        dict set touched [[$output getNet] getName] 1
        incr resized
        incr resized_area [expr {[$master getWidth] * [$master getHeight] - $smallest_area}]
    }

    set report [open $report_path w]
    puts $report [format "%-28s %10d" "hold cells" [llength $hold_names]]
    puts $report [format "%-28s %10d" "kept for another mode" [dict size $kept]]
    puts $report [format "%-28s %10d %10.1f um2" "removed" $removed [expr {double($removed_area) / $dbu / $dbu}]]
    puts $report [format "%-28s %10d %10.1f um2" "cut to $smallest" $resized [expr {double($resized_area) / $dbu / $dbu}]]
    puts $report [format "%-28s %10.1f ps" "worst hold slack" [sta::worst_slack -min]]
    puts $report [format "%-28s %10.1f ps" "worst setup slack" [sta::worst_slack -max]]
    close $report

    # ---- wires of the touched nets -----------------------------------------------
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    check_placement -verbose
    global_route -end_incremental
}
