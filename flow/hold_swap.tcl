# ============================================================================
# hold_swap.tcl : last hold misses mended by slower cell flavours
# ============================================================================
# The routed repair pads hold only where setup keeps what it aims at, so an
# input path whose setup and hold windows are both narrow can stay a few ps
# short of the floor. A cell on such a path takes the next slower threshold
# flavour of the same size, so that pins and wires stay as routed. A swap
# stands only if the path gains and no path through the cell falls below
# setup_keep.

set hold_swap_flavours {SL L R}

proc slower_flavour {master} {
    global hold_swap_flavours
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavour]} { return "" }
    set next [expr {[lsearch $hold_swap_flavours $flavour] + 1}]
    if {$next >= [llength $hold_swap_flavours]} { return "" }
    return $base[lindex $hold_swap_flavours $next]
}

# Cells that drive a port or are driven by one stay as placed
proc port_cell {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]]} { return 1 }
    }
    return 0
}

proc hold_swap {floor setup_keep report} {
    set block [ord::get_db_block]
    set stream [open $report w]
    set swaps 0
    set short 0
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $floor] {
        set endpoint [get_property $path endpoint]
        set before [get_property $endpoint slack_min]
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {[port_cell $inst] || [$inst isDoNotTouch]} continue
            lappend cells $inst
        }

        # Latest cells first, nearest the endpoint
        foreach inst [lreverse $cells] {
            while {[get_property $endpoint slack_min] < $floor} {
                set master [[$inst getMaster] getName]
                set slower [slower_flavour $master]
                if {$slower eq ""} break
                set hold [get_property $endpoint slack_min]
                replace_cell [get_cells [$inst getName]] $slower
                set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
                if {[get_property $endpoint slack_min] <= $hold || [get_property $output slack_max] < $setup_keep} {
                    replace_cell [get_cells [$inst getName]] $master
                    break
                }
                puts $stream [format "%-56s %-32s %-28s" [get_full_name $endpoint] [$inst getName] $slower]
                incr swaps
            }
        }
        set after [get_property $endpoint slack_min]
        if {$after < $floor} { incr short }
        puts $stream [format "%-56s %8.1f -> %8.1f ps" [get_full_name $endpoint] $before $after]
    }
    puts $stream [format "%-28s %10d" "cells swapped" $swaps]
    puts $stream [format "%-28s %10d" "endpoints still short" $short]
    puts $stream [format "%-28s %10.1f ps" "worst hold slack" [sta::worst_slack -min]]
    puts $stream [format "%-28s %10.1f ps" "worst setup slack" [sta::worst_slack -max]]
    close $stream
}
