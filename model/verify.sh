#!/usr/bin/env bash
# Murphi model run
set -euo pipefail

model=$1
outdir=$2
name=$3
expected=${4:-}
edit=${5:-}
threads=${THREADS:-2}
limit=${TIME_LIMIT:-300}

mkdir -p "$outdir"
# Seed the fault, if one is given
source_file=$outdir/$name.m
if [ -n "$edit" ]; then
  sed -e "$edit" "$model" > "$source_file"
  if cmp -s "$model" "$source_file"; then
    echo "FAIL $name: the seeded fault matches nothing in $model"
    exit 1
  fi
else
  cp "$model" "$source_file"
fi

# Generate and compile the verifier
echo "model $name: generating"
rumur --threads "$threads" --deadlock-detection stuck "$source_file" --output "$outdir/$name.c"
gcc -O2 -mcx16 -o "$outdir/$name" "$outdir/$name.c" -lpthread

# Run it under the time limit
echo "model $name: running (limit ${limit} s)"
start=$(date +%s)
status=0
timeout "$limit" "$outdir/$name" > "$outdir/$name.log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$outdir/$name.log" | tail -1 || true)

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: no verdict within ${limit} s"
  exit 1
fi
if [ -z "$states" ]; then
  echo "FAIL $name: no state count in $outdir/$name.log (exit $status)"
  exit 1
fi

if [ -z "$expected" ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$outdir/$name.log"; then
    echo "PASS $name: $states, ${elapsed} s"
    exit 0
  fi
  echo "FAIL $name: $(grep -m1 -E 'Assertion failed|Invariant|error' "$outdir/$name.log" || echo "exit $status")"
  exit 1
fi

if [ "$status" -ne 0 ] && grep -A2 'error trace for' "$outdir/$name.log" | grep -qF "$expected"; then
  echo "PASS $name: caught as \"$expected\" after $states, ${elapsed} s"
  exit 0
fi
echo "FAIL $name: the seeded fault was not caught as \"$expected\" (exit $status)"
grep -A2 'error trace for' "$outdir/$name.log" || true
exit 1
