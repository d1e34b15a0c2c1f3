# ============================================================================
# check_groute.tcl : partition global route, overflow by area
# ============================================================================
# $(PNR) scripts/check_groute.tcl, from the repository root, with LEVEL, DB (a
# routed database of the level), REPORT (the area table to write) and
# optionally ADJUSTMENT (a capacity reduction of M2 to M5, 0 as in the route
# stage). Stops with an error where the router's summary cannot be read.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set level      [setting LEVEL rsq_bank]
set db         [setting DB {}]
set report     [setting REPORT {}]
set adjustment [setting ADJUSTMENT 0]
if {$db eq "" || $report eq ""} { error "DB and REPORT must be given" }
if {![file exists $db]} { error "no database $db" }
set work [file dirname $report]
file mkdir $work

source flow/platform.tcl
source flow/$level.tcl

read_db $db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- global route ----------------------------------------------------------
# The router skips nets that already have detailed routes, so the signal
# wires are taken out and every net is routed again on the final netlist.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$adjustment > 0} { set_global_routing_layer_adjustment M2-M5 $adjustment }

set congestion $work/congestion.rpt
set log $work/groute.log
file delete -force $congestion $log $report
log_begin $log
global_route -allow_congestion -verbose -congestion_report_file $congestion
log_end

# ---- router's summary ------------------------------------------------------
set stream [open $log r]
set text [read $stream]
close $stream
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text -> total]} {
    error "no congestion summary in $log"
}

# The congestion report lists each overflowed gcell edge with its box, and is
# written only where there is overflow.
set cells {}
if {[file exists $congestion]} {
    set stream [open $congestion r]
    set text [read $stream]
    close $stream
    foreach {match overflow x0 y0 x1 y1} [regexp -all -inline \
            {congestion:([0-9]+)\s*\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
        lappend cells [list [expr {0.5 * ($x0 + $x1)}] [expr {0.5 * ($y0 + $y1)}] $overflow]
    }
}
if {$total > 0 && ![llength $cells]} { error "overflow $total, but no gcells in $congestion" }

# ---- areas -----------------------------------------------------------------
# The macro columns split the core into the channels west of, inside, between
# and east of them; a gcell inside a macro's box is over the macro.
proc micron {value} { expr {double($value) / $::dbu} }

set core [$block getCoreArea]
set core_x0 [micron [$core xMin]]
set core_x1 [micron [$core xMax]]
set centre [expr {0.5 * ($core_x0 + $core_x1)}]
set macros {}
set columns [dict create west {} east {}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [micron [$box xMin]]
    set x1 [micron [$box xMax]]
    lappend macros [list $x0 [micron [$box yMin]] $x1 [micron [$box yMax]]]
    set side [expr {0.5 * ($x0 + $x1) < $centre ? "west" : "east"}]
    if {[dict get $columns $side] eq ""} {
        dict set columns $side [list $x0 $x1]
    } else {
        lassign [dict get $columns $side] low high
        dict set columns $side [list [expr {min($low, $x0)}] [expr {max($high, $x1)}]]
    }
}
if {![llength $macros]} { error "no macros in $db" }

# Bounds in x of each channel, west to east
set bounds [list west_edge $core_x0]
if {[dict get $columns west] ne ""} {
    lappend bounds west_column [lindex [dict get $columns west] 0] logic_column [lindex [dict get $columns west] 1]
}
if {[dict get $columns east] ne ""} {
    lappend bounds east_column [lindex [dict get $columns east] 0] east_edge [lindex [dict get $columns east] 1]
}

proc area_of {x y} {
    foreach box $::macros {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return over_macros }
    }
    set name west_edge
    foreach {area from} $::bounds { if {$x >= $from} { set name $area } }
    return $name
}

set totals [dict create]
set counts [dict create]
foreach {area from} $bounds {
    dict set totals $area 0
    dict set counts $area 0
}
dict set totals over_macros 0
dict set counts over_macros 0
foreach cell $cells {
    lassign $cell x y overflow
    set area [area_of $x $y]
    dict incr totals $area $overflow
    dict incr counts $area
}

set stream [open $report w]
puts $stream [format "%-22s %10s %10s" area overflow gcells]
dict for {area overflow} $totals {
    puts $stream [format "%-22s %10d %10d" $area $overflow [dict get $counts $area]]
}
puts $stream [format "%-22s %10d %10d" die $total [llength $cells]]
close $stream
puts "global route of $level: overflow $total, areas in $report"
