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
# The height is 656 rows (177.12 um), set by the macro columns. The width
# brings the routed cells and the macros nearest the utilization target, in
# whole steps of the top's partition grid (0.432 um, 8 sites):
#   width = (routed cell area + macro area) / (target * height)
# with the cell area, clock tree and hold cells included, measured on the
# routed layout without fill.
set core_rows          656
set target_utilization 54.0
set routed_cell_area   2297.2
set macro_area         2808.96
set core_sites [expr {8 * round(($routed_cell_area + $macro_area)
    / ($target_utilization / 100.0) / ($core_rows * $row_height) / 0.432)}]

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
    bottom {clk rst_n scan_en scan_in* scan_out* cfg_* credit_* event_*}
}
set pin_layers_vertical   {M3 M5}
set pin_layers_horizontal {M4}
set pin_corner_keepout    1.0

# The release, present and grant pins are M5 shapes spread over the north of
# the logic column, under the top's release band, rather than on the edge,
# where the top's M6 could not reach them all. Each stands on its own M6
# track, two tracks from the next, so that the top drops onto it from M6 and
# the bus passing over keeps the track between.
set band_pins         {present_* grant release_*}
set band_layer        M5
set band_pin_size     {0.024 0.128}
set band_track_step   2
set band_edge_margin  1.0
# The top's release band covers the north 100 um of the partitions. Its M6
# strap pairs (0.672 um wide) stand 10.8 um apart, centred in the band; the
# offsets below are their centres from the middle of the band.
set band_depth        100.0
set band_straps       {-43.2 -32.4 -21.6 -10.8 0.0 10.8 21.6 32.4 43.2}
set band_strap_width  0.672

# The ingress pins stand the same way under the top's ingress band, which
# covers the south 50 um of the banks with two strap pairs 21.6 um apart.
# The band holds about 720 free M6 tracks for the 621 pins, so the pins are
# spread evenly over all of them (step 0) rather than packed from the edge:
# the global route counts 85% of the tracks over a partition, and a packed
# bus would leave some bits no track there and send them round the band.
set ingress_band_pins       {in_*}
set ingress_band_track_step 0
set ingress_band_depth      50.0
set ingress_band_straps     {-10.8 10.8}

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
# Setup repair keeps 10 ps in hand, because the hold cells inserted after it
# and the extraction of the detailed routes take up to about 6 ps back on
# the port paths.
set setup_margin    10.0
set signal_layers   M2-M5

# ---- spare cells -------------------------------------------------------------
# Two pools of small gates, delay cells and one flip-flop each, around the
# combining entries and around the window and input logic. A pool holds one
# gate for every 60 um2 of the bank's logic cell area (about 40 in all),
# shared by the flip-flops that each unit holds. Each pool: name, cells that
# place it, gates, flip-flops.
set spare_flop          SDFHx1_ASAP7_75t_R
set spare_gates_per_tie 4
set spare_pools {
    combine {u_combine.*}
            {INVx1_ASAP7_75t_R 5 NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 3 AND2x2_ASAP7_75t_R 3
             OR2x2_ASAP7_75t_R 2 AO21x1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 2 XNOR2x2_ASAP7_75t_R 1
             HB1xp67_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1}
            1
    window  {u_window.* g_input_data* u_input_*}
            {INVx1_ASAP7_75t_R 3 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 2
             OR2x2_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 2 HB1xp67_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1}
            1
}

# ---- clock tree ------------------------------------------------------------
# Hold is repaired at both corners. Clock wires are estimated on M5, which
# has about a third of the resistance that the platform assumes for them.
set timing_corners  {SS FF}
set clock_buffers   {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root      BUFx12f_ASAP7_75t_R
set clock_layer     M5
set clock_max_skew  25.0
set clock_macro_buffer BUFx8_ASAP7_75t_R
# The register files' inputs need about 55 ps of hold. Fed two levels above
# the leaves, the macros are clocked a buffer earlier than at one, which took
# their inputs' delay cells from 904 to 291 and left setup 0.5 ps better.
set macro_clock_lead 2
# Hold is repaired to 5 ps before routing and once more on the routed
# wires. A margin of 15 ps put two delay cells on each ingress input, which
# left those port paths 0.2 ps short of setup.
set hold_margin     5.0
# The scan inputs' hold takes most of the hold cells. The delay cells, barred
# elsewhere for their size, give the same delay in less area than buffers.
set hold_cells      {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ---- routing ---------------------------------------------------------------
set clock_layers    M4-M5
# Sign-off found the scan enable's tree 27 ps over the slew limit on the
# routed wires, so slews are repaired once more there, the tree with the
# enable free as shift mode sees it, and setup and hold with them.
set routed_margins  {10.0 5.0}
# Hold cells that routing left with 10 ps to spare are removed or cut down,
# as in the probe.
set hold_trim_margin 10.0
set slew_margin     10
set fill_cells      [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
