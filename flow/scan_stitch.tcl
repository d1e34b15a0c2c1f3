# ============================================================================
# scan_stitch.tcl : scan chains by location after global placement
# ============================================================================
source flow/load.tcl
load_stage global_place

set block [ord::get_db_block]

# ---- flip-flops ------------------------------------------------------------
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]

# ---- chains ----------------------------------------------------------------
# One chain for each bit of the scan input port
set scan_chains 0
while {[$block findBTerm "$scan_in_port\[$scan_chains\]"] ne "NULL"} { incr scan_chains }
if {!$scan_chains} { error "no port $scan_in_port\[0\]" }

# The flip-flops are cut into equal chains by x. Each chain runs north along
# its western half and back south along its eastern half, so that both ends
# lie at the south edge beside the scan pins. A chain whose flip-flops lie
# on both sides of a macro column does so in each logic column in turn, east
# first, and so crosses the macro column once, at its south end.
set macro_east_edges [lsort -integer -unique [lmap inst [macro_instances] { [$inst getBBox] xMax }]]
proc logic_column {x} {
    set column 0
    foreach edge $::macro_east_edges { if {$edge < $x} { incr column } }
    return $column
}

set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
    set members [lrange $flops $first $last]
    set order {}
    foreach column [lsort -integer -decreasing -unique [lmap entry $members { logic_column [lindex $entry 1] }]] {
        set part {}
        foreach entry $members { if {[logic_column [lindex $entry 1]] == $column} { lappend part $entry } }
        set half [expr {[llength $part] / 2}]
        set west [lsort -integer -index 2 [lrange $part 0 [expr {$half - 1}]]]
        set east [lsort -integer -decreasing -index 2 [lrange $part $half end]]
        lappend order {*}[lmap entry [concat $west $east] { lindex $entry 0 }]
    }

    # A synchronizer's first stage may be metastable, so no chain ends on one.
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match *sync_stage1* [[lindex $order $end] getName]]} { incr end -1 }
    if {$end < [llength $order] - 1} {
        set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
    }
    # A chain over the length limit is stitched all the same; the floorplan
    # check holds the chains to the limit.
    if {[llength $order] > $scan_max_length} {
        puts "Warning: chain $chain holds [llength $order] flip-flops, over $scan_max_length"
    }
    lappend chains $order
}

# ---- stitching -------------------------------------------------------------
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    return $bterm
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "[$inst getName] drives no net"
}

set report [open $build_dir/reports/scan_chains.rpt w]
set index 0
foreach order $chains {
    set input  [[port_net "$scan_in_port\[$index\]"] getNet]
    set output [port_net "$scan_out_port\[$index\]"]

    set previous $input
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties the scan output low through a buffer; the buffer stays as
    # the port's driver and now reads the chain.
    set driver {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [[$driver getMaster] getName] ne "" && [llength [$driver getITerms]] >= 2
        && [regexp {^BUF} [[$driver getMaster] getName]]} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $previous }
        }
    } else {
        $output disconnect
        $output connect $previous
    }

    puts $report [format "chain %d  %5d flip-flops  %s -> %s" $index [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr index
}
close $report

# ---- tie cells -------------------------------------------------------------
foreach inst [$block getInsts] {
    if {![regexp {^TIE} [[$inst getMaster] getName]]} continue
    set net [output_net $inst]
    if {[llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

connect_supplies
check_supplies scan_stitch
check_constraints scan_stitch

save_stage scan_stitch
write_layout scan_stitch
write_verilog -remove_cells [list $tap_cell] $build_dir/scan_stitch.v
