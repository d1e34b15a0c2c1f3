# ============================================================================
# settings.tcl : kit files and floorplan figures of rsq_top
# ============================================================================

# ---- kit --------------------------------------------------------------------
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
set site         asap7sc7p5t
set site_width   0.054
set row_height   0.27
set tap_cell     TAPCELL_ASAP7_75t_R
set lib_dir      $platform_dir/lib/NLDM

# Liberty of one corner (SS or FF) for every Vt, macros last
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

# ---- hierarchy --------------------------------------------------------------
set bank_instances  {u_bank0 u_bank1 u_bank2 u_bank3}
set probe_instance  u_probe
set arbiter_prefix  u_release_arbiter.
# Share of its channel's width that the arbiter takes, west of the OR stage
set arbiter_share   0.5

# ---- floorplan figures (um) -------------------------------------------------
set west_strip      10.0
set south_strip      9.0
set north_strip      9.0
set channel_width   12.0
set east_strip_min   1.0
set aspect_ratio     2.0
# Partition corners go on 0.432 um in x (M3, M5 and site pitches) and 2.16 um
# in y (M4 pitch and rail pairs), so their pins and rails fall on the top's tracks.
set x_step           0.432
set y_step           2.16

# Strips that get no rows beside the banks, and whether the channels' ends
# in them lose their rows too
set cleared_strips     {south north}
set clear_channel_ends 0

# ---- bands (um) -------------------------------------------------------------
set ingress_band_height  50.0
set release_band_height 100.0
set band_strap_pitch     21.6
set plain_strap_pitch     5.4

# ---- layers -----------------------------------------------------------------
set signal_layers    M2-M7
set clock_layers     M4-M7
set pin_hor_layers   {M4}
set pin_ver_layers   {M5}
# Layers of the die pins that stand level with the probe's own L2 and memory pins
set north_pin_layer  M3
set east_pin_layer   M4

# ---- geometry by query ------------------------------------------------------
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

# ---- placement --------------------------------------------------------------
set place_density    0.6
set setup_margin     0.0
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICGx*DC*}
# Wire estimates before routing
set estimate_layer   M4
# Repeaters on the ingress bus, one a bit in each channel, with the banks'
# ingress pins under the band; the drivers of the bus without them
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

# ---- global route -----------------------------------------------------------
# Over the partitions M6 and M7 carry only the top's buses and straps, so they
# keep more of their capacity than the lower layers.
set band_layer_adjustment 0.15
