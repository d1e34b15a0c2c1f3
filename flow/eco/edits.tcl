# ============================================================================
# edits.tcl : netlist edits and first places of an eco patch
# ============================================================================

proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    return $net
}

proc inst_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

# Nets whose pins change lose their wires before the incremental route
set touched {}
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

# Cells, pins and ports of the database, for the patch
proc write_connectivity {path} {
    global fill_cells tap_cell
    set block [ord::get_db_block]
    set stream [open $path w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $fill_cells || [$master getName] eq $tap_cell} continue
        lassign [$inst getLocation] x y
        puts $stream "INST\t[$inst getName]\t[$master getName]\t$x\t$y"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            puts $stream "PIN\t[[$iterm getMTerm] getName]\t[$net getName]"
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$net getSigType] in {POWER GROUND}} continue
        puts $stream "PORT\t[$bterm getName]\t[string tolower [$bterm getIoType]]\t[$net getName]"
    }
    close $stream
}

# Mean centre of the cells that match a pattern
proc cells_centre {pattern} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} { error "no cell matches $pattern" }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# ---- netlist edits ---------------------------------------------------------
# New nets, new cells (the patch's gates, and its flip-flops without clock
# and scan), rewired pins and swept cells; returns the new cells.
proc create_patch_cells {} {
    global eco_nets eco_cells eco_flops
    set db    [ord::get_db]
    set block [ord::get_db_block]
    foreach name $eco_nets { odb::dbNet_create $block $name }
    set new_cells {}
    foreach entry [concat $eco_cells [lmap flop $eco_flops { list [lindex $flop 0] [lindex $flop 1] [lindex $flop 3] }]] {
        lassign $entry name master_name pins
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "no cell $master_name" }
        set inst [odb::dbInst_create $block $master $name]
        foreach {pin net_name} $pins {
            set net [net_named $net_name]
            [$inst findITerm $pin] connect $net
            touch $net
        }
        lappend new_cells $inst
    }
    return $new_cells
}

proc rewire_patch_pins {} {
    global eco_rewired
    foreach entry $eco_rewired {
        lassign $entry inst_name pin net_name
        set iterm [[inst_named $inst_name] findITerm $pin]
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect [net_named $net_name]
        touch [net_named $net_name]
    }
}

proc remove_swept_cells {} {
    global eco_swept
    foreach name $eco_swept {
        set inst [inst_named $name]
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
        odb::dbInst_destroy $inst
    }
}

# ---- places ----------------------------------------------------------------
# Each new cell starts at the mean of the cells it connects to, repeated so
# that chains of new cells settle between their ends. Nets of many pins (the
# clock and scan enable trees) are left out of the mean. Returns the centres
# as a dict by instance.
proc new_cell_centres {cells x0 y0} {
    foreach inst $cells { set where($inst) [list $x0 $y0] }
    for {set pass 0} {$pass < 8} {incr pass} {
        foreach inst $cells {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
                set others [$net getITerms]
                if {[llength $others] > 16} continue
                foreach other $others {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} continue
                    if {[info exists where($other_inst)]} {
                        lassign $where($other_inst) x y
                    } else {
                        lassign [centre $other_inst] x y
                    }
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            if {$count} { set where($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
        }
    }
    array get where
}

proc place_new_cells {cells x0 y0} {
    set where [new_cell_centres $cells $x0 $y0]
    foreach inst $cells {
        lassign [dict get $where $inst] x y
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
}

# Each scan chain's length and ends, from the scan input port through the
# flip-flops' SI pins and the buffers and inverter pairs between them
proc write_scan_chains {path} {
    global scan_in_port
    set block [ord::get_db_block]
    set report [open $path w]
    set index 0
    while {[$block findBTerm "$scan_in_port\[$index\]"] ne "NULL"} {
        set members {}
        set stack [list [[$block findBTerm "$scan_in_port\[$index\]"] getNet]]
        set visited {}
        set first ""
        set last ""
        while {[llength $stack]} {
            set net [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {[dict exists $visited $net]} continue
            dict set visited $net 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} $master]} {
                    if {$first eq ""} { set first [$load getName] }
                    set last [$load getName]
                    lappend members $load
                    lappend stack [output_net $load]
                } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                    lappend stack [output_net $load]
                }
            }
        }
        puts $report [format "chain %d  %5d flip-flops  %s -> %s" $index [llength $members] $first $last]
        incr index
    }
    close $report
}
