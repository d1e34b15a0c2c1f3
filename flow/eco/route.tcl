# ============================================================================
# route.tcl : eco edits on the routed base, placed and routed in place
# ============================================================================
source flow/load.tcl
set base_dir [setting ECO_BASE_DIR [file join [setting BUILD build] $level base]]

# The port budgets count from the registers' mean clock arrival once the tree
# is marked built.
set ::clock_tree_built 1
read_timing_views $timing_corners
read_db $base_dir/final.odb
read_constraints
read_sdc constraints/$level.eco.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer
source $build_dir/eco/patch.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
source flow/eco/edits.tcl

# ---- start state -----------------------------------------------------------
# Every cell of the base keeps its place; the hit select's centre seeds the
# places of the new cells.
lassign [cells_centre $change_cells] hit_x hit_y

remove_fillers
set base_cells {}
foreach inst [$block getInsts] { dict set base_cells [$inst getName] 1 }
global_route -start_incremental

# ---- netlist edits ---------------------------------------------------------
set new_cells [create_patch_cells]
rewire_patch_pins
remove_swept_cells
place_new_cells $new_cells $hit_x $hit_y

# ---- clock and scan of new flip-flops ----------------------------------------
# A new flip-flop joins the nearest leaf of its clock's tree that has fewer
# sinks than the fullest leaf, so that no clock buffer is added. It takes the
# scan enable of its nearest scan flip-flop and enters the chain behind that
# flip-flop.
proc clock_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return [$iterm getNet] } }
    return "NULL"
}

proc clock_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { incr count }
    }
    return $count
}

# Root of a leaf: the clock port, or the clock gate whose output leads to it
proc clock_root {net} {
    for {set hops 0} {$hops < 64} {incr hops} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [clock_driver $net]
        if {$driver eq ""} { return "" }
        if {![string match BUF* [[$driver getMaster] getName]]} { return [$driver getName] }
        set net [input_net $driver]
    }
    return ""
}

proc scan_flops {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
        set inst
    }
}

proc distance {first second} {
    lassign [centre $first] x0 y0
    lassign [centre $second] x1 y1
    expr {abs($x0 - $x1) + abs($y0 - $y1)}
}

# The pin that takes the scan chain on from a flip-flop's output, and the net
# in front of it: {pin iterm net} or {port bterm net}. The routed repair also
# leads chains through buffers and inverter pairs of the logic.
proc chain_successor {inst} {
    set stack [list [output_net $inst]]
    set found {}
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} $master]} {
                lappend found [list pin $iterm $net]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                lappend stack [output_net $load]
            }
        }
        foreach bterm [$net getBTerms] { lappend found [list port $bterm $net] }
    }
    return $found
}

if {[llength $eco_flops]} {
    set leaves {}
    foreach net [$block getNets] {
        set driver [clock_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set sinks [clock_sinks $net]
        if {!$sinks} continue
        dict lappend leaves [clock_root $net] [list $net $driver $sinks]
    }
    set scan_cells [scan_flops]
}
set report [open $build_dir/reports/eco_flops.rpt w]
foreach entry $eco_flops {
    lassign $entry name master_name root
    set flop [inst_named $name]
    if {![dict exists $leaves $root]} { error "no clock leaf under $root for $name" }
    set fullest 0
    foreach leaf [dict get $leaves $root] { set fullest [expr {max($fullest, [lindex $leaf 2])}] }
    set best ""
    foreach leaf [dict get $leaves $root] {
        lassign $leaf net driver sinks
        if {$sinks >= $fullest} continue
        set gap [distance $flop $driver]
        if {$best eq "" || $gap < $best_gap} { set best $leaf; set best_gap $gap }
    }
    if {$best eq ""} { error "every leaf under $root is full" }
    set clock_net [lindex $best 0]
    [$flop findITerm CLK] connect $clock_net
    touch $clock_net

    set nearest ""
    foreach other $scan_cells {
        if {$other eq $flop || [[$other findITerm SI] getNet] eq "NULL"} continue
        set successor [chain_successor $other]
        if {[llength $successor] != 1 || [lindex $successor 0 0] ne "pin"} continue
        set gap [distance $flop $other]
        if {$nearest eq "" || $gap < $nearest_gap} { set nearest $other; set nearest_gap $gap; set next $successor }
    }
    if {$nearest eq ""} { error "no scan flip-flop to follow for $name" }
    set enable [[$nearest findITerm SE] getNet]
    [$flop findITerm SE] connect $enable
    touch $enable
    lassign [lindex $next 0] kind successor_pin feed
    $successor_pin disconnect
    $successor_pin connect [output_net $flop]
    [$flop findITerm SI] connect $feed
    touch $feed
    lappend scan_cells $flop
    puts $report [format "%-40s clock %-24s (%d sinks) after %s" $name [$clock_net getName] \
        [expr {[lindex $best 2] + 1}] [$nearest getName]]
}
close $report

# ---- removed flip-flops ----------------------------------------------------
# The patch has closed their scan chains over them and given their readers
# a constant.
foreach name $eco_gone {
    set flop [inst_named $name]
    foreach iterm [$flop getITerms] { touch [$iterm getNet] }
    odb::dbInst_destroy $flop
}

# ---- dead nets -------------------------------------------------------------
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { dict unset touched $name; continue }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}
connect_supplies

# ---- legal placement ---------------------------------------------------------
# The base cells are locked while the new ones find sites beside them.
proc lock_base_cells {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::base_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    return $held
}

proc release_cells {held} {
    foreach inst $held { $inst setPlacementStatus PLACED }
}

set held [lock_base_cells]
detailed_placement
release_cells $held
check_placement -verbose
foreach inst $new_cells {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}

# ---- routing ---------------------------------------------------------------
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/route.drc -verbose 1

# ---- repair ----------------------------------------------------------------
# Timing is repaired on the extracted wires as in the base flow, with the base
# cells locked, so that only new cells are sized and placed. The hold margin
# is just under 0 here. At the base's 4 ps the repair added about 1,100 hold
# buffers on paths that the base already left just under that margin, and at
# 0 it pads some 1,900 endpoints that meet hold narrowly, which puts back the
# hold cells that the base trimmed.
set eco_hold_margin -0.01

proc repair_routed_cells {locked} {
    global routed_setup slew_option hold_cells build_dir eco_hold_margin
    unset_dont_use [get_lib_cells $hold_cells]
    set held [expr {$locked ? [lock_base_cells] : {}}]
    repair_routed 6 $routed_setup $eco_hold_margin [concat -case_ports $slew_option] {} \
        [list -output_drc $build_dir/reports/route.drc]
    release_cells $held
    set_dont_use [get_lib_cells $hold_cells]
}

# Cells on paths that still miss setup take the SLVT flavour, base cells
# too. The flavours share their layout, so no wire changes.
proc swap_late_cells {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    for {set pass 0} {$pass < 10} {incr pass} {
        set count 0
        set seen {}
        foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
            foreach point [get_property $path_end points] {
                set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                set inst [$block findInst $name]
                if {$inst eq "NULL"} continue
                set master [[$inst getMaster] getName]
                if {[regexp {^(ICG|HB)} $master] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} continue
                set fast [$db findMaster ${stem}SL]
                if {$fast eq "NULL"} continue
                $inst swapMaster $fast
                incr count
            }
        }
        incr swapped $count
        if {!$count} break
    }
    return $swapped
}

set slew_option [expr {[info exists slew_margin] ? [list -slew_margin $slew_margin] : {}}]
lassign $routed_margins routed_setup routed_hold
source $::env(PNR_HOOKS)
repair_routed_cells 1
extract_parasitics -for_timing
set swapped [swap_late_cells]
puts "swapped $swapped cells to SLVT; setup slack [sta::worst_slack -max], hold slack [sta::worst_slack -min]"
repair_routed_cells 1

# What is still late may size base cells, and move their neighbours
extract_parasitics -for_timing
if {[sta::worst_slack -max] < 0} { repair_routed_cells 0 }

connect_supplies
check_supplies route
check_macros route

# ---- scan chains -------------------------------------------------------------
write_scan_chains $build_dir/reports/scan_chains.rpt

save_stage route
