# ============================================================================
# finish.tcl : rsq_top fill, layout files, GDS and extraction
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)

read_timing_views $::env(VIEWS_DIR)
read_db $results/trim.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# ---- fill ------------------------------------------------------------------
filler_placement $fill_cells
connect_supplies
check_placement -verbose

write_db      $results/final.odb
write_def     $results/final.def
write_verilog -remove_cells [concat TAPCELL* $fill_cells] $results/final.v

# ---- stream out ------------------------------------------------------------
# The partitions stay empty cells in the top's own stream and take their
# routed layouts in the merge.
set lefs [concat [list $tech_lef] $cell_lefs [list $::env(BANK_LEF) $::env(PROBE_LEF)]]
exec python3 flow/stream_gds.py $results/final.def $results/final_top.gds \
  --lef {*}$lefs --gds {*}$cell_gds --empty {^(rsq_bank|rsq_probe)$} >@ stdout 2>@ stderr
set partitions {}
foreach file $::env(PARTITION_GDS) {
  lappend partitions --partition [file tail [file dirname [file dirname $file]]] $file
}
exec python3 flow/top/merge_gds.py $results/final_top.gds $results/final.gds --top rsq_top \
  {*}$partitions --kit-gds {*}$cell_gds >@ stdout 2>@ stderr

# ---- parasitics ------------------------------------------------------------
# The layout is written first, since extraction drops the router's patches
# from the database.
extract_parasitics
write_spef $results/final.spef
foreach corner $timing_corners { read_spef -corner $corner $results/final.spef }

report_stage $results final "extracted wires, partitions' views"
