#!/bin/bash
# Top-level st_idle run
set -u
work=${1:?work folder}
shift
sources=${*:?RTL and memory models}
verilator=${VERILATOR:-verilator}
flags=${BENCH_FLAGS:?Verilator flags of the bench}
bench=tests/top_idle/top_idle_tb.sv
mkdir -p "$work"

# Build again only when a source, the bench or a flag other than the job count changes
for file in $sources $bench; do
  [ -f "$file" ] || { echo "top-idle: FAIL, no source $file"; exit 1; }
done
command -v "$verilator" > /dev/null || { echo "top-idle: FAIL, no $verilator"; exit 1; }
digest=$( { echo "$flags $sources" | sed 's/--build-jobs [0-9]*//'; "$verilator" --version; cat $sources $bench; } |
  sha256sum | cut -d' ' -f1)
if [ ! -x "$work/obj/top_idle_tb" ] || [ "$(cat "$work/inputs.sha256" 2> /dev/null)" != "$digest" ]; then
  rm -rf "$work/obj" "$work/inputs.sha256"
  echo "top-idle: building top_idle_tb with verilator"
  start=$(date +%s)
  $verilator $flags --top-module top_idle_tb -Mdir "$work/obj" -o top_idle_tb $sources $bench \
    > "$work/build.log" 2>&1 || {
    tail -n 30 "$work/build.log"
    echo "top-idle: FAIL, verilator stopped"
    exit 1
  }
  echo "top-idle: built in $(( $(date +%s) - start )) s"
  echo "$digest" > "$work/inputs.sha256"
fi

# Run and take the verdict from the last line
log=$work/top_idle.log
start=$(date +%s)
timeout 300 "$work/obj/top_idle_tb" > "$log" 2>&1
status=$?
grep '^PASS\|^FAIL\|^TOP-IDLE\|%Error' "$log"
echo "top-idle: run took $(( $(date +%s) - start )) s, log in $log"
last=$(grep -v '^- ' "$log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "TOP-IDLE PASS" ] || grep -q '^FAIL\|%Error' "$log"; then
  echo "top-idle: FAIL"
  exit 1
fi
echo "top-idle: PASS"
