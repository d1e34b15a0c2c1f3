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
# The height is 656 rows (177.12 um), set by the macro columns. The width
# brings the placed cells and the macros to the utilization target, in whole
# steps of the top's partition grid (0.432 um, 8 sites):
#   width = (placed cell area + macro area) / (target * height)
# with the cell area measured after detailed placement.
set core_rows          656
set target_utilization 52.0
set placed_cell_area   4412.2
set macro_area         5617.92
set core_sites [expr {8 * int(ceil(($placed_cell_area + $macro_area)
    / ($target_utilization / 100.0) / ($core_rows * $row_height) / 0.432 - 1e-9))}]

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
# The L2 pins are on the north edge and the memory port on the east edge.
set pin_sides {
    top    {init_done l2_*}
    right  {mem_*}
    bottom {clk rst_n scan_en scan_in* scan_out* cfg_* ecc_* event_*}
}
set pin_layers_vertical   {M3 M5}
set pin_layers_horizontal {M4}
set pin_corner_keepout    1.0

# The release bus and its credit arrive in the top's release band, which
# continues over the probe's north end from the banks. Their pins are M5
# shapes spread over the north of the logic column between the macro columns,
# each on its own M6 track, two tracks from the next, so that the top drops
# onto each from M6.
set band_pins         {release_*}
set band_layer        M5
set band_pin_size     {0.024 0.128}
set band_track_step   2
set band_edge_margin  1.0
# The top's release band covers the north 100 um of the partitions. Its M6
# strap pairs (0.672 um wide) stand 21.6 um apart, centred in the band; the
# offsets below are their centres from the middle of the band.
set band_depth        100.0
set band_straps       {-32.4 -10.8 10.8 32.4}
set band_strap_width  0.672

# ---- power grid ------------------------------------------------------------
set rail_width      0.018
set rail_pitch      0.540
set strap_layer     M5
set strap_width     0.120
set strap_spacing   0.072
set strap_pitch     5.400
set strap_offset    1.000

# ---- scan ------------------------------------------------------------------
# One chain for each bit of the scan ports
set scan_enable_port scan_en
set scan_in_port    scan_in
set scan_out_port   scan_out
set clock_ports     {clk}
set scan_max_length 1700

# ---- placement -------------------------------------------------------------
set place_density   0.62
set setup_margin    0
set signal_layers   M2-M5

# ---- late change -----------------------------------------------------------
# The hit select is reworked by the late change (60 to 120 gates and three
# flip-flops). Synthesis keeps it as a module of its own, so that its cells
# carry its instance name. A 10 x 10 um box at their centre becomes a 50 %
# partial blockage, which the detailed placer leaves empty, so the unit's
# cells stand around free sites.
set kept_modules    {rsq_probe_hit_select}
set change_cells    {u_hit_select/*}
set change_room     {10.0 10.0 50}
