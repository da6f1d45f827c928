#!/bin/bash
# ---------------------------------------------------------------------------
# check_latency.sh  Lane bench run and event-to-write latency check
# ---------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

limit=6
build=${LANE_BUILD:-build/lanetb}

fail() {
  echo "check_latency: FAIL, $1"
  exit 1
}

# ---------------------------------------------------------------------------
# Lane bench, unless a log is given
# ---------------------------------------------------------------------------
if [ $# -gt 1 ]; then
  echo "usage: $0 [LOG]"
  exit 2
elif [ $# -eq 1 ]; then
  log=$1
  [ -r "$log" ] || fail "cannot read $log"
else
  log=$build/hpu_lane_tb.log
  mkdir -p "$build"
  rm -f "$log"

  verilator --binary --timing --assert -j 2 -Wno-fatal \
      --top-module hpu_lane_tb -Mdir "$build/obj" \
      +define+FUNCTIONAL -y rtl \
      tb/hpu_lane_tb.sv rtl/hpu_lane.v rtl/hpu_bank.v \
      tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
      > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; fail "bench did not build"; }

  "$build/obj/Vhpu_lane_tb" > "$log" 2>&1
  status=$?
  grep -E '^(ERROR|lane bench|FIGURE|BENCH)' "$log"
  [ $status -eq 0 ] || fail "bench exited with $status"
fi

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
grep -q 'BENCH FAIL' "$log" && fail "bench failed"
grep -q '^%Error' "$log" && fail "simulator error in $log"
grep -qx 'BENCH PASS' "$log" || fail "no BENCH PASS in $log"

worst=$(sed -n 's/^FIGURE event_to_write_cycles \([0-9][0-9]*\)$/\1/p' "$log" | tail -n 1)
[ -n "$worst" ] || fail "no latency figure in $log"
[ "$worst" -le "$limit" ] || fail "worst event-to-write latency $worst cycles, limit $limit"

echo "check_latency: PASS, worst event-to-write latency $worst cycles, limit $limit"
