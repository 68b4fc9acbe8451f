#!/bin/sh
# Build and run the matching engine unit bench (LANE_POSITIONS=${POSITIONS:-16})
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/matching
positions=${POSITIONS:-16}
mkdir -p "$work"

echo "matching: writing vectors"
python3 "$root/tests/unit/matching/make_vectors.py" --out "$work/vectors" ${VECTOR_ARGS:-}

echo "matching: building the bench with LANE_POSITIONS=$positions"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -GLANE_POSITIONS="$positions" --top-module matching_bench \
  -Mdir "$work/obj_$positions" -o bench \
  "$root/tests/unit/matching/matching_bench.sv" \
  "$root/rtl/lane_bank_port.sv" "$root/rtl/lane_hash.sv" "$root/rtl/lane_positions.sv" \
  "$root/rtl/lane_match.sv" "$root/rtl/lane_select.sv" "$root/rtl/lane_hash_ram.sv" \
  "$root/rtl/lzc_clock_gate.sv" "$root/tb/models/fakeregfile_128x64.sv" \
  "$root/tb/models/ICGx1_ASAP7_75t_L.sv" > "$work/build_$positions.log" 2>&1 || {
    tail -40 "$work/build_$positions.log"; exit 1; }

echo "matching: running $*"
cd "$work"
"$work/obj_$positions/bench" "$@"
