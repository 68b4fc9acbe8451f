#!/bin/bash
# Test suite of every landing
set -u
cd "$(dirname "$0")/.."
PYTHON=${PYTHON:-python3}
LOGS=build/test
rm -rf "$LOGS"
mkdir -p "$LOGS"
touch "$LOGS/start"

# Thread counts of the three groups, which run side by side: the lane's
# placement and the checks on it, the top's sign-off run, and the short steps
# followed by the lane's sign-off run
PLACE_JOBS=${PLACE_JOBS:-6}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-4}
OTHER_JOBS=${OTHER_JOBS:-4}

# Targets of the placement step that make runs at once. The flow's gates need
# only the grid, so they run beside global placement, and the checks of the
# placed lane run side by side, each on one thread.
PLACE_TARGETS=${PLACE_TARGETS:-4}

# Global placement of the lane runs on two threads. It spends most of its time
# in the resizer on one thread and took no less time on four or six.
GLOBAL_JOBS=${GLOBAL_JOBS:-2}

# Run one step, keep its log and its verdict
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "test $name: $*"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "PASS $((SECONDS - start))" > "$LOGS/$name.verdict"
    echo "test $name: PASS ($((SECONDS - start)) s)"
  else
    echo "FAIL $((SECONDS - start))" > "$LOGS/$name.verdict"
    echo "test $name: FAIL ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -n 25 "$LOGS/$name.log" | sed 's/^/  /'
  fi
}

# Wait until the lane is placed. Make starts the placement check only once
# place.odb is built in full, so a check log newer than this run marks a
# complete database. The end of the placement step ends the wait too.
wait_for_place() {
  until [ -f "$LOGS/lane-placement.verdict" ] || [ build/lzc_lane/check.log -nt "$LOGS/start" ]; do
    sleep 5
  done
  echo "test: lane placed after $SECONDS s"
}

# Place the lane and check it. The scan and layout checks read the placed
# lane only, so they start beside the placement step's own checks.
placement() {
  step lane-placement make -j "$PLACE_TARGETS" -O ci-place PHYS_THREADS="$PLACE_JOBS" SYNTH_THREADS="$PLACE_JOBS" \
    PHYS_THREADS_lzc_lane_global="$GLOBAL_JOBS" &
  wait_for_place
  step scan-standin make scan-standin SCAN_STANDIN_LEVELS=lzc_lane
  step scan-lane make scan-lane SCAN_LANE_NETLIST=build/scan/lzc_lane.place.v &
  step scan-broken make test-scan-broken SCAN_LANE_NETLIST=build/scan/lzc_lane.place.v &
  step layout-checks-lane make test-layout-checks-lane CHECK_TEST_LANE_DB=build/lzc_lane/place.odb &
  wait
}

# Start the top's sign-off run at once, since its mutants take longest
signoff_top() {
  step signoff-top signoff run signoff/kinvara_lzc.toml --only lock,design,bench,coverage,mutants -j "$SIGNOFF_JOBS" \
    --out build/signoff/ci_top
}

# The matching unit bench of tests/unit/matching is not run here. It connects
# release 1.0's units and does not build on the lane engine, whose lane sends
# no request that a bank could reject, the case that its scenarios script.
#
# The bad-input cases of the IR check and of flat timing are not run here.
# Both need the top's placement (bump sources on its straps, a top netlist
# with four lanes), and the top cannot be placed before the lane is routed.
others() {
  step model $PYTHON -m pytest -p no:cacheprovider -q model/tests
  step bank-latency make bank-latency
  step bench make bench BENCH_JOBS="$OTHER_JOBS"
  step bench-bad make test-lane-bound-bad test-bank-rules-bad BENCH_JOBS="$OTHER_JOBS"
  step record-hold make record-hold BENCH_JOBS="$OTHER_JOBS"
  step top-idle make top-idle BENCH_JOBS="$OTHER_JOBS"
  step top-idle-bad make test-top-idle-bad BENCH_JOBS="$OTHER_JOBS"
  step reset-start make reset-start RESET_START_JOBS="$OTHER_JOBS" BENCH_JOBS="$OTHER_JOBS"
  step fourstate make fourstate
  step fourstate-bad make test-fourstate-bad
  step lane-idle make lane-idle
  step lane-idle-bad make test-lane-idle-bad
  step early-top make early-top-synth SYNTH_THREADS="$OTHER_JOBS"
  step signoff-lane signoff run signoff/lzc_lane.toml --only lock,design,bench,coverage,mutants -j "$OTHER_JOBS" \
    --out build/signoff/ci_lane
}

placement &
signoff_top &
others &
wait

# Every step must have left a verdict
steps="lane-placement scan-standin scan-lane scan-broken layout-checks-lane signoff-lane signoff-top model
       bank-latency bench bench-bad record-hold top-idle top-idle-bad reset-start fourstate fourstate-bad lane-idle
       lane-idle-bad early-top"
passed=0
failures=()
for name in $steps; do
  if [ "$(cut -d' ' -f1 "$LOGS/$name.verdict" 2>/dev/null)" = PASS ]; then
    passed=$((passed + 1))
  else
    failures+=("$name")
  fi
done
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, ${#failures[@]} failed"
test "${#failures[@]}" -eq 0
