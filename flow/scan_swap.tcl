# ============================================================================
# scan_swap.tcl : every flip-flop becomes its scan twin
# ============================================================================
source flow/load.tcl
load_stage pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# The scan enable reaches every scan flip-flop; its buffer tree comes with
# the placement repair.
set enable [[$block findBTerm $scan_enable_port] getNet]

# ---- swap ------------------------------------------------------------------
# Only the plain twins of the scan cells are mapped, so the data, clock and
# output pins carry over by name and the scan input stays open for the stitch.
set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^([^_]+)(_.*)$} $master -> base suffix]} continue
    if {![dict exists $scan_twins $base]} continue
    set twin [$db findMaster [dict get $scan_twins $base]$suffix]
    if {$twin eq "NULL"} { error "no scan twin [dict get $scan_twins $base]$suffix for $master" }

    set name  [$inst getName]
    set pins  {}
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
connect_supplies
check_supplies scan_swap

set report [open $build_dir/reports/scan_swap.rpt w]
dict for {pair count} $counts { puts $report [format "%-48s %6d" $pair $count] }
close $report

save_stage scan_swap
