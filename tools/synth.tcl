# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================
# gatesyn tools/synth.tcl LEVEL LEVEL_DIR, run from the repository root; writes
# LEVEL_DIR/synth.v and the reports and stages under LEVEL_DIR/synth

lassign $argv level level_dir
source flow/platform.tcl
source flow/$level.tcl
set out_dir $level_dir/synth
file mkdir $out_dir

if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# ---- libraries -------------------------------------------------------------
# Slow corner, standard cells first since the first file sets the units
foreach file [slow_liberty $synth_vts] { read_liberty $file }
foreach cell $macro_cells { read_liberty [macro_liberty $cell] }
set_dont_use $dont_use_synthesis

read_lef $tech_lef
foreach file [cell_lefs $synth_vts] { read_lef $file }
foreach cell $macro_cells { read_lef [macro_lef $cell] }

# ---- registers -------------------------------------------------------------
# Every register of the RTL stays under its own name and polarity, so that the
# scan swap finds a DFFHQN for each and the equivalence check pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A module that a later change reworks stays a module, so that its cells
# carry the instance name into the layout. Kept plainly, a module may lose
# unread and constant ports, and the logic that only they read. A module of
# kept_modules_with_ports keeps every port of the text (-in_place), so that
# what drives an input that this revision leaves unread stays in the netlist.
if {[info exists kept_modules]} {
    foreach module $kept_modules { set_keep_hierarchy $module }
}
if {[info exists kept_modules_with_ports]} {
    foreach module $kept_modules_with_ports { set_keep_hierarchy -in_place $module }
}

# ---- design ----------------------------------------------------------------
set packages [glob -nocomplain rtl/*_pkg.sv]
set options [list -top $top_module -library_dir rtl]
foreach box $blackboxes { lappend options -blackbox $box }
read_rtl {*}$options {*}$packages rtl/$top_module.sv

read_sdc -read_dir /opt/signoff constraints/$top_module.func.sdc

# Clock gates sit high in the clock tree, ahead of the registers behind them.
# Where a level gives that lead, their enables are timed with it.
if {[info exists clock_gate_lead]} {
    set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
    set_clock_latency [expr {-$clock_gate_lead}] [get_pins -of_objects $gates -filter {name == CLK}]
}

# ---- build -----------------------------------------------------------------
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# ---- results ---------------------------------------------------------------
write_netlist $level_dir/synth.v
report_results             > $out_dir/results.rpt
report_cell_usage          > $out_dir/cells.rpt
report_design_area         > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv
