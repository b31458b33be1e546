#!/bin/bash
# Runs every bench run of design.json in Poppy, then the resets run from three random start states.
set -u
cd "$(dirname "$0")/.."
out=${BENCH_OUT:-build/bench_sim}
design=${BENCH_DESIGN:-design.json}  # or a patched level's, such as build/eco/src/design.json
mkdir -p "$out"

python3 - "$out" "$design" <<'PYTHON'
import json
import os
import sys

out = sys.argv[1]
design = json.load(open(sys.argv[2]))
bench = design["bench"]
cell_models = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
files = [cell_models, "models/fakeram_256x64.sv"] + design["files"] + bench["files"]
options = ["-I" + path for path in design["inc"] + bench["inc"]]
with open(os.path.join(out, "files.f"), "w") as handle:
    handle.write("\n".join(options + files) + "\n")
with open(os.path.join(out, "runs.txt"), "w") as handle:
    handle.write("\n".join(bench["plusargs"]) + "\n")
with open(os.path.join(out, "settings.txt"), "w") as handle:
    handle.write(f"{bench['top']} {design['top']} {bench['timescale']} {design['clocks'][0]['period_ns']}\n")
PYTHON

read -r top dut timescale period < "$out/settings.txt"
failed=0

run() {
  local name=$1
  shift
  local log="$out/$name.log"
  timeout 900 poppy sim -f "$out/files.f" --timescale "$timescale" --top "$top" "$@" "+period_ns=$period" > "$log" 2>&1
  local status=$?
  local last
  last=$(grep -v '^[[:space:]]*$' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "PASS $name"
  else
    echo "FAIL $name (exit $status, last line: $last)"
    failed=1
  fi
}

while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  # shellcheck disable=SC2086
  run "$name" $plusargs
done < "$out/runs.txt"

for seed in 1 2 3; do
  run "test=resets,random_start=$seed" --two-state=random:$seed --two-state-module "$dut" +test=resets
done

exit $failed
