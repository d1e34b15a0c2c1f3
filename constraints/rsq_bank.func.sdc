# ============================================================================
# rsq_bank.func.sdc : reorder bank, functional mode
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
set_timing_derate -cell_delay -early $macro_early_derate [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  $macro_late_derate  [get_lib_cells */fakeregfile_128x64]

# ---- drivers and loads -----------------------------------------------------
set_driving_cell -lib_cell $partition_clock_driver -pin Y [get_ports clk]
set_driving_cell -lib_cell $partition_driver -pin Y [all_inputs -no_clocks]
set_load $partition_load [all_outputs]

# ---- port budgets ----------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

proc bank_inputs {ports share} {
    global clk_outside top_min_delay
    set_input_delay {*}$clk_outside -max [outside_share $share] [get_ports $ports]
    set_input_delay {*}$clk_outside -min $top_min_delay [get_ports $ports]
}

proc bank_outputs {ports share} {
    global clk_outside
    set_output_delay {*}$clk_outside -max [outside_share $share] [get_ports $ports]
    set_output_delay {*}$clk_outside -min 0 [get_ports $ports]
}

# clock, reset and test
bank_inputs  {rst_n}    $share_reset
bank_inputs  {scan_en}  $share_reset
bank_inputs  {scan_in*} $share_ingress
bank_outputs {scan_out*} $share_scan_out

# configuration
bank_inputs  {cfg_combine_enable} $share_config

# ingress
bank_inputs  {in_valid in_source* in_seq* in_line* in_mask* in_data*} $share_ingress

# credits and events
bank_outputs {credit_valid credit_source*} $share_registered
bank_outputs {event_seq_error event_combined} $share_registered

# release loop
bank_outputs {present_valid present_line* present_repeat} $share_present
bank_outputs {present_next_line*} $share_present_next
bank_inputs  {grant} $share_grant

# release bus
bank_outputs {release_valid release_line* release_mask* release_data*} $share_release_out
