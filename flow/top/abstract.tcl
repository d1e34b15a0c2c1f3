# ============================================================================
# abstract.tcl : partition LEF and timing view for the top
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
set partition $::env(PARTITION)
set corner    $::env(CORNER)
set views     $::env(VIEWS_DIR)
file mkdir $views

# ---- routed partition ------------------------------------------------------
foreach lib [corner_libraries $corner] { read_liberty $lib }
read_db $::env(PARTITION_DB)

# ---- constraints without port drivers --------------------------------------
# The timing view would count the driving cell of the clock port into every
# arc, so the views are written from a copy of the constraints that leaves the
# set_driving_cell lines out. The copy sits beside the budget file it sources.
set sdc_dir $views/constraints
file mkdir $sdc_dir
foreach file [glob constraints/*.sdc] {
  set stream [open $file r]
  set text [read $stream]
  close $stream
  set kept {}
  foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} { lappend kept $line }
  }
  set stream [open $sdc_dir/[file tail $file] w]
  puts -nonewline $stream [join $kept \n]
  close $stream
}
read_sdc $sdc_dir/$partition.func.sdc
source $platform_dir/setRC.tcl

# ---- parasitics ------------------------------------------------------------
# A routed partition brings its extracted wires and its clock tree, so the
# views carry the tree's insertion delay. Earlier stages have only estimates.
set spef [expr {[info exists ::env(PARTITION_SPEF)] ? $::env(PARTITION_SPEF) : ""}]
if {$spef ne ""} {
  if {![file exists $spef]} { error "no parasitics $spef for $partition" }
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# ---- edge pins -------------------------------------------------------------
# The abstract blocks each used layer over the partition's outline, which
# includes the half rails that stand over its edge. On the pin layers that
# extra strip covers the edge pins, so the router finds no way into them
# from outside. The blockages above M2 are cut back to the outline.
proc clip_obstructions {file} {
  set stream [open $file r]
  set text [read $stream]
  close $stream
  if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
    error "no SIZE in $file"
  }
  set lines {}
  set inside 0
  set layer ""
  foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} { set inside 1 }
    if {$inside && [regexp {^\s*END\s*$} $line]} { set inside 0 }
    if {$inside} { regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer }
    if {$inside && $layer ni {M1 M2} && [string match M* $layer] &&
        [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x0 y0 x1 y1]} {
      set line [format "%s%s %s %s %s ;" $lead [expr {max($x0, 0)}] [expr {max($y0, 0)}] \
        [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
    }
    lappend lines $line
  }
  set stream [open $file w]
  puts -nonewline $stream [join $lines \n]
  close $stream
}

# The partition draws its current along the whole of each supply strap, but
# an analysis of the top draws a block's current at the middle of each of
# its supply pin shapes. The strap pins are therefore written as abutting
# pieces of at most supply_piece um, each of which then takes its share.
set supply_piece 5.4

proc split_supply_pins {file piece} {
  set stream [open $file r]
  set text [read $stream]
  close $stream
  set lines {}
  set supply 0
  foreach line [split $text \n] {
    if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line]} { set supply 1 }
    if {$supply && [regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} { set supply 0 }
    if {$supply && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x0 y0 x1 y1]
        && $y1 - $y0 > $piece} {
      set count [expr {int(ceil(($y1 - $y0) / $piece))}]
      for {set index 0} {$index < $count} {incr index} {
        set low  [expr {$index == 0 ? $y0 : round(1000.0 * ($y0 + ($y1 - $y0) * $index / $count)) / 1000.0}]
        set high [expr {$index == $count - 1 ? $y1 : round(1000.0 * ($y0 + ($y1 - $y0) * ($index + 1) / $count)) / 1000.0}]
        lappend lines [format "%s%s %s %s %s ;" $lead $x0 $low $x1 $high]
      }
      continue
    }
    lappend lines $line
  }
  set stream [open $file w]
  puts -nonewline $stream [join $lines \n]
  close $stream
}

# ---- views -----------------------------------------------------------------
write_timing_model -library_name ${partition}_$corner $views/${partition}_$corner.lib

# Layout views do not depend on the corner: written once, with the slow one
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$partition.lef
  clip_obstructions $views/$partition.lef
  split_supply_pins $views/$partition.lef $supply_piece
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/$partition.v
  if {$spef ne ""} {
    file copy -force $spef $views/$partition.spef
  } else {
    estimate_parasitics -placement -spef_file $views/$partition.spef
  }
}
