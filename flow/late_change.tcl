# ============================================================================
# late_change.tcl : the late change applied for placement and repair
# ============================================================================
source flow/load.tcl
load_stage scan_swap
source flow/eco/edits.tcl

# ---- patch -----------------------------------------------------------------
# The hit select's changed outputs are built from the netlist with the late
# change and take over the readers of this revision's. Placement and repair
# then see the change's paths, and the detailed placement stage turns the
# patch's cells into spares on the sites that they were given.
set late_dir $build_dir/late
write_connectivity $late_dir/layout.tsv
set stream [open $late_dir/base_cells.txt w]
foreach inst [[ord::get_db_block] getInsts] { puts $stream [$inst getName] }
close $stream
exec python3 flow/eco/eco_patch.py --top $top_module --base $build_dir/synth.v --eco $late_dir/synth.v \
    --layout $late_dir/layout.tsv --scan-twins $scan_twins --scan-outputs $scan_out_port \
    --keep-base --changed-instance $late_change_instance \
    --tcl $late_dir/patch.tcl --report $build_dir/reports/late_change.rpt >@ stdout 2>@ stderr
source $late_dir/patch.tcl
if {[llength $eco_flops] || [llength $eco_swept] || [llength $eco_gone]} {
    error "the late change needs cells other than gates"
}

set stream [open $late_dir/rewired.tsv w]
foreach entry $eco_rewired {
    lassign $entry name pin net
    set base_net [[[inst_named $name] findITerm $pin] getNet]
    set driver {}
    foreach iterm [$base_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [list [[[$iterm getInst] getMaster] getName] [[$iterm getInst] getName]] }
    }
    puts $stream [join [concat [list $name $pin [$base_net getName]] $driver] \t]
}
close $stream

# Logic that this revision keeps for the change drives nothing yet. Its nets
# are held while the change reads them, so that repair sizes their drivers
# but rebuilds no cone across them.
set kept_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} { lappend kept_nets $net }
}
set cells [create_patch_cells]
rewire_patch_pins
foreach net $kept_nets { $net setDoNotTouch 1 }

# The cells whose pins the change rewired, the nets that it took them from
# and the drivers of those nets are held, so that no repair or clean-up
# rebuilds or removes them before the pins go back.
set stream [open $late_dir/rewired.tsv]
while {[gets $stream line] >= 0} {
    lassign [split $line \t] name pin net_name driver_master driver_name
    [inst_named $name] setDoNotTouch 1
    [[ord::get_db_block] findNet $net_name] setDoNotTouch 1
    if {$driver_name ne ""} { [inst_named $driver_name] setDoNotTouch 1 }
}
close $stream
connect_supplies
check_supplies late_change

set report [open $build_dir/reports/late_change.cells.rpt w]
foreach inst $cells { puts $report "[$inst getName]\t[[$inst getMaster] getName]" }
close $report

save_stage late_change
