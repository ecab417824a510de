#!/bin/bash
# Kit-update ECO of one level on its closed database, into the flow variant eco
# Usage: scripts/kit_eco.sh stsv_corr|stsv_top NUM_CORES
set -euo pipefail
cd "$(dirname "$0")/.."
level=${1:?usage: kit_eco.sh LEVEL NUM_CORES}
cores=${2:?usage: kit_eco.sh LEVEL NUM_CORES}
kit=${KIT_PLATFORM:?KIT_PLATFORM is not set}
base=build/$level/results/ihp-sg13g2/$level/base
results=build/$level/results/ihp-sg13g2/$level/eco
logs=build/$level/logs/ihp-sg13g2/$level/eco

test -d "$kit" || { echo "kit_eco: no updated platform at $kit" >&2; exit 1; }
for file in 6_final.odb 6_final.sdc; do
  test -e "$base/$file" || { echo "kit_eco: no closed database $base/$file" >&2; exit 1; }
done
case $level in
  stsv_corr)
    layer_rc=
    wire_limit=500 ;;
  stsv_top)
    wire_limit=
    layer_rc=${KIT_LAYER_RC:?KIT_LAYER_RC is not set}
    test -e "$layer_rc" || { echo "kit_eco: no updated layer values $layer_rc" >&2; exit 1; } ;;
  *) echo "kit_eco: unknown level $level" >&2; exit 1 ;;
esac

# KIT_ECO_RESUME=1 starts from the last session of an earlier run, whose input database is
# kept (the partition's functional session, the top's shift session). Its extraction is
# run again where that run stopped before it. For the top, KIT_ECO_RESUME=route starts from
# its routing session (5_eco_last.odb) and KIT_ECO_RESUME=routed from its repair of the
# routed database (5_eco_routed.odb). KIT_ECO_RESUME=finish starts either level from the
# routed and filled database (6_1_fill.odb).
resume=${KIT_ECO_RESUME:-}
case $resume:$level in
  :*) ;;
  1:stsv_corr) resume_db=5_eco_func.odb resume_tag=func ;;
  1:stsv_top) resume_db=5_eco_shift.odb resume_tag=shift ;;
  route:stsv_top) resume_db=5_eco_last.odb ;;
  routed:stsv_top) resume_db=5_eco_routed.odb ;;
  finish:*) resume_db=6_1_fill.odb ;;
  *) echo "kit_eco: KIT_ECO_RESUME is 1, route or routed (the top), finish or unset" >&2; exit 1 ;;
esac
if [ -n "$resume" ]; then
  test -s "$results/$resume_db" \
    || { echo "kit_eco: nothing to resume in $results ($resume_db)" >&2; exit 1; }
else
  rm -rf "$results" "$logs"
  rm -f "build/$level/reports/ihp-sg13g2/$level/eco/5_eco_drc.rpt"
  mkdir -p "$results" "$logs"
  cp "$base/6_final.odb" "$results/5_eco_start.odb"
  cp "$base/6_final.sdc" "$results/5_eco_start.sdc"
fi
start=$(date +%s)

export ECO_DIR="$PWD/flow/eco"

# flow CORES TARGET...: the flow's make in the eco variant on the updated platform. The
# top's fitted layer values are replaced by their updated copy.
flow() {
  local threads=$1
  shift
  make --no-print-directory -f "$FLOW_HOME/Makefile" NUM_CORES="$threads" WORK_HOME="$PWD/build/$level" \
    DESIGN_CONFIG="$PWD/flow/$level/config.mk" FLOW_VARIANT=eco PLATFORM_DIR="$(realpath "$kit")" \
    ${layer_rc:+LAYER_PARASITICS_FILE="$(realpath "$layer_rc")"} KIT_BANNED_CELLS="$KIT_BANNED_CELLS" "$@"
}
# session CORES SCRIPT LOG: one OpenROAD session of flow/eco
session() {
  flow "$1" run RUN_SCRIPT="$PWD/flow/eco/$2" RUN_LOG_NAME_STEM="$3" > /dev/null \
    || { tail -30 "$logs/$3.log"; exit 1; }
}
# extract DATABASE TAG: both corners side by side, on half the threads each. OpenROAD once
# crashed on leaving after a complete extraction (status 139), so a failed one runs again.
extract() {
  local pids=() corner
  for corner in slow fast; do
    (
      run_extract() {
        rm -f "$results/eco_$2_$corner.spef"
        ECO_IN=$1 ECO_SDC=5_eco_start.sdc ECO_CORNER=$corner ECO_SPEF=eco_$2_$corner.spef \
          session $(( (cores + 1) / 2 )) extract.tcl "eco_extract_$2_$corner"
      }
      ( run_extract "$@" ) || { echo "kit_eco: extraction of $1 at $corner failed, once more"; run_extract "$@"; }
      grep -q "^extract: eco_$2_$corner.spef written" "$logs/eco_extract_$2_$corner.log" \
        && test -s "$results/eco_$2_$corner.spef" || { tail -20 "$logs/eco_extract_$2_$corner.log"; exit 1; }
    ) & pids+=($!)
  done
  for pid in "${pids[@]}"; do wait "$pid" || exit 1; done
}
# report DATABASE SPEF_TAG TAG [START]
report() {
  ECO_IN=$1 ECO_SDC=5_eco_start.sdc ECO_SPEF_SLOW=eco_$2_slow.spef ECO_SPEF_FAST=eco_$2_fast.spef \
    ECO_TAG=$3 ECO_START=${4:-} session "$cores" report.tcl "eco_report_$3"
  grep '^FIGURE' "$logs/eco_report_$3.log"
}
# eco IN OUT MODE SDC SWAP ROUTE [SPEF_TAG [HOLD_MARGIN [LOG_TAG]]]
eco() {
  local log=eco_${9:-$3}
  ECO_IN=$1 ECO_OUT=$2 ECO_MODE=$3 ECO_SDC=$4 ECO_SWAP=$5 ECO_ROUTE=$6 \
    ECO_SPEF_SLOW=${7:+eco_$7_slow.spef} ECO_SPEF_FAST=${7:+eco_$7_fast.spef} ECO_HOLD_MARGIN=${8:-} \
    ECO_POST_REPAIR_TCL=$post_repair ECO_SKIP_BUFFERING=${ECO_SKIP_BUFFERING:-0} \
    ECO_MAX_TRANSITION=${ECO_MAX_TRANSITION:-} ECO_REROUTE_WINDOW=${ECO_REROUTE_WINDOW:-} \
    ECO_REROUTE_SLEW=${ECO_REROUTE_SLEW:-} \
    ECO_MACRO_PIN_BUFFER=${ECO_MACRO_PIN_BUFFER:-} ECO_UNROUTE_ALL=${ECO_UNROUTE_ALL:-} \
    ECO_MAX_WIRE_LENGTH=$wire_limit \
    session "$cores" eco.tcl "$log"
  grep -q "^write_db .*/$2\$" "$logs/$log.log" || { tail -20 "$logs/$log.log"; exit 1; }
  grep -E '^(ECO|FIGURE) ' "$logs/$log.log"
}
# The resizer can fail to rebuild a net's tree from its global routes while it rebuffers
# (RSZ-0074, the top's last session in run r25), so such a session runs once more without
# rebuffering or buffer removal (whose crash, signal 11 in stitchTrees, followed the first retry)
eco_again() {
  ( eco "$@" ) && return 0
  grep -q "RSZ-0074" "$logs/eco_${9:-$3}.log" || exit 1
  echo "kit_eco: session ${9:-$3} stopped at RSZ-0074, once more without rebuffering"
  ECO_SKIP_BUFFERING=1 eco "$@"
}

# Closed database at the updated kit
if [ -z "$resume" ]; then
  extract 5_eco_start.odb start
  report 5_eco_start.odb start before
elif [ "$resume" = 1 ] && { [ ! -s "$results/eco_${resume_tag}_slow.spef" ] || [ ! -s "$results/eco_${resume_tag}_fast.spef" ]; }; then
  extract "5_eco_$resume_tag.odb" "$resume_tag"
fi

# The partition's functional session repairs on the flow's estimate and routes. The top's
# reads the extraction and leaves routing to its shift session (hold only), as in the
# top's closure ECO, with its diodes again after each repair. Both levels end with setup
# and hold on the extraction of the routed result (last).
case $level in
  stsv_corr)
    post_repair=
    if [ -z "$resume" ]; then
      eco 5_eco_start.odb 5_eco_func.odb func 5_eco_start.sdc 1 1
      extract 5_eco_func.odb func
    fi
    # The last session first buffers the macro pins that its extraction reads over their
    # slew limit (flow/eco/eco.tcl), since the functional session's hold buffers can drive the
    # SRAMs' shared data pins round a bank.
    if [ "$resume" != finish ]; then
      ECO_MACRO_PIN_BUFFER=sg13g2_buf_4 eco_again 5_eco_func.odb 6_1_fill.odb last 5_eco_start.sdc 0 1 func
    fi
    ;;
  stsv_top)
    # The last session's hold margin is the top's closure value, where the extraction
    # read hold within 0.01 ns of sign-off
    post_repair=$PWD/flow/stsv_top/antennas.tcl
    if [ -z "$resume" ]; then
      cp constraints/stsv_top.shift.sdc "$results/eco_shift.sdc"
      eco 5_eco_start.odb 5_eco_func.odb func 5_eco_start.sdc 1 0 start
      eco 5_eco_func.odb 5_eco_shift.odb shift eco_shift.sdc 0 1
      extract 5_eco_shift.odb shift
    fi

    # One last session on the shift session's extraction. Rebuffering stopped at RSZ-0074 in
    # every such session so far (runs r25 and r26, once after 18 minutes), so it is left out,
    # and repair_design first buffers the slow nets under a session slew limit of 0.7 ns
    # (flow/eco/eco.tcl). Only the changed nets are routed again. Runs r27 to r31 also
    # rerouted every net with a pin in a window of the strip (x 1,200 to 1,720 um, y 1,180 um
    # to the north edge), the crowded area of run r27's layout, where changed nets rerouted
    # alone had detoured (setup -0.092 ns at sign-off, runs r26 and r27). On run r31's layout
    # that window's global route ended over capacity and sent two long nets round partition
    # u_corr0, 4.4 and 7.3 times their length (slew 3.306 ns, setup -0.030 ns at sign-off);
    # the same session without it kept both at their length and read setup +0.103 ns and no
    # slew miss on the extraction (run r31). ECO_REROUTE_WINDOW stays in flow/eco/eco.tcl for
    # a layout that needs one.
    # Its global routing beside the stored routes of the others sent 41 nets through the
    # partitions in run r40, where the band under bank 1 was full, so it leaves every signal
    # net unrouted, and a session of its own routes them all from scratch (flow/eco/route.tcl).
    if [ -z "$resume" ] || [ "$resume" = 1 ]; then
      ECO_MAX_TRANSITION=0.7 ECO_SKIP_BUFFERING=1 ECO_UNROUTE_ALL=1 \
        eco 5_eco_shift.odb 5_eco_last.odb last 5_eco_start.sdc 0 0 shift 0.05
    fi
    if [ -z "$resume" ] || [ "$resume" = 1 ] || [ "$resume" = route ]; then
      ECO_IN=5_eco_last.odb ECO_OUT=5_eco_routed.odb ECO_SDC=5_eco_start.sdc ECO_MODE=route ECO_ROUTE=1 \
        session "$cores" route.tcl eco_route
      grep -q "^write_db .*/5_eco_routed.odb\$" "$logs/eco_route.log" || { tail -20 "$logs/eco_route.log"; exit 1; }
      extract 5_eco_routed.odb routed
    elif [ "$resume" = routed ] && { [ ! -s "$results/eco_routed_slow.spef" ] || [ ! -s "$results/eco_routed_fast.spef" ]; }; then
      extract 5_eco_routed.odb routed
    fi

    # Routed from scratch, nets take other paths than the last session's repair saw: in run
    # r41 the extraction read setup -0.072 ns on an AXI read path, two slews over their limit
    # on a detoured net and a fanout of 9. So the routed database is repaired on its own
    # extraction, routing only the nets that change, until that extraction reads no setup or
    # slew miss. The repairs run on estimates, and in run r41 the first read +0.100 ns and
    # gave -0.068 ns once routed, the second +0.079 ns. Nets over their slew limit are routed
    # again only in a repair whose extraction reads no setup miss (flow/eco/eco.tcl), so
    # the loop allows one pass more than setup alone took in run r41.
    if [ "$resume" != finish ]; then
      input=5_eco_routed.odb tag=routed pass=1
      while :; do
        ECO_MAX_TRANSITION=0.7 ECO_SKIP_BUFFERING=1 ECO_REROUTE_SLEW=1 \
          eco "$input" "5_eco_repair_$pass.odb" last 5_eco_start.sdc 0 1 "$tag" 0.05 "repair_$pass"
        extract "5_eco_repair_$pass.odb" "repair_$pass"
        figures=$(report "5_eco_repair_$pass.odb" "repair_$pass" "repair_$pass")
        echo "$figures"
        setup=$(echo "$figures" | awk -v f="FIGURE eco_repair_${pass}_setup_ns" 'index($0, f " ") == 1 { print $NF }')
        slews=$(echo "$figures" | awk -v f="FIGURE eco_repair_${pass}_slew_violations" 'index($0, f " ") == 1 { print $NF }')
        [ -n "$setup" ] && [ -n "$slews" ] || { echo "kit_eco: no setup or slew figure for repair $pass" >&2; exit 1; }
        awk -v s="$setup" -v n="$slews" 'BEGIN { exit !(s >= 0 && n == 0) }' && break
        [ "$pass" -lt 4 ] || { echo "kit_eco: repair $pass still reads setup $setup ns and $slews slew misses" >&2; exit 1; }
        input=5_eco_repair_$pass.odb tag=repair_$pass pass=$((pass + 1))
      done
      cp "$results/5_eco_repair_$pass.odb" "$results/6_1_fill.odb"
    fi
    ;;
esac

# Finishing as in the flow: the final database, DEF, netlist and SPEF, then the GDS
cp "$results/5_eco_start.sdc" "$results/5_route.sdc"
cp "$results/5_eco_start.sdc" "$results/6_1_fill.sdc"
flow "$cores" do-6_report do-6_final.sdc do-gds > "$logs/eco_finish.log" 2>&1 || { tail -30 "$logs/eco_finish.log"; exit 1; }
for file in 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc 6_final.gds; do
  test -s "$results/$file" || { echo "kit_eco: $results/$file was not written" >&2; exit 1; }
done

extract 6_final.odb final
report 6_final.odb final after "$PWD/$results/5_eco_start.odb"
echo "FIGURE eco_run_minutes $(( ($(date +%s) - start + 59) / 60 ))"
echo "kit_eco: $results/6_final.gds written"
