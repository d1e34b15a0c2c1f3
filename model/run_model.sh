#!/usr/bin/env bash
# ============================================================================
# run_model.sh : build and check one Murphi model configuration
# ============================================================================
# run_model.sh MODEL OUTDIR NAME EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or text that the reported error must contain.
set -euo pipefail

model=$1
outdir=$2
name=$3
expect=$4
shift 4

threads=${MODEL_THREADS:-8}
time_limit=${MODEL_TIME_LIMIT:-300}
cc=${MODEL_CC:-cc}

if ! command -v rumur > /dev/null; then
  echo "model $name: FAIL, rumur not found (Debian package rumur)" >&2
  exit 2
fi
if [[ ! -f $model ]]; then
  echo "model $name: FAIL, no file $model" >&2
  exit 2
fi

# Configuration
mkdir -p "$outdir"
source=$outdir/$name.m
cp "$model" "$source"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -Eq "^  $constant +:" "$source"; then
    echo "model $name: FAIL, no constant $constant in $model" >&2
    exit 2
  fi
  sed -Ei "s/^(  $constant +: *)[^;]*;/\1$value;/" "$source"
done

# Generate and compile
rumur --threads "$threads" --deadlock-detection stuck \
      --output "$outdir/$name.c" "$source" > "$outdir/$name.rumur.log" 2>&1 \
  || { echo "model $name: FAIL, rumur rejected the model" >&2
       cat "$outdir/$name.rumur.log" >&2; exit 1; }
"$cc" -O2 -mcx16 -o "$outdir/$name" "$outdir/$name.c" -lpthread \
  > "$outdir/$name.cc.log" 2>&1 \
  || { echo "model $name: FAIL, C compiler error" >&2
       tail -20 "$outdir/$name.cc.log" >&2; exit 1; }

# Check
log=$outdir/$name.log
start=$(date +%s)
status=0
timeout "$time_limit" "$outdir/$name" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" \
             | tail -1 || true)
error=$(sed -n '/error trace for the error/{n;n;p;q}' "$log" \
          | sed 's/^[[:space:]]*//')
if [[ -z $error ]]; then
  error=$(grep -Eo 'liveness property "[^"]*" violated' "$log" \
            | head -1 || true)
fi

if [[ $status -eq 124 ]]; then
  echo "model $name: FAIL, no result within $time_limit s" >&2
  exit 1
fi
if [[ $expect == pass ]]; then
  if [[ $status -ne 0 ]] || ! grep -q 'No error found' "$log"; then
    echo "model $name: FAIL, $error ($explored, $seconds s, trace in $log)" >&2
    exit 1
  fi
  echo "model $name: pass ($explored, $seconds s)"
else
  if [[ $status -eq 0 ]] || [[ $error != *"$expect"* ]]; then
    echo "model $name: FAIL, expected \"$expect\"," \
         "got \"${error:-no error}\" ($log)" >&2
    exit 1
  fi
  echo "model $name: error found as expected: $error ($explored, $seconds s)"
fi
