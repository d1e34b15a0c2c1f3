#!/usr/bin/env bash
# ============================================================================
# equiv.sh : eqcheck of a flow netlist against the RTL
# ============================================================================
# tools/equiv.sh LEVEL LEVEL_DIR NETLIST, run from the repository root
set -euo pipefail
shopt -s inherit_errexit
level="$1"
level_dir="$2"
netlist="$3"
threads="${THREADS:-4}"
budget="${EQUIV_BUDGET_S:-600}"

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one folder below.
work="$(realpath -m "$level_dir/equiv")"
rm -rf "$work"
mkdir -p "$work/in"

# ---- settings --------------------------------------------------------------
settings() {
  tclsh <<TCL
source flow/platform.tcl
source flow/$level.tcl
$1
TCL
}
libraries=($(settings 'puts [concat [slow_liberty $layout_vts] [lmap cell $macro_cells {macro_liberty $cell}]]'))
boxes=($(settings 'puts $blackboxes'))
clocks=($(settings 'puts $clock_ports'))
removed=($(settings 'puts $scan_out_port'))
enable="$(settings 'puts $scan_enable_port')"

# ---- reference -------------------------------------------------------------
ref_args=(--top "$level")
for lib in "${libraries[@]}"; do ref_args+=(--lib "$lib"); done
for box in "${boxes[@]}"; do [ -n "$box" ] && ref_args+=(--blackbox "$box"); done
for port in "${removed[@]}"; do ref_args+=(--remove-port "$port"); done
gatesyn ref "${ref_args[@]}" -y rtl -o "$work/in/ref.v" --findings "$work/in/ref.findings" \
  rtl/*_pkg.sv "rtl/$level.sv"

# ---- candidate -------------------------------------------------------------
python3 tools/remove_ports.py "$netlist" "$work/in/net.v" "${removed[@]}"
cp -r "$level_dir/synth/stages" "$work/in/stages"

# ---- job -------------------------------------------------------------------
quote() { local out=""; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "[$out]"; }
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: $(quote "${libraries[@]}")"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quote "${clocks[@]}")"
  [ "${#clocks[@]}" -gt 1 ] && echo "control_rule: off"
  echo "constants: {$enable: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

# Only exit 0 is a proof; 2 is no answer.
cd "$work"
eqcheck --config job.yaml
