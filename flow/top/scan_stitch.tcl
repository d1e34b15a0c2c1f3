# ============================================================================
# scan_stitch.tcl : rsq_top scan chains by clock and location
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)

read_db $results/place.odb
set block [ord::get_db_block]

# ---- flip-flops by clock ---------------------------------------------------
# Each flip-flop is traced from its clock pin through buffers and inverters
# to the clock mux or port that drives it.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hops 0} {$hops < 64} {incr hops} {
    if {$net eq "NULL"} { return "" }
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [driver_iterm $net]
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} { return [$cell getName] }
    set net ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set domains {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} { continue }
  set root [clock_root $inst]
  if {$root eq ""} { error "no clock source found for [$inst getName]" }
  lassign [centre $inst] x y
  dict lappend domains $root [list $inst $x $y]
}
if {![dict size $domains]} { error "no scan flip-flops in the top" }

# ---- chains ----------------------------------------------------------------
# A chain holds the flip-flops of one clock only. In shift mode both clock
# muxes pass scan_clk, but down trees of different depth, so a chain that
# changed tree would need a lockup latch at each change. Every clock gets one
# chain, and the chains left over go to the clocks with the longest chains.
set chain_count [llength $scan_bits]
if {[dict size $domains] > $chain_count} {
  error "[dict size $domains] clocks for $chain_count chains: chains would cross clocks"
}
set shares {}
dict for {root members} $domains { dict set shares $root 1 }
for {set extra [expr {$chain_count - [dict size $domains]}]} {$extra > 0} {incr extra -1} {
  set longest ""
  dict for {root members} $domains {
    set length [expr {double([llength $members]) / [dict get $shares $root]}]
    if {$longest eq "" || $length > $best} { set longest $root; set best $length }
  }
  dict incr shares $longest
}

# Within a clock the flip-flops are cut into chains by x. Both ends of a
# chain lie at the south edge, beside its scan pins, so each chain grows
# from both pins at once, nearest flip-flop first, and the two halves meet
# where the flip-flops run out.
proc pin_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} { error "port $name is not placed" }
  list $x $y
}

proc nearest {left x y} {
  set best -1
  set best_distance 0
  set index 0
  foreach entry $left {
    set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
    if {$best < 0 || $distance < $best_distance} { set best $index; set best_distance $distance }
    incr index
  }
  return $best
}

proc chain_order {members start end} {
  set left $members
  set ends [list $start $end]
  set halves {{} {}}
  set side 0
  while {[llength $left]} {
    lassign [lindex $ends $side] x y
    set index [nearest $left $x $y]
    set entry [lindex $left $index]
    lset halves $side end+1 [lindex $entry 0]
    lset ends $side [lrange $entry 1 2]
    set left [lreplace $left $index $index]
    set side [expr {1 - $side}]
  }
  concat [lindex $halves 0] [lreverse [lindex $halves 1]]
}

set groups {}
dict for {root members} $domains {
  set members [lsort -integer -index 1 $members]
  set count [dict get $shares $root]
  set total [llength $members]
  for {set part 0} {$part < $count} {incr part} {
    set piece [lrange $members [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $piece { lindex $entry 1 }]] / double([llength $piece])}]
    lappend groups [list $mean $root $piece]
  }
}

# Chains go to the scan bits in the order of their mean x and of the pins
set bits [lsort -real -index 1 [lmap bit $scan_bits {
  list $bit [lindex [pin_location "$scan_in_port\[$bit\]"] 0]
}]]
set groups [lsort -real -index 0 $groups]

set chains {}
foreach group $groups bit_entry $bits {
  lassign $group mean root piece
  set bit [lindex $bit_entry 0]
  set order [chain_order $piece [pin_location "$scan_in_port\[$bit\]"] \
    [pin_location "$scan_out_port\[$bit\]"]]

  # A synchronizer's first stage may be metastable, so no chain ends on one.
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [string match *sync_stage1* [[lindex $order $end] getName]]} { incr end -1 }
  if {$end < [llength $order] - 1} {
    set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] \
      [list [lindex $order $end]]]
  }
  if {[llength $order] > $scan_max_length} {
    error "chain on scan_in\[$bit\] holds [llength $order] flip-flops, over $scan_max_length"
  }
  lappend chains $bit $root $order
}

# ---- stitching -------------------------------------------------------------
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "[$inst getName] drives no net"
}

set report [open $results/scan_chains.rpt w]
puts $report [format "%-6s %-36s %6s  %-s" chain clock length "first -> last"]
foreach {bit root order} $chains {
  set input  [[$block findBTerm "$scan_in_port\[$bit\]"] getNet]
  set output [$block findBTerm "$scan_out_port\[$bit\]"]
  if {$input eq "NULL"} { error "scan_in\[$bit\] has no net" }

  set previous $input
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties the scan output low through a buffer, which stays as the
  # port's driver and now reads the chain.
  set port_net [$output getNet]
  set driver [driver_iterm $port_net]
  if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $previous }
    }
  } else {
    if {$driver ne ""} { $driver disconnect }
    $output disconnect
    $output connect $previous
  }

  puts $report [format "%-6s %-36s %6d  %s -> %s" $bit $root [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

# ---- tie cells -------------------------------------------------------------
foreach inst [$block getInsts] {
  if {![regexp {^TIE} [[$inst getMaster] getName]]} { continue }
  set net [output_net $inst]
  if {[llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# ---- checks ----------------------------------------------------------------
# Every scan flip-flop reads a chain and the scan enable
set enable [[$block findBTerm $scan_enable_port] getNet]
set open {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} { continue }
  if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm SE] getNet] eq "NULL"} {
    lappend open [$inst getName]
  }
}
if {[llength $open]} { error "[llength $open] scan flip-flops are not stitched, such as [lrange $open 0 4]" }

write_db      $results/scan_stitch.odb
write_def     $results/scan_stitch.def
write_verilog -remove_cells {TAPCELL*} $results/scan_stitch.v
