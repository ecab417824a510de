#!/bin/bash
# Hand-off views for chip integration, into build/handoff
# Usage: scripts/handoff.sh views closed|eco|eco2 NUM_CORES
#        scripts/handoff.sh kit
#        scripts/handoff.sh manifest NAME...
set -euo pipefail
cd "$(dirname "$0")/.."
handoff=build/handoff
work=build/handoff_work
corners="slow typ fast"
mkdir -p "$handoff" "$work"

fail() { echo "handoff: $*" >&2; exit 1; }

# A new view makes the old manifest wrong, so it goes first
rm -f "$handoff/MANIFEST.txt"

# session LOG VARIABLE=VALUE...: one OpenROAD session of flow/lib/abstract.tcl
session() {
  local log=$1
  shift
  env "$@" openroad -no_init -no_splash -threads "$cores" -exit flow/lib/abstract.tcl > "$log" 2>&1 \
    || { tail -20 "$log"; fail "openroad failed, see $log"; }
}

views() {
  local name=$1 variant
  cores=$2
  case $name in
    closed) variant=base ;;
    eco) variant=eco ;;
    eco2) variant=eco2 ;;
    *) fail "unknown set $name, expected closed, eco or eco2" ;;
  esac
  local corr=build/stsv_corr/results/ihp-sg13g2/stsv_corr/$variant
  local top=build/stsv_top/results/ihp-sg13g2/stsv_top/$variant
  local out=$handoff/$name
  local staging=$out.partial
  local sources=$work/$name.sources

  # Routed databases of both levels, each streamed after its last change
  local missing=()
  for results in "$corr" "$top"; do
    for file in 6_final.odb 6_final.spef 6_final.v 6_final.gds; do
      test -s "$results/$file" || missing+=("$results/$file")
    done
  done
  if [ ${#missing[@]} -gt 0 ]; then
    [ "$name" = eco ] && echo "handoff: the eco set needs the ECO databases, which make eco builds" >&2
    [ "$name" = eco2 ] && echo "handoff: the eco2 set needs the ECO 2 databases, which make eco2 builds" >&2
    fail "the $name set has no ${missing[*]}"
  fi
  for results in "$corr" "$top"; do
    [ "$results/6_final.gds" -ot "$results/6_final.odb" ] && fail "$results/6_final.gds is older than its database"
  done

  rm -rf "$staging" "$out"
  mkdir -p "$staging"
  : > "$sources"

  # Partition views, one corner a session
  for corner in $corners; do
    session "$work/${name}_stsv_corr_$corner.log" ODB="$corr/6_final.odb" SDC=constraints/stsv_corr.func.sdc \
      CORNER="$corner" OUT="$staging"
  done

  # Top model on the partition's views of the same corner
  for corner in $corners; do
    session "$work/${name}_stsv_top_$corner.log" ODB="$top/6_final.odb" SDC=constraints/stsv_top.func.sdc \
      CORNER="$corner" OUT="$staging" MACRO_LIBS="$staging/stsv_corr_$corner.lib"
  done

  # The scaled SPEF is written only on the routed path, never on a tree built in the session
  for level in stsv_corr stsv_top; do
    local results=$corr
    [ $level = stsv_top ] && results=$top
    for corner in $corners; do
      test -s "$staging/${level}_$corner.spef" || fail "$level at $corner was not timed on its routed database"
      local inputs="$results/6_final.odb, 6_final.spef"
      [ $level = stsv_top ] && inputs="$inputs, $name/stsv_corr_$corner.lib"
      printf '%s\t%s\t%s\n' "$name/${level}_$corner.lib" "$corner" "$inputs" >> "$sources"
      printf '%s\t%s\t%s\n' "$name/${level}_$corner.spef" "$corner" "$results/6_final.spef" >> "$sources"
    done
    printf '%s\t-\t%s\n' "$name/$level.lef" "$results/6_final.odb" >> "$sources"
    cp "$results/6_final.v" "$staging/$level.v"
    printf '%s\t-\t%s\n' "$name/$level.v" "$results/6_final.v" >> "$sources"
    for mode in func shift; do
      cp "constraints/$level.$mode.sdc" "$staging/"
      printf '%s\t-\t%s\n' "$name/$level.$mode.sdc" "constraints/$level.$mode.sdc" >> "$sources"
    done
  done

  # GDS of the whole block, checked against the partition's own
  cp "$top/6_final.gds" "$staging/stsv_top.gds"
  printf '%s\t-\t%s\n' "$name/stsv_top.gds" "$top/6_final.gds" >> "$sources"
  "$PYTHON_EXE" scripts/handoff_gds.py --top "$staging/stsv_top.gds" --partition "$corr/6_final.gds" \
    | tee "$work/${name}_gds.log" || fail "the top's GDS does not hold the partition's own layout"

  # The top's model against the top's own timing, setup side at slow and hold side at fast
  for corner in slow fast; do
    local arrivals=$work/${name}_arrivals_$corner.txt
    rm -f "$arrivals"
    env SIDE=layout CORNER=$corner VIEWS="$staging" ARRIVALS="$arrivals" TOLERANCE_PS=5 ODB="$top/6_final.odb" \
      SDC=constraints/stsv_top.func.sdc openroad -no_init -no_splash -threads "$cores" -exit scripts/model_compare.tcl \
      > "$work/${name}_compare_layout_$corner.log" 2>&1 || { tail -20 "$work/${name}_compare_layout_$corner.log"; fail "layout timing failed"; }
    env SIDE=model CORNER=$corner VIEWS="$staging" ARRIVALS="$arrivals" TOLERANCE_PS=5 \
      sta -no_init -no_splash -exit scripts/model_compare.tcl 2>&1 | tee "$work/${name}_compare_$corner.log" \
      || fail "the top's $corner model differs from its layout"
  done

  # ECO 2's functional patch, which its netlists carry
  if [ "$name" = eco2 ]; then
    cp eco/stsv_corr_eco2.patch "$staging/"
    printf '%s\t-\t%s\n' "$name/stsv_corr_eco2.patch" "eco/stsv_corr_eco2.patch" >> "$sources"
  fi

  mv "$staging" "$out"
  echo "handoff: $out written"
}

kit() {
  local out=$handoff/kit_update
  rm -rf "$out"
  mkdir -p "$out"
  : > "$work/kit_update.sources"
  for file in scripts/kit_update.py eco/kit_update.toml; do
    cp "$file" "$out/"
    printf '%s\t-\t%s\n' "kit_update/$(basename "$file")" "$file" >> "$work/kit_update.sources"
  done
}

# Each file with its size, checksum, corner and source
manifest() {
  local partial=$handoff/MANIFEST.txt.partial
  trap "rm -f $partial" EXIT
  local commit count=0
  commit=$(git rev-parse --short HEAD)
  git diff --quiet HEAD || commit="$commit with uncommitted changes"
  {
    echo "Hatfield-STSV hand-off views, repository at $commit"
    echo "Corners: slow (cells slow_1p08V_125C, wires x1.12), typ (typ_1p20V_25C, x1), fast (fast_1p32V_m40C, SRAM m55C, x0.88)"
    for name in "$@"; do
      case $name in
        closed) variant=base ;;
        eco) variant=eco ;;
        eco2) variant=eco2 ;;
        *) continue ;;
      esac
      for level in stsv_corr stsv_top; do
        echo "Set $name, $level: build/$level/results/ihp-sg13g2/$level/$variant is $(realpath "build/$level/results/ihp-sg13g2/$level/$variant")"
      done
    done
    echo
    printf '%-34s %10s  %-64s  %-5s  %s\n' file bytes sha256 corner source
    for name in "$@"; do
      test -s "$work/$name.sources" || fail "no list of sources for $name, build it first"
      while IFS=$'\t' read -r file corner source; do
        test -s "$handoff/$file" || fail "$handoff/$file is missing"
        printf '%-34s %10s  %-64s  %-5s  %s\n' "$file" "$(stat -c %s "$handoff/$file")" \
          "$(sha256sum "$handoff/$file" | cut -d' ' -f1)" "$corner" "$source"
        count=$((count + 1))
      done < "$work/$name.sources"
    done
  } > "$partial"
  mv "$partial" "$handoff/MANIFEST.txt"
  echo "handoff: $handoff/MANIFEST.txt lists $count files"
}

command=${1:?usage: handoff.sh views SET NUM_CORES | kit | manifest NAME...}
shift
case $command in
  views) views "${1:?set name}" "${2:?number of cores}" ;;
  kit) kit ;;
  manifest) manifest "$@" ;;
  *) fail "unknown command $command" ;;
esac
