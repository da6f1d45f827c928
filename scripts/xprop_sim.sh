#!/bin/bash
# ---------------------------------------------------------------------------
# xprop_sim.sh  Four-state simulation of the top after reset
# ---------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

file_list=${1:-rtl/files.f}
build=${XPROP_BUILD:-build/xprop}
bench=${XPROP_BENCH:-tb/hpu_xprop_tb.sv}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

fail() {
  echo "xprop_sim: FAIL, $1"
  exit 1
}

[ -r "$file_list" ] || fail "cannot read $file_list"
[ -r "$bench" ] || fail "cannot read $bench"
mkdir -p "$build"
rm -f "$build/xprop.log"

# ---------------------------------------------------------------------------
# Sources, the kit's cell and memory models and the bench
# ---------------------------------------------------------------------------
{
  echo "+define+FUNCTIONAL"
  sed -e 's/#.*//' -e 's|//.*||' -e '/^[[:space:]]*$/d' "$file_list"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$bench"
} > "$build/files.f"

# ---------------------------------------------------------------------------
# Simulation, with the command line kept among the tool settings
# ---------------------------------------------------------------------------
make -s --no-print-directory -f tools/tools.mk \
    --eval='xprop-run: ; $(XPROP_SIM)' xprop-run \
    THREADS=2 XPROP_FILES="$build/files.f" > "$build/xprop.log" 2>&1
status=$?
grep -E '^(ERROR|xprop:|XPROP)' "$build/xprop.log" | head -n 25

[ -s "$build/xprop.log" ] || fail "XPROP_SIM in tools/tools.mk gives no command"
grep -q 'XPROP' "$build/xprop.log" || fail "the simulation did not run, see $build/xprop.log"
grep -q 'XPROP FAIL' "$build/xprop.log" && fail "unknown control output or reply fault"
grep -qx 'XPROP PASS' "$build/xprop.log" || fail "no XPROP PASS in $build/xprop.log"
[ $status -eq 0 ] || fail "simulator exited with $status"

echo "xprop_sim: PASS"
