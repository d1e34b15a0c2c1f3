# ============================================================================
# cts.tcl : rsq_top clock trees and repair behind them
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)

read_timing_views $::env(VIEWS_DIR)
read_db $results/scan_stitch.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer $estimate_layer
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use_cells

# The router's repairs would also buffer every bus wire over the partitions
# against crosstalk, which no limit of the top asks for: on the global
# routes that took over 10,000 buffers and cost 100 ps on the release loop.
# The setting stays in the database for the later stages.
source $::env(PNR_HOOKS)
skip_crosstalk_repair

# ---- root beside the port --------------------------------------------------
# The placer pulls the core clock mux, the root of the tree, toward the
# middle of its registers. It goes beside the clock port, so that the
# partition farthest from the port is clocked no later than it must be.
set core_mux [get_cells $core_mux_pattern]
if {[llength $core_mux] != 1} { error "core clock mux $core_mux_pattern matches [llength $core_mux] cells" }
set mux_inst [$block findInst [get_full_name $core_mux]]
lassign [[$block findBTerm clk] getFirstPinLocation] - port_x port_y
$mux_inst setLocation $port_x [expr {$port_y + round($row_height * $dbu)}]
$mux_inst setPlacementStatus PLACED
detailed_placement

# ---- trees -----------------------------------------------------------------
# The partitions' clock pins are sinks whose insertion delay the timing views
# give. The tree balances each pin by the longest tree in its view, which
# clocks the partition's registers on average some 30 ps ahead of the top's
# on placement estimates; the top's deeper tree gains about that much more
# than the pins once extracted. The clock muxes are named by the constraints
# and are never copied. No tree is delayed to spare hold cells, which would
# take clk_axi far past its insertion limit.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -no_inverters \
  -max_skew $clock_max_skew -no_gate_clones -no_tree_balance
join_fences
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# ---- divider on the trunk --------------------------------------------------
# The tree clocks the divider at a leaf like any register, and clk_axi then
# reaches its registers a clock-to-output, the mux and its own tree later
# than clk reaches the others. The divider's clock pin moves up to the trunk
# net whose arrival brings the clk_axi registers level with the clk ones.
estimate_parasitics -placement
set divider [get_cells $divider_pattern]
if {[llength $divider] != 1} { error "divider $divider_pattern matches [llength $divider] cells" }
set divider_name [get_full_name $divider]
set divider_clock [[$block findInst $divider_name] findITerm CLK]
set divider_arrival [clock_arrival [get_pins $divider_name/CLK] SS]

set axi_times {}
set core_times {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_full_name $cell] eq $divider_name} { continue }
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  set time [clock_arrival $pin SS]
  if {$time eq ""} { continue }
  if {"clk_axi" in $clocks} { lappend axi_times $time } elseif {"clk" in $clocks} { lappend core_times $time }
}
set target [expr {[mean $core_times] - ([mean $axi_times] - $divider_arrival)}]

set net [$divider_clock getNet]
set best $net
set best_gap [expr {abs($divider_arrival - $target)}]
for {set hops 0} {$hops < 32} {incr hops} {
  set driver [driver_iterm $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { break }
  set input ""
  foreach iterm [[$driver getInst] getITerms] { if {[$iterm isInputSignal]} { set input $iterm } }
  set net [$input getNet]
  set upper [driver_iterm $net]
  if {$upper eq ""} { break }
  set time [clock_arrival [get_pins [[$upper getInst] getName]/[[$upper getMTerm] getName]] SS]
  if {$time ne "" && abs($time - $target) < $best_gap} { set best $net; set best_gap [expr {abs($time - $target)}] }
}
set report [open $results/cts_divider.rpt w]
puts $report [format "divider clock %6.1f ps, aim %6.1f ps, moves to %s" $divider_arrival $target [$best getName]]
close $report
$divider_clock disconnect
$divider_clock connect $best

# ---- constraints behind the tree -------------------------------------------
# Port budgets count from the registers' mean clock arrival, which the
# constraints find once the tree is marked built.
read_sdc $::env(TOP_SDC)
set_wire_rc -clock -layer $clock_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---- scan order ------------------------------------------------------------
# Each chain keeps its clock; the head flip-flop of each stitched chain names
# the tree that its chain now follows.
source flow/scan_order.tcl
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 1 }
}
set domains {}
foreach bit $scan_bits {
  set head [scan_order_head [$block findBTerm "$scan_in_port\[$bit\]"]]
  set first ""
  foreach iterm [$head getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { set first [$iterm getInst] }
  }
  set net [[$first findITerm CLK] getNet]
  for {set hops 0} {$hops < 64} {incr hops} {
    set driver [scan_order_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|HB|ICG)} [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm [expr {[string match ICG* [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  dict lappend domains [$net getName] $bit
}
set scan_domains {}
dict for {root_name bits} $domains {
  set root [$block findNet $root_name]
  lassign [scan_order_tree $root $scan_flops] sinks
  set members [concat {*}[dict values $sinks]]
  lappend scan_domains [list $root $bits $members]
}
if {[tcl::mathop::+ {*}[lmap domain $scan_domains { llength [lindex $domain 2] }]] != [dict size $scan_flops]} {
  error "the scan clocks' trees do not reach every scan flip-flop"
}
set chains [reorder_scan_chains $scan_domains $scan_in_port $scan_out_port $scan_max_length $results/scan_order.rpt]
set report [open $results/scan_chains.rpt w]
puts $report [format "%-6s %-36s %6s  %-s" chain clock length "first -> last"]
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain bit head tail order
  set root ""
  foreach domain $scan_domains { if {$bit in [lindex $domain 1]} { set root [[lindex $domain 0] getName] } }
  puts $report [format "%-6d %-36s %6d  %s -> %s" $bit $root [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
estimate_parasitics -placement

# ---- repair ----------------------------------------------------------------
# Logic is sized and buffered but not rebuilt, as at placement.
repair_design
repair_setup
hold_port_buffers
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]
join_fences
detailed_placement
check_placement -verbose
connect_supplies

# ---- reports ---------------------------------------------------------------
estimate_parasitics -placement
report_stage $results cts "placement estimates, M5 clock wires"

write_db  $results/cts.odb
write_def $results/cts.def
