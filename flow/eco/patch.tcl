# ============================================================================
# patch.tcl : edits that bring the routed base to the eco netlist
# ============================================================================
source flow/load.tcl
set base_dir [setting ECO_BASE_DIR [file join [setting BUILD build] $level base]]
read_db $base_dir/final.odb

set block [ord::get_db_block]
file mkdir $build_dir/eco

# ---- connectivity ----------------------------------------------------------
set stream [open $build_dir/eco/layout.tsv w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_cells || [$master getName] eq $tap_cell} continue
    lassign [$inst getLocation] x y
    puts $stream "INST\t[$inst getName]\t[$master getName]\t$x\t$y"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $stream "PIN\t[[$iterm getMTerm] getName]\t[$net getName]"
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $stream "PORT\t[$bterm getName]\t[string tolower [$bterm getIoType]]\t[$net getName]"
}
close $stream

# ---- patch -----------------------------------------------------------------
exec python3 flow/eco/eco_patch.py --top $top_module --base $base_dir/synth.v --eco $build_dir/synth.v \
    --layout $build_dir/eco/layout.tsv --scan-twins $scan_twins --scan-outputs $scan_out_port \
    --tcl $build_dir/eco/patch.tcl --report $build_dir/reports/eco_patch.rpt >@ stdout 2>@ stderr
