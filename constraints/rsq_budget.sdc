# ============================================================================
# rsq_budget.sdc : clock figures and port budgets shared by all levels
# ============================================================================
# Times in ps, capacitance in fF.

# ---- clocks ----------------------------------------------------------------
# The clk period is the grade's: 941.176 ps at 1.0625 GHz, 888.888 ps at the
# high-speed grade (1.125 GHz). Each grade's sign-off modes set CLK_PERIOD,
# and the flow takes it from make (CLK_PERIOD=...); without either, the
# 1.0625 GHz grade's. Nothing else here differs between the grades.
if {[info exists CLK_PERIOD]} {
    set core_period $CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)] && $::env(CLK_PERIOD) ne ""} {
    set core_period $::env(CLK_PERIOD)
} else {
    set core_period 941.176
}
set axi_period         [expr {2 * $core_period}]
set scan_period        10000.0
set setup_uncertainty  28.0
set hold_uncertainty   10.0

# ---- derates ---------------------------------------------------------------
set early_derate       0.95
set late_derate        1.05
# The macros have a typical view only
set macro_early_derate 0.90
set macro_late_derate  1.10

# ---- drivers and loads -----------------------------------------------------
# A partition's inputs come from the top's repeaters and its outputs drive one
# repeater a short wire away (an input pin of about 0.7 fF and some 20 um of wire).
set partition_driver   BUFx4_ASAP7_75t_R
set partition_clock_driver BUFx8_ASAP7_75t_R
set partition_load     4.0
# Top ports face a neighbor's repeater across the abutment.
set top_driver         BUFx4_ASAP7_75t_R
set top_clock_driver   BUFx8_ASAP7_75t_R
set top_load           6.0

# ---- partition shares ------------------------------------------------------
# A one-cycle path between two partitions has (period - setup uncertainty -
# about 50 ps of clock derate that is not credited back) / late derate, about
# 820 ps of un-derated delay. Each partition gets the share below from its pin
# to its register (inputs, setup included) or from its register to its pin
# (outputs); the rest is the top's and 40 ps of skew.
set cross_budget       820.0
set skew_reserve       40.0

# release loop: present to arbiter to grant (130 / 390 / 260)
set share_present      130.0
set share_arbiter      390.0
set share_grant        260.0
# same-line compare a cycle ahead: bank next line to the arbiter's registers
set share_present_next 400.0

# release bus: bank release register to the probe input buffer
set share_release_out  200.0
set share_release_in   200.0

# ingress bus: top ingress register to bank input register, 650 ps in the top
# and 170 ps in the bank. The bank's valid enables the input registers' clock
# gates, which are clocked a gate delay and their clock derate ahead of the
# registers, and the bank's share needs all of it.
set share_ingress      170.0

# registered outputs read by the top's credit lanes and event counters, which
# lie a few hundred um away in the west strip and the channels; the bank's
# register may sit half way up the bank, beside the logic that loads it
set share_registered   300.0

# reset and static configuration, from one top register beside the pin
set share_reset        400.0
set share_config       400.0

# scan outputs in functional mode, from the chain's last register
set share_scan_out     400.0

# probe ports that pass straight to top ports: the top's own strip and port
# buffer take 40 ps on the north and 20 ps on the east edge
set strip_north        40.0
set strip_east         20.0

# ---- top port budgets ------------------------------------------------------
set budget_link        380.0
set budget_l2          420.0
set budget_memory      500.0
set budget_axi         940.0
# clk_axi_phase is read with clk by the AXI4-Lite master, and the scan ports
# carry no data in functional mode; both get half of the core period.
set budget_half_core   [expr {$core_period / 2}]

# The top's side of a path holds at least one register's clock-to-output
# and a repeater at the fast corner.
set top_min_delay      20.0

# Probe inputs that come straight from a top port pass only the port buffer
# at the top, and the probe's registers sit after the top's mean clock at the
# fast corner. Their hold is met against the top's frame, 40 ps earlier.
set top_port_offset    40.0
set top_port_min_delay [expr {$top_min_delay - $top_port_offset}]

# Shift mode: every port is driven or read by registers on scan_clk, and each
# side gets half of the period.
set shift_share        [expr {$scan_period / 2}]

# External delay that leaves a partition its own share of one core cycle
proc outside_share {share} {
    global core_period setup_uncertainty late_derate
    expr {$core_period - $setup_uncertainty - $late_derate * $share}
}
