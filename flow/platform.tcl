# ============================================================================
# platform.tcl : ASAP7 files, cells and grids
# ============================================================================

# ---- kit -------------------------------------------------------------------
if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}
set liberty_dir [file join $platform_dir lib NLDM]
set lef_dir     [file join $platform_dir lef]

# ---- physical views --------------------------------------------------------
set tech_lef    [file join $lef_dir asap7_tech_1x_201209.lef]
set site        asap7sc7p5t
set row_height  0.270
set site_width  0.054

proc cell_lefs {vts} {
    global lef_dir
    lmap vt $vts { file join $lef_dir asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef }
}

proc cell_gds {vts} {
    global platform_dir
    lmap vt $vts { file join $platform_dir gds asap7sc7p5t_28_[string map {VT ""} $vt]_220121a.gds }
}

# ---- timing views ----------------------------------------------------------
# Slow corner (SS, 0.63 V, 100 C) and fast corner (FF); the sequential view
# first, as it sets the units.
proc corner_liberty {corner vts} {
    global liberty_dir
    set files {}
    foreach vt $vts {
        set tag [string map {VT ""} $vt]
        lappend files [file join $liberty_dir asap7sc7p5t_SEQ_${tag}VT_${corner}_nldm_220123.lib]
        foreach group {AO OA SIMPLE} {
            lappend files [file join $liberty_dir asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_211120.lib.gz]
        }
        lappend files [file join $liberty_dir asap7sc7p5t_INVBUF_${tag}VT_${corner}_nldm_220122.lib.gz]
    }
    return $files
}
proc slow_liberty {vts} { corner_liberty SS $vts }

# ---- macros ----------------------------------------------------------------
proc macro_lef {name} { global lef_dir; file join $lef_dir $name.lef }
proc macro_liberty {name} { global liberty_dir; file join $liberty_dir $name.lib }

# ---- cells -----------------------------------------------------------------
set tap_cell        TAPCELL_ASAP7_75t_R
set tap_distance    25
set port_buffer     BUFx4_ASAP7_75t_R
set tie_low_cell    TIELOx1_ASAP7_75t_R
set tie_low_pin     L

# Small cells are barred to ease pin access, as in the kit's own flow.
set dont_use_layout {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICGx*DC*}

# Synthesis maps only to flip-flops that have a scan twin of the same polarity
# (DFFHQN to SDFH, DFFLQN to SDFL); DFFHQx4 has Q and no twin.
set dont_use_synthesis [concat $dont_use_layout {SDF* DHL* DLL*}]

# Scan twins, swapped in after the floorplan
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}

# ---- grid ------------------------------------------------------------------
set track_script       [file join $platform_dir openRoad make_tracks.tcl]
set manufacturing_grid 0.001
# Macro pins sit on M4 tracks when a macro's origin is a multiple of the M4
# pitch in y; the east column sits flush with the core edge.
set macro_step_y       0.048
set macro_step_x       0.001
