# ============================================================================
# scan_order.tcl : scan chains ordered along the built clock tree
# ============================================================================
# The chains stitched after the first placement link neighbours that the tree
# later hangs from different leaves, and each such link needs a delay cell for
# shift hold at the fast corner. Once the tree stands, each clock's scan
# flip-flops are taken leaf by leaf in the tree's own order, so that
# consecutive links share a leaf or, where they cannot, a branch.

# ---- tree walk -------------------------------------------------------------
proc scan_order_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

proc scan_order_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sinks and branches of each clock net below root, as dicts by net name
proc scan_order_tree {root members} {
    set sinks {}
    set branches {}
    set stack [list $root]
    set seen {}
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set name [$net getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        dict set sinks $name {}
        dict set branches $name {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $members [$inst getName]]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} { dict lappend sinks $name $inst }
                continue
            }
            if {![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                dict lappend branches $name [$output getNet]
                lappend stack [$output getNet]
            }
        }
    }
    list $sinks $branches
}

# Centre and count of the members below each net
proc scan_order_weights {net sinks branches weightsVar} {
    upvar $weightsVar weights
    set name [$net getName]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [dict get $sinks $name] {
        lassign [scan_order_centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    foreach child [dict get $branches $name] {
        lassign [scan_order_weights $child $sinks $branches weights] x y n
        set sum_x [expr {$sum_x + $x * $n}]
        set sum_y [expr {$sum_y + $y * $n}]
        incr count $n
    }
    if {$count} {
        set weights($name) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
    } else {
        set weights($name) {0 0 0}
    }
    return $weights($name)
}

# Flip-flops of one net, nearest first from the point given
proc scan_order_sinks {insts xVar yVar} {
    upvar $xVar x $yVar y
    set left [lmap inst $insts { concat $inst [scan_order_centre $inst] }]
    set order {}
    while {[llength $left]} {
        set best 0
        set best_distance -1
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} { set best $index; set best_distance $distance }
            incr index
        }
        lassign [lindex $left $best] inst x y
        lappend order $inst
        set left [lreplace $left $best $best]
    }
    return $order
}

# Depth first: a net's own flip-flops, then its branches, nearest first
proc scan_order_walk {net sinks branches weightsVar xVar yVar} {
    upvar $weightsVar weights $xVar x $yVar y
    set order [scan_order_sinks [dict get $sinks [$net getName]] x y]
    set left {}
    foreach child [dict get $branches [$net getName]] {
        if {[lindex $weights([$child getName]) 2]} { lappend left $child }
    }
    while {[llength $left]} {
        set best 0
        set best_distance -1
        set index 0
        foreach child $left {
            lassign $weights([$child getName]) cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} { set best $index; set best_distance $distance }
            incr index
        }
        set child [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order {*}[scan_order_walk $child $sinks $branches weights x y]
    }
    return $order
}

# ---- chain ends --------------------------------------------------------------
proc scan_order_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "[$inst getName] drives no net"
}

# The net that feeds a chain's first SI pin, past the port's buffers
proc scan_order_head {bterm} {
    set net [$bterm getNet]
    for {set hops 0} {$hops < 32} {incr hops} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} { return $net }
            if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set next [scan_order_output_net [$iterm getInst]]
            }
        }
        if {$next eq ""} break
        set net $next
    }
    error "no scan input found behind port [$bterm getName]"
}

# The input pin of the buffer that drives a scan output port
proc scan_order_tail {bterm} {
    set driver [scan_order_driver [$bterm getNet]]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        error "scan output [$bterm getName] has no buffer as its driver"
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
}

# ---- reorder -----------------------------------------------------------------
# domains: list of {root_net bits members}, members being the flip-flops of
# the clock whose tree starts at root_net, and bits the scan bits that their
# chains take. Writes the new order and returns the chains as {bit order}.
proc reorder_scan_chains {domains scan_in_port scan_out_port max_length report_path} {
    set block [ord::get_db_block]

    # Buffers on the present scan paths, swept once they drive nothing
    set old_buffers {}
    foreach domain $domains {
        foreach inst [lindex $domain 2] {
            set net [[$inst findITerm SI] getNet]
            for {set hops 0} {$net ne "NULL" && $hops < 32} {incr hops} {
                set driver [scan_order_driver $net]
                if {$driver eq ""} break
                set cell [$driver getInst]
                if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]] || [string match *spare* [$cell getName]]} break
                dict set old_buffers [$cell getName] 1
                set net [[lindex [lmap iterm [$cell getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
            }
        }
    }

    set chains {}
    foreach domain $domains {
        lassign $domain root bits members
        set member_names {}
        foreach inst $members { dict set member_names [$inst getName] 1 }
        lassign [scan_order_tree $root $member_names] sinks branches
        array unset weights
        scan_order_weights $root $sinks $branches weights

        # Ports of the domain's chains, west to east
        set ports {}
        foreach bit $bits {
            set in  [$block findBTerm "$scan_in_port\[$bit\]"]
            set out [$block findBTerm "$scan_out_port\[$bit\]"]
            if {$in eq "NULL" || $out eq "NULL"} { error "no scan port for bit $bit" }
            lassign [$in getFirstPinLocation] found x y
            lappend ports [list $bit $x $y [scan_order_head $in] [scan_order_tail $out]]
        }
        set ports [lsort -integer -index 1 $ports]

        # The walk starts at the first chain's input pin
        lassign [lindex $ports 0] - x y
        set order [scan_order_walk $root $sinks $branches weights x y]
        if {[llength $order] != [llength $members]} {
            error "clock tree from [$root getName] reaches [llength $order] of [llength $members] scan flip-flops"
        }

        # Equal pieces; each piece goes to the pins nearest its mean x
        set count [llength $bits]
        set total [llength $order]
        set pieces {}
        for {set part 0} {$part < $count} {incr part} {
            set piece [lrange $order [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
            set mean [expr {[tcl::mathop::+ {*}[lmap inst $piece { lindex [scan_order_centre $inst] 0 }]] / double([llength $piece])}]
            lappend pieces [list $mean $piece]
        }
        set pieces [lsort -real -index 0 $pieces]

        foreach entry $pieces port $ports {
            set piece [lindex $entry 1]

            # The scan input's budget is the ingress share, so each chain
            # starts at the end of its piece nearer its scan input pin.
            lassign $port - pin_x pin_y
            lassign [scan_order_centre [lindex $piece 0]] first_x first_y
            lassign [scan_order_centre [lindex $piece end]] last_x last_y
            if {abs($last_x - $pin_x) + abs($last_y - $pin_y) < abs($first_x - $pin_x) + abs($first_y - $pin_y)} {
                set piece [lreverse $piece]
            }

            # A synchronizer's first stage may be metastable, so no chain ends on one.
            set end [expr {[llength $piece] - 1}]
            while {$end > 0 && [string match *sync_stage1* [[lindex $piece $end] getName]]} { incr end -1 }
            if {$end < [llength $piece] - 1} {
                set piece [concat [lrange $piece 0 [expr {$end - 1}]] [lrange $piece [expr {$end + 1}] end] \
                    [list [lindex $piece $end]]]
            }
            if {[llength $piece] > $max_length} {
                error "chain on bit [lindex $port 0] holds [llength $piece] flip-flops, over $max_length"
            }
            lappend chains [list [lindex $port 0] [lindex $port 3] [lindex $port 4] $piece]
        }
    }

    # ---- stitching -------------------------------------------------------------
    foreach chain $chains {
        foreach inst [lindex $chain 3] { [$inst findITerm SI] disconnect }
    }
    foreach chain $chains {
        lassign $chain bit head tail piece
        set previous $head
        foreach inst $piece {
            [$inst findITerm SI] connect $previous
            set previous [scan_order_output_net $inst]
        }
        $tail disconnect
        $tail connect $previous
    }

    # Old scan buffers that now drive nothing
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach name [dict keys $old_buffers] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            set net [scan_order_output_net $inst]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            dict unset old_buffers $name
            incr removed
            set changed 1
        }
    }

    # ---- report ------------------------------------------------------------------
    set report [open $report_path w]
    puts $report [format "%-6s %8s %8s %8s  %s" chain length leaves crossings "first -> last"]
    set all_links 0
    set all_crossings 0
    foreach chain [lsort -integer -index 0 $chains] {
        lassign $chain bit head tail piece
        set leaves {}
        set crossings 0
        set previous ""
        foreach inst $piece {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            dict set leaves $leaf 1
            if {$previous ne "" && $leaf ne $previous} { incr crossings }
            set previous $leaf
        }
        incr all_links [expr {[llength $piece] - 1}]
        incr all_crossings $crossings
        puts $report [format "%-6d %8d %8d %8d  %s -> %s" $bit [llength $piece] [dict size $leaves] $crossings \
            [[lindex $piece 0] getName] [[lindex $piece end] getName]]
    }
    puts $report [format "links %d, between leaves %d, old scan buffers removed %d" $all_links $all_crossings $removed]
    close $report
    return $chains
}
