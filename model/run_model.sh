#!/bin/sh
set -eu

source=$1
name=$2
expect=$3
shift 3

build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_LIMIT:-300}
model=$build/$name.m
log=$build/$name.log
mkdir -p "$build"

# SETTINGS over the model's constants
cp "$source" "$model"
for setting in "$@"; do
  if [ "$setting" = no-rule-covers ]; then
    sed -i -E '/^ +cover "/d' "$model"
    continue
  fi
  key=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $key : " "$model"; then
    echo "MODEL FAIL $name: $source has no constant $key"
    exit 1
  fi
  sed -i -E "s/^(  $key : )[^;]*;/\1$value;/" "$model"
done

# VERIFIER
rumur --threads "$threads" --output "$build/$name.c" "$model" > "$build/$name.rumur.log" 2>&1
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n -E 's/^[[:space:]]*([0-9]+) states, .*/\1/p' "$log" | tail -n 1)

# VERDICT
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    echo "MODEL PASS $name: ${states} states in ${seconds} s"
    exit 0
  fi
  if [ "$status" -eq 124 ]; then
    echo "MODEL FAIL $name: over the time limit of $limit s"
    exit 1
  fi
  echo "MODEL FAIL $name: exit $status after ${seconds} s, see $log"
  grep -E "Assertion failed|violated|not hit|error" "$log" | sort -u | head -n 20
  exit 1
fi

if [ "$status" -eq 1 ] && grep -qF "$expect" "$log"; then
  echo "MODEL PASS $name: counterexample found as expected (${seconds} s)"
  exit 0
fi
echo "MODEL FAIL $name: exit $status, expected the error \"$expect\", see $log"
exit 1
