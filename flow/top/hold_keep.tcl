# ============================================================================
# hold_keep.tcl : rsq_top hold cells that shift mode needs
# ============================================================================
# The trim runs on the functional constraints, where scan_clk reaches the
# registers by the muxes' other leg. The cells that shift hold needs within
# the trim margin are listed here, in shift mode, and the trim keeps them.
source [file join [file dirname [info script]] settings.tcl]
source flow/hold_trim.tcl
set results $::env(RESULTS_DIR)

read_timing_views $::env(VIEWS_DIR)
read_db $results/route.odb
set ::clock_tree_built 1
read_sdc [string map {.func. .shift.} $::env(TOP_SDC)]
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing

# ---- cells that shift hold needs -------------------------------------------
set block [ord::get_db_block]
set keep {}
foreach name [hold_cell_names] {
  set inst [$block findInst $name]
  set input_pin [get_pins $name/[[[signal_pin $inst INPUT] getMTerm] getName]]
  set output_pin [get_pins $name/[[[signal_pin $inst OUTPUT] getMTerm] getName]]
  set delay [expr {[get_property $output_pin arrival_min] - [get_property $input_pin arrival_min]}]
  if {[get_property $output_pin slack_min] - $delay < $hold_trim_margin} { lappend keep $name }
}

set stream [open $results/hold_keep.txt w]
puts $stream [join $keep \n]
close $stream
puts "[llength $keep] of [llength [hold_cell_names]] hold cells kept for shift mode"
