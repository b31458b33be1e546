#!/bin/bash
# Builds the bench at HOLD_DEPTH 4 and 12 and runs the split and workload runs at each depth.
set -u
cd "$(dirname "$0")/.."
out=${DEPTH_OUT:-build/depths}
mkdir -p "$out"
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
read -r -a sources < <(python3 -c '
import json
design = json.load(open("design.json"))
print(" ".join(design["files"] + design["bench"]["files"]))')
failed=0

for depth in ${DEPTHS:-4 12}; do
  build=$out/depth$depth
  # The sign-off bench cannot override parameters, so the depth reaches the design through a define.
  if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --top-module jeannette_bin_tb --timescale 1ns/1ps -Itb -Mdir "$build" \
      -DBENCH_HOLD_DEPTH="$depth" "$cell_models" models/fakeram_256x64.sv "${sources[@]}" > "$build.log" 2>&1; then
    echo "FAIL depth $depth: build, see $build.log"
    failed=1
    continue
  fi

  for test in split workload; do
    log=$build/$test.log
    timeout 300 "$build/Vjeannette_bin_tb" "+test=$test" +period_ns=1 > "$log" 2>&1
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    rate=$(grep '^FIGURE sustained_rate' "$log" | cut -d' ' -f3)
    echo "depth $depth $test: ${verdict:-no verdict}${rate:+, sustained rate $rate}"
    [ "$verdict" = "BENCH PASS" ] || failed=1
  done
done

exit $failed
