# ============================================================================
# pin_place.tcl : band pins over the logic, edge pins by interface
# ============================================================================
source flow/load.tcl
load_stage macro_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

proc micron {value} { expr {double($value) / $::dbu} }

# ---- band pins -------------------------------------------------------------
set assigned {}
if {[info exists band_pins]} {
    set names {}
    foreach pattern $band_pins {
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            if {$name ni $names} { lappend names $name }
        }
    }

    # The logic column between the first two macro columns from the west,
    # less the keep-outs
    set edges {}
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        lappend edges [list [micron [$box xMin]] [micron [$box xMax]]]
    }
    set edges [lsort -real -index 0 [lsort -unique $edges]]
    set west_edge [expr {[lindex $edges 0 1] + $macro_halo_x}]
    set east_edge $die_x1
    foreach edge $edges {
        if {[lindex $edge 0] > [lindex $edges 0 1]} { set east_edge [expr {[lindex $edge 0] - $macro_halo_x}]; break }
    }

    # M5 tracks clear of the partition's own strap pairs. A strap is wide
    # metal, which wants 72 nm to any shape; a track more is kept.
    set x_pattern {}
    set y_pattern {}
    foreach grid [$block getTrackGrids] {
        set name [[$grid getTechLayer] getName]
        if {$name eq $band_layer} { set x_pattern [$grid getGridPatternX 0] }
        if {$name eq "M6"} { set y_pattern [$grid getGridPatternY 0] }
    }
    if {![llength $x_pattern] || ![llength $y_pattern]} { error "no $band_layer or M6 tracks" }
    lassign $x_pattern x_origin x_count x_step
    lassign $y_pattern y_origin y_count y_step
    set pin_width  [lindex $band_pin_size 0]
    set pin_height [lindex $band_pin_size 1]
    set pair   [expr {2 * $strap_width + $strap_spacing}]
    set margin [expr {$strap_spacing + [micron $x_step] + $pin_width / 2}]
    set columns {}
    for {set index 0} {$index < $x_count} {incr index} {
        set x [micron [expr {$x_origin + $index * $x_step}]]
        if {$x - $pin_width / 2 < $west_edge || $x + $pin_width / 2 > $east_edge} continue
        set strap [expr {fmod($x - $die_x0 - $strap_offset + $strap_width / 2 + $strap_pitch, $strap_pitch)}]
        if {$strap < $pair + $margin || $strap > $strap_pitch - $margin} continue
        lappend columns $x
    }

    # M6 tracks from the north edge down, every band_track_step-th one, clear
    # of the top's strap pairs by two tracks
    set middle [expr {$die_y1 - $band_depth / 2}]
    set index [expr {$y_count - 1}]
    while {$index > 0 && [micron [expr {$y_origin + $index * $y_step}]] + $pin_height / 2 > $die_y1 - $band_edge_margin} {
        incr index -1
    }
    set rows {}
    for {} {$index >= 0 && [llength $rows] < [llength $names]} {incr index -$band_track_step} {
        set y [micron [expr {$y_origin + $index * $y_step}]]
        if {$y < $die_y1 - $band_depth + $band_edge_margin} break
        set clear 1
        foreach offset $band_straps {
            if {abs($y - $middle - $offset) < $band_strap_width / 2 + 2 * [micron $y_step]} { set clear 0 }
        }
        if {$clear} { lappend rows $y }
    }
    if {[llength $rows] < [llength $names]} {
        error "the band holds [llength $rows] pin tracks for [llength $names] pins"
    }
    set rows [lsort -real $rows]

    # Each pin goes to the half of the logic column beside the macro column
    # that stores its bits (release_data[b] beside the macro written with
    # in_data[b]), and to the height of that macro in the column, so that
    # its wire inside the partition stays short. Pins without a macro take
    # the north end of the band and the whole width.
    set slots {}
    foreach {side orientation names_in_column} $macro_columns {
        set index 0
        foreach slot $names_in_column {
            if {[regexp {^in_(\w+)\[(\d+)\]$} $slot -> field bit]} { dict set slots $field:$bit [list $side $index] }
            incr index
        }
    }
    set ranked {}
    foreach name $names {
        set side middle
        set order 99
        set bit 0
        if {[regexp {^[a-z]+_(\w+)\[(\d+)\]$} $name -> field bit]} {
            set key $field:[expr {$bit / 64 * 64}]
            if {[dict exists $slots $key]} { lassign [dict get $slots $key] side order }
        }
        lappend ranked [list $name $side $order $bit]
    }
    set sides {}
    foreach side {west east middle} {
        set members [lsearch -all -inline -index 1 $ranked $side]
        set members [lsort -integer -index 3 $members]
        set members [lsort -integer -index 2 $members]
        set count [llength $members]
        set index 0
        foreach member $members {
            set share [expr {$side eq "middle" ? 1.0 + double($index) / $count : (0.5 + $index) / $count}]
            lappend sides [list [lindex $member 0] $side $share]
            incr index
        }
    }
    set sides [lsort -real -index 2 $sides]

    # Within its half, each pin steps seven tracks east of the one before,
    # so that neighbours in y stand apart in x too.
    set middle_x [expr {($west_edge + $east_edge) / 2}]
    set spans [dict create west {} east {} middle $columns]
    foreach x $columns { dict lappend spans [expr {$x < $middle_x ? "west" : "east"}] $x }
    set steps [dict create west 0 east 0 middle 0]
    set report [open $build_dir/reports/band_pins.rpt w]
    foreach entry $sides y $rows {
        lassign $entry name side
        set span [dict get $spans $side]
        set x [lindex $span [expr {[dict get $steps $side] * 7 % [llength $span]}]]
        dict incr steps $side
        place_pin -pin_name $name -layer $band_layer -location [list $x $y] -pin_size $band_pin_size
        puts $report [format "%-24s %-6s %9.3f %9.3f" $name $side $x $y]
        lappend assigned $name
    }
    close $report
}

# ---- sides -----------------------------------------------------------------
foreach {side patterns} $pin_sides {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            if {$name in $assigned} continue
            lappend names $name
            lappend assigned $name
        }
    }
    set_io_pin_constraint -region $side:* -pin_names $names
}

foreach port [get_ports *] {
    if {[get_full_name $port] ni $assigned} { error "port [get_full_name $port] has no side" }
}

# ---- strap positions -------------------------------------------------------
# Pins are placed before the grid, so the M5 strap pairs of the power grid are
# kept clear on the top and bottom edges. The strap offset is its centre line,
# and a strap is wide metal, which wants 72 nm to any shape.
set excluded {}
set pair [expr {2 * $strap_width + $strap_spacing}]
for {set x [expr {$die_x0 + $strap_offset - $strap_width / 2}]} {$x < $die_x1} {set x [expr {$x + $strap_pitch}]} {
    set from [expr {max($die_x0, $x - 2 * $strap_spacing)}]
    set to   [expr {min($die_x1, $x + $pair + 2 * $strap_spacing)}]
    foreach side {top bottom} { lappend excluded -exclude [format "%s:%.3f-%.3f" $side $from $to] }
}

# The top and bottom edges in front of the macro columns stay free, so that
# the pins face logic rows and not the few rows at the end of a column.
foreach inst [macro_instances] {
    set box [$inst getBBox]
    set from [expr {max($die_x0, double([$box xMin]) / $dbu - $macro_halo_x)}]
    set to   [expr {min($die_x1, double([$box xMax]) / $dbu + $macro_halo_x)}]
    foreach side {top bottom} { lappend excluded -exclude [format "%s:%.3f-%.3f" $side $from $to] }
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -corner_avoidance $pin_corner_keepout -min_distance 2 -min_distance_in_tracks {*}$excluded

save_stage pin_place
