# ============================================================================
# place.tcl : rsq_top cells in the channels and strips
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)

read_db $results/floorplan.odb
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

# ---- regions ----------------------------------------------------------------
proc matching_cells {patterns} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        lappend members $inst
        break
      }
    }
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
# registers keep their names; its logic is the fan-in of the grant pins.
set arbiter_cells [lsort -unique [concat [matching_cells $arbiter_pattern] \
  [cone_cells [get_pins u_bank*/grant] 100]]]
if {[llength $arbiter_cells] == 0} {
  error "no arbiter cells found"
}
set channels [channel_boxes]
fence_cells arbiter [dict get $channels channel_bank1_bank2] $arbiter_cells

# The OR gates of the release bus, by the channel that takes them
if {$release_channel ne ""} {
  set release_cells [cone_cells [get_pins $probe_instance/release_*] 3]
  fence_cells release [dict get $channels $release_channel] $release_cells
}

# ---- global placement -------------------------------------------------------
if {$timed} {
  global_placement -timing_driven -density $place_density -skip_io
  estimate_parasitics -placement
  repair_design
} else {
  global_placement -density $place_density -skip_io
}
detailed_placement
check_placement -verbose

# ---- where the cells went ---------------------------------------------------
set areas [concat [channel_boxes] [strip_boxes]]
set report [open $results/place.rpt w]
puts $report [format "%-22s %8s %12s %12s %8s" region cells "cell um2" "area um2" util]
foreach {name box} $areas {
  lassign $box x0 y0 x1 y1
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} { continue }
    lassign [$inst getLocation] ix iy
    set cx [expr {double($ix) / $dbu}]
    set cy [expr {double($iy) / $dbu}]
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      incr count
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set region_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  puts $report [format "%-22s %8d %12.1f %12.1f %7.1f%%" $name $count $area $region_area \
    [expr {100.0 * $area / $region_area}]]
}
close $report

write_db      $results/place.odb
write_def     $results/place.def
write_verilog -remove_cells {TAPCELL*} $results/place.v
estimate_parasitics -placement -spef_file $results/place.spef
