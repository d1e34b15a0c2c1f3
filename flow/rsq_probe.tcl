# ============================================================================
# rsq_probe.tcl : L2 tag probe settings by stage
# ============================================================================

# ---- synthesis -------------------------------------------------------------
set top_module      rsq_probe
set macro_cells     {fakeram_256x128}
set blackboxes      {}
set synth_vts       {RVT LVT}
set layout_vts      {RVT LVT SLVT}
set sdc_modes       {func shift}

# ---- floorplan -------------------------------------------------------------
# 98.064 x 177.120 um: 1816 sites by 656 rows, the die equal to the core, on
# the top's partition grid (0.432 um by 2.16 um)
set core_sites      1816
set core_rows       656
set target_utilization 52.0

# ---- macros ----------------------------------------------------------------
# Two columns of two tag macros face the ECC and compare logic between them;
# the data pipeline lies east of the east column, toward the memory pins.
# The four macros are alike (four ways each), so they take their slots in
# the order of their names, south to north, west column first.
set macro_columns {
    west MY {*     *}
    east R0 {*     *}
}
set macro_pin          {}
# The east column starts this far from the core's west edge, leaving the
# logic column between the two columns.
set macro_east_x       46.656
set macro_halo_x       2.0
set macro_halo_y       0.5

# ---- pins ------------------------------------------------------------------
# The release bus arrives over the north ends of the banks, so its pins share
# the north edge with the L2 pins; the memory port is on the east edge.
set pin_sides {
    top    {release_* init_done l2_*}
    right  {mem_*}
    bottom {clk rst_n scan_en scan_in* scan_out* cfg_* ecc_* event_*}
}
set pin_layers_vertical   {M3 M5}
set pin_layers_horizontal {M4}
set pin_corner_keepout    1.0

# ---- power grid ------------------------------------------------------------
set rail_width      0.018
set rail_pitch      0.540
set strap_layer     M5
set strap_width     0.120
set strap_spacing   0.072
set strap_pitch     5.400
set strap_offset    1.000

# ---- scan ------------------------------------------------------------------
set scan_enable_port scan_en
set scan_in_port    scan_in
set scan_out_port   scan_out
set scan_chains     4
set clock_ports     {clk}
set scan_max_length 1700

# ---- placement -------------------------------------------------------------
set place_density   0.62
set setup_margin    0
set signal_layers   M2-M5

# ---- late change -----------------------------------------------------------
# The hit select is reworked by the late change (60 to 120 gates and three
# flip-flops): a 12 x 12 um box around it is held to 40 % density.
set change_nets     {u_hit_select.*}
set change_room     {12.0 12.0 40}
