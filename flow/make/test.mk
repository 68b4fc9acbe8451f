# Test suite of every landing

.PHONY: test ci-lane-global early-top-synth
test:
	@bash tests/run.sh

# The lane through global placement, held to the floorplan and scan targets,
# with the checks seen to fail on a spoiled lane and on broken flow inputs
ci-lane-global: build/lzc_lane/global.odb build/lzc_lane/pdn.odb
	@PHYS_OUT=build/lzc_lane PHYS_THREADS=$(PHYS_THREADS) CHECK_LEVEL=lzc_lane CHECK_DB=build/lzc_lane/global.odb \
	  $(OPENROAD) -exit -no_init -no_splash flow/check/placed.tcl > build/lzc_lane/check_global.log 2>&1; \
	  status=$$?; grep -E '^(check|PASS|FAIL|Error)' build/lzc_lane/check_global.log; test $$status -eq 0
	@bash tests/cases/check_placed/run.sh build/lzc_lane/global.odb
	@PHYS_SDC=$(PHYS_SDC_lzc_lane) bash tests/cases/flow_gates/run.sh build/lzc_lane/pdn.odb
	signoff run signoff/lzc_lane.toml --early build/lzc_lane/global.odb --out build/signoff/early_lane

# Constraints of the top on its synthesized netlist, which CI does not place
early-top-synth: build/kinvara_lzc/synth/synth.v
	signoff run signoff/kinvara_lzc.toml --early $< --out build/signoff/early_top_synth
