#!/bin/bash
# The flow's gates must stop it on each spoiled lane
set -u
database=${1:?lane grid database}
work=build/phys/flow_gates
mkdir -p $work
passed=0
failed=0
for case in ${GATE_CASES:-unmatched unconstrained macro supply}; do
  echo "flow_gates: $case"
  PHYS_OUT=$work PHYS_THREADS=1 PHYS_SDC=${PHYS_SDC:-flow/constraints/lzc_lane.func.sdc} GATE_CASE=$case GATE_DB=$database \
    openroad -exit -no_init -no_splash tests/cases/flow_gates/gates.tcl > $work/$case.log 2>&1
  if grep -q '^gate held' $work/$case.log; then
    grep '^gate held' $work/$case.log | sed 's/^/  /'
    passed=$((passed + 1))
  else
    tail -n 5 $work/$case.log | sed 's/^/  /'
    echo "flow_gates: $case was not stopped"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
test $failed -eq 0
