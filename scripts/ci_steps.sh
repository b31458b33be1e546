#!/usr/bin/env bash
# Every step runs even after an earlier one failed, so that one run reports all of them.
set -u
mkdir -p build/ci
rm -f build/ci/*.status

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "step $name: $*"
  if "$@" > build/ci/$name.log 2>&1; then
    echo passed > build/ci/$name.status
    echo "step $name passed in $((SECONDS - start)) s"
  else
    echo failed > build/ci/$name.status
    echo "step $name FAILED after $((SECONDS - start)) s (build/ci/$name.log)"
  fi
}

# SOURCES
# eco-src empties build/eco/src before it writes it again, and the ECO, grade and compact levels
# all read that copy. It is written once here, and make is told with -o to leave it alone in the
# steps that read it. The metal-only ECO patches a copy of its own.
step cases python3 tests/cases/generate.py --check
step eco-sources make eco-src

# Synthesis, layout and the equivalence check take four threads whatever the machine's size, so
# that CI loads every machine alike and leaves the other cores to the sign-off steps.
export SYNTH_THREADS=4 THREADS=4 EQUIV_THREADS=4

# The three groups of steps below run side by side. The frozen level's mutants are the longest
# chain (elaboration, a bench build and the runs, about eight minutes), so the other two groups
# run at a lower priority and take the cores it leaves.

# FROZEN LEVEL
step signoff make ci-signoff &

# RELEASED FUNCTION, ITS METAL-ONLY ECO AND THE LOW-POWER LEVEL
(
  renice -n 10 -p $BASHPID > /dev/null
  step eco-signoff make -o eco-src eco-ci &
  step compact-signoff make -o eco-src compact-ci &
  (
    step grade-signoff make -o eco-src grade-ci
    step grade-early make -o eco-src -o grade-src grade-early
  ) &
  (
    step metal-eco-signoff make metal-eco-ci
    step metal-eco-early make -o metal-eco-src metal-eco-early
  ) &
  step eco-early make -o eco-src eco-early &
  (
    step lowpower-sources make -o eco-src lowpower-src
    step lowpower-signoff make -o eco-src -o lowpower-src lowpower-ci
    step lowpower-early make -o eco-src -o lowpower-src lowpower-early
    step lowpower-compare make -o eco-src -o lowpower-src lowpower-compare lowpower-compare-negative lowpower-compare-mutants
  ) &
  wait
) &

# FLOW THROUGH PLACEMENT
# The frozen level's steps share build/layout and its stamps, so they keep their order. The
# compact level takes its pin order from the frozen final layout, which is finished first. Its
# steps then run beside the frozen level's equivalence and early checks, with make told by -o to
# leave the frozen layout alone.
(
  renice -n 10 -p $BASHPID > /dev/null
  step synth make synth
  step place make place
  step floorplan-check make check-floorplan
  step threshold-voltage make check-vt
  step final make final
  (
    step compact-place make -o eco-src -o final compact-place
    step compact-floorplan-check make -o eco-src -o final compact-floorplan-check
    step compact-early make -o eco-src -o final compact-early
  ) &
  step equiv make equiv
  step early make early
  wait
) &

wait

# SUMMARY
passed=0
failed=0
failures=""
for name in cases eco-sources signoff eco-signoff eco-early grade-signoff grade-early compact-signoff \
  metal-eco-signoff metal-eco-early lowpower-sources lowpower-signoff lowpower-early lowpower-compare \
  synth place floorplan-check threshold-voltage final equiv early compact-place compact-floorplan-check compact-early; do
  if [ "$(cat build/ci/$name.status 2>/dev/null)" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done

# The log tails of failed steps are printed here, after every step has ended, so that lines of
# other steps cannot fall among them.
for name in $failures; do
  echo "last lines of build/ci/$name.log:"
  tail -n 30 build/ci/$name.log
done
if [ $failed -gt 0 ]; then
  echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed" | tee build/ci/summary.txt
[ $failed -eq 0 ]
