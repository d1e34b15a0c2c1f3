# ============================================================================
# shift_clock.tcl : rsq_top scan_clk leg of the clk_axi mux
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)

read_timing_views $::env(VIEWS_DIR)
read_db $results/cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc [string map {.func. .shift.} $::env(TOP_SDC)]
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer $estimate_layer
set_wire_rc -clock -layer $clock_layer
set_propagated_clock [all_clocks]

# ---- registers of each tree --------------------------------------------------
# In shift mode scan_clk reaches the clk_axi registers without the divider's
# delay, some 300 ps ahead of the clk registers. The registers behind each
# mux are found by tracing the mux's output through the tree's buffers.
proc tree_registers {pin} {
  set found {}
  set queue [list $pin]
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property $cell is_sequential] || [get_property $cell is_macro]} {
        lappend found $load
      } elseif {[string match BUF* [get_property $cell ref_name]] || [string match INV* [get_property $cell ref_name]]} {
        lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  return $found
}

set axi_mux [get_cells $axi_mux_pattern]
set core_mux [get_cells $core_mux_pattern]
if {[llength $axi_mux] != 1 || [llength $core_mux] != 1} { error "clock muxes not found" }
set axi_pins  [tree_registers [get_pins [get_full_name $axi_mux]/Y]]
set core_pins [lsearch -all -inline -not -glob [tree_registers [get_pins [get_full_name $core_mux]/Y]] $divider_pattern]

# The scan leg is the mux input whose net leads back, through buffers only,
# to the scan_clk port.
proc from_port {net port} {
  for {set hops 0} {$hops < 8} {incr hops} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
    set driver [driver_iterm $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
    foreach iterm [[$driver getInst] getITerms] { if {[$iterm isInputSignal]} { set net [$iterm getNet] } }
  }
  return 0
}

set axi_mux_inst [$block findInst [get_full_name $axi_mux]]
set scan_leg ""
foreach iterm [$axi_mux_inst getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [from_port [$iterm getNet] scan_clk]} { set scan_leg $iterm }
}
if {$scan_leg eq ""} { error "no clk_axi mux input on the scan_clk net" }
set scan_leg_pin [get_pins [get_full_name $axi_mux]/[[$scan_leg getMTerm] getName]]

# ---- delay buffers -----------------------------------------------------------
set report [open $results/shift_clock.rpt w]
puts $report "[llength $core_pins] clk registers, [llength $axi_pins] clk_axi registers behind the muxes"
for {set added 0} {$added <= $shift_delay_limit} {incr added} {
  estimate_parasitics -placement
  set core_mean [mean [lmap pin $core_pins { clock_arrival $pin SS }]]
  set axi_mean  [mean [lmap pin $axi_pins { clock_arrival $pin SS }]]
  set gap [expr {$core_mean - $axi_mean}]
  puts $report [format "%2d delay buffers: clk registers %6.1f ps, clk_axi registers %6.1f ps" $added $core_mean $axi_mean]
  if {$gap < $shift_clock_tolerance || $added == $shift_delay_limit} { break }
  insert_buffer -buffer_cell $shift_delay_buffer -load_pins $scan_leg_pin \
    -buffer_name shift_clock_delay -net_name shift_clock_delay
}
close $report
if {$gap >= $shift_clock_tolerance} { error "clk_axi registers still [format %.1f $gap] ps ahead in shift mode" }
detailed_placement
check_placement -verbose
connect_supplies

write_db  $results/shift_clock.odb
write_def $results/shift_clock.def
