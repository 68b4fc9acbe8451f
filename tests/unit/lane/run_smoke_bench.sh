#!/bin/sh
# Build and run the lane smoke bench: lzc_lane with a bank model against model frames
set -e
cd "$(dirname "$0")/../../.."
work=build/lane/smoke
mkdir -p "$work"
echo "building the lane smoke bench"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module lane_smoke_bench \
  -Mdir "$work/obj" -o lane_smoke_bench \
  tests/unit/lane/lane_smoke_bench.sv rtl/lzc_lane.sv rtl/lane_*.sv rtl/lzc_clock_gate.sv \
  tb/models/fakeram7_64x256.sv tb/models/fakeram7_64x28.sv tb/models/fakeram7_256x32.sv \
  tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_L.sv > "$work/build.log" 2>&1 \
  || { tail -30 "$work/build.log"; exit 1; }
status=0
for setting in "configured 11 40 20 70 30" "configured 12 40 0 100 0" "configured 13 30 50 20 60" \
               "unconfigured 14 20 10 80 30"; do
  set -- $setting
  options=""
  [ "$1" = unconfigured ] && options="--unconfigured"
  vectors="$work/vectors_$1_$2"
  echo "vectors: $1, seed $2, $3 records"
  python3 tests/unit/lane/coder_vectors.py "$vectors" --seed "$2" --records "$3" $options
  echo "run: gap $4%, credit $5%, reject $6%"
  "$work/obj/lane_smoke_bench" +vectors="$vectors" +gap="$4" +credit="$5" +reject="$6" +verilator+seed+"$2" \
    +verilator+rand+reset+2 || status=1
done
[ $status -eq 0 ] && echo "lane smoke bench: all runs passed" || echo "lane smoke bench: FAILED"
exit $status
