# ============================================================================
# place.tcl : rsq_top cells in the channels and strips
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)

read_db $results/scan_swap.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ---- timing views -----------------------------------------------------------
# Timing-driven steps need the partitions' views and the top's constraints;
# without them the cells are placed by wire length alone, which is enough to
# judge the floorplan.
foreach lib [corner_libraries SS] { read_liberty $lib }
set timed [expr {[info exists ::env(BANK_LIB)] && [file exists $::env(BANK_LIB)] &&
                 [info exists ::env(PROBE_LIB)] && [file exists $::env(PROBE_LIB)] &&
                 [info exists ::env(TOP_SDC)] && [file exists $::env(TOP_SDC)]}]
if {$timed} {
  read_liberty $::env(BANK_LIB)
  read_liberty $::env(PROBE_LIB)
  read_sdc $::env(TOP_SDC)
}
source $platform_dir/setRC.tcl
# The top's long wires run on M4 to M7, with less resistance than the kit
# assumes for signal wires. Estimates on M4 came closest to the timing on
# the global routes.
set_wire_rc -signal -layer $estimate_layer
set_dont_use $dont_use_cells

# ---- regions ----------------------------------------------------------------
proc cells_under {prefix} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string equal -length [string length $prefix] $prefix $name]} { lappend members $inst }
  }
  return $members
}

proc fence_cells {name box members} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  puts "region $name: [llength $members] cells"
}

# Cells in the fan-in of some pins, back to registers and partition pins
proc cone_cells {pins levels} {
  set block [ord::get_db_block]
  set members {}
  foreach cell [get_fanin -to $pins -flat -only_cells -levels $levels] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} { lappend members $inst }
  }
  return $members
}

# The release loop closes in one cycle, so the arbiter sits in the channel
# between u_bank1 and u_bank2, at equal distance from all four banks. Its
# registers keep their names; its logic is the fan-in of the grant pins and
# of its own registers, which takes in the granted line's multiplexer.
set arbiter_cells [concat [cells_under $arbiter_prefix] [cone_cells [get_pins u_bank*/grant] 100]]
set arbiter_registers [get_cells -quiet -filter "is_sequential==true" ${arbiter_prefix}*]
if {[llength $arbiter_registers]} {
  lappend arbiter_cells {*}[cone_cells [get_pins -of_objects $arbiter_registers -filter "direction==input"] 100]
}
set arbiter_cells [lsort -unique $arbiter_cells]
if {[llength $arbiter_cells] == 0} {
  error "no arbiter cells found"
}
set channels [channel_boxes]
lassign [dict get $channels channel_bank1_bank2] x0 y0 x1 y1
set split [expr {$x0 + [snap_down [expr {$arbiter_share * ($x1 - $x0)}] $site_width]}]
set fences [list arbiter [list $x0 $y0 $split $y1] $arbiter_cells]

# Each OR stage takes the height of the release band in its channel, where
# all of its inputs and outputs arrive.
set release_band [dict get [band_boxes] release_band]
set stage_fences {}
foreach {prefix channel} $release_stages {
  set members [cells_under $prefix/]
  if {[llength $members] == 0} { error "no cells under $prefix" }
  lassign [dict get $channels $channel] x0 - x1 -
  if {$channel eq "channel_bank1_bank2"} { set x0 $split }
  regexp {\[([0-9]+)\]} $prefix -> stage
  lappend fences release_or$stage [list $x0 [lindex $release_band 1] $x1 [lindex $release_band 3]] $members
  dict set stage_fences $prefix/ release_or$stage
}

foreach {name box members} $fences { fence_cells $name $box $members }

# ---- ingress bus -------------------------------------------------------------
# Each ingress bit is one net from the west strip to all four banks' pins.
# With the pins on the banks' south edges, repeaters filled the south strip
# with the bus, so without ingress_repeaters the bus keeps one strong driver a
# bit. With the pins under the ingress band, repair would give each bank pin
# a buffer of its own, and two wires of a bit would then cross a bank where
# the band has a track for one. Each bit therefore gets one repeater in each
# channel it crosses, level with its pins, and repair leaves the bus alone.
set ingress_nets [lsort -unique [lmap net [get_nets -of_objects [get_pins u_bank*/in_*]] { get_full_name $net }]]
if {$ingress_repeaters} {
  # The repeater before bank k stands in the channel west of it, clear of
  # the arbiter's fenced half. Each channel's rows are listed with the spans
  # that tap cells and repeaters already take.
  set repeater_master [[ord::get_db] findMaster $ingress_repeater]
  set repeater_width [$repeater_master getWidth]
  set spans {}
  foreach {name box} $channels {
    lassign $box x0 - x1 -
    if {$name eq "channel_bank1_bank2"} { set x0 $split }
    lappend spans [list [expr {round($x0 * $dbu)}] [expr {round($x1 * $dbu)}]]
  }
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} { continue }
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set channel_rows {}
  foreach span $spans {
    lassign $span x0 x1
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1} { continue }
      lassign [$row getOrigin] origin_x origin_y
      set taken [expr {[dict exists $taps $origin_y] ? [dict get $taps $origin_y] : {}}]
      lappend rows [list $origin_y [$row getOrient] $origin_x [[$row getSite] getWidth] \
        [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}] $taken]
    }
    lappend channel_rows $rows
  }

  # A site for a repeater in channel k, on the row nearest to y with room
  proc repeater_site {channel y} {
    global channel_rows repeater_width row_height dbu
    set rows [lindex $channel_rows $channel]
    set order {}
    set index 0
    foreach row $rows {
      lappend order [list $index [expr {abs([lindex $row 0] + round($row_height * $dbu / 2) - $y)}]]
      incr index
    }
    foreach entry [lsort -integer -index 1 $order] {
      set index [lindex $entry 0]
      lassign [lindex $rows $index] origin_y orient origin_x site x0 x1 taken
      set x [expr {$origin_x + int(ceil(double($x0 - $origin_x) / $site)) * $site}]
      while {$x + $repeater_width <= $x1} {
        set clash ""
        foreach span $taken {
          if {$x < [lindex $span 1] && [lindex $span 0] < $x + $repeater_width} { set clash [lindex $span 1] }
        }
        if {$clash eq ""} {
          lappend taken [list $x [expr {$x + $repeater_width}]]
          lset channel_rows $channel $index end $taken
          return [list $x $origin_y $orient]
        }
        set x [expr {$origin_x + int(ceil(double($clash - $origin_x) / $site)) * $site}]
      }
    }
    error "no site for an ingress repeater in channel $channel"
  }

  set repeaters 0
  set bus_nets {}
  foreach name $ingress_nets {
    set net [$block findNet $name]
    set pins {}
    foreach iterm [$net getITerms] {
      set index [lsearch $bank_instances [[$iterm getInst] getName]]
      if {$index >= 0} { dict set pins $index $iterm }
    }
    if {[dict size $pins] != [llength $bank_instances]} { continue }
    lappend bus_nets $name
    for {set bank 1} {$bank < [llength $bank_instances]} {incr bank} {
      set iterm [dict get $pins $bank]
      lassign [$iterm getAvgXY] - - y
      lassign [repeater_site [expr {$bank - 1}] $y] x site_y orient
      set repeater [odb::dbInst_create $block $repeater_master ingress_repeater_$repeaters]
      set segment [odb::dbNet_create $block ingress_segment_$repeaters]
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $segment
      $iterm disconnect
      $iterm connect $segment
      $repeater setOrient $orient
      $repeater setLocation $x $site_y
      $repeater setPlacementStatus FIRM
      lappend bus_nets ingress_segment_$repeaters
      set net $segment
      incr repeaters
    }
  }
  foreach name $bus_nets { set_dont_touch [get_nets $name] }
  puts "ingress bus: $repeaters repeaters in the channels"
} else {
  foreach name $ingress_nets {
    set net [get_nets $name]
    foreach pin [get_pins -of_objects $net -filter "direction==output"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match INV* $master]} {
        replace_cell $cell $ingress_inverter
      } elseif {[string match BUF* $master]} {
        replace_cell $cell $ingress_buffer
      } else {
        error "ingress net $name is driven by $master"
      }
    }
    set_dont_touch $net
  }
  puts "ingress bus: [llength $ingress_nets] nets without repeaters"
}

# ---- port buffers -------------------------------------------------------------
# Every port meets a buffer before any logic or delay cell. Ports held by
# case analysis in the constraints, and the clocks, are left out.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# ---- global placement and repair --------------------------------------------
set instances_before [llength [$block getInsts]]
if {$timed} {
  global_placement -timing_driven -density $place_density
  estimate_parasitics -placement
  repair_design
  # Logic is sized and buffered but not rebuilt, because rebuilding merges
  # neighbouring OR stages and sends the release bus across a bank twice.
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
} else {
  global_placement -density $place_density
}

# ---- output buffers of the AXI4-Lite ports --------------------------------------
# Port buffers are sized for their load and budget. The AXI4-Lite outputs have
# 940 ps of their clk_axi period outside and some 800 ps of setup room inside,
# while in shift mode their registers are clocked ahead of the mean arrival
# that the ports count from, so that their hold at the fast corner is the
# thinnest of the design: -1.7 ps flat on axi_rdata[7] with BUFx2 buffers, on
# a layout at 888.888 ps. Their buffers are delay cells, held as they are.
set axi_output_buffers 0
foreach port [get_ports -quiet $axi_output_ports] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    replace_cell [get_cells [$inst getName]] $axi_output_buffer
    $inst setDoNotTouch 1
    incr axi_output_buffers
  }
}
puts "AXI4-Lite outputs: $axi_output_buffers port buffers made $axi_output_buffer"

# ---- spare cells --------------------------------------------------------------
# Each pool stands in the middle of its channel or strip and joins the fence
# it lands in, as repair buffers do below.
source flow/spares.tcl
set spare_pools {}
set channel_index 0
foreach {name box} [concat [channel_boxes] [strip_boxes]] {
  if {![string match channel_* $name] && $name ni $spare_strips} { continue }
  lassign $box x0 y0 x1 y1
  set pool [expr {[string match channel_* $name] ? "channel[incr channel_index]" : [string map {_strip {}} $name]}]
  lappend spare_pools $pool [list @ [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] $spare_pool_gates \
    [string match channel_* $name]
}
set spare_counts [place_spare_pools $spare_pools]
set report [open $results/spares.rpt w]
dict for {key count} $spare_counts { puts $report [format "%-24s %5d" $key $count] }
close $report

# New buffers join no group, and the legalizer would push those that stand
# inside a fence, or over a partition beside a fenced channel, out of the
# channel's fenced part, up to a channel's length away. Each joins the group
# of the fence it stands in, or, where a channel is the nearest free area,
# of the nearest fence at its height in that channel.
proc inside {inst box} {
  lassign [$inst getLocation] ix iy
  lassign $box x0 y0 x1 y1
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cx [expr {double($ix) / $dbu}]
  set cy [expr {double($iy) / $dbu}]
  return [expr {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1}]
}

proc nearest_fence {inst fences} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$inst getLocation] ix iy
  set cx [expr {double($ix) / $dbu}]
  set cy [expr {double($iy) / $dbu}]
  set channel ""
  set best 1e9
  foreach {name box} [concat [channel_boxes] [strip_boxes]] {
    lassign $box x0 y0 x1 y1
    set dx [expr {$cx < $x0 ? $x0 - $cx : ($cx > $x1 ? $cx - $x1 : 0.0)}]
    set dy [expr {$cy < $y0 ? $y0 - $cy : ($cy > $y1 ? $cy - $y1 : 0.0)}]
    if {$dx + $dy < $best} {
      set best [expr {$dx + $dy}]
      set channel [expr {[string match channel_* $name] ? $box : ""}]
    }
  }
  if {$channel eq ""} { return "" }
  lassign $channel channel_x0 - channel_x1 -
  set chosen ""
  set best 1e9
  foreach {name box members} $fences {
    lassign $box x0 y0 x1 y1
    if {$x0 < $channel_x0 - 1e-3 || $x1 > $channel_x1 + 1e-3 || $cy < $y0 || $cy >= $y1} { continue }
    set distance [expr {$cx < $x0 ? $x0 - $cx : ($cx > $x1 ? $cx - $x1 : 0.0)}]
    if {$distance < $best} { set best $distance; set chosen $name }
  }
  return $chosen
}

set partition_boxes [lmap name [concat $bank_instances $probe_instance] { instance_box $name }]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} { continue }
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} { continue }
  set group ""
  foreach {name box members} $fences {
    if {[inside $inst $box]} { set group $name; break }
  }
  if {$group eq ""} {
    foreach box $partition_boxes {
      if {[inside $inst $box]} { set group [nearest_fence $inst $fences]; break }
    }
  }
  if {$group ne ""} { [$block findGroup $group] addInst $inst }
}
detailed_placement

# Legalization takes buffers that stood over a partition to the nearest free
# rows, which may lie a channel or a strip away, so the cells are sized once
# more for the wires they then drive.
if {$timed} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -sequence size
  detailed_placement
}
check_placement -verbose
set added [expr {[llength [$block getInsts]] - $instances_before}]

# ---- where the cells went ---------------------------------------------------
set report [open $results/place.rpt w]
puts $report [format "%-22s %8s %12s %12s %8s" region cells "cell um2" "area um2" util]
set total_count 0
set total_area 0.0
foreach {name box} [concat [channel_boxes] [strip_boxes]] {
  lassign $box x0 y0 x1 y1
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} { continue }
    if {[inside $inst $box]} {
      incr count
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set region_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  puts $report [format "%-22s %8d %12.1f %12.1f %7.1f%%" $name $count $area $region_area \
    [expr {100.0 * $area / $region_area}]]
  incr total_count $count
  set total_area [expr {$total_area + $area}]
}
puts $report [format "%-22s %8d %12.1f" total $total_count $total_area]
puts $report [format "%-22s %8d" "added by repair" $added]

puts $report ""
puts $report [format "%-22s %8s %8s" fence cells outside]
foreach {name box members} $fences {
  set group [$block findGroup $name]
  set outside 0
  foreach inst [$group getInsts] { if {![inside $inst $box]} { incr outside } }
  puts $report [format "%-22s %8d %8d" $name [llength [$group getInsts]] $outside]
}

if {$timed} {
  estimate_parasitics -placement
  puts $report ""
  puts $report [format "worst setup slack %10.1f ps (top with the partitions' timing views)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
close $report

write_db      $results/place.odb
write_def     $results/place.def
write_verilog -remove_cells {TAPCELL*} $results/place.v
estimate_parasitics -placement -spef_file $results/place.spef
