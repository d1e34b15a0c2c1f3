# ============================================================================
# pdn.tcl : M1/M2 rails and M5 straps, also over the macros
# ============================================================================
source flow/load.tcl
load_stage pin_place

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- core grid -------------------------------------------------------------
# The M5 straps are the partition's supply pins, which the top's M6 straps meet.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
# Where a level sets strap_edge_margin, no strap pair comes nearer the east
# edge than that.
set strap_count {}
if {[info exists strap_edge_margin]} {
    set core [[ord::get_db_block] getCoreArea]
    set core_width [expr {double([$core dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set reach [expr {$core_width - $strap_edge_margin - $strap_offset - 1.5 * $strap_width - $strap_spacing}]
    set strap_count [list -number_of_straps [expr {int(floor($reach / $strap_pitch)) + 1}]]
}
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset {*}$strap_count
add_pdn_connect -grid core -layers [list M1 M2]
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# ---- macros ----------------------------------------------------------------
# The straps run on over the macros and meet their M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0 0 0 0}
add_pdn_connect -grid macros -layers [list M4 $strap_layer]

pdngen

# ---- checks ----------------------------------------------------------------
check_supplies pdn
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build_dir/reports/pdn.$net.rpt
}

save_stage pdn
