#!/bin/sh
set -u

source=$1
build=$2
name=$3
expect=$4
shift 4

mkdir -p "$build" || exit 1
model="$build/$name.m"
cp "$source" "$model" || exit 1

# constant overrides
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant : [0-9]*;" "$model"; then
    echo "$name: no constant $constant in $source"
    exit 1
  fi
  sed -i "s/^  $constant : [0-9]*;/  $constant : $value;/" "$model"
done

rumur --threads 2 --deadlock-detection off --output "$build/$name.c" "$model" || exit 1
gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout "${MODEL_TIME_LIMIT:-300}" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log")

if [ $status -eq 124 ]; then
  echo "$name: FAIL, time limit reached"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "$name: PASS, $states states, ${seconds} s"
    exit 0
  fi
  echo "$name: FAIL, see $build/$name.log"
  grep -m3 -A1 "error trace for\|violated\|not hit" "$build/$name.log"
  exit 1
fi

# a broken rule must be caught by an error trace
if [ $status -ne 0 ] && grep -q "error trace for\|violated" "$build/$name.log"; then
  reason=$(grep -m1 "violated" "$build/$name.log" | sed 's/^[[:space:]]*//')
  if [ -z "$reason" ]; then
    reason=$(grep -m1 -A2 "error trace for" "$build/$name.log" | grep -v "^[[:space:]]*$" | tail -1 | sed 's/^[[:space:]]*//')
  fi
  echo "$name: caught as expected ($reason)"
  exit 0
fi
echo "$name: FAIL, broken rule not caught, see $build/$name.log"
exit 1
