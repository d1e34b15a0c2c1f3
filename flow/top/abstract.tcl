# ============================================================================
# abstract.tcl : partition LEF and timing view for the top
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
set partition $::env(PARTITION)
set corner    $::env(CORNER)
set views     $::env(VIEWS_DIR)
file mkdir $views

# ---- placed partition -------------------------------------------------------
foreach lib [corner_libraries $corner] { read_liberty $lib }
read_db $::env(PARTITION_DB)

# ---- constraints without port drivers ---------------------------------------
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
estimate_parasitics -placement

# ---- views ------------------------------------------------------------------
write_timing_model -library_name ${partition}_$corner $views/${partition}_$corner.lib

# Layout views do not depend on the corner: written once, with the slow one
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$partition.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/$partition.v
  estimate_parasitics -placement -spef_file $views/$partition.spef
}
