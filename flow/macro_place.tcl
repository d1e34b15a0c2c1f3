# ============================================================================
# macro_place.tcl : macro columns, keep-outs and taps
# ============================================================================
source flow/load.tcl
load_stage floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# ---- identities ------------------------------------------------------------
# Input ports that reach a pin through at most two registers
proc source_ports {pin} {
    set ports {}
    set frontier [list $pin]
    for {set hop 0} {$hop < 3 && [llength $frontier]} {incr hop} {
        set next {}
        foreach sink $frontier {
            foreach start [get_fanin -to $sink -startpoints_only] {
                set name [get_full_name $start]
                if {[llength [get_ports -quiet $name]]} {
                    lappend ports $name
                    continue
                }
                set cell [get_cells -of_objects $start]
                foreach data [get_pins -of_objects $cell -filter "direction == input"] {
                    if {[get_full_name $data] ne $name} { lappend next $data }
                }
            }
        }
        set frontier $next
    }
    lsort -unique $ports
}

# With no pin named, slots are taken in the order of the macros' names.
set owners {}
set by_name [lsort [lmap inst [macro_instances] { $inst getName }]]
foreach inst [macro_instances] {
    if {$macro_pin eq ""} continue
    set name [$inst getName]
    foreach port [source_ports [get_pins $name/$macro_pin]] { dict lappend owners $port $name }
}

# ---- columns ---------------------------------------------------------------
proc snap {value step} { expr {round(floor($value / $step + 1e-6)) * $step} }

set placed {}
foreach {side orientation slots} $macro_columns {
    set names {}
    foreach slot $slots {
        if {$macro_pin eq ""} {
            set by_name [lassign $by_name name]
            if {$name eq ""} { error "fewer macros than slots" }
            lappend names $name
            continue
        }
        if {![dict exists $owners $slot] || [llength [dict get $owners $slot]] != 1} {
            error "no single macro takes $slot at its $macro_pin"
        }
        lappend names [lindex [dict get $owners $slot] 0]
    }

    set heights [lmap name $names { expr {double([[[$block findInst $name] getMaster] getHeight]) / $dbu} }]
    set width [expr {double([[[$block findInst [lindex $names 0]] getMaster] getWidth]) / $dbu}]
    # Where a level sets macro_gap_y, the macros of a column stand that far
    # apart, so that pins at their ends can be reached.
    set gap [expr {[info exists macro_gap_y] ? $macro_gap_y : 0.0}]
    set column_height [expr {[tcl::mathop::+ {*}$heights] + $gap * ([llength $heights] - 1)}]
    set y [expr {$core_y0 + [snap [expr {($core_y1 - $core_y0 - $column_height) / 2}] $macro_step_y]}]
    if {$side eq "west"} {
        set x $core_x0
    } elseif {[info exists macro_east_x]} {
        set x [expr {$core_x0 + [snap $macro_east_x $macro_step_x]}]
    } else {
        set x [expr {$core_x0 + [snap [expr {$core_x1 - $core_x0 - $width}] $macro_step_x]}]
    }

    foreach name $names height $heights {
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        [$block findInst $name] setPlacementStatus FIRM
        lappend placed $name
        set y [expr {$y + $height + $gap}]

        # The gap is closed to wires below the straps over the macros' width
        # but for the pin edge, as it is too narrow to carry a bus across.
        if {$gap > 0 && $name ne [lindex $names end]} {
            set box [[$block findInst $name] getBBox]
            set pin_edge [expr {round(0.2 * $dbu)}]
            set x0 [expr {$orientation eq "MY" ? [$box xMin] : [$box xMin] + $pin_edge}]
            set x1 [expr {$orientation eq "MY" ? [$box xMax] - $pin_edge : [$box xMax]}]
            foreach layer {M1 M2 M3 M4} {
                odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
                    $x0 [$box yMax] $x1 [expr {[$box yMax] + round($gap * $dbu)}]
            }
        }
    }
}

foreach inst [macro_instances] {
    if {[$inst getName] ni $placed} { error "macro [$inst getName] has no slot" }
}
check_macros macro_place

# ---- keep-outs and taps ----------------------------------------------------
# Rows are cut back by the keep-out around each macro, and a placement
# blockage over the same box keeps global placement out of it too. The taps
# follow the kit's spacing.
foreach inst [macro_instances] {
    set box [$inst getBBox]
    set x0 [expr {max($core_x0, double([$box xMin]) / $dbu - $macro_halo_x)}]
    set y0 [expr {max($core_y0, double([$box yMin]) / $dbu - $macro_halo_y)}]
    set x1 [expr {min($core_x1, double([$box xMax]) / $dbu + $macro_halo_x)}]
    set y1 [expr {min($core_y1, double([$box yMax]) / $dbu + $macro_halo_y)}]
    create_blockage -region [list $x0 $y0 $x1 $y1]
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
connect_supplies

set report [open $build_dir/reports/macro_place.rpt w]
foreach inst [macro_instances] {
    set box [$inst getBBox]
    puts $report [format "%-40s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $report

save_stage macro_place
