#!/bin/bash
# Functional ECO 2 of one level on its kit-update database, into the flow variant eco2
# Usage: scripts/eco2.sh stsv_corr|stsv_top NUM_CORES
set -euo pipefail
cd "$(dirname "$0")/.."
level=${1:?usage: eco2.sh LEVEL NUM_CORES}
cores=${2:?usage: eco2.sh LEVEL NUM_CORES}
kit=${KIT_PLATFORM:?KIT_PLATFORM is not set}
base=build/$level/results/ihp-sg13g2/$level/base
start=build/$level/results/ihp-sg13g2/$level/eco
results=build/$level/results/ihp-sg13g2/$level/eco2
logs=build/$level/logs/ihp-sg13g2/$level/eco2

test -d "$kit" || { echo "eco2: no updated platform at $kit" >&2; exit 1; }
for file in 6_final.odb 6_final.sdc 6_final.v; do
  test -e "$start/$file" || { echo "eco2: no kit-update database $start/$file" >&2; exit 1; }
done
mkdir -p "$results" "$logs"
rm -f "$results"/5_eco2_* "$results"/6_* "$results"/eco2_* "$logs"/eco2_*
cp "$start/6_final.odb" "$results/5_eco2_start.odb"
cp "$start/6_final.sdc" "$results/5_eco2_start.sdc"
begin=$(date +%s)

flow() {
  local threads=$1
  shift
  make --no-print-directory -f "$FLOW_HOME/Makefile" NUM_CORES="$threads" WORK_HOME="$PWD/build/$level" \
    DESIGN_CONFIG="$PWD/flow/$level/config.mk" FLOW_VARIANT=eco2 PLATFORM_DIR="$(realpath "$kit")" \
    ${KIT_LAYER_RC:+LAYER_PARASITICS_FILE="$(realpath "$KIT_LAYER_RC")"} KIT_BANNED_CELLS="$KIT_BANNED_CELLS" "$@"
}
session() {
  flow "$1" run RUN_SCRIPT="$PWD/$2" RUN_LOG_NAME_STEM="$3" > /dev/null \
    || { tail -30 "$logs/$3.log"; exit 1; }
}
extract() {
  local pids=() corner
  for corner in slow fast; do
    (
      ECO_IN=$1 ECO_SDC=5_eco2_start.sdc ECO_CORNER=$corner ECO_SPEF=eco2_$2_$corner.spef \
        session $(( (cores + 1) / 2 )) flow/eco/extract.tcl "eco2_extract_$2_$corner"
      test -s "$results/eco2_$2_$corner.spef" || { tail -20 "$logs/eco2_extract_$2_$corner.log"; exit 1; }
    ) & pids+=($!)
  done
  for pid in "${pids[@]}"; do wait "$pid" || exit 1; done
}

case $level in
  stsv_corr)
    # The patch: the patched RTL's changed cones, from the flow's synthesis of both RTLs
    for file in "$base/1_2_yosys.v" "$results/1_2_yosys.v"; do
      test -s "$file" || { echo "eco2: no synthesized netlist $file" >&2; exit 1; }
    done
    python3 scripts/functional_patch.py --released "$base/1_2_yosys.v" --patched "$results/1_2_yosys.v" \
      --database "$start/6_final.v" --lef "$kit/lef/sg13g2_stdcell.lef" \
      --lef "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef" \
      --liberty "$kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib" --out "$results/eco2_patch.tcl" \
      | tee "$logs/eco2_patch.log"
    ECO_IN=5_eco2_start.odb ECO_OUT=6_1_fill.odb ECO_SDC=5_eco2_start.sdc \
      ECO_PATCH="$PWD/$results/eco2_patch.tcl" session "$cores" flow/eco2/patch.tcl eco2_patch
    grep -E '^(ECO2|FIGURE) ' "$logs/eco2_patch.log"
    # The stored wires of the nets that the router reworked far from the change go back
    ECO_START="$PWD/$start/6_final.odb" ECO_DB="$PWD/$results/6_1_fill.odb" \
      openroad -python -no_splash -exit scripts/eco2_restore.py > "$logs/eco2_restore.log" 2>&1 \
      || { tail -20 "$logs/eco2_restore.log"; exit 1; }
    grep -E '^(ECO2|FIGURE) ' "$logs/eco2_restore.log"
    ;;
  stsv_top)
    # The top takes the partition's new views and keeps its own database
    cp "$results/5_eco2_start.odb" "$results/6_1_fill.odb"
    ;;
  *) echo "eco2: unknown level $level" >&2; exit 1 ;;
esac

# Finishing as in the flow
cp "$results/5_eco2_start.sdc" "$results/5_route.sdc"
cp "$results/5_eco2_start.sdc" "$results/6_1_fill.sdc"
flow "$cores" do-6_report do-6_final.sdc do-gds > "$logs/eco2_finish.log" 2>&1 || { tail -30 "$logs/eco2_finish.log"; exit 1; }
for file in 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc 6_final.gds; do
  test -s "$results/$file" || { echo "eco2: $results/$file was not written" >&2; exit 1; }
done

extract 6_final.odb final
ECO_IN=6_final.odb ECO_SDC=5_eco2_start.sdc ECO_SPEF_SLOW=eco2_final_slow.spef ECO_SPEF_FAST=eco2_final_fast.spef \
  ECO_TAG=after ECO_START="$PWD/$start/6_final.odb" session "$cores" flow/eco/report.tcl eco2_report
grep '^FIGURE' "$logs/eco2_report.log"
echo "FIGURE eco2_run_minutes $(( ($(date +%s) - begin + 59) / 60 ))"
echo "eco2: $results/6_final.gds written"
