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
# The compares stay one module, so that their 50 results are all that cross
# the east macro column on the way to the data pipeline.
set kept_modules    {rsq_probe_lookup}

# ---- floorplan -------------------------------------------------------------
# The height is 656 rows (177.12 um), set by the macro columns. The width
# brings the cells and the macros nearest the utilization target, in whole
# steps of the top's partition grid (0.432 um, 8 sites):
#   width = (cell area + macro area) / (target * height)
# with the cell area measured on the routed layout, clock tree and hold
# cells included.
set core_rows          656
set target_utilization 52.0
set routed_cell_area   4778.1
set macro_area         5617.92
set core_sites [expr {8 * round(($routed_cell_area + $macro_area)
    / ($target_utilization / 100.0) / ($core_rows * $row_height) / 0.432)}]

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
# logic column between the two columns. Its centre must stay east of the
# core's centre, which the floorplan check takes as the line between the
# columns, up to a core 117 um wide. East of it, the 592 write-update pins
# need about 43 um of the north edge at every second track.
set macro_east_x       50.544
set macro_halo_x       2.0
set macro_halo_y       0.5
# The tag macros have read-data and clock pins within 0.1 um of their ends,
# which the router cannot reach where two macros abut.
set macro_gap_y        0.480

# ---- pins ------------------------------------------------------------------
# The L2 pins are on the north edge and the memory port on the east edge.
set pin_sides {
    top    {init_done l2_*}
    right  {mem_*}
    bottom {clk rst_n scan_en scan_in* scan_out* cfg_* ecc_* event_*}
}
# Each port stands in front of the logic column that serves it: the
# write-update port, the events and the scan chains, which start in the
# data column, east of the east macro column, and the tag-update port and
# the error injection between the macro columns beside the update logic.
set column_pins {
    east    {l2_wu_* event_* scan_in* scan_out*}
    between {l2_tu_* init_done cfg_* ecc_*}
}
set pin_layers_vertical   {M3 M5}
set pin_layers_horizontal {M4}
set pin_corner_keepout    1.0

# The release bus and its credit arrive in the top's release band, which
# continues over the probe's north end from the banks. Their pins are M5
# shapes spread over the north of the data column east of the east macro
# column, each on its own M6 track, two tracks from the next, so that the top
# drops onto each from M6. Between the macro columns the bus would have to
# cross the east column to reach the input buffer, through the rows at its
# ends, which hold about 360 tracks for its 610 wires.
set band_pins         {release_*}
set band_column       east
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

# ---- power grid ------------------------------------------------------------
set rail_width      0.018
set rail_pitch      0.540
set strap_layer     M5
set strap_width     0.120
set strap_spacing   0.072
set strap_pitch     5.400
set strap_offset    1.000
# The memory pins stand on the east edge on M4, where the vias of a strap
# pair would block them.
set strap_edge_margin 2.0

# ---- scan ------------------------------------------------------------------
# One chain for each bit of the scan ports
set scan_enable_port scan_en
set scan_in_port    scan_in
set scan_out_port   scan_out
set clock_ports     {clk}
set scan_max_length 1700

# ---- placement -------------------------------------------------------------
set place_density   0.62

# The data pipeline, with the update stage's copy for it, the way state
# slots and the hit select, stands east of the east macro column, and the
# compares, the other update and tag store registers and the compares' tag
# between the macro columns. The gates follow their cones, so that the
# compare results are most of what crosses the east column. Left to itself,
# the placer puts about 400 data registers between the columns, and a cut
# by net count alone puts the slots there, which takes the hit select's
# inputs across the column and back.
set column_cells {
    east    {u_update.pipe_* u_input_buffer.* u_wait_queue.* u_output.* u_ack_queue.* r2_* r3_* slot_* p3_slot*
             u_hit_select/*}
    between {u_update.* u_tag_store.* lookup_tag* u_lookup/*}
}
set setup_margin    0
set signal_layers   M2-M5

# ---- clock tree ------------------------------------------------------------
# Hold is repaired at both corners. Clock wires are estimated on M5, which
# has about a third of the resistance that the platform assumes for them.
set timing_corners  {SS FF}
set clock_buffers   {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root      BUFx12f_ASAP7_75t_R
set clock_layer     M5
set clock_max_skew  25.0
# The built tree clocks the clock gates 165 to 195 ps ahead of the
# registers' mean at SS, and the enables of the pipeline's gates come from
# the late ready inputs. Synthesis times the enables with that lead, which
# took the worst of them from -36 to +11 ps in the routed probe.
set clock_gate_lead 180.0
# A leaf cluster narrower than a macro column and its keep-outs (20.7 um)
# cannot span the column.
set clock_cluster_diameter 18.0
set clock_macro_buffer BUFx8_ASAP7_75t_R
set macro_clock_lead 1
# Hold is repaired to 5 ps before routing and once more on the routed wires.
# The bank's 15 ps before routing delays the release and scan inputs past
# what their port budgets leave for setup once they are wired.
set hold_margin     5.0
set hold_cells      {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ---- routing ---------------------------------------------------------------
set clock_layers    M4-M5
# The estimates before routing leave the ports' hold and the paths across the
# east macro column a few picoseconds off, so both are mended once more on
# the routed wires.
set routed_margins  {10.0 4.0}
# Hold cells are sized on estimated wires and clock arrivals, and some are
# not needed on the routed design, so they are trimmed to a hold slack of
# 10 ps, the routed margin above and 6 ps for the lower hold that flat timing
# reads inside a partition.
set hold_trim_margin 10.0
# The scan enable's tree, which the functional constraints leave untimed,
# came out of routing 1 ps over the slew limit.
set slew_margin     10
set fill_cells      [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# ---- late change -----------------------------------------------------------
# The late change reworks the hit select and reads alloc_ack_outstanding
# there, which this revision leaves unread. Synthesis keeps the hit select as
# a module with every port of the text, so that the compares that compute
# alloc_ack_outstanding and its net into the hit select stay in the netlist,
# ready for the change, and its cells carry its instance name. A 10 x 10 um
# box at their centre becomes a 50 % partial blockage, which the detailed
# placer leaves empty, so the unit's cells stand around free sites.
set kept_modules_with_ports {rsq_probe_hit_select}

# The flow applies the late change to this revision's netlist from the first
# placement to the end of routing, so that placement, the clock tree and every
# repair time its paths, and then folds its cells into spares in place. Folded
# after detailed placement instead, the change missed setup by 227 ps once
# mapped back onto its spares: its clock gate enables lost about 190 ps to the
# gates' early clocks, which no repair of this revision's paths saw.
set late_change_instance u_hit_select
set late_change_fold     route

# ---- spare cells -------------------------------------------------------------
# Beside the late change's own cells (about 90), the pools hold half as many
# gates again, of the same kinds, 135 delay cells and buffers for repair (the
# 90 that the full-layer change needed and half again) and 16 flip-flops
# beside P3. Each pool: name, cells that place it, gates, flip-flops.
set spare_flop          SDFHx1_ASAP7_75t_R
set spare_gates_per_tie 4
set spare_pools {
    hit    {u_hit_select/*}
           {INVx1_ASAP7_75t_R 8 AND3x1_ASAP7_75t_L 3 OR3x1_ASAP7_75t_L 2 AND2x2_ASAP7_75t_L 2
            NOR2x1_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L 1 AO32x1_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 1
            NAND2x1_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1 HB1xp67_ASAP7_75t_R 30 BUFx2_ASAP7_75t_R 15}
           0
    p3     {r3_*}
           {INVx1_ASAP7_75t_R 4 AND3x1_ASAP7_75t_L 2 OR3x1_ASAP7_75t_L 1 AND2x2_ASAP7_75t_L 1
            AO21x1_ASAP7_75t_R 1 AO32x1_ASAP7_75t_R 1}
           16
    ack    {u_ack_queue.*}
           {INVx1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L 1 AO21x1_ASAP7_75t_R 1
            NOR2x1_ASAP7_75t_L 1 HB1xp67_ASAP7_75t_R 20 BUFx2_ASAP7_75t_R 10}
           0
    update {u_update.pipe_*}
           {INVx1_ASAP7_75t_R 2 AND3x1_ASAP7_75t_L 1 AO32x1_ASAP7_75t_R 1 HB1xp67_ASAP7_75t_R 20
            BUFx2_ASAP7_75t_R 10}
           0
    output {u_output.*}
           {INVx1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_L 1 OR3x1_ASAP7_75t_L 1 HB1xp67_ASAP7_75t_R 20
            BUFx2_ASAP7_75t_R 10}
           0
}
set change_cells    {u_hit_select/*}
set change_room     {10.0 10.0 50}
