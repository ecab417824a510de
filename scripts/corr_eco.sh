#!/bin/bash
# ECO stage of the partition, between detailed routing and filling: the routed partition
# extracted at the slow and fast corners (flow/stsv_top/eco_extract.tcl, side by side), then
# one session of flow/stsv_top/eco.tcl on that extraction, in the flow's SDC with both scan
# controls free: slew and capacitance against the flow's margins, setup and hold, and
# detailed routing of what changed. Run r38's partition of 0d6d158 met every slack of the
# flow's own extraction but read at sign-off 6 pins over the 1.2 ns slew limit (up to
# 1.281 ns, on nets by the SRAMs) and -0.004 ns of hold at an SRAM address pin.
#
# The routed database of the flow is kept as 5_2_route_pre_eco.odb and the result takes the
# name 5_2_route.odb, which the flow's fill and finish steps read. The stage runs again only
# when the content of its inputs changes: their checksum and the result's stand in
# 5_2_route.eco.
#
# Usage: scripts/corr_eco.sh NUM_CORES
set -euo pipefail
cd "$(dirname "$0")/.."
cores=${1:?usage: corr_eco.sh NUM_CORES}
results=build/stsv_corr/results/ihp-sg13g2/stsv_corr/base
logs=build/stsv_corr/logs/ihp-sg13g2/stsv_corr/base
routed=$results/5_2_route.odb
kept=$results/5_2_route_pre_eco.odb
stamp=$results/5_2_route.eco

test -e "$routed" || { echo "corr_eco: no routed database $routed" >&2; exit 1; }
sum() { md5sum "$@" | awk '{ print $1 }' | md5sum | awk '{ print $1 }'; }
md5() { md5sum < "$1" | awk '{ print $1 }'; }

# A routed database that is not the ECO's own result is a new one from the flow
if [ ! -e "$stamp" ] || [ "$(md5 "$routed")" != "$(sed -n 2p "$stamp")" ]; then
  cp "$routed" "$kept"
fi
scripts="scripts/corr_eco.sh flow/stsv_top/eco.tcl flow/stsv_top/eco_extract.tcl flow/stsv_top/antennas.tcl"
inputs=$(sum "$kept" $scripts constraints/stsv_corr.func.sdc)
if [ -e "$stamp" ] && [ "$(sed -n 1p "$stamp")" = "$inputs" ] && [ "$(md5 "$routed")" = "$(sed -n 2p "$stamp")" ]; then
  echo "corr_eco: up to date"
  exit 0
fi

flow() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" NUM_CORES="$1" WORK_HOME="$PWD/build/stsv_corr" \
    DESIGN_CONFIG="$PWD/flow/stsv_corr/config.mk" run RUN_SCRIPT="$PWD/flow/stsv_top/$2" \
    RUN_LOG_NAME_STEM="$3" > /dev/null
}

# Both corners' extractions side by side, on half the threads each
pids=()
for corner in slow fast; do
  (
    spef=eco_routed_$corner.spef
    rm -f "$results/$spef"
    ECO_IN=5_2_route_pre_eco.odb ECO_CORNER=$corner ECO_SPEF=$spef flow $(( (cores + 1) / 2 )) eco_extract.tcl \
      "5_2_eco_extract_$corner"
    grep -q "^eco_extract: $spef written" "$logs/5_2_eco_extract_$corner.log" && test -s "$results/$spef" \
      || { tail -20 "$logs/5_2_eco_extract_$corner.log"; exit 1; }
  ) & pids+=($!)
done
for pid in "${pids[@]}"; do wait "$pid" || exit 1; done

ECO_IN=5_2_route_pre_eco.odb ECO_OUT=5_2_eco.odb ECO_MODE=func ECO_SDC=5_1_grt.sdc ECO_ROUTE=1 \
  ECO_SPEF_SLOW=eco_routed_slow.spef ECO_SPEF_FAST=eco_routed_fast.spef flow "$cores" eco.tcl 5_2_eco \
  || { tail -20 "$logs/5_2_eco.log"; exit 1; }
grep -q "^write_db .*/5_2_eco.odb\$" "$logs/5_2_eco.log" || { tail -20 "$logs/5_2_eco.log"; exit 1; }
grep -A3 '^ECO ' "$logs/5_2_eco.log"
cp "$results/5_2_eco.odb" "$routed"
printf '%s\n%s\n' "$inputs" "$(md5 "$routed")" > "$stamp"
echo "corr_eco: $routed written"
