# ============================================================================
# scan_swap.tcl : rsq_top flip-flops become their scan twins
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)

read_db $results/floorplan.odb
set db    [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm $scan_enable_port] getNet]

# ---- swap ------------------------------------------------------------------
# Data, clock and output pins carry over by name; the scan input stays open
# for the stitch after placement. The clock divider stays out of the chains:
# the clock tree clocks it from the trunk, well ahead of every other
# register, so no chain neighbour could meet hold from it.
set counts {}
foreach inst [$block getInsts] {
  if {[string match $divider_pattern [$inst getName]]} { continue }
  set master [[$inst getMaster] getName]
  if {![regexp {^([^_]+)(_.*)$} $master -> base suffix]} { continue }
  if {![dict exists $scan_twins $base]} { continue }
  set twin [$db findMaster [dict get $scan_twins $base]$suffix]
  if {$twin eq "NULL"} { error "no scan twin [dict get $scan_twins $base]$suffix for $master" }

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend pins [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $enable
  dict incr counts "$master -> [$twin getName]"
}
if {![dict size $counts]} { error "no flip-flop to swap" }
connect_supplies

set report [open $results/scan_swap.rpt w]
dict for {pair count} $counts { puts $report [format "%-48s %6d" $pair $count] }
close $report

write_db $results/scan_swap.odb
