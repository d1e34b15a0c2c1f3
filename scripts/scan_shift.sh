#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : runs one scan shift testbench and judges it
# ============================================================================
# Usage: scan_shift.sh --out DIR --top MODULE --chains N [--report FILE:FIRST:COUNT]...
#        [--skip CHAIN]... [--plusarg +ARG]... [--expect-fail TEXT] FILE...
# Chain K of a stitch report is chain FIRST + K of the testbench; a report of
# the top may also number its chains from FIRST.
set -uo pipefail

out=""
top=""
chains=0
reports=()
skips=()
plusargs=()
expect_fail=""
files=()

while [ $# -gt 0 ]; do
    case "$1" in
        --out)         out=$2; shift 2 ;;
        --top)         top=$2; shift 2 ;;
        --chains)      chains=$2; shift 2 ;;
        --report)      reports+=("$2"); shift 2 ;;
        --skip)        skips+=("$2"); shift 2 ;;
        --plusarg)     plusargs+=("$2"); shift 2 ;;
        --expect-fail) expect_fail=$2; shift 2 ;;
        *)             files+=("$1"); shift ;;
    esac
done

fail() { echo "scan-shift $top: $*"; exit 1; }

[ -n "$out" ] && [ -n "$top" ] && [ "$chains" -gt 0 ] || fail "usage: --out, --top and --chains are required"
[ -n "${SIM_RUN:-}" ] || fail "SIM_RUN is not set"

# ---- inputs ------------------------------------------------------------------
for file in "${files[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

# ---- stitched lengths --------------------------------------------------------
for entry in "${reports[@]}"; do
    IFS=: read -r report first count <<< "$entry"
    [ -f "$report" ] || fail "missing stitch report $report"
    # Partitions write "chain K  L flip-flops ...", the top a table of
    # "BIT  CLOCK  L  first -> last" under a heading
    lengths=$(awk -v first="$first" -v count="$count" '
        /^chain +clock +length/ { next }
        /^chain +[0-9]+ +[0-9]+ +flip-flops/ { chain = $2; length_ = $3 }
        /^[0-9]+ +[^ ]+ +[0-9]+ +[^ ]+ +-> / { chain = $1; length_ = $3 }
        chain != "" {
            chain += 0
            if (chain >= first && chain < first + count) chain -= first
            if (chain < 0 || chain >= count || seen[chain]++) bad = 1
            else { printf "+length%d=%d\n", first + chain, length_; found++ }
            chain = ""
            next
        }
        NF { bad = 1 }
        END { if (bad || found != count) exit 1 }' "$report") \
        || fail "$report: expected $count chains with their lengths"
    plusargs+=($lengths)
done
for chain in "${skips[@]}"; do
    plusargs+=("+skip$chain=1")
done

# ---- run -------------------------------------------------------------------
mkdir -p "$out"
printf '%s\n' "${files[@]}" > "$out/files.f"
log=$out/sim.log
pin=()
[ -n "${SCAN_CPUS:-}" ] && pin=(taskset -c "$SCAN_CPUS")

start=$(date +%s.%N)
timeout 1800 "${pin[@]}" $SIM_RUN -f "$out/files.f" --top "$top" --seed 1 "${plusargs[@]}" > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

# ---- verdict -------------------------------------------------------------------
# A pass needs a clean exit, the closing SCAN PASS and one passing line for
# every chain that was not skipped.
passes=$(grep -c '^SCAN chain .* pass$' "$log")
wanted=$((chains - ${#skips[@]}))
verdict=fail
if [ "$status" -eq 0 ] && [ "$(grep '^SCAN' "$log" | tail -n 1)" = "SCAN PASS" ] \
   && [ "$passes" -eq "$wanted" ] && ! grep -q 'FAIL' "$log"; then
    verdict=pass
fi

grep '^SCAN chain' "$log"
[ "$verdict" = pass ] || grep -m 5 -iE 'error|fatal' "$log"
printf 'scan-shift %s: %s, %d of %d chains passed, exit %d, %.1f s (%s)\n' \
    "$top" "$verdict" "$passes" "$chains" "$status" "$seconds" "$log"

if [ -n "$expect_fail" ]; then
    if [ "$verdict" = fail ] && [ "$status" -ne 0 ] && grep -q -- "$expect_fail" "$log"; then
        echo "scan-shift $top: failed as expected ($expect_fail)"
        exit 0
    fi
    echo "scan-shift $top: did not fail with '$expect_fail'"
    exit 1
fi
[ "$verdict" = pass ]
