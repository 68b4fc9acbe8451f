#!/bin/sh
# Build and run the matching engine unit bench (LANE_POSITIONS=${POSITIONS:-16})
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)

build_bench() {
  echo "matching: building the bench with LANE_POSITIONS=$2"
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -GLANE_POSITIONS="$2" --top-module matching_bench \
    -Mdir "$1/obj_$2" -o bench \
    "$root/tests/unit/matching/matching_bench.sv" \
    "$root/rtl/lane_bank_port.sv" "$root/rtl/lane_hash.sv" "$root/rtl/lane_positions.sv" \
    "$root/rtl/lane_match.sv" "$root/rtl/lane_select.sv" "$root/rtl/lane_hash_ram.sv" \
    "$root/rtl/lzc_clock_gate.sv" "$root/tb/models/fakeregfile_128x64.sv" \
    "$root/tb/models/ICGx1_ASAP7_75t_L.sv" > "$1/build_$2.log" 2>&1 || {
      tail -40 "$1/build_$2.log"; exit 1; }
}

# Run the second review's scenarios with eight positions
if [ "${1:-}" = "directed" ]; then
  shift
  work=$root/build/directed
  mkdir -p "$work"
  build_bench "$work" 8
  failed=""
  for scenario in s1 s1index s3 s4; do
    echo "matching: scenario $scenario"
    mkdir -p "$work/$scenario"
    python3 "$root/tests/unit/matching/make_vectors.py" --out "$work/$scenario/vectors" --scenario "$scenario"
    rejects=""
    case $scenario in
      s1) rejects="dict 10 24 1100" ;;
      s3) rejects="dict 0 100000 1111" ;;
    esac
    echo "$rejects" > "$work/$scenario/rejects.txt"
    # Put the caller's arguments first, because the first of two equal plusargs wins
    (cd "$work/$scenario" && "$work/obj_8/bench" "$@" +steal=0 +reject=0 +stall=0 +watchdog=1000 \
      +scenario="$scenario" ${rejects:+"+rejects=rejects.txt"}) > "$work/$scenario/run.log" 2>&1 || true
    grep "^$scenario: \|^${scenario%index}: \|^bench: watchdog\|^bench: symbol\|^bench: reject\|%Error\|%Fatal\|Assertion" "$work/$scenario/run.log" || true
    tail -40 "$work/$scenario/run.log" | grep -q "^$scenario: PASS$" || failed="$failed $scenario"
  done
  if [ -n "$failed" ]; then
    echo "matching: directed FAIL:$failed"
    exit 1
  fi
  echo "matching: directed PASS"
  exit 0
fi

work=$root/build/matching
positions=${POSITIONS:-16}
mkdir -p "$work"

echo "matching: writing vectors"
python3 "$root/tests/unit/matching/make_vectors.py" --out "$work/vectors" ${VECTOR_ARGS:-}

build_bench "$work" "$positions"

echo "matching: running $*"
cd "$work"
"$work/obj_$positions/bench" "$@"
