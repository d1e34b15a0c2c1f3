# ============================================================================
# flat_timing.tcl : timing across the hierarchy, one corner and mode
# ============================================================================
source flow/top/settings.tcl

set corner   $::env(CORNER)
set mode     $::env(MODE)
set views    $::env(VIEWS_DIR)
set report   $::env(REPORT)
set top_netlist $::env(TOP_NETLIST)
set top_spef    [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set sdc_dir     [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]

# A missing netlist or constraint file stops the run: a partial design would
# report optimistic slack.
set inputs [list $top_netlist $views/rsq_bank.v $views/rsq_probe.v $sdc_dir/rsq_top.$mode.sdc]
foreach file $inputs {
  if {![file exists $file]} { error "flat timing needs $file" }
}

# ---- netlists ---------------------------------------------------------------
foreach lib [corner_libraries $corner] { read_liberty $lib }
read_verilog $views/rsq_bank.v
read_verilog $views/rsq_probe.v
read_verilog $top_netlist
link_design -hier rsq_top

# ---- parasitics -------------------------------------------------------------
# Each partition copy takes its own partition's file; the same placement
# stands behind all four banks.
set annotated {}
if {$top_spef ne ""} {
  if {![file exists $top_spef]} { error "flat timing needs $top_spef" }
  read_spef $top_spef
  lappend annotated rsq_top
}
foreach {instance partition} [list \
    u_bank0 rsq_bank u_bank1 rsq_bank u_bank2 rsq_bank u_bank3 rsq_bank u_probe rsq_probe] {
  if {![file exists $views/$partition.spef]} { error "flat timing needs $views/$partition.spef" }
  read_spef -path $instance $views/$partition.spef
  lappend annotated $instance
}

read_sdc $sdc_dir/rsq_top.$mode.sdc

# ---- reports ----------------------------------------------------------------
# Release loop of each bank: from its presented entry through the arbiter to
# any bank's grant, and from any bank's presented entry into its own grant
proc path_slack {args} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 {*}$args] 0]
  if {$path eq ""} { return "" }
  return [get_property $path slack]
}

set stream [open $report w]
puts $stream "corner $corner, mode $mode"
puts $stream "parasitics: [expr {[llength $annotated] ? [join $annotated {, }] : {none}}]"
puts $stream [format "worst setup slack %10.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $stream [format "worst hold slack  %10.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {$mode eq "func"} {
  puts $stream ""
  puts $stream [format "%-10s %14s %14s" "release loop" "from bank ps" "into bank ps"]
  foreach bank $bank_instances {
    set from [path_slack -through [get_pins $bank/present_*] -through [get_pins u_bank*/grant]]
    set into [path_slack -through [get_pins u_bank*/present_*] -through [get_pins $bank/grant]]
    puts $stream [format "%-10s %14.1f %14.1f" $bank $from $into]
  }
  puts $stream ""
  puts $stream [format "ingress bus slack  %10.1f ps" [path_slack -through [get_pins u_bank*/in_*]]]
  puts $stream [format "release bus slack  %10.1f ps" [path_slack -through [get_pins $probe_instance/release_*]]]
}
puts $stream ""
close $stream

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report

if {$mode eq "func"} {
  foreach bank $bank_instances {
    set stream [open $report a]
    puts $stream "\nrelease loop from $bank"
    close $stream
    report_checks -path_delay max -through [get_pins $bank/present_*] \
      -through [get_pins u_bank*/grant] -format full_clock_expanded \
      -fields {fanout capacitance slew} -digits 1 >> $report
  }
}
