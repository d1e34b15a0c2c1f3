# ============================================================================
# load.tcl : settings, views, checkpoints and checks of every stage
# ============================================================================

# ---- settings --------------------------------------------------------------
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set level     [setting LEVEL rsq_bank]
set revision  [setting REVISION base]
set build_dir [file join [setting BUILD build] $level $revision]
file mkdir $build_dir $build_dir/reports

source flow/platform.tcl
source flow/$level.tcl

# LATE_CHANGE=0 lays the level out without the late change, as the trial
# mapping needs it
if {![setting LATE_CHANGE 1]} { unset -nocomplain late_change_instance }

# ---- views -----------------------------------------------------------------
proc read_physical_views {} {
    global tech_lef layout_vts macro_cells
    read_lef $tech_lef
    foreach file [cell_lefs $layout_vts] { read_lef $file }
    foreach cell $macro_cells { read_lef [macro_lef $cell] }
}

# One corner, or several with define_corners; the macros have one view for all.
proc read_timing_views {{corners SS}} {
    global layout_vts macro_cells
    if {[llength $corners] == 1} {
        foreach file [corner_liberty $corners $layout_vts] { read_liberty $file }
        foreach cell $macro_cells { read_liberty [macro_liberty $cell] }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [corner_liberty $corner $layout_vts] { read_liberty -corner $corner $file }
        foreach cell $macro_cells { read_liberty -corner $corner [macro_liberty $cell] }
    }
}

# ---- constraints -----------------------------------------------------------
# A name in the constraints that matches nothing stops the flow: the timer
# only warns and drops the command.
proc read_constraints {} {
    global top_module build_dir platform_dir dont_use_layout
    set log $build_dir/reports/constraints.log
    log_begin $log
    read_sdc constraints/$top_module.func.sdc
    log_end
    set text [read [set channel [open $log]]]
    close $channel
    set faults [regexp -all -inline -line {^.*(?:not found|does nothing|keeps nothing).*$} $text]
    if {[llength $faults]} {
        error "constraints name objects that do not exist:\n[join $faults \n]"
    }
    source [file join $platform_dir setRC.tcl]
    set_dont_use $dont_use_layout
}

# Every data pin and output port is timed, or the flow stops. Pins that fit
# the patterns in excused are passed over.
proc check_constraints {stage {excused {}}} {
    global build_dir
    set report $build_dir/reports/$stage.unconstrained.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
    set text [read [set channel [open $report]]]
    close $channel
    set faults {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?} $line]} continue
        set known 0
        foreach pattern $excused { if {[string match $pattern $line]} { set known 1 } }
        if {!$known} { lappend faults $line }
    }
    if {[llength $faults]} {
        error "timing checks fail after $stage (see $report):\n[join [lrange $faults 0 20] \n]"
    }
}

# ---- supplies --------------------------------------------------------------
proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

# Every supply pin of every instance is on its net, or the flow stops.
proc check_supplies {stage} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected after $stage, such as [lrange $open 0 9]"
    }
}

# ---- macros ----------------------------------------------------------------
proc macro_instances {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }
}

# Macros lie inside the core, on the grids and on no other macro.
proc check_macros {stage} {
    global manufacturing_grid macro_step_y
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set step  [expr {round($macro_step_y * $dbu)}]
    set grid  [expr {round($manufacturing_grid * $dbu)}]
    set faults {}
    set boxes {}
    foreach inst [macro_instances] {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { lappend faults "$name is not placed" ; continue }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
        if {[$box yMin] % $step} { lappend faults "$name has its pins off the M4 tracks" }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                lappend faults "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $faults]} { error "illegal macro placement after $stage:\n[join $faults \n]" }
}

# ---- checkpoints -----------------------------------------------------------
proc load_stage {stage {corners SS}} {
    global build_dir signal_layers
    read_timing_views $corners
    read_db $build_dir/$stage.odb
    read_constraints
    set_routing_layers -signal $signal_layers
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
}

proc write_layout {stage} {
    global build_dir
    write_def $build_dir/$stage.def
}
