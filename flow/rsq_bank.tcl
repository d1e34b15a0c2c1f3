# ============================================================================
# rsq_bank.tcl : reorder bank settings by stage
# ============================================================================

# ---- synthesis -------------------------------------------------------------
set top_module      rsq_bank
set macro_cells     {fakeregfile_128x64}
set blackboxes      {}
set synth_vts       {RVT LVT}
set layout_vts      {RVT LVT SLVT}
set sdc_modes       {func shift}

# ---- floorplan -------------------------------------------------------------
# 58.752 x 177.120 um: 1088 sites by 656 rows, the die equal to the core. Both
# are multiples of the top's partition grid (0.432 um by 2.16 um).
set core_sites      1088
set core_rows       656
set target_utilization 54.0
set utilization_tolerance 4.0

# ---- macros ----------------------------------------------------------------
# Two columns of five window macros face the logic column. Each slot is named
# by the input bit that the macro's first write-data bit carries, so the data
# flow decides which macro goes where: data macros k in byte order from south
# to north, the mask macro in the middle of the west column (its bits reach
# every byte slice), and the line macro at the north end beside the presented
# line and the arbiter pins.
set macro_columns {
    west MY {in_data[0]   in_data[64]  in_mask[0]   in_data[128] in_data[192]}
    east R0 {in_data[256] in_data[320] in_data[384] in_data[448] in_line[0]}
}
set macro_pin          {wdata_in[0]}
# The macros of a column abut, and the column is centred, so that about 5 um
# of full rows at the south and north ends hold the ingress and release
# registers.
# Keep-out: 2 um on the pin edge for pin access and hold buffers, 0.5 um at
# the ends of a column
set macro_halo_x       2.0
set macro_halo_y       0.5

# ---- pins ------------------------------------------------------------------
set pin_sides {
    bottom {clk rst_n scan_en scan_in* scan_out* cfg_* in_* credit_* event_*}
    top    {present_* grant release_*}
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
set scan_chains     2
set clock_ports     {clk}
set scan_max_length 1700

# ---- placement -------------------------------------------------------------
set place_density   0.62
set setup_margin    0
set routing_layers  M1-M5
set signal_layers   M2-M5
set max_routing_layer M5
