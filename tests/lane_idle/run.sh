#!/bin/bash
# Lane idle status run
set -u
work=${1:?work folder}
rtl=${2:?lane RTL folder}
shift 2
mkdir -p $work
models=$(ls tb/models/*.sv)

# Take the lane's files from the given RTL folder
lane_rtl=$(jq -r '.files[]' designs/lzc_lane.json | sed "s|^rtl/|$rtl/|") || {
  echo "lane-idle: FAIL, no lane file list"
  exit 1
}
for file in $lane_rtl; do
  [ -f $file ] || { echo "lane-idle: FAIL, no lane file $file"; exit 1; }
done

# Build again whenever an input's content changes
inputs="$lane_rtl $models tests/lane_idle/lane_idle_tb.sv tests/fourstate/lane.tcl"
digest=$(cat $inputs | sha256sum | cut -d' ' -f1)
if [ ! -f $work/lane_idle.vvp ] || [ "$(cat $work/inputs.sha256 2>/dev/null)" != "$digest" ]; then
  rm -f $work/lane_idle.vvp $work/inputs.sha256
  echo "lane-idle: translating the lane in $rtl with yosys"
  FOURSTATE_MODELS="$models" FOURSTATE_LANE_RTL="$lane_rtl" FOURSTATE_LANE=$work/lzc_lane.v \
    yosys -q -c tests/fourstate/lane.tcl -l $work/lane.log > /dev/null 2>&1 || {
    tail -n 20 $work/lane.log
    echo "lane-idle: FAIL, the lane translation stopped"
    exit 1
  }
  echo "lane-idle: compiling with iverilog"
  iverilog -g2012 -o $work/lane_idle.vvp -s lane_idle_tb tests/lane_idle/lane_idle_tb.sv $models $work/lzc_lane.v \
    > $work/compile.log 2>&1 || {
    grep -v -e 'constant selects in always_' $work/compile.log | tail -n 20
    echo "lane-idle: FAIL, iverilog stopped"
    exit 1
  }
  echo $digest > $work/inputs.sha256
fi

# Run and take the verdict from the last line
name=$(echo "${*:-lane_idle}" | sed "s|+||g" | tr -c 'A-Za-z0-9_=\n' '_' | tr = _)
log=$work/$name.log
start=$(date +%s)
vvp -n $work/lane_idle.vvp "$@" > $log 2>&1
status=$?
grep '^lane-idle\|^LANE-IDLE' $log
echo "lane-idle: run took $(( $(date +%s) - start )) s, log in $log"
last=$(grep -v -e '^\s*$' -e '\$finish called at' $log | tail -n 1)
if [ $status -ne 0 ] || grep -q 'VVP ERROR' $log || [ "$last" != "LANE-IDLE PASS" ]; then
  exit 1
fi
