#!/usr/bin/env bash
# Every step runs even after an earlier one failed, so that one run reports all of them.
set -u
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "step $name: $*"
  if "$@" > build/ci/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -n 30 build/ci/$name.log
    echo "step $name FAILED after $((SECONDS - start)) s (build/ci/$name.log)"
  fi
}

# SOURCES AND BENCH
step cases python3 tests/cases/generate.py --check
step signoff make ci-signoff
step eco-signoff make eco-ci
step grade-signoff make grade-ci

# FLOW THROUGH PLACEMENT
step synth make synth
step place make place
step floorplan-check make check-floorplan
step threshold-voltage make check-vt

# NETLIST AND CONSTRAINTS
step equiv make equiv
step early make early

# SUMMARY
if [ $failed -gt 0 ]; then
  echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed" | tee build/ci/summary.txt
[ $failed -eq 0 ]
