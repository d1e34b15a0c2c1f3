# ============================================================================
# rsq_probe.func.sdc : L2 tag probe, functional mode
# ============================================================================
source [file join [file dirname [info script]] rsq_budget.sdc]

# ---- clock -----------------------------------------------------------------
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk]

# ---- mode ------------------------------------------------------------------
# Scan enable is held low by the top in functional mode.
set_case_analysis 0 [get_ports scan_en]

# ---- derates ---------------------------------------------------------------
set_timing_derate -early $early_derate
set_timing_derate -late  $late_derate
set_timing_derate -cell_delay -early $macro_early_derate [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late  $macro_late_derate  [get_lib_cells */fakeram_256x128]

# ---- drivers and loads -----------------------------------------------------
set_driving_cell -lib_cell $partition_clock_driver -pin Y [get_ports clk]
set_driving_cell -lib_cell $partition_driver -pin Y [all_inputs -no_clocks]
set_load $partition_load [all_outputs]

# ---- port budgets ----------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

proc probe_inputs {ports max} {
    global clk_outside top_min_delay
    set_input_delay {*}$clk_outside -max $max [get_ports $ports]
    set_input_delay {*}$clk_outside -min $top_min_delay [get_ports $ports]
}

proc probe_top_inputs {ports max} {
    global clk_outside top_port_min_delay
    set_input_delay {*}$clk_outside -max $max [get_ports $ports]
    set_input_delay {*}$clk_outside -min $top_port_min_delay [get_ports $ports]
}

proc probe_outputs {ports max} {
    global clk_outside
    set_output_delay {*}$clk_outside -max $max [get_ports $ports]
    set_output_delay {*}$clk_outside -min 0 [get_ports $ports]
}

# clock, reset and test
probe_inputs  {rst_n scan_en} [outside_share $share_reset]
probe_inputs  {scan_in*}      [outside_share $share_ingress]
probe_outputs {scan_out*}     [outside_share $share_scan_out]

# configuration, status and events
probe_inputs  {cfg_ecc_inject*} [outside_share $share_config]
probe_outputs {ecc_inject_done init_done event_*} [outside_share $share_registered]

# release bus and its credit
probe_inputs  {release_valid release_line* release_mask* release_data*} [outside_share $share_release_in]
probe_outputs {release_credit} [outside_share $share_registered]

# L2 write-update and tag update: the top's budget at its pins plus the north
# strip between the probe and those pins
probe_outputs {l2_wu_valid l2_wu_op* l2_wu_set* l2_wu_way* l2_wu_mask* l2_wu_data* l2_tu_ready} \
    [expr {$budget_l2 + $late_derate * $strip_north}]
probe_top_inputs {l2_wu_ready l2_tu_valid l2_tu_op* l2_tu_set* l2_tu_way* l2_tu_tag*} \
    [expr {$budget_l2 + $late_derate * $strip_north}]

# memory write: the top's budget plus its port buffer on the east edge
probe_outputs {mem_valid mem_line* mem_mask* mem_data*} [expr {$budget_memory + $late_derate * $strip_east}]
probe_top_inputs {mem_ready} [expr {$budget_memory + $late_derate * $strip_east}]
