#!/bin/sh
# Build and run one Murphi model, optionally with one rule switched off.
# usage: check.sh MODEL BUILD_DIR THREADS [CONSTANT EXPECTED_MESSAGE]
set -e
model=$1
build=$2
threads=$3
constant=$4
expected=$5
name=$(basename "$model" .m)
mkdir -p "$build"

if [ -z "$constant" ]; then
  source=$model
  stem=$build/$name
else
  stem=$build/$name.no_$constant
  source=$stem.m
  sed "s/^  $constant: true;/  $constant: false;/" "$model" > "$source"
  grep -q "^  $constant: false;" "$source" || { echo "FAIL $name: no constant $constant"; exit 1; }
fi

rumur --threads "$threads" --deadlock-detection stuck --output "$stem.c" "$source"
cc -O2 -mcx16 -o "$stem" "$stem.c" -lpthread
start=$(date +%s)
status=0
timeout 300 "$stem" > "$stem.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$stem.log" | tail -1 | cut -d' ' -f1)

# A time-out or crash is never a pass.
if [ "$status" -eq 124 ]; then
  echo "FAIL $name: timed out after 300 s"
  exit 1
fi

if [ -z "$constant" ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$stem.log"; then
    echo "PASS $name: $states states in $seconds s"
  else
    echo "FAIL $name: see $stem.log"
    sed -n '/error trace for the error/,+2p' "$stem.log"
    exit 1
  fi
else
  if [ "$status" -ne 0 ] && grep -q "$expected" "$stem.log"; then
    echo "FAILS AS EXPECTED $name without $constant: $expected ($seconds s, trace in $stem.log)"
  else
    echo "FAIL $name without $constant: expected \"$expected\", see $stem.log"
    exit 1
  fi
fi
