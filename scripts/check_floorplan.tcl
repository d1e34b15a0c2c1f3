# ============================================================================
# check_floorplan.tcl : placed layout and flow settings against the targets
# ============================================================================
# openroad -exit -no_init scripts/check_floorplan.tcl, from the repository root,
# with LEVEL, and STAGE (a DEF under the level's build folder) or DEF, and
# optionally SETTINGS in place of flow/LEVEL.tcl, CHECKS (some of settings,
# utilization, macros, change_room, pins, layers and chains) and EXTRA_LEFS
# (the partitions' LEF views for the top). Exits 1 on any failure.
# The pin check was seen to fail on a bank DEF with present_valid moved to
# the south edge, and on the top with lnk_valid moved to the north half of
# the west edge (make checks-selftest).

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# ---- targets ---------------------------------------------------------------
# Utilization is cells, taps and macros over the core on the routed layout;
# a placement may lie up to 10 points below it, which the clock tree, hold
# buffers and repair take later, and never above it.
# Band pins are pin shapes inside the partition under one of the top's bus
# bands, the release band along the north edge or the ingress band along the
# south: on the band's layer, off the edge, within the band's depth from its
# edge and its share of the width, clear of the macros and each on an M6
# track of its own.
# Spans are where along its edge a pin stands, as shares of the die's or an
# instance's extent: the link pins in the south half of the west edge, beside
# the ingress band, the L2 pins above the probe and the clock pins in the
# middle of the south edge.
# There is one scan chain for each bit of the scan ports.
set targets {
    rsq_bank {
        utilization 54.0
        sides {
            bottom {clk rst_n scan_en scan_in* scan_out* cfg_* credit_* event_*}
        }
        bands {
            release {
                pins  {present_* grant release_*}
                layer M5
                edge  top
                depth 100.0
                span  {0.0 1.0}
            }
            ingress {
                pins  {in_*}
                layer M5
                edge  bottom
                depth 50.0
                span  {0.0 1.0}
            }
        }
        columns    {west MY east R0}
        chain_max  1700
        top_layer  M5
    }
    rsq_probe {
        utilization 52.0
        sides {
            top    {init_done l2_*}
            right  {mem_*}
            bottom {clk rst_n scan_en scan_in* scan_out* cfg_* ecc_* event_*}
        }
        bands {
            release {
                pins  {release_*}
                layer M5
                edge  top
                depth 100.0
                span  {0.5 1.0}
            }
        }
        columns    {west MY east R0}
        chain_max  1700
        top_layer  M5
    }
    rsq_top {
        utilization {}
        sides {
            left   {lnk_*}
            top    {l2_*}
            right  {mem_*}
            bottom {axi_* clk clk_axi_phase scan_* rst_*}
        }
        spans {
            {lnk_*}        {die 0.0 0.5}
            {l2_*}         {u_probe 0.0 1.0}
            {clk scan_clk} {die 0.45 0.55}
        }
        bands      {}
        columns    {}
        chain_max  1700
        top_layer  M7
    }
}
set placement_allowance 10.0

# Stages whose cells are not yet legal: repair puts buffers at the pins they
# serve, inside a keep-out, until detailed placement moves them.
set rough_stages {global_place scan_stitch}

set level    [setting LEVEL rsq_bank]
set revision [setting REVISION base]
set stage    [setting STAGE scan_stitch]
set def      [setting DEF [file join [setting BUILD build] $level $revision $stage.def]]
set settings [setting SETTINGS flow/$level.tcl]
set checks   [setting CHECKS {settings utilization macros change_room pins layers chains}]
if {![dict exists $targets $level]} { puts "FAIL no targets for $level"; exit 1 }
set target [dict get $targets $level]

source flow/platform.tcl
source $settings

# ---- results ---------------------------------------------------------------
proc checked {group} { expr {$group in $::checks} }

# Each result belongs to the group named in CHECKS that holds it
proc result_group {name} {
    switch -glob $name {
        settings:pin_sides { return pins }
        settings:*         { return settings }
        keep-outs          { return macros }
        pin_sides          { return pins }
        default            { return $name }
    }
}

set failures 0
set reported 0
proc result {name ok text} {
    if {![checked [result_group $name]]} return
    puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    incr ::reported
    if {!$ok} { incr ::failures }
}

proc micron {value} { expr {double($value) / $::dbu} }

# ---- layout ----------------------------------------------------------------
if {![file exists $def]} { puts "FAIL no layout $def"; exit 1 }
read_lef $tech_lef
foreach file [cell_lefs $layout_vts] { read_lef $file }
foreach cell $macro_cells { read_lef [macro_lef $cell] }
foreach file [setting EXTRA_LEFS {}] { read_lef $file }
read_def $def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
puts "layout $def"

# ---- settings --------------------------------------------------------------
set top_layer [lindex [split $signal_layers -] end]
result settings:layers [expr {$top_layer eq [dict get $target top_layer]}] \
    "signal layers $signal_layers, the target's top layer [dict get $target top_layer]"
result settings:chains [expr {$scan_max_length <= [dict get $target chain_max]}] \
    "chains of at most $scan_max_length, the target's [dict get $target chain_max]"
if {[dict get $target utilization] ne ""} {
    result settings:utilization [expr {abs($target_utilization - [dict get $target utilization]) < 0.01}] \
        "$target_utilization %, the target's [dict get $target utilization] %"
}
# Each band counts as one more side, by its name.
set target_sides [dict get $target sides]
dict for {name band} [dict get $target bands] { lappend target_sides $name [dict get $band pins] }
set setting_sides $pin_sides
if {[info exists band_pins]} { lappend setting_sides release $band_pins }
if {[info exists ingress_band_pins]} { lappend setting_sides ingress $ingress_band_pins }
set side_faults {}
foreach {side patterns} $setting_sides {
    foreach pattern $patterns {
        foreach {wanted wanted_patterns} $target_sides {
            foreach other $wanted_patterns {
                if {[string match $other [string trimright $pattern *]] || [string match $pattern [string trimright $other *]]} {
                    if {$wanted ne $side} { lappend side_faults "$pattern on $side, not $wanted" }
                }
            }
        }
    }
}
result settings:pin_sides [expr {![llength $side_faults]}] [expr {[llength $side_faults] ? [join $side_faults ", "] : "every interface on its edge"}]
if {[llength [dict get $target columns]]} {
    set column_faults {}
    foreach {side orientation slots} $macro_columns {
        set wanted [dict get [dict get $target columns] $side]
        if {$orientation ne $wanted} { lappend column_faults "$side column $orientation, not $wanted" }
    }
    result settings:columns [expr {![llength $column_faults]}] \
        [expr {[llength $column_faults] ? [join $column_faults ", "] : "west column MY, east column R0"}]
}

# ---- utilization -----------------------------------------------------------
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match *FILLER* [$master getName]] && ![string match *DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[dict get $target utilization] ne ""} {
    set wanted [dict get $target utilization]
    result utilization [expr {$utilization <= $wanted + 0.5 && $utilization >= $wanted - $placement_allowance}] \
        [format "%.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2), the target %.1f %% less up to %.0f points before the tree" \
            $utilization $cell_area $macro_area $core_area $wanted $placement_allowance]
}

# ---- macros ----------------------------------------------------------------
# The top sets no keep-out around its partitions.
set keepout_x [expr {[info exists macro_halo_x] ? round($macro_halo_x * $dbu) : 0}]
set keepout_y [expr {[info exists macro_halo_y] ? round($macro_halo_y * $dbu) : 0}]

if {[checked macros]} {
    set track_y {}
    foreach grid [$block getTrackGrids] {
        if {[[$grid getTechLayer] getName] eq "M4"} { set track_y [$grid getGridPatternY 0] }
    }
    lassign $track_y track_origin track_count track_step

    # A point of a master in die coordinates, for the orientations that macros take
    proc placed_point {inst x y} {
        set box    [$inst getBBox]
        set width  [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        switch [$inst getOrient] {
            R0   { list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] }
            MY   { list [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $y}] }
            MX   { list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $height - $y}] }
            R180 { list [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $height - $y}] }
            default { error "[$inst getName] is turned by [$inst getOrient]" }
        }
    }

    set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set grid_units [expr {round($manufacturing_grid * $dbu)}]
    set macro_faults {}
    set keepout_faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        lassign [$inst getOrigin] origin_x origin_y
        if {$origin_x % $grid_units || $origin_y % $grid_units} { lappend macro_faults "$name off the manufacturing grid" }

        # orientation and the side that the pins face
        set west [expr {([$box xMin] + [$box xMax]) / 2 < $centre_x}]
        set side [expr {$west ? "west" : "east"}]
        if {[llength [dict get $target columns]]} {
            set wanted [dict get [dict get $target columns] $side]
            if {[$inst getOrient] ne $wanted} { lappend macro_faults "$name in the $side column is [$inst getOrient], not $wanted" }
        }
        set pin_x 0
        set pins 0
        set off_track 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    set layer [$shape getTechLayer]
                    if {$layer eq "NULL"} continue
                    lassign [placed_point $inst [expr {([$shape xMin] + [$shape xMax]) / 2}] \
                        [expr {([$shape yMin] + [$shape yMax]) / 2}]] x y
                    incr pin_x $x
                    incr pins
                    if {[$layer getName] eq "M4" && $track_step > 0 && ($y - $track_origin) % $track_step} { incr off_track }
                }
            }
        }
        if {$pins} {
            set mean [expr {$pin_x / $pins}]
            set facing [expr {$mean > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
            set toward [expr {$west ? "east" : "west"}]
            if {$facing ne $toward} { lappend macro_faults "$name has its pins to the $facing, away from the logic" }
        }
        if {$off_track} { lappend macro_faults "$name has $off_track pin shapes off the M4 tracks" }

        # keep-out: no row within the halo, and no cell once placement is legal
        set x0 [expr {[$box xMin] - $keepout_x}]
        set y0 [expr {[$box yMin] - $keepout_y}]
        set x1 [expr {[$box xMax] + $keepout_x}]
        set y1 [expr {[$box yMax] + $keepout_y}]
        foreach other [$block getInsts] {
            if {[[$other getMaster] isBlock] || $stage in $rough_stages} continue
            set other_box [$other getBBox]
            if {[$other_box xMin] < $x1 && $x0 < [$other_box xMax] && [$other_box yMin] < $y1 && $y0 < [$other_box yMax]} {
                lappend keepout_faults "[$other getName] within the keep-out of $name"
            }
        }
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
                lappend keepout_faults "row [$row getName] within the keep-out of $name"
            }
        }
    }
    if {[llength $macros]} {
        result macros [expr {![llength $macro_faults]}] \
            [expr {[llength $macro_faults] ? [join [lrange $macro_faults 0 9] "; "] : "[llength $macros] macros on the grids, oriented and facing the logic"}]
        result keep-outs [expr {![llength $keepout_faults]}] \
            [expr {[llength $keepout_faults] ? "[llength $keepout_faults] faults: [join [lrange $keepout_faults 0 4] {; }]" : "no [expr {$stage in $rough_stages ? {row} : {cell or row}}] within $macro_halo_x um beside or $macro_halo_y um above a macro"}]
    }
}

# ---- room for the late change ---------------------------------------------
if {[info exists change_cells] && [checked change_room]} {
    set rooms {}
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] <= 0} continue
        set box [$blockage getBBox]
        set used 0.0
        foreach inst [$block getInsts] {
            set other [$inst getBBox]
            set dx [expr {min([$other xMax], [$box xMax]) - max([$other xMin], [$box xMin])}]
            set dy [expr {min([$other yMax], [$box yMax]) - max([$other yMin], [$box yMin])}]
            if {$dx > 0 && $dy > 0} { set used [expr {$used + double($dx) * $dy}] }
        }
        set share [expr {100.0 * $used / (double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]))}]
        lappend rooms [list $share [$blockage getMaxDensity]]
    }
    set room_ok [expr {[llength $rooms] > 0}]
    foreach room $rooms { if {[lindex $room 0] > [lindex $room 1] + 10.0} { set room_ok 0 } }

    # The room lies beside the unit: the centre of its cells is within the
    # room's own size of it.
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $change_cells [$inst getName]]} continue
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    set distance -1
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] <= 0 || !$count} continue
        set box [$blockage getBBox]
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
        set distance [expr {hypot($dx, $dy) / $dbu}]
        if {$distance > [lindex $change_room 0]} { set room_ok 0 }
    }
    if {!$count} { set room_ok 0 }
    result change_room $room_ok [expr {[llength $rooms] ?
        "[join [lmap room $rooms { format "%.0f %% used of a room held to %.0f %%" {*}$room }] ", "], [format "%.1f um from the centre of %d cells of %s" $distance $count $change_cells]" : "no room kept"}]
}

# ---- pins ------------------------------------------------------------------
proc edge_of {box} {
    global die
    set gaps [dict create \
        left   [expr {[$box xMin] - [$die xMin]}] \
        right  [expr {[$die xMax] - [$box xMax]}] \
        bottom [expr {[$box yMin] - [$die yMin]}] \
        top    [expr {[$die yMax] - [$box yMax]}]]
    lindex [lsort -stride 2 -index 1 -integer $gaps] 0
}

# Whether a pin touches the die edge
proc on_edge {box} {
    global die
    expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax] || [$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}
}

set m6_pattern {}
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq "M6"} { set m6_pattern [$grid getGridPatternY 0] }
}
lassign $m6_pattern m6_origin m6_count m6_step

proc band_faults {name box band} {
    global die macros keepout_x keepout_y dbu m6_origin m6_step band_tracks
    set faults {}
    set layer [[$box getTechLayer] getName]
    if {$layer ne [dict get $band layer]} { lappend faults "$name on $layer, not [dict get $band layer]" }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set depth [expr {round([dict get $band depth] * $dbu)}]
    if {[dict get $band edge] eq "top" && [$box yMin] < [$die yMax] - $depth} { lappend faults "$name below the band" }
    if {[dict get $band edge] eq "bottom" && [$box yMax] > [$die yMin] + $depth} { lappend faults "$name above the band" }
    if {[on_edge $box]} { lappend faults "$name on the [edge_of $box] edge, not inside the band" }
    lassign [dict get $band span] share_west share_east
    if {$x < [$die xMin] + $share_west * [$die dx] || $x > [$die xMin] + $share_east * [$die dx]} {
        lappend faults "$name outside the band's share of the width"
    }
    foreach inst $macros {
        set other [$inst getBBox]
        if {[$box xMin] < [$other xMax] + $keepout_x && [$other xMin] - $keepout_x < [$box xMax]
            && [$box yMin] < [$other yMax] + $keepout_y && [$other yMin] - $keepout_y < [$box yMax]} {
            lappend faults "$name over [$inst getName]"
        }
    }
    if {$m6_step <= 0 || ($y - $m6_origin) % $m6_step} {
        lappend faults "$name off the M6 tracks"
    } else {
        set track [expr {($y - $m6_origin) / $m6_step}]
        if {[dict exists $band_tracks $track]} {
            lappend faults "$name shares an M6 track with [dict get $band_tracks $track]"
        }
        dict set band_tracks $track $name
    }
    return $faults
}

# Whether a pin on its edge stands within the span that its pattern names
proc span_faults {name box edge} {
    global target die block dbu
    if {![dict exists $target spans]} { return {} }
    foreach {patterns span} [dict get $target spans] {
        if {![llength [lmap pattern $patterns { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
        lassign $span reference low high
        if {$reference eq "die"} {
            set extent $die
        } else {
            set inst [$block findInst $reference]
            if {$inst eq "NULL"} { return [list "no instance $reference for the span of $name"] }
            set extent [$inst getBBox]
        }
        if {$edge in {top bottom}} {
            set at [expr {([$box xMin] + [$box xMax]) / 2}]
            set from [expr {[$extent xMin] + $low * ([$extent xMax] - [$extent xMin])}]
            set to [expr {[$extent xMin] + $high * ([$extent xMax] - [$extent xMin])}]
        } else {
            set at [expr {([$box yMin] + [$box yMax]) / 2}]
            set from [expr {[$extent yMin] + $low * ([$extent yMax] - [$extent yMin])}]
            set to [expr {[$extent yMin] + $high * ([$extent yMax] - [$extent yMin])}]
        }
        if {$at < $from || $at > $to} {
            return [list [format "%s at %.3f um along the %s edge, outside %.3f to %.3f um (%s)" \
                $name [expr {double($at) / $dbu}] $edge [expr {double($from) / $dbu}] [expr {double($to) / $dbu}] $reference]]
        }
        return {}
    }
    return {}
}

set pin_faults {}
set layer_faults {}
set band_tracks {}
set band_count 0
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set wanted ""
    foreach {side patterns} $target_sides {
        foreach pattern $patterns { if {$wanted eq "" && [string match $pattern $name]} { set wanted $side } }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edge [edge_of $box]
            if {$wanted eq ""} {
                lappend pin_faults "$name has no target edge"
            } elseif {[dict exists [dict get $target bands] $wanted]} {
                lappend pin_faults {*}[band_faults $name $box [dict get $target bands $wanted]]
                incr band_count
            } elseif {$edge ne $wanted} {
                lappend pin_faults "$name on the $edge edge, not $wanted"
            } elseif {![on_edge $box]} {
                lappend pin_faults "$name stands inside the die, off the $edge edge"
            } else {
                lappend pin_faults {*}[span_faults $name $box $edge]
            }
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend layer_faults "pin $name on [[$box getTechLayer] getName]" }
        }
    }
    if {![llength [$bterm getBPins]]} { lappend pin_faults "$name is not placed" }
}
result pin_sides [expr {![llength $pin_faults]}] \
    [expr {[llength $pin_faults] ? "[llength $pin_faults] faults: [join [lrange $pin_faults 0 4] {; }]" :
        "[expr {[llength [$block getBTerms]] - $band_count}] pins on their interface's edge, $band_count in the bands on tracks of their own"}]

# ---- layers ----------------------------------------------------------------
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                lappend layer_faults "supply wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}
result layers [expr {![llength $layer_faults]}] \
    [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 4] "; "] : "pins and supply wires on [dict get $target top_layer] and below"}]

# ---- scan chains -----------------------------------------------------------
if {[checked chains]} {
    proc is_scan {inst} { regexp {^SDF[HL]x} [[$inst getMaster] getName] }
    proc is_buffer {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }

    # The scan input that a net reaches, through buffers and inverters that
    # repair may have put on the way
    proc scan_sinks {net} {
        set found {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {[is_scan $inst] && $pin eq "SI"} {
                lappend found $inst
            } elseif {[is_buffer $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[scan_sinks [$out getNet]] }
                }
            }
        }
        return $found
    }

    # Whether a net reaches the port, through buffers
    proc reaches_port {net port} {
        foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_buffer $inst]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} { return 1 }
            }
        }
        return 0
    }

    set scan_flops 0
    set plain_flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[is_scan $inst]} { incr scan_flops } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} { incr plain_flops }
    }

    set chain_faults {}
    set lengths {}
    set visited 0
    set chain_count 0
    while {[$block findBTerm "$scan_in_port\[$chain_count\]"] ne "NULL"} { incr chain_count }
    if {!$chain_count} { lappend chain_faults "no $scan_in_port\[0\]" }
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set in  [$block findBTerm "$scan_in_port\[$chain\]"]
        set out "$scan_out_port\[$chain\]"
        if {$in eq "NULL" || [$in getNet] eq "NULL"} { lappend chain_faults "no $scan_in_port\[$chain\]"; continue }
        set net [$in getNet]
        set length 0
        set last ""
        while {![reaches_port $net $out]} {
            set next [scan_sinks $net]
            if {[llength $next] != 1} {
                lappend chain_faults "chain $chain breaks after $length flip-flops ([llength $next] scan inputs follow)"
                break
            }
            set last [lindex $next 0]
            incr length
            if {$length > $scan_flops} { lappend chain_faults "chain $chain loops"; break }
            set net ""
            foreach iterm [$last getITerms] { if {[$iterm isOutputSignal]} { set net [$iterm getNet] } }
            if {$net eq "" || $net eq "NULL"} { lappend chain_faults "chain $chain ends at [$last getName]"; break }
        }
        lappend lengths $length
        incr visited $length
        if {$length > [dict get $target chain_max]} { lappend chain_faults "chain $chain holds $length flip-flops" }
        if {$last ne "" && [string match *sync_stage1* [$last getName]]} {
            lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
        }
    }
    if {$plain_flops} { lappend chain_faults "$plain_flops flip-flops are not scan flip-flops" }
    if {$visited != $scan_flops} { lappend chain_faults "the chains hold $visited of $scan_flops scan flip-flops" }
    result chains [expr {![llength $chain_faults]}] \
        [expr {[llength $chain_faults] ? [join $chain_faults "; "] : "[llength $lengths] chains of [join $lengths { and }] flip-flops"}]
}

# ---- verdict ---------------------------------------------------------------
if {!$reported} {
    puts "FAIL nothing checked: CHECKS is $checks"
    exit 1
}
if {$failures} {
    puts "floorplan check of $level: $failures failed"
    exit 1
}
puts "floorplan check of $level: passed"
exit 0
