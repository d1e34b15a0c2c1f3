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
# Pins under one of the top's bus bands are M5 shapes over the logic, each on
# an M6 track of its own, rather than on the edge, where the top's M6 could
# not reach them all. The release band lies over the north of the partition
# and the ingress band over the south.
set assigned {}
if {[info exists band_pins] || [info exists ingress_band_pins]} {
    # The logic column between the first two macro columns from the west,
    # less the keep-outs, or with band_column east the rows between the last
    # macro column and the east edge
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
    if {[info exists band_column] && $band_column eq "east"} {
        set west_edge [expr {[lindex [lsort -real -index 1 $edges] end 1] + $macro_halo_x}]
        set east_edge $die_x1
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
    set middle_x [expr {($west_edge + $east_edge) / 2}]
    set spans [dict create west {} east {} middle $columns]
    foreach x $columns { dict lappend spans [expr {$x < $middle_x ? "west" : "east"}] $x }

    # Macro column and place in it, south to north, of each slot's input
    set slots {}
    foreach {side orientation names_in_column} $macro_columns {
        set index 0
        foreach slot $names_in_column {
            if {[regexp {^in_(\w+)\[(\d+)\]$} $slot -> field bit]} { dict set slots $field:$bit [list $side $index] }
            incr index
        }
    }

    # Two pins within three M5 tracks of each other keep the end-to-end
    # spacing apart in y, which pins on neighbouring M6 tracks would not.
    set placed {}
    proc clear_of_placed {x y} {
        global placed pin_height
        set reach [expr {3 * [micron $::x_step]}]
        set gap [expr {$pin_height + 0.040}]
        foreach point $placed {
            lassign $point other_x other_y
            if {abs($other_x - $x) < $reach && abs($other_y - $y) < $gap - 1e-6} { return 0 }
        }
        return 1
    }

    set report [open $build_dir/reports/band_pins.rpt w]
}

# Places the ports that match patterns in a band of the given depth from the
# north or south edge. Rows are every step-th M6 track from the edge inward,
# or with step 0 tracks spread evenly over the whole band, clear of the top's
# strap pairs by two tracks; straps are the pairs' centres from the middle
# of the band. Pins without a macro stand at the band's edge end across the
# whole width, or, with middle set to centre, in the band's middle rows from
# the middle of the width.
proc place_band {band patterns edge depth straps step {middle edge}} {
    global block die_y1 y_origin y_count y_step band_edge_margin band_strap_width
    global band_layer band_pin_size spans slots assigned placed report
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            if {$name ni $names} { lappend names $name }
        }
    }
    set die_y0 [micron [[$block getDieArea] yMin]]
    set pin_height [lindex $band_pin_size 1]
    set band_middle [expr {$edge eq "north" ? $die_y1 - $depth / 2 : $die_y0 + $depth / 2}]
    set direction [expr {$edge eq "north" ? -1 : 1}]
    set index [expr {$edge eq "north" ? $y_count - 1 : 0}]
    while {$index >= 0 && $index < $y_count} {
        set y [micron [expr {$y_origin + $index * $y_step}]]
        if {$edge eq "north" && $y + $pin_height / 2 <= $die_y1 - $band_edge_margin} break
        if {$edge eq "south" && $y - $pin_height / 2 >= $die_y0 + $band_edge_margin} break
        incr index $direction
    }
    set rows {}
    set stride [expr {$step > 0 ? $step : 1}]
    for {} {$index >= 0 && $index < $y_count && ($step == 0 || [llength $rows] < [llength $names])} {incr index [expr {$direction * $stride}]} {
        set y [micron [expr {$y_origin + $index * $y_step}]]
        if {abs($y - ($edge eq "north" ? $die_y1 : $die_y0)) > $depth - $band_edge_margin} break
        set clear 1
        foreach offset $straps {
            if {abs($y - $band_middle - $offset) < $band_strap_width / 2 + 2 * [micron $y_step]} { set clear 0 }
        }
        if {$clear} { lappend rows $y }
    }
    if {[llength $rows] < [llength $names]} {
        error "the $band band holds [llength $rows] pin tracks for [llength $names] pins"
    }
    if {$step == 0} {
        set tracks [lsort -real $rows]
        set rows {}
        for {set index 0} {$index < [llength $names]} {incr index} {
            lappend rows [lindex $tracks [expr {$index * [llength $tracks] / [llength $names]}]]
        }
    }
    set rows [lsort -real $rows]

    # Each pin goes to the half of the logic column beside the macro column
    # that stores its bits (release_data[b] or in_data[b] beside the macro
    # written with in_data[b]), and in the order of the macros in the column,
    # south to north, so that its wire inside the partition stays short.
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
            set share [expr {(0.5 + $index) / $count}]
            if {$side eq "middle" && $middle eq "centre"} {
                set share [expr {0.5 + 1e-6 * ($index - $count / 2.0)}]
            } elseif {$side eq "middle"} {
                set share [expr {$edge eq "north" ? 1.0 + $share : $share - 1.0}]
            }
            lappend sides [list [lindex $member 0] $side $share]
            incr index
        }
    }
    set sides [lsort -real -index 2 $sides]

    # Within its half, each pin steps seven tracks east of the one before,
    # so that neighbours in y stand apart in x too.
    set steps [dict create west 0 east 0 middle 0]
    set first [dict create west 0 east 0 middle [expr {$middle eq "centre" ? [llength [dict get $spans middle]] / 2 : 0}]]
    foreach entry $sides y $rows {
        lassign $entry name side
        set span [dict get $spans $side]
        for {set tries 0} {$tries < [llength $span]} {incr tries} {
            set x [lindex $span [expr {([dict get $first $side] + [dict get $steps $side] * 7) % [llength $span]}]]
            dict incr steps $side
            if {[clear_of_placed $x $y]} break
        }
        if {$tries == [llength $span]} { error "no M5 track in the $band band clear of other pins for $name" }
        place_pin -pin_name $name -layer $band_layer -location [list $x $y] -pin_size $band_pin_size
        puts $report [format "%-24s %-8s %-6s %9.3f %9.3f" $name $band $side $x $y]
        lappend placed [list $x $y]
        lappend assigned $name
    }
}

if {[info exists band_pins]} {
    place_band release $band_pins north $band_depth $band_straps $band_track_step
}
# The ingress valid enables the clock gates of every input register, which
# spread over the whole band, so it and the other pins without a macro stand
# at the band's centre.
if {[info exists ingress_band_pins]} {
    place_band ingress $ingress_band_pins south $ingress_band_depth $ingress_band_straps $ingress_band_track_step centre
}
if {[info exists report]} { close $report }

# ---- sides -----------------------------------------------------------------
# Where a level sets column_pins, the pins that match a column's patterns
# keep to the part of their edge in front of that column: east of the last
# macro column (east) or between the first two (between).
set column_spans [dict create east [list $die_x0 $die_x1] between [list $die_x0 $die_x1]]
if {[info exists column_pins]} {
    set edges {}
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        lappend edges [list [micron [$box xMin]] [micron [$box xMax]]]
    }
    set edges [lsort -real -index 0 [lsort -unique $edges]]
    dict set column_spans east [list [expr {[lindex [lsort -real -index 1 $edges] end 1] + $macro_halo_x}] $die_x1]
    dict set column_spans between [list [expr {[lindex $edges 0 1] + $macro_halo_x}] \
        [expr {[lindex [lsort -real -index 1 $edges] end 0] - $macro_halo_x}]]
} else {
    set column_pins {}
}
foreach {side patterns} $pin_sides {
    set names [dict create * {}]
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            if {$name in $assigned} continue
            set column *
            foreach {wanted column_patterns} $column_pins {
                foreach column_pattern $column_patterns {
                    if {$column eq "*" && [string match $column_pattern $name]} { set column $wanted }
                }
            }
            dict lappend names $column $name
            lappend assigned $name
        }
    }
    dict for {column members} $names {
        if {![llength $members]} continue
        set region $side:*
        if {$column ne "*"} { set region [format "%s:%.3f-%.3f" $side {*}[dict get $column_spans $column]] }
        set_io_pin_constraint -region $region -pin_names $members
    }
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
