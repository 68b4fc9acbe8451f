#!/bin/sh
# Build and run the lane coder bench against model frames
set -e
cd "$(dirname "$0")/../../.."
work=build/lane/coder
mkdir -p "$work"
echo "building the coder bench"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module lane_coder_bench \
  -Mdir "$work/obj" -o lane_coder_bench \
  tests/unit/lane/lane_coder_bench.sv rtl/lane_ingest.sv rtl/lane_entropy.sv rtl/lane_bitpack.sv \
  rtl/lane_output.sv rtl/lane_history_ram.sv rtl/lane_fse_ram.sv rtl/lane_literal_ram.sv rtl/lzc_clock_gate.sv \
  tb/models/fakeram7_64x256.sv tb/models/fakeram7_64x28.sv tb/models/fakeram7_256x32.sv \
  tb/models/ICGx1_ASAP7_75t_L.sv > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }
status=0
for setting in "configured 1 200 20 70" "configured 2 200 0 100" "configured 3 100 60 20" "configured 6 80 0 5" \
               "unconfigured 4 60 10 80" "short-table 5 60 10 80"; do
  set -- $setting
  options=""
  [ "$1" = unconfigured ] && options="--unconfigured"
  [ "$1" = short-table ] && options="--short-table"
  vectors="$work/vectors_$1_$2"
  echo "vectors: $1, seed $2, $3 records"
  python3 tests/unit/lane/coder_vectors.py "$vectors" --seed "$2" --records "$3" $options
  echo "run: gap $4%, credit $5%"
  "$work/obj/lane_coder_bench" +vectors="$vectors" +gap="$4" +credit="$5" +verilator+seed+"$2" \
    +verilator+rand+reset+2 || status=1
done
[ $status -eq 0 ] && echo "coder bench: all runs passed" || echo "coder bench: FAILED"
exit $status
