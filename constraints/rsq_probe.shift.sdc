# ============================================================================
# rsq_probe.shift.sdc : L2 tag probe, scan shift mode
# ============================================================================
source [file join [file dirname [info script]] rsq_budget.sdc]

# ---- clock -----------------------------------------------------------------
# The top's clock mux puts scan_clk on the partition's clock pin.
create_clock -name scan_clk -period $scan_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks scan_clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks scan_clk]

# ---- mode ------------------------------------------------------------------
# Scan enable is held high by the top while the chains shift.
set_case_analysis 1 [get_ports scan_en]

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
set scan_outside [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_outside -max $shift_share   [all_inputs -no_clocks]
set_input_delay  {*}$scan_outside -min $top_min_delay [all_inputs -no_clocks]
set_input_delay  {*}$scan_outside -min $top_port_min_delay \
    [get_ports {mem_ready l2_wu_ready l2_tu_valid l2_tu_op* l2_tu_set* l2_tu_way* l2_tu_tag*}]
set_output_delay {*}$scan_outside -max $shift_share   [all_outputs]
set_output_delay {*}$scan_outside -min 0              [all_outputs]
