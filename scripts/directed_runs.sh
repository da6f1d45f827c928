#!/bin/bash
# ---------------------------------------------------------------------------
# directed_runs.sh  Directed testbench runs on the RTL or a mutant
# ---------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

cases="overrun_reset frame_end list_ties"
build=${DIRECTED_BUILD:-build/directed}

# A speed grade runs on its level's copy of rtl, tb and tests, whose cases
# were written at its clk period, with that period and its ID. A final ECO
# level runs the id run alone on its copy (DIRECTED_ONLY=id), since its
# copy holds the other runs' cases as the unpatched model wrote them.
source_root=${DIRECTED_SOURCE:-.}
copy_args=${DIRECTED_SOURCE:+ +cases=$source_root/tests/cases}${DIRECTED_PERIOD:+ +period_ns=$DIRECTED_PERIOD}
only=${DIRECTED_ONLY:-}
case $only in
  ""|id) ;;
  *) echo "directed_runs: FAIL, DIRECTED_ONLY may be id, not '$only'"; exit 1 ;;
esac
[ "$only" = id ] && cases=
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

fail() {
  echo "directed_runs: FAIL, $1"
  exit 1
}

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 base|final [PATCH]"
  exit 2
fi
revision=$1
patch=${2:-}

case $revision in
  base)  file_list=$source_root/rtl/files.f;       prefix= ;;
  final) file_list=$source_root/rtl/files_final.f; prefix=final_ ;;
  *)     fail "unknown revision $revision" ;;
esac

for name in $cases; do
  for kind in stim exp; do
    file=$source_root/tests/cases/$prefix$name.$kind.hex
    [ -r "$file" ] || fail "cannot read $file"
  done
done
[ -r "$file_list" ] || fail "cannot read $file_list"

# ---------------------------------------------------------------------------
# Sources, from a patched copy of rtl when a patch is given
# ---------------------------------------------------------------------------
root=$source_root
work=$build/$revision
if [ -n "$patch" ]; then
  [ -r "$patch" ] || fail "cannot read $patch"
  work=$build/${revision}_$(basename "$patch" .patch)
fi
rm -rf "$work"
mkdir -p "$work"

if [ -n "$patch" ]; then
  cp -r "$source_root/rtl" "$work/"
  patch -s -p1 -d "$work" < "$patch" > "$work/patch.log" 2>&1 || fail "$patch does not apply"
  root=$work
fi

sources=$(sed -e 's/#.*//' -e 's|//.*||' -e '/^[[:space:]]*$/d' "$file_list")
if [ -n "$patch" ]; then
  changed=0
  for source in $sources; do
    cmp -s "$source_root/$source" "$root/$source" || changed=$((changed + 1))
  done
  [ $changed -gt 0 ] || fail "$patch changes no file of $file_list"
fi

models() {
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$source_root/tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
}

# Top-level testbench with the checks bound inside the top
{
  echo "+define+FUNCTIONAL"
  for source in $sources; do
    echo "$root/$source"
  done
  models
  echo "$source_root/tests/hpu_internal_checks.sv"
  echo "$source_root/tb/hpu_tb.sv"
} > "$work/files.f"

# Merge slice alone
{
  echo "+define+FUNCTIONAL"
  [ "$revision" = final ] && echo "+define+FINAL_REVISION"
  for source in $sources; do
    case $source in
      */hpu_merge.v|*/hpu_list_ram.v|*/hpu_clock_gate.v) echo "$root/$source" ;;
    esac
  done
  models
  echo "$source_root/tests/hpu_merge_tb.sv"
} > "$work/merge.f"

# ---------------------------------------------------------------------------
# Runs, with the command line kept among the tool settings
# ---------------------------------------------------------------------------
passed=0
caught=0
runs=0

# run NAME TOP FILES ARGS
run() {
  local log=$work/$1.log
  local start
  local status
  local seconds
  local first
  runs=$((runs + 1))
  start=$(date +%s.%N)
  timeout 600 make -s --no-print-directory -f tools/tools.mk \
      --eval='directed-run: ; $(DIRECTED_SIM)' directed-run \
      THREADS=2 DIRECTED_TOP="$2" DIRECTED_FILES="$3" DIRECTED_ARGS="$4" > "$log" 2>&1
  status=$?
  seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')

  # A run that never reached its bench is a fault of the setup, not a catch
  if ! grep -q "^$2: " "$log"; then
    tail -n 5 "$log"
    fail "$1 did not start, see $log"
  fi

  first=$(grep -m 1 -E 'BENCH FAIL|%Error|[Ee]rror:' "$log")
  if [ $status -eq 124 ]; then
    echo "directed_runs: $1 FAIL, hung after $seconds s"
    caught=$((caught + 1))
  elif [ -n "$first" ] || [ $status -ne 0 ]; then
    echo "directed_runs: $1 FAIL, ${first:-exit $status} ($seconds s)"
    caught=$((caught + 1))
  elif [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "directed_runs: $1 PASS ($seconds s)"
    passed=$((passed + 1))
  else
    fail "$1 printed no BENCH PASS, see $log"
  fi
}

for name in $cases; do
  run "$name" hpu_tb "$work/files.f" "+revision=$revision +test=$name$copy_args"
done
[ "$only" = id ] || run merge_ties hpu_merge_tb "$work/merge.f" ""

# The final revision's sign-off list is full without the run id, so it runs
# here with the level's ID from the bench's own run list.
if [ "$revision" = final ] && [ -n "${DIRECTED_ID:-}" ]; then
  echo "$DIRECTED_ID" | grep -q -x '[0-9A-Fa-f]\{8\}' || fail "DIRECTED_ID '$DIRECTED_ID' is not 8 hex digits"
  run id hpu_tb "$work/files.f" "+revision=final +test=id +id=$DIRECTED_ID$copy_args"
elif [ "$revision" = final ] && [ "$only" = id ]; then
  fail "DIRECTED_ONLY=id needs DIRECTED_ID"
elif [ "$revision" = final ]; then
  id_args=$(grep -x -- '+revision=final +test=id +id=[0-9A-Fa-f]\{8\}' tb/bench_runs.txt)
  [ "$(echo "$id_args" | wc -l)" -eq 1 ] && [ -n "$id_args" ] || \
    fail "no single final id run in tb/bench_runs.txt"
  run id hpu_tb "$work/files.f" "$id_args"
fi

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
[ $runs -gt 0 ] || fail "no run was made"
if [ -z "$patch" ]; then
  [ $passed -eq "$runs" ] || fail "$caught of $runs runs failed on the $revision RTL"
  echo "directed_runs: PASS, $runs runs on the $revision RTL"
else
  [ $caught -gt 0 ] || fail "$patch not caught by any of $runs runs"
  echo "directed_runs: PASS, $patch caught by $caught of $runs runs"
fi
