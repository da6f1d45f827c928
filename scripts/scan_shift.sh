#!/bin/bash
# ---------------------------------------------------------------------------
# scan_shift.sh  Scan shift simulation of every chain
# ---------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

build=${SCAN_BUILD:-build/scan}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
chains=8

fail() {
  echo "scan_shift: FAIL, $1"
  exit 1
}

if [ $# -gt 2 ]; then
  echo "usage: $0 [LEVEL_FOLDER | LAYOUT.odb | LAYOUT.def | NETLIST.v] [CHAIN_FILE]"
  exit 2
fi

# ---------------------------------------------------------------------------
# Layout and chain list
# ---------------------------------------------------------------------------
# A level folder gives its last layout in flow order: final, then the stage
# of the highest number. Of a stage's DEF and database, the DEF is taken
# unless it is older.
source=${1:-build/${LEVEL:-hpu_base}}
if [ -d "$source" ]; then
  folder=$source
  source=""
  stages=$(cd "$folder" && ls -1 ./*.def ./*.odb 2>/dev/null | sed -e 's|^\./||' -e 's/\.[a-z]*$//' |
           grep -E '^(final|[0-9]+_[a-z_]+)$' | sort -u | sort -t_ -k1,1 -n -r |
           awk '/^final$/ {print; next} {rest = rest $0 "\n"} END {printf "%s", rest}')
  for stage in $stages; do
    def=$folder/$stage.def
    odb=$folder/$stage.odb
    if [ -f "$def" ] && { [ ! -f "$odb" ] || [ ! "$def" -ot "$odb" ]; }; then
      source=$def
    elif [ -f "$odb" ]; then
      source=$odb
    fi
    [ -n "$source" ] && break
  done
  [ -n "$source" ] || fail "no layout in $folder"
else
  folder=$(dirname "$source")
fi
[ -r "$source" ] || fail "cannot read $source"

chain_file=${2:-$folder/scan_chains.txt}
[ -r "$chain_file" ] || fail "cannot read $chain_file"
echo "scan_shift: $source with $chain_file"

mkdir -p "$build"
rm -f "$build/scan.log" "$build/lengths.txt" "$build/netlist.v"

# Chains 0 to 6 on clk and chain 7 on rd_clk, positions counted from 0
awk -v chains=$chains '
  /^#/ || NF == 0 { next }
  NF != 4 { print "line " NR " has " NF " fields"; bad = 1; next }
  $2 != count[$1] + 0 { print "chain " $1 " lists position " $2 " after " count[$1] + 0 " flops"; bad = 1 }
  { count[$1]++; clock[$1] = $3 }
  clock[$1] != ($1 == chains - 1 ? "rd_clk" : "clk") { print "chain " $1 " is on " $3; bad = 1 }
  END {
    for (chain = 0; chain < chains; chain++) {
      if (!(chain in count)) { print "chain " chain " is missing"; bad = 1 }
    }
    for (chain in count) {
      if (chain !~ /^[0-9]+$/ || chain >= chains) { print "chain " chain " is not expected"; bad = 1 }
    }
    if (bad) exit 1
    for (chain = 0; chain < chains; chain++) print chain, clock[chain], count[chain]
  }' "$chain_file" > "$build/lengths.txt" || {
    sed 's/^/scan_shift: /' "$build/lengths.txt" | head -n 10
    fail "chain list $chain_file is not usable"
  }

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
# The layout tool's own database is read by its own tool only, so a .odb
# goes through the layout recipe of the tool settings and a DEF through
# OpenROAD.
case $source in
  *.v)
    netlist=$source
    ;;
  *.def)
    netlist=$build/netlist.v
    EXPORT_LAYOUT=$(realpath "$source") EXPORT_NETLIST=$(realpath "$build")/netlist.v \
        openroad -no_splash -exit -threads 2 scripts/export_netlist.tcl > "$build/export.log" 2>&1 ||
        { tail -n 20 "$build/export.log"; fail "netlist export from $source"; }
    ;;
  *.odb)
    netlist=$build/netlist.v
    EXPORT_LAYOUT=$(realpath "$source") EXPORT_NETLIST=$(realpath "$build")/netlist.v \
        make -s --no-print-directory -f tools/tools.mk THREADS=2 \
        --eval='scan-export: ; $(call layout,scripts/export_netlist.tcl,$(EXPORT_LOG))' \
        scan-export EXPORT_LOG="$build/export.log" > /dev/null ||
        fail "netlist export from $source"
    ;;
  *)
    fail "$source is not a netlist, DEF or database"
    ;;
esac
[ -s "$netlist" ] || fail "no netlist from $source"

# Every flip-flop and latch of the netlist must be a scan flop in a chain,
# but for the spare flops, which join no chain.
grep -o -E '^\s*(sg13g2|RM_IHPSG13)_[A-Za-z0-9_]+\s' "$netlist" | tr -d ' \t' | sort | uniq -c > "$build/masters.txt"
read -r scan_flops other_flops < <(awk '
  NR == FNR && /^ *cell *\(/ { cell = $0; gsub(/.*\(|\).*|"/, "", cell) }
  NR == FNR && /^ *(ff|latch) *\(/ { sequential[cell] = 1 }
  NR == FNR { next }
  $2 ~ /^sg13g2_sdf/ { scan += $1; next }
  $2 in sequential { other += $1 }
  END { print scan + 0, other + 0 }' "$liberty" "$build/masters.txt")
spare_flops=$(grep -c -E '^\s*sg13g2_sdf[A-Za-z0-9_]+\s+\\?spare_' "$netlist")
chain_flops=$(awk '{total += $3} END {print total + 0}' "$build/lengths.txt")
[ "$other_flops" -eq 0 ] || fail "the netlist holds $other_flops flip-flops or latches without scan"
[ $((scan_flops - spare_flops)) -eq "$chain_flops" ] ||
    fail "the netlist holds $scan_flops scan flops, $spare_flops of them spares, and the chain list $chain_flops"
echo "scan_shift: $scan_flops scan flops, $spare_flops of them spares on no chain"

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# Logic models come from the Liberty functions. The clock gate, which the
# Liberty view gives as a state table, is modelled in the bench.
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.v" \
    > "$build/cells.log" 2>&1 || { tail -n 20 "$build/cells.log"; fail "cell models from $liberty"; }
missing=$(comm -13 \
    <(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$build/cells.v" tb/hpu_scan_tb.sv | sort -u) \
    <(awk '{print $2}' "$build/masters.txt") |
    grep -v -x -E 'RM_IHPSG13_2P_512x32_c2_bm_bist|RM_IHPSG13_1P_256x64_c2_bm_bist')
[ -z "$missing" ] || fail "no model of $(echo $missing)"

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --top-module hpu_scan_tb -Mdir "$build/obj" \
    "$build/cells.v" \
    tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$netlist" tb/hpu_scan_tb.sv \
    > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; fail "bench did not build"; }

lengths=$(awk '{printf "+length%d=%d ", $1, $3}' "$build/lengths.txt")
# Registers start from random values, as after power-up.
# shellcheck disable=SC2086
"$build/obj/Vhpu_scan_tb" +verilator+rand+reset+2 +verilator+seed+7 $lengths > "$build/scan.log" 2>&1
status=$?

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
while read -r chain clock count; do
  line=$(grep -E "^(PASS|FAIL) chain $chain:" "$build/scan.log")
  if [ -z "$line" ]; then
    echo "FAIL chain $chain ($clock, $count flops): no result in $build/scan.log"
  else
    echo "${line/chain $chain:/chain $chain ($clock, $count flops):}"
  fi
done < "$build/lengths.txt"

grep -q -x -E 'SCAN PASS.*' "$build/scan.log" || {
  grep -E '^(%Error|%Warning|SCAN FAIL)' "$build/scan.log" | head -n 10
  fail "see $build/scan.log"
}
[ $status -eq 0 ] || fail "bench exited with $status"
[ "$(grep -c -E '^PASS chain [0-9]+:' "$build/scan.log")" -eq $chains ] ||
    fail "fewer than $chains chains passed"

echo "scan_shift: PASS, $chains chains, $chain_flops flops, $source"
