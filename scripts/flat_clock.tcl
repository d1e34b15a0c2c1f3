# ============================================================================
# flat_clock.tcl : clock insertion delay and skew across the hierarchy
# ============================================================================
source scripts/flat_load.tcl

# ---- limits (ps) ------------------------------------------------------------
# The specification's clock tree limits
set clk_insertion_limit     [limit clk_insertion_limit     595.0]
set clk_axi_insertion_limit [limit clk_axi_insertion_limit 714.0]
set skew_limit              [limit skew_limit              100.0]

set insertion_limits [dict create clk $clk_insertion_limit clk_axi $clk_axi_insertion_limit]

# ---- sinks ------------------------------------------------------------------
# all_registers leaves out the register files' write clock, so the macros'
# clock pins are added by name.
set macro_clock_pins {fakeregfile_128x64 {rclk wclk} fakeram_256x128 {clk}}
set falling_cells    {DFFL* SDFL*}
# Release loop: the banks' presented entries, entries and release registers,
# and the arbiter. Their spread is reported, not judged: since the same-line
# compare left the loop, its own setup slack is judged by flat timing.
set loop_registers   [list u_bank*/u_combine.* ${arbiter_prefix}*]

set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
dict for {master names} $macro_clock_pins {
  set cells [get_cells -quiet -hierarchical -filter "ref_name == $master"]
  if {![llength $cells]} { stop "no $master in the netlist" }
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin name] in $names} { dict set sinks [get_full_name $pin] $pin }
    }
  }
}

# The divider makes clk_axi and drives no data but its own input. Its clock
# pin hangs on the trunk, so that clk_axi reaches its registers level with
# clk, and it is reported apart from the sinks whose skew is judged.
set clock_generators {u_clock_reset.div_q*}
set generator_pins   {}
foreach name [dict keys $sinks] {
  foreach pattern $clock_generators {
    if {[string match $pattern $name]} {
      lappend generator_pins [dict get $sinks $name]
      dict unset sinks $name
    }
  }
}
if {![llength $generator_pins]} { stop "no clock generator matches $clock_generators" }

# ---- clock network ----------------------------------------------------------
# A top without its tree gets ideal clock nets: the nets and the cells that
# drive them take no delay and every load gets the slew below, so that the
# partitions' own trees are measured from their clock pins.
set ideal_slew 20.0

proc ideal_top_clock {slew} {
  set queue {}
  foreach clock [all_clocks] { lappend queue {*}[get_property $clock sources] }
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    set name [get_full_name $driver]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set loads {}
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      if {[get_property $load is_hierarchical]} {
        lappend loads {*}[get_pins -of_objects [get_nets [get_full_name $load]] -filter "direction == input"]
        continue
      }
      lappend loads $load
      set cell [get_property $load instance]
      if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} continue
      lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
    if {![llength $loads]} continue
    set_assigned_delay -net -from $driver -to $loads 0.0
    set_assigned_transition $slew $loads
    if {![get_property $driver is_port]} {
      set inputs [get_pins -of_objects [get_property $driver instance] -filter "direction == input"]
      set_assigned_delay -cell -from $inputs -to $driver 0.0
    }
  }
  return [dict size $seen]
}

# Insertion delay and skew are taken without the SDC's derates.
unset_timing_derate
set_propagated_clock [all_clocks]
if {$clocks eq "ideal"} {
  puts "top clock nets ideal: [ideal_top_clock $ideal_slew] drivers"
}

# ---- arrivals ---------------------------------------------------------------
# Each sink is taken at the late arrival of its active edge, less the time of
# the clock edge that launches it.
set edge_times [dict create]
foreach clock [all_clocks] {
  lassign [$clock waveform] rise fall
  dict set edge_times [get_name $clock] ^ [sta::time_sta_ui $rise]
  dict set edge_times [get_name $clock] v [sta::time_sta_ui $fall]
}

set partitions [concat $bank_instances $probe_instance]
set arrivals   [dict create]
set missing    {}
dict for {name pin} $sinks {
  set master [get_property [get_property $pin instance] ref_name]
  set active r
  foreach pattern $falling_cells {
    if {[string match $pattern $master]} { set active f }
  }
  set level top
  if {[regexp {^([^/]+)/.*/} $name -> instance] && $instance in $partitions} { set level $instance }
  set loop 0
  foreach pattern $loop_registers {
    if {[string match $pattern $name]} { set loop 1 }
  }
  set found 0
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge \
              rise_early rise_late fall_early fall_late]} continue
    set late [expr {$active eq "r" ? $rise_late : $fall_late}]
    if {![string is double -strict $late]} continue
    if {![get_property [get_clocks $clock] is_propagated]} continue
    dict lappend arrivals $clock [list $name $level $loop [expr {$late - [dict get $edge_times $clock $edge]}]]
    set found 1
  }
  if {!$found} { lappend missing $name }
}

report_clock_latency -digits 1

# ---- table ------------------------------------------------------------------
proc spread {entries} {
  set times [lmap entry $entries { lindex $entry 3 }]
  set max [tcl::mathfunc::max {*}$times]
  set min [tcl::mathfunc::min {*}$times]
  return [list [llength $times] $max $min [expr {$max - $min}]]
}

set format "%-9s %-9s %6s %9s %9s %9s %9s %9s  %s"
set clock_note [expr {$clocks eq "ideal" ? "top clock nets ideal, partition trees propagated" : "clocks propagated"}]
set lines [list \
  "flat clock tree: corner $corner, mode $mode, $clock_note, late arrivals without derates" \
  [format $format clock group sinks "max ps" limit "min ps" "skew ps" limit result]]
proc row {clock group entries limit skew_limit} {
  lassign [spread $entries] count max min skew
  set met [expr {$skew_limit eq "" || ($skew <= $skew_limit && ($limit eq "" || $max <= $limit))}]
  set result [expr {$skew_limit eq "" ? "-" : ($met ? "met" : "MISS")}]
  set limit      [expr {$limit eq "" ? "-" : [format %.1f $limit]}]
  set skew_limit [expr {$skew_limit eq "" ? "-" : [format %.1f $skew_limit]}]
  return [list $met [format $::format $clock $group $count [format %.1f $max] $limit \
    [format %.1f $min] [format %.1f $skew] $skew_limit $result]]
}

# Each clock over all its sinks, then by level for information; the release
# loop's registers over all levels, then by level
set misses      0
set loop_clocks 0
dict for {clock entries} $arrivals {
  set insertion_limit [expr {[dict exists $insertion_limits $clock] ? [dict get $insertion_limits $clock] : ""}]
  lassign [row $clock all $entries $insertion_limit $skew_limit] met line
  if {!$met} { incr misses }
  lappend lines $line
  foreach level [concat top $partitions] {
    set group [lsearch -all -inline -exact -index 1 $entries $level]
    if {[llength $group]} { lappend lines [lindex [row "" $level $group "" ""] 1] }
  }

  set loop [lsearch -all -inline -exact -index 2 $entries 1]
  if {![llength $loop]} continue
  incr loop_clocks
  lappend lines [lindex [row "" release $loop "" ""] 1]
  foreach level [concat top $partitions] {
    set group [lsearch -all -inline -exact -index 1 $loop $level]
    if {[llength $group]} { lappend lines [lindex [row "" "  $level" $group "" ""] 1] }
  }
}
if {!$loop_clocks} {
  incr misses
  lappend lines "no clock reaches the release loop's registers ($loop_registers)"
}
foreach clock [dict keys $insertion_limits] {
  if {$mode eq "func" && ![dict exists $arrivals $clock]} {
    incr misses
    lappend lines "$clock reaches no sink"
  }
}
# The earliest and latest sinks of each clock
dict for {clock entries} $arrivals {
  set sorted [lsort -real -index 3 $entries]
  foreach {label group} [list earliest [lrange $sorted 0 4] latest [lreverse [lrange $sorted end-4 end]]] {
    foreach entry $group {
      lappend lines [format "%-9s %-9s %9.1f  %s" $clock $label [lindex $entry 3] [lindex $entry 0]]
    }
  }
}
foreach pin $generator_pins {
  with_output_to_variable text [list report_arrival -digits 1 $pin]
  regexp {\) r \S+:(\S+)} $text -> late
  lappend lines [format "%-9s %-9s %9s  %s (clock generator, not judged)" clk generator $late [get_full_name $pin]]
}
lappend lines "sinks without a propagated arrival: [llength $missing]"
foreach name [lrange $missing 0 19] { lappend lines "  $name" }

set stream [open $report w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]

if {$misses || [llength $missing]} {
  stop "$misses clock limits missed, [llength $missing] sinks without an arrival"
}
