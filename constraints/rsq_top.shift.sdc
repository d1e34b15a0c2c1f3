# ============================================================================
# rsq_top.shift.sdc : Tazawa-RSQ top level, scan shift mode
# ============================================================================
source [file join [file dirname [info script]] rsq_budget.sdc]

# ---- scan_clk --------------------------------------------------------------
# Both clock muxes pass scan_clk, which then clocks every register, the
# divider and the partitions included.
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks scan_clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks scan_clk]

# ---- mode ------------------------------------------------------------------
# Shift mode: the clock muxes select scan_clk and every scan flip-flop takes
# its scan input; clk then reaches nothing.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ---- derates ---------------------------------------------------------------
set_timing_derate -early $early_derate
set_timing_derate -late  $late_derate

# ---- drivers and loads -----------------------------------------------------
# The clock pins are set last, since one of them is no clock in each mode.
set_driving_cell -lib_cell $top_driver -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell $top_clock_driver -pin Y [get_ports {clk scan_clk}]
set_load $top_load [all_outputs]

# ---- port budgets ----------------------------------------------------------
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

set timed_inputs [all_inputs -no_clocks]
foreach port {clk scan_mode scan_en rst_core_n rst_axi_n} {
    set timed_inputs [delete_from_list $timed_inputs [get_ports $port]]
}
set_input_delay  {*}$scan_outside -max $shift_share $timed_inputs
set_input_delay  {*}$scan_outside -min 0            $timed_inputs
set_output_delay {*}$scan_outside -max $shift_share [all_outputs]
set_output_delay {*}$scan_outside -min 0            [all_outputs]

# ---- asynchronous resets ---------------------------------------------------
# Both resets are asynchronous and enter two-stage synchronizers (rsq_sync),
# so their paths keep a bound of one scan period to the first stage and no
# hold check.
set_max_delay -ignore_clock_latency $scan_period -from [get_ports {rst_core_n rst_axi_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
