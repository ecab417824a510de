#!/usr/bin/env bash
# Four-state reset check of stsv_top in Icarus, on the RTL or on the netlists of both levels
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${XCHECK_DIR:-$root/build/xcheck}
mode=rtl
if [ "${1:-}" = "--netlist" ]; then
  [ $# -eq 3 ] || { echo "usage: $0 [--netlist TOP.v PARTITION.v]" >&2; exit 2; }
  mode=netlist
  top_netlist=$2
  partition_netlist=$3
elif [ $# -ne 0 ]; then
  echo "usage: $0 [--netlist TOP.v PARTITION.v]" >&2
  exit 2
fi

fail() {
  echo "XCHECK FAIL $*"
  exit 1
}

# Inputs
: "${PDK_ROOT:?PDK_ROOT is not set}"
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=(
  "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "${sources[@]}" "$root/tb/stsv_xcheck_tb.sv"; do
  [ -f "$file" ] || fail "missing $file"
done
for tool in iverilog vvp perl; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done

rm -rf "$out/$mode"
mkdir -p "$out/$mode"
log=$out/$mode/run.log

if [ $mode = rtl ]; then
  design_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    "$root/designs/stsv_top.json") || fail "cannot read designs/stsv_top.json"
  for file in $design_files; do
    [ -f "$root/$file" ] || fail "missing $file"
    sources+=("$root/$file")
  done
  [ -f "$root/tb/cells/sg13g2_slgcp_1.v" ] || fail "missing tb/cells/sg13g2_slgcp_1.v"
  sources+=("$root/tb/cells/sg13g2_slgcp_1.v")
else
  : "${FLOW_HOME:?FLOW_HOME is not set}"
  kit_cells=$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
  for file in "$top_netlist" "$partition_netlist" "$kit_cells"; do
    [ -f "$file" ] || fail "missing $file"
  done
  grep -q '^module stsv_corr\b' "$partition_netlist" || fail "$partition_netlist holds no module stsv_corr"
  grep -q '^module stsv_top\b' "$top_netlist" || fail "$top_netlist holds no module stsv_top"

  # Icarus lets a register take the new value of a register whose clock arrives a few
  # buffers earlier in zero delay. A 100 ps delay on every flop output keeps data behind
  # the clock tree.
  perl -ne '
    $flop = 1 if /^module /;
    $flop = 0 if /^module / && !/sg13g2_s?df/;
    s/^(\s*buf) (\(Q(_N)?,)/$1 #(0.1) $2/ if $flop;
    print;
  ' "$kit_cells" > "$out/netlist/sg13g2_stdcell.v"
  grep -q 'buf #(0.1) (Q,' "$out/netlist/sg13g2_stdcell.v" || fail "no flop output delay was set"
  sources+=("$out/netlist/sg13g2_stdcell.v" "$top_netlist" "$partition_netlist")
fi
sources+=("$root/tb/stsv_xcheck_tb.sv")

# Build and run
iverilog -g2012 -DFUNCTIONAL -s stsv_xcheck_tb -o "$out/$mode/xcheck.vvp" "${sources[@]}" \
  > "$out/$mode/build.log" 2>&1 || { grep -v 'sorry: constant selects' "$out/$mode/build.log" | tail -n 30; fail "Icarus build"; }
status=0
timeout "${XCHECK_TIMEOUT:-1200}" vvp -n "$out/$mode/xcheck.vvp" > "$log" 2>&1 || status=$?
if [ $status -ne 0 ]; then
  tail -n 30 "$log"
  fail "the simulation stopped with status $status"
fi

grep -E '^(FIGURE|XCHECK)' "$log"
if grep -q 'VVP ERROR' "$log"; then
  fail "Icarus reported errors in $log"
fi
last=$(grep '^XCHECK' "$log" | tail -n 1)
[ "$last" = "XCHECK PASS" ] || exit 1
echo "xcheck $mode passed, log in $log"
