# ============================================================================
# rsq_top.func.sdc : Tazawa-RSQ top level, functional mode
# ============================================================================
source [file join [file dirname [info script]] rsq_budget.sdc]

# ---- clk -------------------------------------------------------------------
# clk reaches every core register through the core clock mux (u_clk_core_mux),
# which scan_mode selects below.
create_clock -name clk -period $core_period [get_ports clk]

# ---- clk_axi ---------------------------------------------------------------
# The divider register toggles on every clk edge and its output passes the AXI
# clock mux. The clock is created on that mux's output, a gate after the
# register, because one on the divider's own output stops the tree builder.
create_generated_clock -name clk_axi -source [get_ports clk] -master_clock clk -divide_by 2 \
    [get_pins *u_clk_axi_mux?u_mux/Y]

set_clock_uncertainty -setup $setup_uncertainty [get_clocks {clk clk_axi}]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks {clk clk_axi}]

# ---- mode ------------------------------------------------------------------
# Functional mode: both clock muxes pass the functional clocks and every scan
# flip-flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival clk_axi]

proc top_inputs {outside ports budget} {
    set_input_delay {*}$outside -max $budget [get_ports $ports]
    set_input_delay {*}$outside -min 0 [get_ports $ports]
}

proc top_outputs {outside ports budget} {
    set_output_delay {*}$outside -max $budget [get_ports $ports]
    set_output_delay {*}$outside -min 0 [get_ports $ports]
}

# link ingress and credits (west)
top_inputs  $clk_outside {lnk_valid lnk_source* lnk_seq* lnk_line* lnk_mask* lnk_data*} $budget_link
top_outputs $clk_outside {lnk_ready lnk_credit_valid* lnk_credit_source*} $budget_link

# L2 write-update and tag update (north)
top_inputs  $clk_outside {l2_wu_ready l2_tu_valid l2_tu_op* l2_tu_set* l2_tu_way* l2_tu_tag*} $budget_l2
top_outputs $clk_outside {l2_wu_valid l2_wu_op* l2_wu_set* l2_wu_way* l2_wu_mask* l2_wu_data* l2_tu_ready} $budget_l2

# memory write (east)
top_inputs  $clk_outside {mem_ready} $budget_memory
top_outputs $clk_outside {mem_valid mem_line* mem_mask* mem_data*} $budget_memory

# AXI4-Lite (south), on the divided clock
top_inputs  $axi_outside {axi_awvalid axi_awaddr* axi_awprot* axi_wvalid axi_wdata* axi_wstrb*
                          axi_bready axi_arvalid axi_araddr* axi_arprot* axi_rready} $budget_axi
top_outputs $axi_outside {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid
                          axi_rdata* axi_rresp*} $budget_axi

# clock phase and test (south)
top_outputs $clk_outside {clk_axi_phase} $budget_half_core
top_inputs  $clk_outside {scan_in*} $budget_half_core
top_outputs $clk_outside {scan_out*} $budget_half_core

# ---- AXI output enable ------------------------------------------------------
# The clk register that holds the AXI4-Lite ready and valid outputs low loads
# only at clk edges that are rising edges of clk_axi (its load is qualified by
# the phase register, and it stays low while the divider is stopped), so its
# paths into the clk_axi domain and the AXI outputs have a whole clk_axi period.
set_multicycle_path -setup -start 2 -from [get_cells *axi_outputs_enable*] -to [get_clocks clk_axi]
set_multicycle_path -hold  -start 1 -from [get_cells *axi_outputs_enable*] -to [get_clocks clk_axi]

# ---- asynchronous resets ---------------------------------------------------
# Both resets are asynchronous and enter two-stage synchronizers (rsq_sync),
# so their paths keep a bound of one core period to the first stage and no
# hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_axi_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
