#!/bin/bash
# Murphi model check
set -uo pipefail

name=$1
model=$2
expected=$3
shift 3

build=${MURPHI_BUILD:-build/murphi}
limit=${MURPHI_TIMEOUT:-300}
rumur=${RUMUR:-rumur}
compiler=${MURPHI_CC:-cc}

# A broken variant runs on one thread, so that its trace is the shortest one and the same on every run.
threads=${MURPHI_THREADS:-2}
if [ "$expected" != pass ]; then
    threads=1
fi

fail() {
    echo "$name: FAIL: $*"
    exit 1
}

# check the tools
for tool in "$rumur" "$compiler" timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed (apt-get install -y rumur gcc coreutils)"
done
[ -f "$model" ] || fail "no model $model"
mkdir -p "$build"

# write the variant
source=$build/$name.m
cp "$model" "$source"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    count=$(grep -c "^  $constant: .*;$" "$source")
    [ "$count" = 1 ] || fail "constant $constant found $count times in $model"
    sed -i "s|^  $constant: .*;$|  $constant: $value;|" "$source"
done
echo "$name: $model ${*:-as written}, expecting ${expected}"

# generate and compile the verifier
"$rumur" --threads "$threads" --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1 \
    || { cat "$build/$name.rumur.log"; fail "rumur could not generate the verifier"; }
"$compiler" -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1 \
    || { tail -n 20 "$build/$name.cc.log"; fail "the verifier does not compile"; }

# run the verifier
start=$(date +%s%N)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
[ "$status" = 124 ] && fail "no result within $limit s"

# read the outcome
explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
[ -n "$explored" ] || fail "no state count in $build/$name.log (exit status $status)"
states=${explored%% states*}
error=$(grep -A 2 'error trace for the error' "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')
summary=$(printf '%s states, %d.%01d s, %d threads' "$states" $((milliseconds / 1000)) $((milliseconds % 1000 / 100)) "$threads")

# compare with the expectation
if [ "$expected" = pass ]; then
    if [ "$status" = 0 ] && grep -q 'No error found' "$build/$name.log"; then
        echo "$name: passed, $summary"
        exit 0
    fi
    fail "${error:-exit status $status}, $summary, see $build/$name.log"
fi
if [ "$status" = 0 ]; then
    fail "no error found although the variant must fail with: $expected ($summary)"
fi
case "$error" in
    *"$expected"*)
        echo "$name: failed as expected: $error, $summary, trace in $build/$name.log"
        exit 0
        ;;
esac
fail "${error:-exit status $status} instead of: $expected ($summary), see $build/$name.log"
