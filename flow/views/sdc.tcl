# ============================================================================
# sdc.tcl : constraints of one level, mode and corner as numbers
# ============================================================================
source flow/top/settings.tcl
set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)
set output $::env(SDC_OUT)

# ---- routed level at one corner --------------------------------------------
foreach lib [corner_libraries $corner] { read_liberty $lib }
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) { read_liberty $lib }
}
read_db $::env(LEVEL_DB)
read_spef $::env(LEVEL_SPEF)
set ::clock_tree_built 1

# ---- port delays as numbers ------------------------------------------------
# The constraints count port delays from a register's clock pin near the mean
# arrival (-reference_pin), which only a session with the layout can follow.
# Each such delay is set instead against the clock alone, with that
# register's arrival at this corner added as a number. The late arrival is
# taken where it makes the check harder (input -max, output -min) and the
# early one elsewhere, since a fixed number takes none of the clock derates.
set reference_arrivals {}

proc numeric_port_delay {command sign arguments} {
  global reference_arrivals
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} { return [$command {*}$arguments] }
  set pin [lindex $arguments [expr {$at + 1}]]
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival at [get_full_name $pin]: $text"
  }
  dict set reference_arrivals [get_full_name $pin] [list $early $late]
  set late_side [expr {("-max" in $arguments) == ($sign > 0)}]
  set offset [expr {$late_side ? $late : $early}]
  set arguments [lreplace $arguments $at [expr {$at + 1}]]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word eq "-clock"} {
      incr index
    } elseif {[string is double -strict $word]} {
      lset arguments $index [format %.3f [expr {$word + $sign * $offset}]]
      break
    }
  }
  $command {*}$arguments
}

proc set_input_delay {args}  { numeric_port_delay ::sta::set_input_delay 1 $args }
proc set_output_delay {args} { numeric_port_delay ::sta::set_output_delay -1 $args }

read_sdc constraints/$level.$mode.sdc

# ---- written constraints ---------------------------------------------------
write_sdc -no_timestamp $output

set stream [open $output r]
set text [read $stream]
close $stream
foreach word {reference_pin at_mean_arrival mean_clock_arrival clock_arrival} {
  if {[string first $word $text] >= 0} { error "$output still holds $word" }
}
if {[regexp -line {^\s*(proc|source|namespace|global)\s} $text line]} { error "$output holds a Tcl line: $line" }
dict for {pin times} $reference_arrivals {
  puts [format "reference %s at %s: early %.1f ps, late %.1f ps" $pin $corner {*}$times]
}
