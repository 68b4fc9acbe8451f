#!/bin/bash
# Lane idle check on bad inputs
set -u
work=${1:-build/lane_idle/bad}
mended=${2:-build/lane_idle/rtl}
rtl=$work/rtl
cases="gap single burst middle-gap"
failed=0

# Run the bench and show its lines
run() {
  output=$(bash tests/lane_idle/run.sh "$@" 2>&1)
  status=$?
  echo "$output" | sed 's/^/  /'
}

# Look for one line of a case
expect() {
  local name=$1 line=$2
  if echo "$output" | grep -qF "lane-idle: $name: $line"; then
    echo "lane-idle-bad: $name: $line, as it must"
  else
    echo "lane-idle-bad: FAIL, $name did not give: $line"
    failed=$((failed + 1))
  fi
}

# Look for a miss of one check in a case
expect_miss() {
  local name=$1 check=$2
  if echo "$output" | grep -q "^lane-idle: $name: check $check: [0-9]* misses"; then
    echo "lane-idle-bad: $name: check $check missed, as it must"
  else
    echo "lane-idle-bad: FAIL, check $check did not miss in $name"
    failed=$((failed + 1))
  fi
}

# Compare the run's last line with the expected one
expect_last() {
  local line=$1
  if [ $status -ne 0 ] && [ "$(echo "$output" | grep '^LANE-IDLE' | tail -n 1)" = "$line" ]; then
    echo "lane-idle-bad: the run ended with $line, as it must"
  else
    echo "lane-idle-bad: FAIL, the run did not end with $line"
    failed=$((failed + 1))
  fi
}

# Copy the lane and take record_start out of idle_next
rm -rf $rtl
mkdir -p $rtl
cp $(jq -r '.files[]' designs/lzc_lane.json) $rtl/ || {
  echo "lane-idle-bad: FAIL, the lane could not be copied"
  exit 1
}
found=$(grep -c '^ *assign idle_next = .* & ~record_start & ' $rtl/lzc_lane.sv)
if [ "$found" != 1 ]; then
  echo "lane-idle-bad: FAIL, the term & ~record_start of idle_next was found $found times in rtl/lzc_lane.sv"
  exit 1
fi
sed -i '/^ *assign idle_next = /s/ & ~record_start//' $rtl/lzc_lane.sv
if cmp -s rtl/lzc_lane.sv $rtl/lzc_lane.sv; then
  echo "lane-idle-bad: FAIL, the copy of rtl/lzc_lane.sv did not change"
  exit 1
fi
echo "lane-idle-bad: idle_next without record_start:"
grep -A1 '^ *assign idle_next = ' $rtl/lzc_lane.sv | sed 's/^/  /'

# Run the copy, whose st_idle rises for one cycle after a lone first beat
run $work/run $rtl
expect gap "FAIL at cycle 59, st_idle 1, high before the record's last beat was taken"
expect single "FAIL at cycle 59, st_idle 1, high while the record was held, low again at cycle 60"
expect burst PASS
expect middle-gap PASS
expect_last "LANE-IDLE FAIL: 2 of 4 cases failed"

# Run the lane in rtl with no credit for any frame beat
echo "lane-idle-bad: the lane in rtl with no rout_credit"
run $mended rtl +withhold_credits
for name in $cases; do
  expect $name "FAIL at cycle 400, st_idle 1, no complete frame by cycle 400, 0 beats seen"
done
expect_last "LANE-IDLE FAIL: 4 of 4 cases failed"

# Judge a st_idle held low in place of the lane's own
echo "lane-idle-bad: the lane in rtl with st_idle judged as 0"
run $mended rtl +stuck_idle=0
for name in $cases; do
  expect_miss $name idle-before
  expect_miss $name rise-bound
  expect $name "FAIL at cycle 18, st_idle 0, low with no record held"
done
expect_last "LANE-IDLE FAIL: 4 of 4 cases failed"

# Judge a st_idle held high, and send one record byte inverted
echo "lane-idle-bad: the lane in rtl with st_idle judged as 1 and record byte 3 inverted"
run $mended rtl +stuck_idle=1 +flip_byte=3
for name in $cases; do
  expect_miss $name held
  expect_miss $name frame
  expect $name "FAIL at cycle 58, st_idle 1, high before the record's last beat was taken"
done
expect_last "LANE-IDLE FAIL: 4 of 4 cases failed"

# Judge an unknown st_idle, and let the lane make bank requests
echo "lane-idle-bad: the lane in rtl with st_idle judged as x and a dictionary status of loaded"
run $mended rtl +stuck_idle=x +status_beat
for name in $cases; do
  expect_miss $name known
  expect_miss $name ports
  expect $name "FAIL at cycle 16, st_idle x, unknown"
done
expect_last "LANE-IDLE FAIL: 4 of 4 cases failed"

echo "lane-idle-bad: $failed unexpected verdicts"
test $failed -eq 0
