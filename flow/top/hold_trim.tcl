# ============================================================================
# hold_trim.tcl : rsq_top hold cells trimmed on the routed wires
# ============================================================================
# Hold is repaired after the tree on placement estimates, where the
# partitions' registers are clocked ahead of the top's, so that the partition
# outputs to the top's ports take chains of delay cells that the routed
# layout does not need. Cells that shift mode needs are kept.
source [file join [file dirname [info script]] settings.tcl]
source flow/hold_trim.tcl
set results $::env(RESULTS_DIR)

read_timing_views $::env(VIEWS_DIR)
read_db $results/route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer $estimate_layer
set_wire_rc -clock -layer $clock_layer
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -for_timing

set stream [open $results/hold_keep.txt r]
set keep [split [string trim [read $stream]] \n]
close $stream

# ---- trim ------------------------------------------------------------------
unset_dont_use [get_lib_cells $hold_cells]
# Cells on paths short of setup go too: here they stand on the partitions'
# outputs to the ports, where taking one out only shortens the path.
trim_hold_cells $hold_trim_margin [lindex $hold_cells 0] $results/hold_trim.rpt $keep -1e9

# ---- output port buffers ---------------------------------------------------------
# The repair after the tree sizes output port buffers to delay cells on
# placement estimates, which the routed paths do not need (the census found
# none of 328 needed in any corner or mode, FF hold some 80 ps). Each is sized
# back to a buffer for its 6 fF port load where its port keeps 40 ps of hold
# at the fast corner, 30 ps above the port's difference between the cells.
# The AXI4-Lite outputs keep the delay cells that placement gave them.
set block [ord::get_db_block]
set output_buffer BUFx2_ASAP7_75t_R
set output_hold_guard 40.0
global_route -start_incremental
set resized_outputs {}
set touched_nets {}
foreach port [all_outputs] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set driver [driver_iterm $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![string match HB* $master] || [$inst isDoNotTouch]} continue
  set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
  replace_cell [get_cells [$inst getName]] $output_buffer
  if {[get_property $pin slack_min] < $output_hold_guard} {
    replace_cell [get_cells [$inst getName]] $master
    continue
  }
  lappend resized_outputs [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { lappend touched_nets [[$iterm getNet] getName] }
  }
}
if {[llength $resized_outputs]} {
  # Only the resized buffers move; every other cell stays put
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst getName] in $resized_outputs} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement -verbose
  foreach name [lsort -unique $touched_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
global_route -end_incremental
set report [open $results/hold_trim.rpt a]
puts $report [format "%-28s %10d" "output buffers to $output_buffer" [llength $resized_outputs]]
close $report
detailed_route -output_drc $results/route.drc -verbose 1

# The routed repair runs only where the trim left a path below the hold floor,
# and then aims at that floor, not at the repair's margin. Its own extraction
# reads some paths a few ps lower, and aimed at 15 ps on a layout with 13.9 ps
# of hold it put back 1,424 of the 3,073 cells that the trim had taken out.
# Aimed at 0 ps it left the link inputs of the layout at 888.888 ps with 3.4
# ps here, +0.2 ps in sign-off at FF and -0.9 ps in shift mode
# (lnk_data[326] to its ingress register).
set hold_floor 8.0
extract_parasitics -for_timing
set trim_setup [sta::worst_slack -max]
set trim_hold [sta::worst_slack -min]
set report [open $results/hold_trim.rpt a]
puts $report [format "%-28s %10.1f ps" "setup after the trim" $trim_setup]
puts $report [format "%-28s %10.1f ps" "hold after the trim" $trim_hold]
close $report
if {$trim_setup < 0.0 || $trim_hold < $hold_floor} {
  source $::env(PNR_HOOKS)
  repair_routed 2 $setup_margin_routed $hold_floor {} -skip_pin_swap [list -output_drc $results/route.drc]
}
set_dont_use [get_lib_cells $hold_cells]
connect_supplies
clear_violations $results/route.drc

# ---- report ----------------------------------------------------------------
extract_parasitics -for_timing
set report [open $results/hold_trim.rpt a]
puts $report [format "%-28s %10.1f ps" "routed setup at the end" [sta::worst_slack -max]]
puts $report [format "%-28s %10.1f ps" "routed hold at the end" [sta::worst_slack -min]]
close $report
check_violations $results hold_trim
write_db $results/trim.odb
