# ============================================================================
# hold_census.tcl : hold cells' worst paths at one corner and mode
# ============================================================================
source flow/top/settings.tcl

proc stop {message} {
  puts stderr "FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
  return $::env($name)
}

set level       [setting LEVEL]
set corner      [setting CORNER]
set mode        [setting MODE]
set db_file     [setting LEVEL_DB]
set spef_file   [setting LEVEL_SPEF]
set sdc_file    [setting SDC]
set report      [setting REPORT]
set block_libs  [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]
set partitions  [expr {$level eq "rsq_top" ? [concat $bank_instances $probe_instance] : {}}]

# ---- inputs -----------------------------------------------------------------
if {$corner ni {FF TT SS}} { stop "corner $corner is none of FF, TT, SS" }
if {$level eq "rsq_top" && [llength $block_libs] != 2} {
  stop "the top needs the bank's and the probe's views in BLOCK_LIBS"
}
foreach file [concat [corner_libraries $corner] $block_libs [list $db_file $spef_file $sdc_file]] {
  if {![file readable $file]} { stop "missing input $file" }
}

# ---- layout and parasitics --------------------------------------------------
foreach lib [concat [corner_libraries $corner] $block_libs] { read_liberty $lib }
read_db $db_file
read_spef $spef_file

# ---- constraints ------------------------------------------------------------
# A port's hold path starts at the clock arrival of the register that the
# budget names as its reference, which no path object holds; each input
# delay's reference pin is noted here on its way to the timer.
set port_references {}

proc set_input_delay {args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at >= 0} {
    set reference [lindex $args [expr {$at + 1}]]
    foreach port [get_ports [lindex $args end]] {
      dict set ::port_references [get_full_name $port] $reference
    }
  }
  ::sta::set_input_delay {*}$args
}

# The port budgets count from the mean clock arrival only with the tree
# marked built before the constraints are read.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ---- timing data ------------------------------------------------------------
set worst_hold [sta::worst_slack -min]
if {![string is double -strict $worst_hold] || abs($worst_hold) > 1e6} {
  stop "no hold timing at $corner in $mode mode (worst slack $worst_hold)"
}

# Only drivers that load nothing, such as spare cells, may lack parasitics.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set block [ord::get_db_block]
set bare {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {![regexp {^(\S+)/([^/\s]+)$} $name -> inst_name pin_name]} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} continue
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  if {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} { lappend bare $name }
}
if {[llength $bare]} {
  stop "[llength $bare] connected drivers have no parasitics in $spef_file, such as [lrange $bare 0 4]"
}

# ---- cell kinds -------------------------------------------------------------
proc is_hold_cell {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^HB[1-4]xp67_ASAP7_75t_} $master]} { return 1 }
  expr {[string match hold* [$inst getName]] && [string match BUF* $master]}
}

proc is_buffer {master} { regexp {^(HB[1-4]xp67|BUF)} [$master getName] }

set sequential {}
proc is_register {master} {
  set name [$master getName]
  if {![dict exists $::sequential $name]} {
    set cell [get_lib_cells -quiet */$name]
    dict set ::sequential $name \
      [expr {[llength $cell] && ([get_property $cell is_sequential] || [get_property $cell is_clock_gate])}]
  }
  dict get $::sequential $name
}

# Kind of a load or an endpoint: scan input, register, macro pin, partition
# input, output port or logic
proc load_kind {inst_name master pin_name} {
  if {$inst_name in $::partitions} { return "partition input" }
  if {[$master isBlock]} { return "macro pin" }
  if {[string match SDF* [$master getName]] && $pin_name eq "SI"} { return "scan input" }
  if {[is_register $master]} { return register }
  return logic
}

proc pin_kind {pin} {
  if {[get_property $pin is_port]} { return "output port" }
  set inst_name [get_full_name [get_cells -of_objects $pin]]
  set inst [$::block findInst $inst_name]
  load_kind $inst_name [$inst getMaster] [get_property $pin lib_pin_name]
}

proc signal_terms {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq "INPUT"} { set input $iterm }
    if {[$iterm getIoType] eq "OUTPUT"} { set output $iterm }
  }
  list $input $output
}

# ---- loads ------------------------------------------------------------------
# The loads beyond the cell, followed through further delay cells and buffers
proc real_loads {output {seen {}}} {
  set net [$output getNet]
  if {$net eq "NULL"} { return {} }
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list "output port" [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_buffer $master] && ![$master isBlock]} {
      set next [lindex [signal_terms $inst] 1]
      if {$next eq "" || [$inst getName] in $seen} continue
      lappend seen [$inst getName]
      lappend loads {*}[real_loads $next $seen]
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    lappend loads [list [load_kind [$inst getName] $master $pin_name] [$inst getName]/$pin_name]
  }
  return $loads
}

# ---- path figures -----------------------------------------------------------
proc ps {seconds} { format %.3f [sta::time_sta_ui $seconds] }

# A partition's registers are clocked later than its clock pin by the tree
# inside it, which its view gives as a shortest and a longest delay; the
# arrivals at its pins add the one that the hold check takes.
set partition_trees {}
foreach file $block_libs {
  foreach cell {rsq_bank rsq_probe} {
    if {[string match ${cell}_* [file tail $file]]} { dict set partition_trees $cell [view_insertion $file] }
  }
}

proc partition_tree {pin side} {
  if {[get_property $pin is_port]} { return 0.0 }
  set cell [get_cells -of_objects $pin]
  if {[get_full_name $cell] ni $::partitions} { return 0.0 }
  lindex [dict get $::partition_trees [get_property $cell ref_name]] [expr {$side eq "early" ? 0 : 1}]
}

# Early arrival of a clock edge at a clock pin
proc clock_arrival {pin clock edge} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set head [string map {^ \\^} "\\($clock $edge\\)"]
  if {![regexp "$head r (\\S+):\\S+ f (\\S+):" $text -> rise fall]} { return "" }
  expr {$rise ne "---" ? $rise : ($fall ne "---" ? $fall : "")}
}

# Launch clock arrival: at the register or partition that starts the path,
# or at the reference register of an input port's budget
proc launch_arrival {end} {
  set path [$end path]
  if {![regexp {\s(\S+) ([\^v]) } [[$path start_path] tag] -> clock edge]} { return "" }
  set start [get_property $end startpoint]
  if {[get_property $start is_port]} {
    set port [get_full_name $start]
    if {![dict exists $::port_references $port]} { return "" }
    return [clock_arrival [dict get $::port_references $port] $clock $edge]
  }
  if {[get_property $start is_register_clock]} { return [clock_arrival $start $clock $edge] }
  set pins [$path pins]
  set at [lsearch -exact [lmap pin $pins { get_full_name $pin }] [get_full_name $start]]
  if {$at < 0 || $at + 1 >= [llength $pins]} { return "" }
  set arrival [clock_arrival [lindex $pins [expr {$at + 1}]] $clock $edge]
  if {$arrival eq ""} { return "" }
  format %.3f [expr {$arrival + [partition_tree $start early]}]
}

proc start_kind {pin} {
  if {[get_property $pin is_port]} { return port }
  if {[get_full_name [get_cells -of_objects $pin]] in $::partitions} { return partition }
  return register
}

# ---- census -----------------------------------------------------------------
# Input pin of every hold cell by its output pin, for the chains on a path
set hold_inputs {}
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} continue
  lassign [signal_terms $inst] input output
  if {$input eq "" || $output eq ""} {
    stop "[$inst getName] ([[$inst getMaster] getName]) has no signal input or output"
  }
  dict set hold_inputs [$inst getName]/[[$output getMTerm] getName] [$inst getName]/[[$input getMTerm] getName]
}

set dbu [$block getDbUnitsPerMicron]
set rows {}
set port_start {}
set cells 0
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} continue
  incr cells
  set name [$inst getName]
  set master [$inst getMaster]
  set area [format %.4f [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
  lassign [signal_terms $inst] input output
  set loads [real_loads $output]
  set row [list $name [$master getName] $area]

  # Spare cells load nothing and are timed on no path.
  if {![llength $loads]} {
    lappend rows [concat $row [list spare 0 none - - - - - - - - - - -]]
    continue
  }
  set kinds [join [lsort -unique [lmap load $loads { lindex $load 0 }]] ,]
  lappend row $kinds [llength $loads]

  set output_pin [sta::db_to_sta_pin $output]
  set input_pin [sta::db_to_sta_pin $input]
  set output_name [get_full_name $output_pin]
  set pin_slack [get_property $output_pin slack_min]

  # Sort the paths by slack: the timer lists one per path group in group
  # order, and the pin's worst may lie in any group, such as clk_axi at the top.
  set end [lindex [find_timing_paths -path_delay min -through $output_pin -sort_by_slack] 0]
  if {$end eq ""} {
    if {$pin_slack ne "INF"} { stop "$output_name: no hold path found, but the pin's slack is $pin_slack ps" }
    lappend rows [concat $row [list none - - - - - - - - - - -]]
    continue
  }

  # The path found must carry the pin's own hold slack, or the cell would be
  # classed and timed by a path that is not its worst.
  set slack [ps [$end slack]]
  if {![string is double -strict $pin_slack] || !(abs($slack - $pin_slack) <= 0.01)} {
    stop "$output_name: worst path slack $slack ps against the pin's $pin_slack ps"
  }

  set arrivals {}
  foreach point [get_property $end points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  set input_name [get_full_name $input_pin]
  if {![dict exists $arrivals $output_name] || ![dict exists $arrivals $input_name]} {
    stop "the worst hold path through $output_name does not hold $input_name"
  }
  set delay [expr {[dict get $arrivals $output_name] - [dict get $arrivals $input_name]}]

  # Every hold cell on the path, this one included
  set chain_delay 0.0
  set chain_cells 0
  dict for {pin time} $arrivals {
    if {![dict exists $hold_inputs $pin]} continue
    set chain_input [dict get $hold_inputs $pin]
    if {![dict exists $arrivals $chain_input]} continue
    set chain_delay [expr {$chain_delay + $time - [dict get $arrivals $chain_input]}]
    incr chain_cells
  }

  set start [get_property $end startpoint]
  set endpoint [get_property $end endpoint]
  set kind [pin_kind $endpoint]
  set launch [launch_arrival $end]
  if {$launch eq ""} { stop "no launch clock arrival for the path through $output_name" }
  set capture [expr {[sta::time_sta_ui [$end target_clk_arrival]] + [partition_tree $endpoint late]}]

  # Whether the endpoint's own worst hold path starts at an input port
  set endpoint_name [get_full_name $endpoint]
  if {$kind eq "register" && [get_property $endpoint lib_pin_name] eq "D"} {
    if {![dict exists $port_start $endpoint_name]} {
      set worst [lindex [find_timing_paths -path_delay min -to $endpoint -sort_by_slack] 0]
      if {$worst eq ""} { stop "no hold path to $endpoint_name, the end of the path through $output_name" }
      dict set port_start $endpoint_name [get_property [get_property $worst startpoint] is_port]
    }
    set from_port [dict get $port_start $endpoint_name]
  } else {
    set from_port -
  }

  lappend rows [concat $row [list $slack [format %.3f $delay] [format %.3f $chain_delay] $chain_cells \
    [get_full_name $start] [start_kind $start] $endpoint_name $kind [$end check_role] $launch \
    [format %.3f $capture] $from_port]]
}
if {!$cells} { stop "no hold cells in $db_file" }

# ---- report -----------------------------------------------------------------
set header {cell master area kinds loads slack delay chain_delay chain_cells startpoint start endpoint endpoint_kind
            check launch capture port_start}
set stream [open $report.new w]
puts $stream "# level $level corner $corner mode $mode worst_hold [format %.3f $worst_hold]"
puts $stream [join $header \t]
foreach row $rows { puts $stream [join $row \t] }
close $stream
file rename -force $report.new $report
puts "hold census: $level $corner $mode, $cells cells, worst hold slack [format %.1f $worst_hold] ps, $report"
