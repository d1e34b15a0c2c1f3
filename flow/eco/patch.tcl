# ============================================================================
# patch.tcl : edits that bring the routed base to the eco netlist
# ============================================================================
source flow/load.tcl
set base_dir [setting ECO_BASE_DIR [file join [setting BUILD build] $level base]]
# The trial mapping reads the placed base, the patch the routed one
read_db $base_dir/[setting ECO_BASE_STAGE final].odb

set block [ord::get_db_block]
file mkdir $build_dir/eco

# ---- connectivity ----------------------------------------------------------
source flow/eco/edits.tcl
write_connectivity $build_dir/eco/layout.tsv

# ---- patch -----------------------------------------------------------------
exec python3 flow/eco/eco_patch.py --top $top_module --base [setting ECO_BASE_NETLIST $base_dir/synth.v] --eco $build_dir/synth.v \
    --layout $build_dir/eco/layout.tsv --scan-twins $scan_twins --scan-outputs $scan_out_port \
    --tcl $build_dir/eco/patch.tcl --report $build_dir/reports/eco_patch.rpt {*}[setting ECO_PATCH_OPTIONS ""] \
    >@ stdout 2>@ stderr
