#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh : runs each landing check and counts the results
# ============================================================================
set -u
log_dir="$1"
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# A step passes only when its command exits 0
step() {
  local name="$1"
  shift
  local started=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - started)) s)"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

# Sign-off verdicts other than PASS, OPEN or PARTIAL fail the step
signoff_step() {
  local out="$1"
  shift
  mkdir -p "$(dirname "$out")"
  signoff run "$@" >"$out.txt" 2>&1
  local status=$?
  tail -n 40 "$out.txt"
  if [ $status -ne 0 ]; then
    return $status
  fi
  tail -n 1 "$out.txt" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

# ---- function: lock, design, bench, coverage, mutants ------------------------
for level in rsq_bank rsq_probe rsq_top; do
  step "signoff-function-$level" signoff_step "$log_dir/function-$level" \
    "signoff/$level.toml" --only lock,design,bench,coverage,mutants -j 12 \
    --out "$log_dir/signoff-$level"
done

# ---- eco revision: patched sources, design and bench ------------------------
eco_function() {
  make eco-src || return 1
  for level in rsq_probe rsq_top; do
    signoff_step "$log_dir/eco-$level" "signoff/${level}_eco.toml" \
      --only lock,design,bench -j 12 --out "$log_dir/signoff-eco-$level" || return 1
  done
}
step "eco-function" eco_function

# ---- flow through global placement and scan stitch, equivalence -------------
step "flow-rsq_bank" make ci-flow
step "floorplan-check-rsq_bank" make check-floorplan-rsq_bank
step "synth-rsq_probe" make THREADS=4 synth-rsq_probe
step "synth-rsq_top" make THREADS=4 synth-rsq_top

# ---- early sign-off of constraints on every level ---------------------------
step "early-rsq_bank" signoff_step "$log_dir/early-rsq_bank" \
  signoff/rsq_bank.toml --early build/rsq_bank/base/scan_stitch.def --out "$log_dir/early-rsq_bank"
step "early-rsq_probe" signoff_step "$log_dir/early-rsq_probe" \
  signoff/rsq_probe.toml --early build/rsq_probe/base/synth.v --out "$log_dir/early-rsq_probe"
step "early-rsq_top" signoff_step "$log_dir/early-rsq_top" \
  signoff/rsq_top.toml --early build/rsq_top/base/synth.v --out "$log_dir/early-rsq_top"

# ---- the high-speed grade: lock and early sign-off of its constraints ---------
# Its function checks count cycles, and so give what the steps above give.
step "early-rsq_bank_hs" signoff_step "$log_dir/early-rsq_bank_hs" \
  signoff/rsq_bank_hs.toml --early build/rsq_bank/base/scan_stitch.def --out "$log_dir/early-rsq_bank_hs"
step "early-rsq_probe_hs" signoff_step "$log_dir/early-rsq_probe_hs" \
  signoff/rsq_probe_hs.toml --early build/rsq_probe/base/synth.v --out "$log_dir/early-rsq_probe_hs"
step "early-rsq_top_hs" signoff_step "$log_dir/early-rsq_top_hs" \
  signoff/rsq_top_hs.toml --early build/rsq_top/base/synth.v --out "$log_dir/early-rsq_top_hs"
step "grades-generated" python3 scripts/gen_grades.py --check

echo
if [ $failed -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
