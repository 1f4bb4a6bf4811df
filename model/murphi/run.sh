#!/bin/sh
# ======================================================================
# run.sh    Build and check one Murphi model configuration
# ======================================================================

set -eu

if [ $# -ne 3 ] && [ $# -ne 5 ]; then
    echo "usage: run.sh MODEL STORES LOADS [SWITCH EXPECTED_ERROR]" >&2
    exit 2
fi

model=$1
stores=$2
loads=$3
switch=${4:-}
expected=${5:-}

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-build/model}
name=${model}_s${stores}_l${loads}${switch:+_$switch}
mkdir -p "$build"

# Configuration
sed -e "s/^\(  STORES *:\) [0-9]*;/\1 $stores;/" \
    -e "s/^\(  LOADS *:\) [0-9]*;/\1 $loads;/" \
    ${switch:+-e "s/^\(  $switch *:\) false;/\1 true;/"} \
    "$here/$model.m" > "$build/$name.m"

if ! grep -q "^  STORES *: $stores;" "$build/$name.m" ||
   ! grep -q "^  LOADS *: $loads;" "$build/$name.m"; then
    echo "FAIL $name: sizes not set" >&2
    exit 1
fi
if [ -n "$switch" ] && ! grep -q "^  $switch *: true;" "$build/$name.m"; then
    echo "FAIL $name: no switch $switch in $model.m" >&2
    exit 1
fi

# Verifier
rumur --quiet --threads 4 --output "$build/$name.c" "$build/$name.m"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# Check, at most five minutes
start=$(date +%s)
status=0
timeout 300 "$build/$name" --colour off > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
summary="$name: ${states:-?} states, ${seconds} s"

if [ "$status" -eq 124 ]; then
    echo "FAIL $summary, stopped after five minutes"
    exit 1
fi

if [ -z "$switch" ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
        echo "PASS $summary"
        exit 0
    fi
    echo "FAIL $summary, see $build/$name.log"
    exit 1
fi

found=$(sed -n '/error trace for the error:/{n;n;p;}' "$build/$name.log" | sed 's/^[[:space:]]*//')
if [ "$status" -ne 0 ] && printf '%s\n' "$found" | grep -qF "$expected"; then
    echo "PASS $summary, counterexample: $found"
    exit 0
fi
echo "FAIL $summary, expected \"$expected\", found \"${found:-no error}\""
exit 1
