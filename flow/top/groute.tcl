# ============================================================================
# groute.tcl : rsq_top global route and band overflow
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)

read_db $results/scan_stitch.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ---- global route -----------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 $band_layer_adjustment
file delete -force $results/groute_congestion.rpt
global_route -allow_congestion -verbose \
  -congestion_report_file $results/groute_congestion.rpt
write_global_route_segments $results/groute_segments.txt
write_guides $results/groute.guide

# ---- overflow by area -------------------------------------------------------
# The congestion report lists each overflowed gcell edge with its box
proc read_congestion {file} {
  set cells {}
  if {![file exists $file]} { return $cells }
  set stream [open $file r]
  set text [read $stream]
  close $stream
  foreach {match overflow x0 y0 x1 y1} [regexp -all -inline \
      {congestion:([0-9]+)\s*\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
    lappend cells [list $x0 $y0 $x1 $y1 $overflow]
  }
  return $cells
}

# Horizontal wires on the given layers that cross the vertical line at x
# within y0..y1
proc crossings {segments layers x y0 y1} {
  set count 0
  foreach segment $segments {
    lassign $segment seg_layer sx0 sy0 sx1 sy1
    if {$seg_layer ni $layers || $sy0 != $sy1} { continue }
    if {$sy0 < $y0 || $sy0 >= $y1} { continue }
    if {min($sx0, $sx1) <= $x && max($sx0, $sx1) > $x} { incr count }
  }
  return $count
}

set overflowed [read_congestion $results/groute_congestion.rpt]

set segments {}
set stream [open $results/groute_segments.txt r]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*([-0-9]+)\s+([-0-9]+)\s+(\S+)\s+([-0-9]+)\s+([-0-9]+)\s+(\S+)} $line -> x0 y0 l0 x1 y1 l1]} {
    if {$l0 eq $l1} {
      lappend segments [list $l0 [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
                                 [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
  }
}
close $stream

set report [open $results/groute.rpt w]
puts $report [format "%-22s %10s %10s" area overflow gcells]
set areas [concat [band_boxes] [channel_boxes] [strip_boxes]]
foreach {name box} $areas {
  lassign $box x0 y0 x1 y1
  set total 0
  set count 0
  foreach cell $overflowed {
    lassign $cell cx0 cy0 cx1 cy1 overflow
    set cx [expr {0.5 * ($cx0 + $cx1)}]
    set cy [expr {0.5 * ($cy0 + $cy1)}]
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      incr total $overflow
      incr count
    }
  }
  puts $report [format "%-22s %10d %10d" $name $total $count]
}
set all 0
foreach cell $overflowed { incr all [lindex $cell 4] }
puts $report [format "%-22s %10d %10d" die $all [llength $overflowed]]

# Wires that run east over each bank, by lane and layer, at a quarter and at
# three quarters of the bank's width; M6 tracks are the lane's height over
# the M6 pitch, before the straps take theirs.
set m6_pitch 0.064
set bands [band_boxes]
set strips [strip_boxes]
set lanes [list \
  south_strip  [lindex [dict get $strips south_strip] 1] [lindex [dict get $strips south_strip] 3] \
  ingress_band [lindex [dict get $bands ingress_band] 1] [lindex [dict get $bands ingress_band] 3] \
  middle       [lindex [dict get $bands ingress_band] 3] [lindex [dict get $bands release_band] 1] \
  release_band [lindex [dict get $bands release_band] 1] [lindex [dict get $bands release_band] 3] \
  north_strip  [lindex [dict get $strips north_strip] 1] [lindex [dict get $strips north_strip] 3]]
puts $report ""
puts $report [format "%-14s %-14s %8s %8s %8s %10s %8s" lane position M2 M4 M6 "M6 tracks" "M6 use"]
foreach {lane y0 y1} $lanes {
  set tracks [expr {int(($y1 - $y0) / $m6_pitch)}]
  foreach name $bank_instances {
    lassign [instance_box $name] bx0 - bx1 -
    foreach fraction {0.25 0.75} {
      set x [expr {$bx0 + $fraction * ($bx1 - $bx0)}]
      set m6 [crossings $segments M6 $x $y0 $y1]
      puts $report [format "%-14s %-14s %8d %8d %8d %10d %7.1f%%" $lane "$name@[format %.0f $x]" \
        [crossings $segments M2 $x $y0 $y1] [crossings $segments M4 $x $y0 $y1] $m6 \
        $tracks [expr {100.0 * $m6 / $tracks}]]
    }
  }
}
close $report

# ---- timing on the global routes --------------------------------------------
# Placement estimates the top's wires on M6; the global routes give their
# real layers and lengths.
if {[info exists ::env(BANK_LIB)] && [file exists $::env(BANK_LIB)] &&
    [info exists ::env(PROBE_LIB)] && [file exists $::env(PROBE_LIB)]} {
  foreach lib [corner_libraries SS] { read_liberty $lib }
  read_liberty $::env(BANK_LIB)
  read_liberty $::env(PROBE_LIB)
  read_sdc $::env(TOP_SDC)
  source $platform_dir/setRC.tcl
  estimate_parasitics -global_routing -spef_file $results/groute.spef
  set report [open $results/groute.rpt a]
  puts $report ""
  puts $report [format "worst setup slack %10.1f ps (global routes, partitions' timing views)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  close $report
}

write_db  $results/groute.odb
write_def $results/groute.def
