# ============================================================================
# flat_timing_final.tcl : routed timing across the hierarchy, one corner
# ============================================================================
source scripts/flat_load.tcl

# ---- limits (ps) ------------------------------------------------------------
# Least slack accepted
set setup_slack_limit [limit setup_slack_limit 0.0]
set hold_slack_limit  [limit hold_slack_limit  0.0]

# ---- clocks and derates -----------------------------------------------------
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }

# The macros have a typical view only. The partitions' SDCs derate them and
# the top's does not, so the flat run adds the same derates.
source [file join $sdc_dir rsq_budget.sdc]
foreach macro {fakeregfile_128x64 fakeram_256x128} {
  set_timing_derate -cell_delay -early $macro_early_derate [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late  $macro_late_derate  [get_lib_cells */$macro]
}

# ---- release loop -----------------------------------------------------------
# Loop: a bank's presented valid and repeat flags through the arbiter into any
# bank's grant. Same-line compare: a bank's presented and next lines into the
# arbiter's same_line_q registers, outside the loop.
set loop_outputs  {present_valid present_repeat}
set line_outputs  {present_line[*] present_next_line[*]}
set compare_cells [get_cells -quiet ${arbiter_prefix}*same_line_q*]

proc worst_path {delay args} {
  foreach {option pins} $args {
    if {![llength $pins]} { return "" }
  }
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] 0]
  if {$path eq ""} { return "" }
  return [get_property $path slack]
}

proc bank_pins {bank names} {
  set pins {}
  foreach name $names { lappend pins {*}[get_pins -quiet $bank/$name] }
  return $pins
}

set problems {}
set loop_rows {}
if {$mode eq "func"} {
  set grants [get_pins -quiet u_bank*/grant]
  set loop_sources [concat {*}[lmap bank $bank_instances { bank_pins $bank $loop_outputs }]]
  if {[llength $grants] != [llength $bank_instances]} { lappend problems "[llength $grants] grant pins found" }
  if {![llength $compare_cells]} { lappend problems "no ${arbiter_prefix}*same_line_q* registers" }

  foreach bank $bank_instances {
    set outputs [bank_pins $bank $loop_outputs]
    set line_pins [bank_pins $bank $line_outputs]
    foreach name [concat $loop_outputs $line_outputs] {
      if {![llength [get_pins -quiet $bank/$name]]} { lappend problems "no pin $bank/$name" }
    }
    set row [list $bank]
    foreach delay {max min} {
      lappend row [worst_path $delay -through $outputs -through $grants]
      lappend row [worst_path $delay -through $loop_sources -through [get_pins -quiet $bank/grant]]
      lappend row [worst_path $delay -through $line_pins -to $compare_cells]
    }
    if {"" in $row} { lappend problems "$bank: some release loop or compare paths not found" }
    lappend loop_rows $row
  }
}

# ---- summary ----------------------------------------------------------------
proc ps {value} {
  if {$value eq ""} { return "none" }
  return [format %.1f $value]
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup < $setup_slack_limit} { lappend problems "worst setup slack [ps $setup] ps below [ps $setup_slack_limit]" }
if {$hold < $hold_slack_limit}   { lappend problems "worst hold slack [ps $hold] ps below [ps $hold_slack_limit]" }

set lines [list "flat timing: corner $corner, mode $mode, clocks $clocks" \
  [format "worst setup slack %10s ps   limit %s" [ps $setup] [ps $setup_slack_limit]] \
  [format "worst hold slack  %10s ps   limit %s" [ps $hold] [ps $hold_slack_limit]]]
if {$mode eq "func"} {
  set format "%-8s %12s %12s %12s %12s %12s %12s"
  lappend lines "" "release loop slack (ps): loop out = the bank's valid and repeat to any grant," \
    "loop in = any bank's valid and repeat to this grant, compare = lines to same_line_q" \
    [format $format bank "out setup" "in setup" "cmp setup" "out hold" "in hold" "cmp hold"]
  foreach row $loop_rows {
    lappend lines [format $format [lindex $row 0] {*}[lmap value [lrange $row 1 end] { ps $value }]]
  }
  foreach value [concat {*}[lmap row $loop_rows { lrange $row 1 end }]] {
    if {$value ne "" && $value < 0} { lappend problems "negative slack in the release loop or compare" ; break }
  }
}
lappend lines "" "result: [expr {[llength $problems] ? "FAIL" : "pass"}]"
foreach problem $problems { lappend lines "  $problem" }

set stream [open $report w]
puts $stream [join $lines \n]
puts $stream ""
close $stream
puts [join $lines \n]

# ---- paths ------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
if {$mode eq "func" && [llength $grants]} {
  foreach bank $bank_instances {
    set outputs [bank_pins $bank $loop_outputs]
    if {![llength $outputs]} continue
    set stream [open $report a]
    puts $stream "\nrelease loop from $bank"
    close $stream
    report_checks -path_delay max -through $outputs -through $grants -format full_clock_expanded \
      -fields {fanout capacitance slew} -digits 1 >> $report
  }
}
report_parasitic_annotation >> $report

# ---- endpoints near the limit --------------------------------------------------
# Every setup endpoint within 60 ps of failing (the step between the grades is
# 52.3 ps), one path each: slack, endpoint, startpoint and their clocks, tab
# separated, for the classing of paths (scripts/timing_classes.py)
set stream [open $report.endpoints w]
puts $stream "# slack_ps\tendpoint\tstartpoint\tlaunch\tcapture"
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 60 -sort_by_slack] {
  set launch [$path startpoint_clock]
  set capture [$path endpoint_clock]
  puts $stream [format "%.1f\t%s\t%s\t%s\t%s" [ps [sta::time_sta_ui [$path slack]]] [get_full_name [$path pin]] \
    [get_full_name [$path startpoint]] [expr {$launch eq "NULL" ? "-" : [get_name $launch]}] \
    [expr {$capture eq "NULL" ? "-" : [get_name $capture]}]]
}
close $stream

if {[llength $problems]} { stop [join $problems "; "] }
