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
step cases python3 tests/cases/generate.py --check

# The three groups of steps below run side by side and share nothing but the sources. The
# frozen level's mutants are the longest chain (elaboration, a bench build and the runs, about
# eight minutes), so the other two groups run at a lower priority and take the cores it leaves.

# FROZEN LEVEL
step signoff make ci-signoff &

# RELEASED FUNCTION
# eco-src empties build/eco/src before it writes it again, and the ECO, grade and compact
# levels all read that copy. It is written once here, and make is told with -o to leave it
# alone in the steps that read it.
(
  renice -n 10 -p $BASHPID > /dev/null
  step eco-sources make eco-src
  step eco-signoff make -o eco-src eco-ci &

  step grade-signoff make -o eco-src grade-ci &
  step compact-signoff make -o eco-src compact-ci &
  wait
) &

# FLOW THROUGH PLACEMENT
# These steps share build/synth and build/layout, so they keep their order. Synthesis, the
# layout and the equivalence check get half the cores, because the sign-off steps run their
# compiles and simulations on the rest meanwhile.
(
  renice -n 10 -p $BASHPID > /dev/null
  threads=$(( $(nproc) / 2 ))
  [ $threads -ge 1 ] || threads=1
  export SYNTH_THREADS=$threads THREADS=$threads EQUIV_THREADS=$threads
  step synth make synth
  step place make place
  step floorplan-check make check-floorplan
  step threshold-voltage make check-vt
  step equiv make equiv
  step early make early
) &

wait

# SUMMARY
passed=0
failed=0
failures=""
for name in cases signoff eco-sources eco-signoff grade-signoff compact-signoff \
  synth place floorplan-check threshold-voltage equiv early; do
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
