#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_models.sh  Check the protocol models
# ---------------------------------------------------------------------------
set -eu

here=$(cd "$(dirname "$0")" && pwd)
build=$(cd "$here/.." && pwd)/build/protocol
threads=2
limit=300

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_models: $tool not found (rumur is the Debian package rumur)" >&2
    exit 1
  fi
done
mkdir -p "$build"

passed=0
failed=0
for model in bank_swap lane_rmw; do
  log=$build/$model.log
  rumur --quiet --threads "$threads" --output "$build/$model.c" "$here/$model.m"
  cc -std=gnu11 -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread

  # The verifier exits non-zero on an error; a run cut off by the limit
  # prints no status, so both the exit code and the status line are checked.
  start=$(date +%s)
  code=0
  timeout "$limit" "$build/$model" > "$log" 2>&1 || code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" || true)

  if [ "$code" -eq 0 ] && grep -q 'No error found' "$log"; then
    passed=$(( passed + 1 ))
    echo "PASS $model  ${states:-no state count}  ${seconds} s"
  else
    failed=$(( failed + 1 ))
    if [ "$code" -eq 124 ]; then
      echo "FAIL $model  did not finish within $limit s"
    else
      echo "FAIL $model  exit $code, see $log"
      grep -A 2 'error trace for' "$log" | tail -n 1 || true
    fi
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
