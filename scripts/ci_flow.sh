#!/usr/bin/env bash
# Flow part of CI
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
failed=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if ! "$@"; then
    failed+=("$name")
  fi
}

# The top's netlist needs no partition view, so it is synthesized beside the partition's flow
make top-netlist NUM_CORES=4 > build/ci/top_netlist.log 2>&1 &
top_netlist=$!
step flow make ci-flow NUM_CORES=8
if ! wait $top_netlist; then
  tail -n 40 build/ci/top_netlist.log
  failed+=("top-netlist")
fi

step views make corr-abstract VIEW_STAGE=3_place NUM_CORES=8
step early make early
step floorplan openroad -python -no_splash scripts/check_floorplan.py --level stsv_corr \
  --floorplan build/stsv_corr/results/ihp-sg13g2/stsv_corr/base/2_floorplan.odb \
  --placed build/stsv_corr/results/ihp-sg13g2/stsv_corr/base/3_place.odb

if ((${#failed[@]})); then
  echo "ci flow: failed ${failed[*]}"
  exit 1
fi
echo "ci flow: pass"
