#!/usr/bin/env bash
# ============================================================================
# refresh_patches.sh : eco patches rewritten from an edited copy
# ============================================================================
# refresh_patches.sh [SRC], run from the repository root. SRC (default
# build/eco/src) is a copy made by make eco-src and then edited.
set -euo pipefail

src=${1:-build/eco/src}
tests=rsq_tb_eco_tests.sv

if [[ ! -f $src/.frozen.sha256 ]]; then
  echo "refresh_patches: $src was not made by make eco-src" >&2
  exit 1
fi

# A patch taken against sources that others changed since the copy would
# undo their change, so the copy must be as new as rtl/ and tb/.
if ! sha256sum --quiet --check "$src/.frozen.sha256" > /dev/null 2>&1 \
   || ! diff -q <(find rtl tb -type f | sort) <(awk '{print $2}' "$src/.frozen.sha256" | sort) > /dev/null; then
  echo "refresh_patches: rtl/ or tb/ changed since make eco-src; run it again and redo the edits" >&2
  sha256sum --quiet --check "$src/.frozen.sha256" 2>&1 | head -5 >&2 || true
  exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/a" "$work/b"
cp -r rtl tb "$work/a/"
cp -r "$src/rtl" "$src/tb" "$work/b/"
cp "$work/b/tb/$tests" "$work/$tests"
rm "$work/b/tb/$tests"

# diff exits 1 when the trees differ, 2 on trouble
patch_of() {
  local out=$1
  shift
  echo "eco/$out : written by eco/refresh_patches.sh from an edited copy" > "$work/$out"
  (cd "$work" && diff -ruN "$@") >> "$work/$out" || [[ $? -eq 1 ]]
  sed -Ei 's/^((---|\+\+\+) [^\t]+)\t.*/\1/' "$work/$out"
}

patch_of rtl.patch a/rtl b/rtl
patch_of model.patch a/tb/rsq_ref_model.sv b/tb/rsq_ref_model.sv
patch_of tb.patch -x rsq_ref_model.sv a/tb b/tb

# Check the new patches against a fresh copy before they replace the old
for name in rtl model tb; do
  if ! grep -q '^+++ ' "$work/$name.patch"; then
    echo "refresh_patches: eco/$name.patch would be empty" >&2
    exit 1
  fi
done
mkdir -p "$work/check"
cp -r rtl tb "$work/check/"
for name in rtl model tb; do
  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d "$work/check" \
    < "$work/$name.patch" > /dev/null
done
cp "$work/$tests" "$work/check/tb/"
diff -r "$work/check/rtl" "$src/rtl"
diff -r "$work/check/tb" "$src/tb"

for name in rtl model tb; do
  cp "$work/$name.patch" "eco/$name.patch"
done
cp "$work/$tests" "eco/$tests"
echo "refresh_patches: eco/rtl.patch, eco/model.patch, eco/tb.patch and eco/$tests written"
