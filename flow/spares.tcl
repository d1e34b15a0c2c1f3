# ============================================================================
# spares.tcl : spare gates and flip-flops of a level
# ============================================================================

# Spare gates are named spare_<pool>_g<k>, spare flip-flops spare_<pool>_f<k>
# and their tie cells spare_<pool>_t<k>, which drive the nets
# spare_<pool>_tie<k>. Gates keep dont_touch, so that repair leaves them; the
# flip-flops stay free, because the tree builder stops at a dont_touch sink.

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Mean place of the cells that match any of the patterns, or a place given
# as {@ X Y} in microns
proc spare_anchor {patterns} {
    if {[lindex $patterns 0] eq "@"} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        return [list [expr {round([lindex $patterns 1] * $dbu)}] [expr {round([lindex $patterns 2] * $dbu)}] 0]
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [spare_centre $inst] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
                break
            }
        }
    }
    if {!$count} { error "no cell matches the spare anchors $patterns" }
    list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $count
}

# The next tie net of a pool, with a new tie cell every spare_gates_per_tie
# cells; placed beside the cell that first takes it
proc spare_tie {pool x y} {
    global spare_ties spare_gates_per_tie tie_low_cell tie_low_pin
    set block [ord::get_db_block]
    if {![info exists spare_ties($pool)] || [lindex $spare_ties($pool) 1] >= $spare_gates_per_tie} {
        set index [expr {[info exists spare_ties($pool)] ? [lindex $spare_ties($pool) 2] + 1 : 0}]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_low_cell] spare_${pool}_t$index]
        set net [odb::dbNet_create $block spare_${pool}_tie$index]
        [$tie findITerm $tie_low_pin] connect $net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
        set spare_ties($pool) [list $net 0 $index]
    }
    lset spare_ties($pool) 1 [expr {[lindex $spare_ties($pool) 1] + 1}]
    return [lindex $spare_ties($pool) 0]
}

# A dont_touch net takes no new pin, so the hold is lifted for the connection
proc tie_pin {iterm net} {
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch 1
}

proc spare_inputs {inst} {
    lmap iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
        set iterm
    }
}

# Places on a square spiral around the anchor, a few sites apart, so that the
# pool stands among the logic and legalisation moves each cell little
proc spare_places {x y count step_x step_y} {
    set offsets [list {0 0}]
    for {set ring 1} {[llength $offsets] < $count} {incr ring} {
        for {set i -$ring} {$i <= $ring} {incr i} {
            lappend offsets [list $i -$ring] [list $i $ring]
            if {abs($i) != $ring} { lappend offsets [list -$ring $i] [list $ring $i] }
        }
    }
    lmap offset [lrange $offsets 0 [expr {$count - 1}]] {
        lassign $offset dx dy
        list [expr {$x + $dx * $step_x}] [expr {$y + $dy * $step_y}]
    }
}

# Gates and flip-flops of each pool, inside the core. A spare flip-flop's
# data input is tied, and its clock and scan enable come from the nearest
# scan flip-flop whose clock no clock gate drives, so that the tree builder
# hangs it on a leaf and the stitch puts it on a chain.
proc place_spare_pools {pools} {
    global spare_flop
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set step_x [expr {round(2.16 * $dbu)}]
    set step_y [expr {round(1.08 * $dbu)}]
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL"} continue
        set gated 0
        foreach iterm [$clock getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { set gated 1 }
        }
        if {!$gated} { lappend scan_flops $inst }
    }
    set counts {}
    foreach {pool anchors gates flops} $pools {
        lassign [spare_anchor $anchors] anchor_x anchor_y
        set masters {}
        foreach {master count} $gates { lappend masters {*}[lrepeat $count $master] }
        lappend masters {*}[lrepeat $flops $spare_flop]
        set index(g) 0
        set index(f) 0
        foreach master_name $masters place [spare_places $anchor_x $anchor_y [llength $masters] $step_x $step_y] {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "no cell $master_name" }
            set kind [expr {$master_name eq $spare_flop ? "f" : "g"}]
            set inst [odb::dbInst_create $block $master spare_${pool}_$kind$index($kind)]
            incr index($kind)
            lassign $place x y
            set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
            set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {$kind eq "g"} {
                foreach iterm [spare_inputs $inst] { tie_pin $iterm [spare_tie $pool $x $y] }
                $inst setDoNotTouch 1
            } else {
                tie_pin [$inst findITerm D] [spare_tie $pool $x $y]
                [$inst findITerm QN] connect [odb::dbNet_create $block [$inst getName]_q]
                set nearest ""
                foreach other $scan_flops {
                    lassign [spare_centre $other] ox oy
                    set gap [expr {abs($ox - $x) + abs($oy - $y)}]
                    if {$nearest eq "" || $gap < $best} { set nearest $other; set best $gap }
                }
                if {$nearest eq ""} { error "no ungated scan flip-flop for $master_name" }
                [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
                [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
            }
            dict incr counts $pool,$kind
        }
    }
    return $counts
}

# The late change's patch cells become spares where placement and repair left
# them: the pins that the patch rewired go back to their nets, every input of
# a patch cell to a tie net and every output is left open. Cells that repair
# put on the patch's nets alone become spares too. Cells of this revision's
# netlist that drive nothing, such as the compares of alloc_ack_outstanding,
# stay as they are.
# A cell of this revision that drives nothing is logic kept for the change:
# it and its net are held, so that no repair removes them.
proc hold_kept_output {inst iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_kept]
        $iterm connect $net
    }
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
}

set fold_touched {}
proc fold_late_change {late_dir} {
    set block [ord::get_db_block]
    set rewired_file $late_dir/rewired.tsv
    set record [open $late_dir/unfold.tsv w]
    set base_cells {}
    set stream [open $late_dir/base_cells.txt]
    while {[gets $stream name] >= 0} { dict set base_cells $name 1 }
    close $stream
    # Cells of the change that the repairs left driving nothing, directly or
    # through others of their kind, stay spares in the eco revision too.
    set dead {}
    while {1} {
        set found 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $base_cells $name] || [dict exists $dead $name] || [string match spare_* $name]} continue
            if {[[$inst getMaster] isBlock] || [regexp {^(TIE|TAP|FILL)} [[$inst getMaster] getName]]} continue
            set outputs 0
            set loads 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                incr outputs
                foreach other [[$iterm getNet] getITerms] {
                    if {$other ne $iterm && ![dict exists $dead [[$other getInst] getName]]} { incr loads }
                }
                incr loads [llength [[$iterm getNet] getBTerms]]
            }
            if {$outputs && !$loads} { dict set dead $name 1; set found 1 }
        }
        if {!$found} break
    }

    set stream [open $rewired_file]
    set restored 0
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] name pin net_name driver_master driver_name
        set inst [$block findInst $name]
        set net [$block findNet $net_name]
        if {$inst eq "NULL" || $net eq "NULL"} { error "late change: no $name or $net_name to restore" }
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        set driver [$block findInst $driver_name]
        if {$driver ne "NULL"} { $driver setDoNotTouch 0 }
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            dict set ::fold_touched [[$iterm getNet] getName] 1
            puts $record "PIN\t$name\t$pin\t[[$iterm getNet] getName]"
        }
        $iterm disconnect
        $iterm connect $net
        dict set ::fold_touched $net_name 1
        incr restored
    }
    close $stream

    # Cells left driving nothing, repeated for chains of them
    set folded {}
    set kept {}
    while {1} {
        set found {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[string match spare_* $name] || [[$inst getMaster] isBlock] || [dict exists $folded $name]} continue
            set outputs [lmap iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set iterm
            }]
            if {![llength $outputs] || [regexp {^(TIE|TAP|FILL)} [[$inst getMaster] getName]]} continue
            if {[dict exists $base_cells $name] && [$inst isDoNotTouch]} continue
            set loads 0
            foreach iterm $outputs {
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                foreach other [$net getITerms] { if {$other ne $iterm && ![dict exists $folded [[$other getInst] getName]]} { incr loads } }
                incr loads [llength [$net getBTerms]]
            }
            if {$loads} continue
            if {[dict exists $base_cells $name]} {
                dict set kept $name $outputs
                continue
            }
            lappend found $inst
        }
        if {![llength $found]} break
        foreach inst $found { dict set folded [$inst getName] $inst }
    }

    # The change's connections of each spare, so that the change can be
    # made again on the finished layout by wiring alone
    set index 0
    dict for {name inst} $folded {
        if {[dict exists $dead $name]} { incr index; continue }
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
        }
        puts $record "CELL\tspare_late_g$index\t[[$inst getMaster] getName]\t$pins"
        incr index
    }
    close $record

    set index 0
    dict for {name inst} $folded {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend nets $net
                dict set ::fold_touched [$net getName] 1
                set held [$net isDoNotTouch]
                $net setDoNotTouch 0
                $iterm disconnect
                $net setDoNotTouch $held
            }
        }
        $inst rename spare_late_g$index
        incr index
        lassign [$inst getLocation] x y
        foreach iterm [spare_inputs $inst] {
            set tie [spare_tie late $x $y]
            tie_pin $iterm $tie
            dict set ::fold_touched [$tie getName] 1
        }
        $inst setDoNotTouch 1
        foreach net $nets {
            if {[$net isDoNotTouch]} continue
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        }
    }
    dict for {name outputs} $kept {
        foreach iterm $outputs { hold_kept_output [$block findInst $name] $iterm }
    }
    list $restored $index
}
