# ============================================================================
# settings.tcl : kit files and floorplan figures of rsq_top
# ============================================================================

# ---- kit -------------------------------------------------------------------
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs    [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set cell_gds     [list \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set site         asap7sc7p5t
set site_width   0.054
set row_height   0.27
set tap_cell     TAPCELL_ASAP7_75t_R
set lib_dir      $platform_dir/lib/NLDM

# Liberty of one corner (SS, TT or FF) for every Vt, macros last
proc corner_libraries {corner} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
    }
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend files $::lib_dir/fakeregfile_128x64.lib $::lib_dir/fakeram_256x128.lib
  return $files
}

# ---- hierarchy -------------------------------------------------------------
set bank_instances  {u_bank0 u_bank1 u_bank2 u_bank3}
set probe_instance  u_probe
set arbiter_prefix  u_release_arbiter.
# Share of its channel's width that the arbiter takes, west of the OR stage
set arbiter_share   0.5

# ---- floorplan figures (um) ------------------------------------------------
set west_strip      10.0
set south_strip      9.0
set north_strip      9.0
set channel_width   12.0
# The east strip carries the memory ports straight from the probe's pins to
# the die edge; at 1 um the router left shorts in its north corner.
set east_strip_min   4.0
set aspect_ratio     2.0
# Partition corners go on 0.432 um in x (M3, M5 and site pitches) and 2.16 um
# in y (M4 pitch and rail pairs), so their pins and rails fall on the top's tracks.
set x_step           0.432
set y_step           2.16

# Strips that get no rows beside the banks, and whether the channels' ends
# in them lose their rows too
set cleared_strips     {south north}
set clear_channel_ends 0

# ---- bands (um) ------------------------------------------------------------
set ingress_band_height  50.0
set release_band_height 100.0
set ingress_strap_pitch  21.6
set release_strap_pitch  10.8
set plain_strap_pitch     5.4
# M6 straps added beside the partitions in the ingress band, where the top's
# own repeaters stand and the bus can drop to M4
set gap_strap_pitch       5.4

# ---- layers ----------------------------------------------------------------
set signal_layers    M2-M7
set clock_layers     M4-M7
set pin_hor_layers   {M4}
set pin_ver_layers   {M5}
# Gap between a die pin and a supply strap on the pin's layer (um)
set strap_pin_clearance 0.1
# Layers of the die pins that stand level with the probe's own L2 and memory pins
set north_pin_layer  M3
set east_pin_layer   M4

# ---- geometry by query -----------------------------------------------------
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc instance_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
               [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Channels between neighbouring partitions, west to east: name and box
proc channel_boxes {} {
  set order [concat $::bank_instances $::probe_instance]
  set result {}
  for {set i 0} {$i < [llength $order] - 1} {incr i} {
    set west [instance_box [lindex $order $i]]
    set east [instance_box [lindex $order [expr {$i + 1}]]]
    set name "channel_[string range [lindex $order $i] 2 end]_[string range [lindex $order [expr {$i + 1}]] 2 end]"
    lappend result $name [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
  }
  return $result
}

# Strips along the die edges: name and box
proc strip_boxes {} {
  set die [ord::get_die_area]
  lassign $die die_x0 die_y0 die_x1 die_y1
  set first [instance_box [lindex $::bank_instances 0]]
  set probe [instance_box $::probe_instance]
  return [list \
    west_strip  [list $die_x0 $die_y0 [lindex $first 0] $die_y1] \
    south_strip [list [lindex $first 0] $die_y0 $die_x1 [lindex $first 1]] \
    north_strip [list [lindex $first 0] [lindex $first 3] $die_x1 $die_y1] \
    east_strip  [list [lindex $probe 2] [lindex $first 1] $die_x1 [lindex $first 3]]]
}

# Bands over the banks: ingress over the south ends, release over the north ends
proc band_boxes {} {
  set first [instance_box [lindex $::bank_instances 0]]
  set last  [instance_box [lindex $::bank_instances end]]
  lassign $first x0 y0 - y1
  set x1 [lindex $last 2]
  return [list \
    ingress_band [list $x0 $y0 $x1 [expr {$y0 + $::ingress_band_height}]] \
    release_band [list $x0 [expr {$y1 - $::release_band_height}] $x1 $y1]]
}

# ---- placement -------------------------------------------------------------
set place_density    0.6
set setup_margin     0.0
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICGx*DC*}
# Wire estimates before routing
set estimate_layer   M4
# Repeaters on the ingress bus, one a bit in each channel, with the banks'
# ingress pins under the band; the drivers of the bus without them
set port_buffer      BUFx4_ASAP7_75t_R
# Outputs whose port buffers are delay cells (place.tcl)
set axi_output_ports  {axi_arready axi_awready axi_wready axi_bvalid axi_bresp* axi_rvalid axi_rdata* axi_rresp*}
set axi_output_buffer HB2xp67_ASAP7_75t_R
set ingress_repeaters 1
set ingress_repeater BUFx6f_ASAP7_75t_R
set ingress_inverter INVx11_ASAP7_75t_R
set ingress_buffer   BUFx12f_ASAP7_75t_R

# Each OR stage of the release bus stands in the channel east of the bank
# whose outputs it takes, so that the bus crosses every bank once.
set release_stages {
  g_release_or[1].u_release_or channel_bank1_bank2
  g_release_or[2].u_release_or channel_bank2_bank3
  g_release_or[3].u_release_or channel_bank3_probe
}

# ---- spare cells -------------------------------------------------------------
# A pool of ten gates in each channel and in the west and east strips, and a
# flip-flop in each channel: 60 gates and 4 flip-flops
set spare_flop          SDFHx1_ASAP7_75t_R
set spare_gates_per_tie 4
set tie_low_cell        TIELOx1_ASAP7_75t_R
set tie_low_pin         L
set spare_pool_gates {
  INVx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 1 AND2x2_ASAP7_75t_R 1
  OR2x2_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 HB1xp67_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1
}
set spare_strips {west_strip east_strip}

# ---- global route ----------------------------------------------------------
# Over the partitions M6 and M7 carry only the top's buses and straps, so they
# keep more of their capacity than the lower layers. At 0.15 the 389.88 um
# die left one M7 edge short in the release band.
set band_layer_adjustment 0.10

# ---- scan ------------------------------------------------------------------
# The top's own registers form two chains on scan_in[15:14] and
# scan_out[15:14]; the partitions take the lower bits.
set scan_enable_port scan_en
set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_bits        {14 15}
set scan_max_length  1700
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# ---- netlist ---------------------------------------------------------------
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Buffers and nets of the branch-delay ports, held against resizing and new
# buffers from the clock tree stage on
proc hold_port_buffers {} {
  set block [ord::get_db_block]
  foreach port [get_ports $::branch_delay_ports] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      $inst setDoNotTouch 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { [$output getNet] setDoNotTouch 1 }
      }
    }
  }
}

# ---- supplies --------------------------------------------------------------
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# ---- clock tree and repair -------------------------------------------------
# Clock wires are estimated on M5, which has about a third of the resistance
# that the platform assumes for them.
set timing_corners {SS FF}
set clock_layer    M5
set clock_root     BUFx12f_ASAP7_75t_R
set clock_buffers  {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew 30.0
set setup_margin_routed 10.0
set hold_margin    15.0
# These inputs reach several loads in the probe, each with its own delay
# branch, the clock-gate enables of the P3 and output data among them. A delay
# cell in their buffer at the top would delay every load, so hold repair
# leaves these buffers as they are. Resized to a delay cell, the buffer of
# l2_wu_ready left a gate enable 10.4 ps short of setup in flat timing.
set branch_delay_ports {l2_wu_ready l2_tu_valid l2_tu_op* l2_tu_set* l2_tu_way* l2_tu_tag* mem_ready}
# The routed trim keeps 5 ps more than the repair's margin, since no repair
# follows it unless a path fails (hold_trim.tcl).
set hold_trim_margin 20.0
# Delay cells, barred elsewhere for their size, give hold delay in less area
set hold_cells     {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set fill_cells     [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# Both corners, each with its own partition views
proc read_timing_views {views} {
  define_corners {*}$::timing_corners
  foreach corner $::timing_corners {
    foreach lib [corner_libraries $corner] { read_liberty -corner $corner $lib }
    read_liberty -corner $corner $views/rsq_bank_$corner.lib
    read_liberty -corner $corner $views/rsq_probe_$corner.lib
  }
}

# ---- setup repair ----------------------------------------------------------
# Logic is sized and buffered but not rebuilt, as at placement. The repair
# times its result in full at the end and takes all of it back where that
# is worse; with buffering this was seen to happen on the top (a full-timing
# slack of -384 ps against -9 ps in the repair's own view), so the sizing
# runs first on its own and is kept.
proc repair_setup {} {
  repair_timing -setup -setup_margin $::setup_margin_routed -skip_pin_swap -skip_buffering
  repair_timing -setup -setup_margin $::setup_margin_routed -skip_pin_swap
}

# ---- fences ----------------------------------------------------------------
# Cells added by the tree and by repair join no group, and the legalizer would
# push those that stand inside a fence out of it, up to a channel's length
# away. Each joins the group of the fence it stands in, or, where it stands
# over a partition, of the nearest fence at its height in the nearest channel.
proc point_in {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

proc join_fences {} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set fences {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    if {$group eq ""} { continue }
    foreach box [$region getBoundaries] {
      lappend fences $group [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                                  [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  set partitions [lmap name [concat $::bank_instances $::probe_instance] { instance_box $name }]
  set channels [channel_boxes]
  set joined 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} { continue }
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} { continue }
    lassign [$inst getLocation] ix iy
    set x [expr {double($ix) / $dbu}]
    set y [expr {double($iy) / $dbu}]
    set chosen ""
    foreach {group box} $fences {
      if {[point_in $x $y $box]} { set chosen $group; break }
    }
    if {$chosen eq "" && [llength [lsearch -all -inline -exact [lmap box $partitions { point_in $x $y $box }] 1]]} {
      set channel ""
      set best 1e9
      foreach {name box} [concat $channels [strip_boxes]] {
        lassign $box x0 y0 x1 y1
        set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
        set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
        if {$dx + $dy < $best} {
          set best [expr {$dx + $dy}]
          set channel [expr {[string match channel_* $name] ? $box : ""}]
        }
      }
      if {$channel eq ""} { continue }
      lassign $channel channel_x0 - channel_x1 -
      set best 1e9
      foreach {group box} $fences {
        lassign $box x0 y0 x1 y1
        if {$x0 < $channel_x0 - 1e-3 || $x1 > $channel_x1 + 1e-3 || $y < $y0 || $y >= $y1} { continue }
        set distance [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
        if {$distance < $best} { set best $distance; set chosen $group }
      }
    }
    if {$chosen ne ""} { $chosen addInst $inst; incr joined }
  }
  puts "fences: $joined new cells join a group"
}

# ---- reports ---------------------------------------------------------------
set divider_pattern  *div_q*
set core_mux_pattern *u_clk_core_mux?u_mux
set axi_mux_output   *u_clk_axi_mux?u_mux/Y
set axi_mux_pattern  *u_clk_axi_mux?u_mux
# In shift mode scan_clk reaches the clk_axi registers without the divider's
# delay. Buffers on its leg into the clk_axi mux bring them level with the
# clk registers, to within shift_clock_tolerance. At 20 ps the AXI read data
# outputs missed flat hold at FF in shift mode by 2.5 ps, against the
# registers inside the partitions, which this balance does not see.
set shift_clock_tolerance 10.0
set shift_delay_buffer    BUFx2_ASAP7_75t_R
set shift_delay_limit     24

# Early and late clock arrival of the active edge at a pin, at one corner
proc clock_window {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  list $early $late
}

proc clock_arrival {pin corner} {
  set window [clock_window $pin $corner]
  if {$window eq ""} { return "" }
  expr {([lindex $window 0] + [lindex $window 1]) / 2.0}
}

# Shortest and longest clock tree delay inside a partition from its timing
# view, at a clock slew of 20 ps
proc view_insertion {file} {
  set stream [open $file r]
  set text [read $stream]
  close $stream
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(\[^)\]*\\)\[^v\]*values\\(\"(\[^\"\]*)\"" $text -> row]} {
      error "no $type in $file"
    }
    lappend values [lindex [split $row ,] 3]
  }
  return $values
}

proc worst_slack_at {corner delay} {
  set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return "" }
  get_property [lindex $ends 0] slack
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Slack, clocks and the release loop's clock arrivals of a stage
proc report_stage {results stage parasitics} {
  global fill_cells bank_instances arbiter_prefix
  set block [ord::get_db_block]
  set cells 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || $master in $fill_cells || [string match TAPCELL* $master]} { continue }
    incr cells
  }
  set report [open $results/$stage.rpt w]
  puts $report "rsq_top after $stage, $parasitics"
  puts $report [format "%-34s %10d" "standard cells" $cells]
  foreach corner $::timing_corners {
    puts $report [format "%-34s %10.1f ps" "worst setup slack $corner" [worst_slack_at $corner max]]
    puts $report [format "%-34s %10.1f ps" "worst hold slack $corner" [worst_slack_at $corner min]]
  }
  puts $report [format "%-34s %10.1f ps" "total negative setup slack" [sta::total_negative_slack -max]]
  set loop [find_timing_paths -path_delay max -corner SS -group_path_count 1 \
    -through [get_pins u_bank*/present_*] -through [get_pins u_bank*/grant]]
  if {[llength $loop]} {
    puts $report [format "%-34s %10.1f ps" "release loop setup slack SS" [get_property [lindex $loop 0] slack]]
  }

  # Clock latency at every register, the partitions' registers by their
  # pin and their view's tree; the divider is no sink of the tree.
  foreach corner $::timing_corners {
    set windows {}
    foreach pin [all_registers -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[string match $::divider_pattern [get_full_name $cell]]} { continue }
      set window [clock_window $pin $corner]
      if {$window eq ""} { continue }
      set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
      set clock [expr {"clk_axi" in $clocks ? "clk_axi" : "clk"}]
      if {[get_property $cell is_macro]} {
        set partition [get_property $cell ref_name]
        lassign [view_insertion $::env(VIEWS_DIR)/${partition}_$corner.lib] shortest longest
        set window [list [expr {[lindex $window 0] + $shortest}] [expr {[lindex $window 1] + $longest}]]
      }
      dict lappend windows $clock $window
    }
    dict for {clock list} $windows {
      set early [tcl::mathfunc::min {*}[lmap window $list { lindex $window 0 }]]
      set late  [tcl::mathfunc::max {*}[lmap window $list { lindex $window 1 }]]
      puts $report [format "%-34s %10.1f to %6.1f ps, skew %6.1f ps" "clock latency $clock $corner" \
        $early $late [expr {$late - $early}]]
    }
  }

  # Release loop: the banks' registers against the arbiter's, at the slow
  # corner; a bank's registers are clocked at its pin plus its view's tree.
  set insertion [mean [view_insertion $::env(VIEWS_DIR)/rsq_bank_SS.lib]]
  set arbiter {}
  foreach cell [get_cells -filter "is_sequential==true" ${arbiter_prefix}*] {
    set time [clock_arrival [get_pins [get_full_name $cell]/CLK] SS]
    if {$time ne ""} { lappend arbiter $time }
  }
  if {[llength $arbiter]} {
    set arbiter_mean [mean $arbiter]
    puts $report [format "%-34s %10.1f ps (%.1f to %.1f)" "arbiter registers SS" $arbiter_mean \
      [tcl::mathfunc::min {*}$arbiter] [tcl::mathfunc::max {*}$arbiter]]
    foreach bank $bank_instances {
      set pin [clock_arrival [get_pins $bank/clk] SS]
      puts $report [format "%-34s %10.1f ps, registers %6.1f ps, %+6.1f ps from the arbiter" \
        "$bank clock pin SS" $pin [expr {$pin + $insertion}] [expr {$pin + $insertion - $arbiter_mean}]]
    }
  }
  close $report

  foreach corner $::timing_corners {
    report_clock_skew -corner $corner -include_internal_latency -digits 1 > $results/$stage.skew.$corner.rpt
    report_clock_latency -corner $corner -include_internal_latency -digits 1 > $results/$stage.latency.$corner.rpt
    report_checks -corner $corner -path_delay max -group_path_count 5 -digits 1 > $results/$stage.setup.$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > $results/$stage.hold.$corner.rpt
  }
}

# ---- routing clean-up -------------------------------------------------------
# A violation left by the repair's reroute (a V6 cut beside a probe pin in
# the release band) is mended by routing its nets again from scratch.
# A violation's own nets and those of the partition pins within
# drc_clear_radius of it are routed again, so that the router can take
# the pins in another order.
set drc_clear_radius 3.0

proc drc_boxes {file} {
  if {![file exists $file]} { return {} }
  set stream [open $file r]
  set text [read $stream]
  close $stream
  regexp -all -inline -line {net:(\S+)|bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text
}

proc nets_near {x0 y0 x1 y1 radius} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach inst [concat $::bank_instances $::probe_instance] {
    foreach iterm [[$block findInst $inst] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      set box [$iterm getBBox]
      if {[$box xMax] >= ($x0 - $radius) * $dbu && [$box xMin] <= ($x1 + $radius) * $dbu &&
          [$box yMax] >= ($y0 - $radius) * $dbu && [$box yMin] <= ($y1 + $radius) * $dbu} {
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}

proc clear_violations {drc_file} {
  for {set round 0} {$round < 2} {incr round} {
    set names {}
    foreach {match name x0 y0 x1 y1} [drc_boxes $drc_file] {
      if {$name ne ""} { lappend names $name } else { lappend names {*}[nets_near $x0 $y0 $x1 $y1 $::drc_clear_radius] }
    }
    set names [lsort -unique $names]
    if {![llength $names]} { break }
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_file -verbose 1
  }
}

# Violations left in the router's report, counted into the stage's report. A
# route with any is kept for a look but does not count as done.
proc check_violations {results stage} {
  set violations 0
  if {[file exists $results/route.drc]} {
    set stream [open $results/route.drc r]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
  }
  set report [open $results/$stage.rpt a]
  puts $report [format "%-34s %10d" "router violations" $violations]
  close $report
  if {$violations} {
    write_db $results/${stage}_failed.odb
    error "$violations router violations, see $results/route.drc"
  }
}
