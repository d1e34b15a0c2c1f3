# ============================================================================
# floorplan.tcl : rsq_top die, partitions, pins and power grid
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
file mkdir $results

# ---- design -----------------------------------------------------------------
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $::env(BANK_LEF)
read_lef $::env(PROBE_LEF)
read_verilog $::env(TOP_NETLIST)
link_design rsq_top

# ---- die from the partition outlines ----------------------------------------
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set bank  [$db findMaster rsq_bank]
set probe [$db findMaster rsq_probe]
set bank_width   [expr {double([$bank getWidth]) / $dbu}]
set bank_height  [expr {double([$bank getHeight]) / $dbu}]
set probe_width  [expr {double([$probe getWidth]) / $dbu}]
set probe_height [expr {double([$probe getHeight]) / $dbu}]

set row_x0 [expr {round($west_strip / $x_step) * $x_step}]
set row_y0 [expr {round($south_strip / $y_step) * $y_step}]
set pitch  [snap_down [expr {$bank_width + $channel_width}] $x_step]
set probe_x [expr {$row_x0 + [llength $bank_instances] * $pitch}]

# The die keeps its aspect ratio: the taller of the two demands wins, and the
# north strip takes whatever height is left over. Both sides are whole rows.
set need_height [expr {$row_y0 + max($bank_height, $probe_height) + $north_strip}]
set need_width  [expr {$probe_x + $probe_width + $east_strip_min}]
set die_height  [expr {max($need_height, $need_width / $aspect_ratio)}]
set die_height  [expr {ceil($die_height / $row_height - 1e-9) * $row_height}]
set die_width   [expr {$aspect_ratio * $die_height}]
set east_strip  [expr {$die_width - $probe_x - $probe_width}]

set core_width  [expr {floor($die_width / $site_width) * $site_width}]
set core_height [expr {floor($die_height / $row_height) * $row_height}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $core_width $core_height]
source $platform_dir/openRoad/make_tracks.tcl

# ---- partitions -------------------------------------------------------------
set x $row_x0
foreach name $bank_instances {
  place_macro -macro_name $name -location [list $x $row_y0] -orientation R0 -exact
  set x [expr {$x + $pitch}]
}
place_macro -macro_name $probe_instance -location [list $probe_x $row_y0] -orientation R0 -exact
foreach name [concat $bank_instances $probe_instance] {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# ---- strip rows beside the banks ---------------------------------------------
# The ingress bus reaches each bank's pins from below and the release bus
# passes along the banks' north ends, so the strips beside the banks carry
# wires and hold no cells. Repeaters stand in the channels instead,
# where they do not pull the buses into the strips.
set block [ord::get_db_block]
set spans {}
foreach name $bank_instances {
  lassign [instance_box $name] x0 - x1 -
  if {$clear_channel_ends && [llength $spans]} {
    lset spans end [expr {round($x1 * $dbu)}]
  } else {
    lappend spans [expr {round($x0 * $dbu)}] [expr {round($x1 * $dbu)}]
  }
}
set partition_y0 [expr {round($row_y0 * $dbu)}]
set partition_y1 [expr {round(($row_y0 + max($bank_height, $probe_height)) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set south [expr {[$box yMax] <= $partition_y0}]
  set north [expr {[$box yMin] >= $partition_y1}]
  if {!($south && "south" in $cleared_strips) && !($north && "north" in $cleared_strips)} { continue }
  set name     [$row getName]
  set row_site [$row getSite]
  set orient   [$row getOrient]
  set spacing  [$row getSpacing]
  lassign [$row getOrigin] start y
  set end [$box xMax]
  odb::dbRow_destroy $row
  set piece 0
  foreach {x0 x1} [concat $spans $end $end] {
    set sites [expr {($x0 - $start) / $spacing}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$piece $row_site $start $y $orient HORIZONTAL $sites $spacing
      incr piece
    }
    set start $x1
  }
}

# ---- rows and taps ----------------------------------------------------------
# The tap cell also serves as end cap, so every row piece in the 11.7 um
# channels gets a tap at both ends.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25 \
  -halo_width_x 0.216 -halo_width_y 0.27

# ---- power grid -------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5

# M6 straps stand wider apart over the two bus bands, to leave tracks for the buses
set bands [band_boxes]
set ingress [dict get $bands ingress_band]
set release [dict get $bands release_band]
set m6_spans [list \
  0                  [lindex $ingress 1] $plain_strap_pitch \
  [lindex $ingress 1] [lindex $ingress 3] $ingress_strap_pitch \
  [lindex $ingress 3] [lindex $release 1] $plain_strap_pitch \
  [lindex $release 1] [lindex $release 3] $release_strap_pitch \
  [lindex $release 3] $die_height          $plain_strap_pitch]
foreach {low high strap_pitch} $m6_spans {
  set count [expr {int(floor(($high - $low - 1.0) / $strap_pitch))}]
  if {$count < 1} { set count 1 }
  add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
    -offset [expr {$low + 0.5 * ($high - $low - ($count - 1) * $strap_pitch) - 0.192}] \
    -number_of_straps $count
}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Stock M6-M7 via arrays put cuts 34 nm apart, below the deck's V6 spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}

# Partitions take supply on their M5 strap pins from the top's M6
define_pdn_grid -name partitions -macro -cells {rsq_bank rsq_probe} -grid_over_boundary \
  -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}
pdngen

# ---- straps beside the partitions in the ingress band -----------------------
# The top's repeaters of the ingress bus crowd the west strip and the
# channels under the band, and with M6 straps 21.6 um apart their current
# runs far along M5. Straps at the plain pitch are added there, each ending
# at the partitions' edges, with vias to the M5 and M7 straps they cross.
proc strap_vias {swire} {
  set vias {}
  foreach box [$swire getWires] {
    if {![$box isVia]} { continue }
    set via [$box getBlockVia]
    if {$via eq "NULL"} { continue }
    set key [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
    if {![dict exists $vias $key]} { dict set vias $key $via }
  }
  return $vias
}

proc add_gap_straps {net_name low high pitch gaps} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set m6 [[ord::get_db_tech] findLayer M6]
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set vias [strap_vias $swire]
  foreach key {M5-M6 M6-M7} {
    if {![dict exists $vias $key]} { error "no $key via on $net_name to copy" }
  }

  # straps of this net already on M6 in the band, and the vertical ones
  set rows {}
  set verticals {}
  foreach box [$swire getWires] {
    if {[$box isVia]} { continue }
    set layer [[$box getTechLayer] getName]
    if {$layer eq "M6" && [$box yMin] >= $low * $dbu && [$box yMax] <= $high * $dbu} {
      lappend rows [$box yMin]
    }
    if {$layer in {M5 M7}} {
      lappend verticals [list $layer [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  if {[llength $rows] == 0} { error "no M6 strap of $net_name in the band $low-$high" }
  set first [tcl::mathfunc::min {*}$rows]
  set width [expr {round(0.288 * $dbu)}]
  set step [expr {round($pitch * $dbu)}]

  set added 0
  set start [expr {$first - $step * int(($first - $low * $dbu) / $step)}]
  for {set y $start} {$y + $width <= $high * $dbu} {incr y $step} {
    if {$y < ($low + 1.0) * $dbu || $y + $width > ($high - 1.0) * $dbu || $y in $rows} { continue }
    set middle [expr {$y + $width / 2}]
    foreach gap $gaps {
      lassign $gap x0 x1
      set x0 [expr {round($x0 * $dbu)}]
      set x1 [expr {round($x1 * $dbu)}]
      odb::dbSBox_create $swire $m6 $x0 $y $x1 [expr {$y + $width}] STRIPE
      incr added
      foreach vertical $verticals {
        lassign $vertical layer vx0 vx1 vy0 vy1
        if {$vx0 < $x0 || $vx1 > $x1 || $vy0 > $y || $vy1 < $y + $width} { continue }
        set key [expr {$layer eq "M5" ? "M5-M6" : "M6-M7"}]
        odb::dbSBox_create $swire [dict get $vias $key] [expr {($vx0 + $vx1) / 2}] $middle STRIPE
      }
    }
  }
  return $added
}

set gaps {}
set previous 0.0
foreach name [concat $bank_instances $probe_instance] {
  set box [instance_box $name]
  lappend gaps [list $previous [lindex $box 0]]
  set previous [lindex $box 2]
}
lappend gaps [list $previous $die_width]
foreach net {VDD VSS} {
  set added [add_gap_straps $net [lindex $ingress 1] [lindex $ingress 3] $gap_strap_pitch $gaps]
  puts "gap straps: $added M6 pieces on $net in the ingress band"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $results/pdn.$net.rpt
}

# ---- pins level with the probe's --------------------------------------------
# The L2 and memory ports pass from the probe's own pins to the die edge, so
# each die pin stands level with its probe pin and the strip between carries
# straight wires only.
set probe_origin [instance_box $probe_instance]
foreach mterm [$probe getMTerms] {
  set name [$mterm getName]
  set north [string match l2_* $name]
  set east  [string match mem_* $name]
  if {!$north && !$east} { continue }
  if {[$block findBTerm $name] eq "NULL"} { continue }
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set x [expr {[lindex $probe_origin 0] + 0.5 * ([$shape xMin] + [$shape xMax]) / $dbu}]
  set y [expr {[lindex $probe_origin 1] + 0.5 * ([$shape yMin] + [$shape yMax]) / $dbu}]
  if {$north} {
    place_pin -pin_name $name -layer $north_pin_layer -location [list $x $die_height] -force_to_die_boundary
  } else {
    place_pin -pin_name $name -layer $east_pin_layer -location [list $die_width $y] -force_to_die_boundary
  }
}

# ---- other pins by interface edge -------------------------------------------
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

set middle [expr {$die_width / 2.0}]
set link_top [expr {$row_y0 + 1.5 * $ingress_band_height}]
set_io_pin_constraint -pin_names [port_names {lnk_*}] -region left:0-$link_top
set_io_pin_constraint -pin_names [port_names {clk scan_clk}] \
  -region bottom:[expr {$middle - 3.0}]-[expr {$middle + 3.0}]
set_io_pin_constraint -pin_names [port_names {rst_* scan_mode scan_en scan_in* scan_out* axi_* clk_axi_phase}] \
  -region bottom:*
# Pins on the south and north edges keep clear of the supply straps on
# their own layer, which the router cannot move.
set excluded {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $pin_ver_layers} { continue }
      set x0 [expr {double([$box xMin]) / $dbu - $strap_pin_clearance}]
      set x1 [expr {double([$box xMax]) / $dbu + $strap_pin_clearance}]
      foreach edge {bottom top} { lappend excluded -exclude $edge:[format %.3f $x0]-[format %.3f $x1] }
    }
  }
}
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance 1.0 {*}$excluded

# ---- report and save --------------------------------------------------------
set report [open $results/floorplan.rpt w]
puts $report [format "%-22s %10s %10s %10s %10s" region x0 y0 x1 y1]
puts $report [format "%-22s %10.3f %10.3f %10.3f %10.3f" die 0 0 $die_width $die_height]
foreach name [concat $bank_instances $probe_instance] {
  puts $report [format "%-22s %10.3f %10.3f %10.3f %10.3f" $name {*}[instance_box $name]]
}
foreach {name box} [concat [channel_boxes] [strip_boxes] [band_boxes]] {
  puts $report [format "%-22s %10.3f %10.3f %10.3f %10.3f" $name {*}$box]
}

# Supply landings: M5-M6 vias over each partition
foreach name [concat $bank_instances $probe_instance] {
  lassign [instance_box $name] x0 y0 x1 y1
  set landings 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} { continue }
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {![string match -nocase via5_6* [$via getName]]} { continue }
        set vx [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
        set vy [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]
        if {$vx > $x0 && $vx < $x1 && $vy > $y0 && $vy < $y1} { incr landings }
      }
    }
  }
  puts $report [format "%-22s %6d M5-M6 supply vias" $name $landings]
}

puts $report ""
puts $report [format "die area       %10.1f um2 (%.3f x %.3f um)" \
  [expr {$die_width * $die_height}] $die_width $die_height]
puts $report [format "channel width  %10.3f um" [expr {$pitch - $bank_width}]]
puts $report [format "east strip     %10.3f um" $east_strip]
puts $report [format "north strip    %10.3f um" [expr {$die_height - $row_y0 - max($bank_height, $probe_height)}]]
close $report

write_db  $results/floorplan.odb
write_def $results/floorplan.def
