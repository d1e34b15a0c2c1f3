# ============================================================================
# pin_place.tcl : pins by interface on their edges
# ============================================================================
source flow/load.tcl
load_stage macro_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]

# ---- sides -----------------------------------------------------------------
set assigned {}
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
# kept clear on the top and bottom edges.
set excluded {}
set pair [expr {2 * $strap_width + $strap_spacing}]
for {set x [expr {$die_x0 + $strap_offset}]} {$x < $die_x1} {set x [expr {$x + $strap_pitch}]} {
    set from [expr {max($die_x0, $x - $strap_spacing)}]
    set to   [expr {min($die_x1, $x + $pair + $strap_spacing)}]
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
