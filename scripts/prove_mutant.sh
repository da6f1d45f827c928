#!/bin/bash
# ---------------------------------------------------------------------------
# prove_mutant.sh  Proof that a mutant's unit equals the RTL
# ---------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

build=${MUTANT_BUILD:-build/mutant_proofs}
seconds=${MUTANT_SECONDS:-1800}

fail() {
  echo "prove_mutant: FAIL, $1"
  exit 1
}

if [ $# -lt 2 ]; then
  echo "usage: $0 PATCH MODULE [MITER_OPTIONS...]"
  exit 2
fi
patch=$1
module=$2
shift 2
[ -r "$patch" ] || fail "cannot read $patch"
command -v sby > /dev/null || fail "sby is not installed"

# ---------------------------------------------------------------------------
# The one RTL file that the patch changes, before and after
# ---------------------------------------------------------------------------
files=$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$patch")
[ "$(echo "$files" | wc -w)" -eq 1 ] || fail "$patch changes $(echo "$files" | wc -w) files, not one"
[ -r "$files" ] || fail "cannot read $files"

work=$build/$(basename "$patch" .patch)
rm -rf "$work"
mkdir -p "$work/copy"
cp --parents "$files" "$work/copy/"
patch -s -p1 -d "$work/copy" < "$patch" > "$work/patch.log" 2>&1 || fail "$patch does not apply"

# ---------------------------------------------------------------------------
# Miter and proof
# ---------------------------------------------------------------------------
python3 scripts/mutant_miter.py --module "$module" --golden "$files" \
    --mutant "$work/copy/$files" --library rtl/hpu_clock_gate.v --out "$work" "$@" || exit 1

start=$(date +%s)
timeout "$seconds" sby -f "$work/proof.sby" -d "$work/proof" > "$work/proof.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
verdict=$(grep -o 'DONE ([A-Z]*' "$work/proof.log" | tail -n 1 | sed 's/DONE (//')

if [ $status -eq 124 ]; then
  fail "no answer within $seconds s, see $work/proof.log"
elif [ "$verdict" = PASS ] && [ $status -eq 0 ]; then
  echo "prove_mutant: PASS, $module under $(basename "$patch") equals the RTL at its ports ($elapsed s)"
elif [ "$verdict" = FAIL ]; then
  fail "$module under $(basename "$patch") differs from the RTL, trace in $work/proof ($elapsed s)"
else
  fail "the proof ended '${verdict:-without a verdict}' (exit $status), see $work/proof.log"
fi
