# ============================================================================
# cts.tcl : clock tree, macro clocks on its leaves, repair
# ============================================================================
source flow/load.tcl
load_stage detail_place $timing_corners

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer $clock_layer

# ---- macro clock pins ------------------------------------------------------
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Their clock pins leave the clock net here and get a
# buffer of their own on the register tree once it is built.
set macro_clocks {}
foreach inst [macro_instances] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
        set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
        dict lappend macro_clocks $inst $iterm
        $iterm disconnect
    }
}

# ---- tree ------------------------------------------------------------------
# The ingress valid enables the input registers' clock gates straight from
# its pin. A gate with a buffer behind it is clocked about 100 ps ahead of
# its registers, which that port budget cannot give, so the gates are copied
# down to the leaves and drive their registers themselves.
# Where a level sets clock_cluster_diameter, no cluster of registers under
# one leaf buffer spans more than that, so that none reaches across a macro
# column and takes its clock wire round the column's end.
set cluster_limit {}
if {[info exists clock_cluster_diameter]} { set cluster_limit [list -sink_clustering_max_diameter $clock_cluster_diameter] }
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -no_inverters \
    -max_skew $clock_max_skew -clone_clock_gates {*}$cluster_limit

# ---- macros on the tree ----------------------------------------------------
# A leaf is a net that a tree buffer drives and that reaches register clock
# pins with no clock gate between it and the port, so the macros keep an
# ungated clock. Each macro gets a buffer beside its clock pins, fed from the
# nearest leaf's tree macro_clock_lead levels above the leaves: the macro is
# then clocked a buffer or so ahead of its registers, which gives its inputs
# hold margin and its read data time.
proc clock_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return [$iterm getNet] } }
    return "NULL"
}

proc ungated {net} {
    for {set hops 0} {$hops < 64} {incr hops} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver [clock_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [input_net $driver]
    }
    return 0
}

set leaves {}
foreach net [$block getNets] {
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {!$registers || ![ungated $net]} continue
    lassign [$driver getLocation] x y
    lappend leaves [list $net $x $y]
}
if {![llength $leaves]} { error "the clock tree has no ungated leaf" }

set db [ord::get_db]
set macro_buffer [$db findMaster $clock_macro_buffer]
set report [open $build_dir/reports/macro_clocks.rpt w]
set index 0
dict for {inst iterms} $macro_clocks {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
        if {$best eq "" || $distance < $best_distance} { set best [lindex $leaf 0]; set best_distance $distance }
    }
    set feed $best
    for {set level 0} {$level <= $macro_clock_lead} {incr level} {
        set driver [clock_driver $feed]
        if {[llength [$feed getBTerms]] || $driver eq ""} break
        set feed [input_net $driver]
    }

    # The buffer stands just outside the keep-out, in front of the clock pins
    set box [$inst getBBox]
    set outside [expr {round(($macro_halo_x + 0.5) * $dbu)}]
    set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $outside - [$macro_buffer getWidth] : [$box xMax] + $outside}]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms { $iterm connect $net }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts $report [format "%-40s %-24s %-32s" [$inst getName] clkbuf_macro_$index [$feed getName]]
    incr index
}
close $report
connect_supplies
detailed_placement

# ---- constraints behind the tree -------------------------------------------
# Port budgets count from the registers' mean clock arrival, which the
# constraints find once the tree is marked built.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---- scan order ------------------------------------------------------------
source flow/scan_order.tcl
set scan_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
set scan_bits {}
while {[$block findBTerm "$scan_in_port\[[llength $scan_bits]\]"] ne "NULL"} { lappend scan_bits [llength $scan_bits] }
set clock_net [[$block findBTerm [lindex $clock_ports 0]] getNet]
reorder_scan_chains [list [list $clock_net $scan_bits $scan_flops]] $scan_in_port $scan_out_port \
    $scan_max_length $build_dir/reports/scan_order.rpt
source flow/eco/edits.tcl
write_scan_chains $build_dir/reports/scan_chains.rpt
estimate_parasitics -placement

# ---- repair ----------------------------------------------------------------
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin

# Setup repair leaves the cells of the clock network alone. A clock gate whose
# enable still misses takes the SLVT flavour, whose setup time is about 10 ps
# shorter.
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(ICGx\d+_ASAP7_75t_)(R|L)$} [$master getName] -> base]} continue
    set pin [get_pins -quiet [$inst getName]/ENA]
    if {![llength $pin] || [get_property $pin slack_max] >= $setup_margin} continue
    $inst swapMaster [$db findMaster ${base}SL]
}
estimate_parasitics -placement

unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose

# ---- checks ----------------------------------------------------------------
connect_supplies
check_supplies cts
check_macros cts
check_constraints cts

# ---- reports ---------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew -digits 1 > $build_dir/reports/cts.skew.rpt
report_clock_latency -digits 1 > $build_dir/reports/cts.latency.rpt
set report [open $build_dir/reports/cts.rpt w]
puts $report [format "%-28s %10.1f ps" "worst setup slack" [sta::worst_slack -max]]
puts $report [format "%-28s %10.1f ps" "total negative slack" [sta::total_negative_slack -max]]
puts $report [format "%-28s %10.1f ps" "worst hold slack" [sta::worst_slack -min]]
close $report
foreach corner $timing_corners {
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $build_dir/reports/cts.hold.$corner.rpt
}

save_stage cts
