#!/bin/bash
# ECO stage of the top, between detailed routing and filling, in two steps:
#   1. the routed top extracted at the slow and fast corners (flow/stsv_top/eco_extract.tcl,
#      side by side), flow/stsv_top/eco.tcl in the functional mode on that extraction, then
#      in shift (hold and removal only) with detailed routing of what changed;
#   2. the result of step 1 extracted again and a setup and hold repair on that
#      extraction (mode last), with detailed routing of what changed, then the same once
#      more on the extraction of that result. The nets that a session changes are timed on
#      their global routes, which read run r23's worst setup path 0.22 ns better than
#      sign-off, so the second pass repairs what the first one's estimate missed.
#   3. flow/stsv_top/eco_finish.tcl on that result and its extraction: the supplies of the
#      sample reset chains, the fanout of the AXI tree's root and the bank clock chains,
#      with detailed routing of what changed.
# The routed database of the flow is kept as 5_2_route_pre_eco.odb and the result of step 3
# takes the name 5_2_route.odb, which the flow's fill and finish steps read.
#
# Each step runs again only when the content of its inputs changes. Their checksums and
# that of the step's result are kept beside it: 5_2_eco_shift.eco for step 1 (the routed
# database, the ECO and extraction scripts, the shift SDC and the layer values),
# 5_2_eco_final.eco for step 2 (the result of step 1, the same scripts and the layer
# values) and 5_2_route.eco for step 3 (the result of step 2 and its script).
#
# Usage: scripts/top_eco.sh NUM_CORES
set -euo pipefail
cd "$(dirname "$0")/.."
cores=${1:?usage: top_eco.sh NUM_CORES}
results=build/stsv_top/results/ihp-sg13g2/stsv_top/base
logs=build/stsv_top/logs/ihp-sg13g2/stsv_top/base
routed=$results/5_2_route.odb
kept=$results/5_2_route_pre_eco.odb
step1=$results/5_2_eco_shift.odb
stamp1=$results/5_2_eco_shift.eco
step2=$results/5_2_eco_final.odb
stamp_step2=$results/5_2_eco_final.eco
stamp2=$results/5_2_route.eco
# Hold margin of the last session: the extraction here read the worst hold path of run r16
# within 0.01 ns of sign-off
hold_margin=0.05

test -e "$routed" || { echo "top_eco: no routed database $routed" >&2; exit 1; }
sum() { md5sum "$@" | awk '{ print $1 }' | md5sum | awk '{ print $1 }'; }
md5() { md5sum < "$1" | awk '{ print $1 }'; }
# up_to_date STAMP INPUTS OUTPUT
up_to_date() { [ -e "$1" ] && [ -e "$3" ] && [ "$(sed -n 1p "$1")" = "$2" ] && [ "$(md5 "$3")" = "$(sed -n 2p "$1")" ]; }

# A routed database that is not the ECO's own result is a new one from the flow
if [ ! -e "$stamp2" ] || [ "$(md5 "$routed")" != "$(sed -n 2p "$stamp2")" ]; then
  cp "$routed" "$kept"
fi

flow() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" NUM_CORES="$1" WORK_HOME="$PWD/build/stsv_top" \
    DESIGN_CONFIG="$PWD/flow/stsv_top/config.mk" run RUN_SCRIPT="$PWD/flow/stsv_top/$2" \
    RUN_LOG_NAME_STEM="$3" > /dev/null
}
# extract DATABASE TAG: the two corners' extractions side by side, on half the threads each
extract() {
  local pids=() corner
  for corner in slow fast; do
    (
      spef=eco_$2_$corner.spef
      rm -f "$results/$spef"
      ECO_IN=$1 ECO_CORNER=$corner ECO_SPEF=$spef flow $(( (cores + 1) / 2 )) eco_extract.tcl "5_2_eco_extract_$2_$corner"
      grep -q "^eco_extract: $spef written" "$logs/5_2_eco_extract_$2_$corner.log" && test -s "$results/$spef" \
        || { tail -20 "$logs/5_2_eco_extract_$2_$corner.log"; exit 1; }
    ) & pids+=($!)
  done
  for pid in "${pids[@]}"; do wait "$pid" || exit 1; done
}
# run IN OUT MODE SDC ROUTE [SPEF_SLOW SPEF_FAST [LOG_TAG]]
# The resizer has crashed in these sessions (signal 11 in buffer removal in run r23, and
# in the router's update of changed nets during setup repair in the closure run's second
# build), so a session that dies on a signal runs once more without buffer removal.
run() {
  local tag=${8:-$3}
  if ! ECO_IN=$1 ECO_OUT=$2 ECO_MODE=$3 ECO_SDC=$4 ECO_ROUTE=$5 ECO_SPEF_SLOW=${6:-} ECO_SPEF_FAST=${7:-} \
      ECO_HOLD_MARGIN=$hold_margin ECO_MAX_TRANSITION=${ECO_MAX_TRANSITION:-} flow "$cores" eco.tcl "5_2_eco_$tag"; then
    grep -q "^Signal 11 received" "$logs/5_2_eco_$tag.log" || { tail -20 "$logs/5_2_eco_$tag.log"; exit 1; }
    echo "top_eco: session $tag crashed, run again without buffer removal"
    tag=${tag}_again
    ECO_IN=$1 ECO_OUT=$2 ECO_MODE=$3 ECO_SDC=$4 ECO_ROUTE=$5 ECO_SPEF_SLOW=${6:-} ECO_SPEF_FAST=${7:-} \
      ECO_HOLD_MARGIN=$hold_margin ECO_MAX_TRANSITION=${ECO_MAX_TRANSITION:-} ECO_SEQUENCE=sizeup,swap,buffer,clone,split flow "$cores" eco.tcl "5_2_eco_$tag" \
      || { tail -20 "$logs/5_2_eco_$tag.log"; exit 1; }
  fi
  grep -q "^write_db .*/$2\$" "$logs/5_2_eco_$tag.log" || { tail -20 "$logs/5_2_eco_$tag.log"; exit 1; }
  grep -A3 '^ECO ' "$logs/5_2_eco_$tag.log"
}

scripts="flow/stsv_top/eco.tcl flow/stsv_top/eco_extract.tcl flow/stsv_top/antennas.tcl flow/stsv_top/layer_rc.tcl"
inputs1=$(sum "$kept" $scripts constraints/stsv_top.shift.sdc)
if up_to_date "$stamp1" "$inputs1" "$step1"; then
  echo "top_eco: step 1 up to date"
else
  cp constraints/stsv_top.shift.sdc $results/eco_shift.sdc
  extract 5_2_route_pre_eco.odb routed
  # The functional session also buffers every net slower than 1.2 ns. Run r30's worst path
  # ended in a one-size a21oi driving 560 um (200 fF, 1.3 ns of slew), which setup repair
  # did not rebuffer: -0.058 ns after this session and -0.004 ns after the last one. With
  # the limit the session put 279 buffers on 250 nets and read +0.115 ns; 1.0 ns took 531.
  ECO_MAX_TRANSITION=1.2 run 5_2_route_pre_eco.odb 5_2_eco_func.odb func 5_1_grt.sdc 0 eco_routed_slow.spef eco_routed_fast.spef
  run 5_2_eco_func.odb 5_2_eco_shift.odb shift eco_shift.sdc 1
  printf '%s\n%s\n' "$inputs1" "$(md5 "$step1")" > "$stamp1"
fi

inputs2=$(sum "$step1" $scripts)
if up_to_date "$stamp_step2" "$inputs2" "$step2"; then
  echo "top_eco: step 2 up to date"
else
extract 5_2_eco_shift.odb shift
run 5_2_eco_shift.odb 5_2_eco_last.odb last 5_1_grt.sdc 1 eco_shift_slow.spef eco_shift_fast.spef
extract 5_2_eco_last.odb last
run 5_2_eco_last.odb 5_2_eco_final.odb last 5_1_grt.sdc 1 eco_last_slow.spef eco_last_fast.spef final
printf '%s\n%s\n' "$inputs2" "$(md5 "$step2")" > "$stamp_step2"
fi

# Step 3: supplies and fanout that the repairs do not see
inputs3=$(sum "$step2" flow/stsv_top/eco_finish.tcl flow/stsv_top/eco_extract.tcl)
if up_to_date "$stamp2" "$inputs3" "$routed"; then
  echo "top_eco: up to date"
  exit 0
fi
extract 5_2_eco_final.odb final
ECO_IN=5_2_eco_final.odb ECO_OUT=5_2_eco_finish.odb ECO_SPEF_SLOW=eco_final_slow.spef ECO_SPEF_FAST=eco_final_fast.spef \
  flow "$cores" eco_finish.tcl 5_2_eco_finish \
  || { tail -20 "$logs/5_2_eco_finish.log"; exit 1; }
grep -q "^write_db .*/5_2_eco_finish.odb\$" "$logs/5_2_eco_finish.log" || { tail -20 "$logs/5_2_eco_finish.log"; exit 1; }
grep 'FLW-092' "$logs/5_2_eco_finish.log"
cp $results/5_2_eco_finish.odb "$routed"
printf '%s\n%s\n' "$inputs3" "$(md5 "$routed")" > "$stamp2"
echo "top_eco: $routed written"
