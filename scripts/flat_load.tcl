# ============================================================================
# flat_load.tcl : whole hierarchy of rsq_top for flat analysis
# ============================================================================
source flow/top/settings.tcl

set corner     $::env(CORNER)
set mode       $::env(MODE)
set report     $::env(REPORT)
set clocks     [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
set sdc_dir    [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set sdc_file   [file join $sdc_dir rsq_top.$mode.sdc]

set netlists   [list $::env(BANK_NETLIST) $::env(PROBE_NETLIST) $::env(TOP_NETLIST)]
set parasitics [list rsq_top $::env(TOP_SPEF)]
foreach instance $bank_instances { lappend parasitics $instance $::env(BANK_SPEF) }
lappend parasitics $probe_instance $::env(PROBE_SPEF)

proc stop {message} {
  puts stderr "FAIL: $message"
  exit 1
}

# A limit's value, unless a non-empty environment variable of the same name
# in capitals replaces it
proc limit {name value} {
  set key [string toupper $name]
  if {[info exists ::env($key)] && $::env($key) ne ""} { return $::env($key) }
  return $value
}

# ---- inputs -----------------------------------------------------------------
if {$clocks ni {propagated ideal}} { stop "CLOCKS is $clocks, not propagated or ideal" }
foreach file [concat $netlists [dict values $parasitics] [list $sdc_file]] {
  if {![file readable $file]} { stop "missing input $file" }
}

# ---- netlists ---------------------------------------------------------------
foreach lib [corner_libraries $corner] { read_liberty $lib }
foreach file $netlists { read_verilog $file }
link_design -hier rsq_top

# A partition whose module was not read links as an empty box.
foreach instance [concat $bank_instances $probe_instance] {
  if {[llength [get_cells -quiet $instance/*]] == 0} { stop "$instance has no cells after linking" }
}

# ---- parasitics -------------------------------------------------------------
# Each bank copy takes the one bank file; the top's file covers its own nets.
dict for {instance file} $parasitics {
  if {$instance eq "rsq_top"} {
    read_spef $file
  } else {
    read_spef -path $instance $file
  }
}

# ---- constraints ------------------------------------------------------------
# With a built tree the SDC's port budgets count from the mean clock arrival,
# and the SDC procedures that it sources then propagate every clock.
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
read_sdc $sdc_file
