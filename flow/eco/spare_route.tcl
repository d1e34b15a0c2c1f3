# ============================================================================
# spare_route.tcl : eco patch mapped onto spares, wires only
# ============================================================================
source flow/load.tcl
set base_dir [setting ECO_BASE_DIR [file join [setting BUILD build] $level base]]

set ::clock_tree_built 1
read_timing_views $timing_corners
read_db $base_dir/final.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer
# The change is made either from its record in the base's flow, which
# applied it from placement to routing (unfold), or from the patch, each gate
# on the nearest free spare of its function (nearest).
set mapping_mode [setting ECO_SPARE_MAPPING unfold]
if {$mapping_mode eq "nearest"} { source $build_dir/eco/patch.tcl }

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source flow/eco/edits.tcl

proc connect_held {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc free_pins {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        touch $net
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch $held
    }
}

proc net_or_new {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] $name] }
    return $net
}

if {$mapping_mode eq "unfold"} {
    set stream [open [file join $base_dir late unfold.tsv]]
    set cells 0
    set pins_moved 0
    set report [open $build_dir/reports/spare_map.rpt w]
    while {[gets $stream line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "CELL"} {
            lassign $fields - name master pins
            set spare [inst_named $name]
            if {[[$spare getMaster] getName] ne $master} { error "$name is [[$spare getMaster] getName], not $master" }
            free_pins $spare
            foreach {pin net_name} $pins {
                set net [net_or_new $net_name]
                connect_held [$spare findITerm $pin] $net
                touch $net
            }
            puts $report [format "%-20s %-24s %s" $name $master $pins]
            incr cells
        } else {
            lassign $fields - name pin net_name
            set iterm [[inst_named $name] findITerm $pin]
            touch [$iterm getNet]
            $iterm disconnect
            set net [net_or_new $net_name]
            connect_held $iterm $net
            touch $net
            incr pins_moved
        }
    }
    close $stream
    close $report
    set mapping [dict create]
    for {set i 0} {$i < $cells} {incr i} { dict set mapping $i 1 }
} else {
if {[llength $eco_flops] || [llength $eco_swept] || [llength $eco_gone]} {
    error "a metal-only change takes gates only"
}

# ---- free spares -------------------------------------------------------------
# Spare gates by function: the master's name without its drive and flavour
proc function_of {master} {
    if {![regexp {^(.+?)x(\d+p?\d*|p\d+)f?_ASAP7_75t_\w+$} $master -> stem]} { error "no function in $master" }
    return $stem
}

set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\w+_g\d+$} [$inst getName]]} continue
    dict lappend free [function_of [[$inst getMaster] getName]] $inst
}

# ---- places the patch asks for -------------------------------------------------
# Each gate's place is the mean of the cells on its nets, its own patch gates
# included, settled over a few passes from the hit select's centre.
lassign [cells_centre $change_cells] hit_x hit_y
set gates {}
foreach entry $eco_cells {
    lassign $entry name master pins
    dict set gates $name [list $master $pins]
    set where($name) [list $hit_x $hit_y]
}
set net_gates {}
dict for {name entry} $gates {
    foreach {pin net} [lindex $entry 1] { dict lappend net_gates $net $name }
}
for {set pass 0} {$pass < 8} {incr pass} {
    dict for {name entry} $gates {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach {pin net_name} [lindex $entry 1] {
            set net [$block findNet $net_name]
            if {$net ne "NULL" && [llength [$net getITerms]] <= 16} {
                foreach iterm [$net getITerms] {
                    lassign [centre [$iterm getInst]] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            if {[dict exists $net_gates $net_name]} {
                foreach other [dict get $net_gates $net_name] {
                    if {$other eq $name} continue
                    lassign $where($other) x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
        }
        if {$count} { set where($name) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}

# Rewired pins pull their new drivers too
foreach entry $eco_rewired {
    lassign $entry inst_name pin net_name
    if {![dict exists $net_gates $net_name]} continue
    foreach name [dict get $net_gates $net_name] {
        lassign $where($name) x y
        lassign [centre [inst_named $inst_name]] ix iy
        set where($name) [list [expr {($x + $ix) / 2}] [expr {($y + $iy) / 2}]]
    }
}

# ---- mapping -----------------------------------------------------------------
# Gates whose function has the fewest spares go first; each takes the free
# spare of its function nearest its place. Taking instead the spare that had
# stood for the gate while the base's flow applied the change, by the nets it
# shared, came out 5 ps worse.
set order [lsort -command {apply {{a b} {
    set free $::free
    set fa [function_of [lindex [dict get $::gates $a] 0]]
    set fb [function_of [lindex [dict get $::gates $b] 0]]
    set na [expr {[dict exists $free $fa] ? [llength [dict get $free $fa]] : 0}]
    set nb [expr {[dict exists $free $fb] ? [llength [dict get $free $fb]] : 0}]
    expr {$na < $nb ? -1 : ($na > $nb ? 1 : [string compare $a $b])}
}}} [dict keys $gates]]

set mapping {}
foreach name $order {
    lassign [dict get $gates $name] master pins
    set function [function_of $master]
    if {![dict exists $free $function] || ![llength [dict get $free $function]]} {
        error "no free spare for $name ($master)"
    }
    lassign $where($name) x y
    set best ""
    foreach spare [dict get $free $function] {
        lassign [centre $spare] sx sy
        set gap [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $gap < $best_gap} { set best $spare; set best_gap $gap }
    }
    dict set free $function [lsearch -all -inline -not -exact [dict get $free $function] $best]
    dict set mapping $name [list $best $best_gap]
}

# ---- netlist edits -------------------------------------------------------------
foreach name $eco_nets { odb::dbNet_create $block $name }
set report [open $build_dir/reports/spare_map.rpt w]
puts $report [format "%-16s %-24s %-24s %-24s %8s" gate master spare "spare master" "um away"]
dict for {name entry} $mapping {
    lassign $entry spare gap
    lassign [dict get $gates $name] master pins
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        touch $net
        $net setDoNotTouch 0
        $iterm disconnect
        if {[string match spare_*_tie* [$net getName]]} { $net setDoNotTouch 1 }
    }
    foreach {pin net_name} $pins {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} { error "[$spare getName] has no pin $pin for $name" }
        set net [net_named $net_name]
        $net setDoNotTouch 0
        $iterm connect $net
        touch $net
    }
    puts $report [format "%-16s %-24s %-24s %-24s %8.1f" $name $master [$spare getName] \
        [[$spare getMaster] getName] [expr {double($gap) / $dbu}]]
}
close $report
rewire_patch_pins
}

# ---- proof -------------------------------------------------------------------
# The edited netlist must equal the netlist with the late change, endpoint by
# endpoint, before any wire is drawn.
write_connectivity $build_dir/eco/edited.tsv
exec python3 flow/eco/eco_patch.py --top $top_module --base $build_dir/synth.v --eco $build_dir/synth.v \
    --layout $build_dir/eco/edited.tsv --scan-twins $scan_twins --scan-outputs $scan_out_port --keep-base \
    --tcl $build_dir/eco/proof.tcl --report $build_dir/reports/spare_proof.rpt >@ stdout 2>@ stderr
source $build_dir/eco/proof.tcl
if {[llength $eco_cells] || [llength $eco_rewired]} { error "the edited netlist differs from the netlist with the change" }

# ---- routing -------------------------------------------------------------------
global_route -start_incremental
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/route.drc -verbose 1

connect_supplies
check_supplies route
extract_parasitics -for_timing
set report [open $build_dir/reports/spare_route.rpt w]
puts $report [format "%-28s %10d" "gates mapped onto spares" [dict size $mapping]]
puts $report [format "%-28s %10.1f ps" "worst setup slack" [sta::worst_slack -max]]
puts $report [format "%-28s %10.1f ps" "worst hold slack" [sta::worst_slack -min]]
close $report
report_checks -path_delay max -group_path_count 10 -digits 1 > $build_dir/reports/spare_route.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/reports/spare_route.hold.rpt

write_scan_chains $build_dir/reports/scan_chains.rpt

save_stage route
