#!/bin/bash
# -----------------------------------------------------------------------------
# check.sh    build and run one model configuration
# -----------------------------------------------------------------------------
# usage: check.sh NAME SOURCE EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or "fail:TEXT" for a run that must stop on an error whose
# message contains TEXT.

set -u
name=$1
source=$2
expect=$3
shift 3

build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_LIMIT:-300}
cc=${MODEL_CC:-cc}

say() { echo "MODEL $name $*"; }

mkdir -p "$build" || { say "FAIL cannot create $build"; exit 1; }
command -v rumur > /dev/null || { say "FAIL rumur not installed"; exit 1; }

# configuration
model=$build/$name.m
cp "$source" "$model" || { say "FAIL cannot read $source"; exit 1; }
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  sed -E -i "s/^(  $key +): [^;]+;/\1: $value;/" "$model"
  if ! grep -Eq "^  $key +: $value;" "$model"; then
    say "FAIL constant $key not found in $source"
    exit 1
  fi
done

# verifier
if ! rumur --quiet --threads "$threads" --deadlock-detection stuck \
     --output "$build/$name.c" "$model"; then
  say "FAIL rumur could not translate the model"
  exit 1
fi
if ! $cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
  say "FAIL verifier did not compile"
  exit 1
fi

# run
log=$build/$name.log
start=$(date +%s)
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

size=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)
error=$(grep -A2 'error trace for' "$log" | sed -n 3p | sed -E 's/^[[:space:]]+//; s/[^ ]*\.m:[0-9.-]+: //')
if [ "$status" -eq 124 ]; then
  say "FAIL time limit of $limit s reached"
  exit 1
fi

case $expect in
  pass)
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      say "PASS $size in $seconds s"
      exit 0
    fi
    say "FAIL ${error:-verifier exit status $status} (trace in $log)"
    exit 1
    ;;
  fail:*)
    text=${expect#fail:}
    if [ "$status" -ne 0 ] && [[ "$error" == *"$text"* ]]; then
      say "PASS counterexample found as expected: $error"
      exit 0
    fi
    say "FAIL expected an error containing '$text', got '${error:-none}' (status $status)"
    exit 1
    ;;
  *)
    say "FAIL unknown expectation $expect"
    exit 1
    ;;
esac
